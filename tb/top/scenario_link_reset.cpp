#include "scenario_link_reset.h"

#include <cmath>
#include <cstdarg>
#include <cstdio>

#include "buses.h"

namespace {
constexpr uint16_t REG_ID = 0x0000, REG_COMMAND = 0x0004;
constexpr uint32_t ID_VALUE = 0x53415041;
constexpr uint32_t MATCH_RESET = 0x200;
constexpr unsigned QUIET_CYCLES = 255;

uint32_t little_word(const std::vector<uint8_t>& bytes, size_t at)
{
    return uint32_t(bytes[at]) | uint32_t(bytes[at + 1]) << 8 | uint32_t(bytes[at + 2]) << 16 |
           uint32_t(bytes[at + 3]) << 24;
}

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...)
{
    char text[512];
    va_list arguments;
    va_start(arguments, pattern);
    std::vsnprintf(text, sizeof text, pattern, arguments);
    va_end(arguments);
    return text;
}
}

bool LinkResetRounds::handles(const std::string& keyword)
{
    return keyword == "match_reset_read" || keyword == "match_reset_cable";
}

void LinkResetRounds::error(const Line& line, const std::string& message)
{
    bench.fail(name + " line " + std::to_string(line.number) + ": " + message);
}

void LinkResetRounds::run(const Line& line, const std::string& scenario_name)
{
    name = scenario_name;
    if (!bus_cycle) {
        error(line, line.keyword + " needs the parallel port");
        return;
    }
    for (Tap tap : {Tap::link_down, Tap::match_reset_waiting, Tap::match_domain_reset})
        if (!bench.has_tap(tap)) {
            error(line, std::string(line.keyword) + " needs the signal " + TapSet::path(tap));
            return;
        }
    if (line.keyword == "match_reset_read")
        read_rounds(line);
    else
        cable_rounds(line);
    host.resume(next_seq);
}

bool LinkResetRounds::sweep_range(const Line& line, const char* key, double& from, double& to, double& step)
{
    std::string range = line.keys.count(key) ? line.keys.at(key) : "";
    size_t dots = range.find("..");
    step = line.number_of("step_ns", 0) / 1000;
    if (dots == std::string::npos || step <= 0) {
        error(line, line.keyword + " needs " + key + "=A..B and step_ns=S");
        return false;
    }
    from = std::stod(range.substr(0, dots));
    to = std::stod(range.substr(dots + 2));
    return true;
}

void LinkResetRounds::send(uint8_t seq, uint8_t opcode, uint16_t addr, uint32_t data)
{
    std::vector<uint8_t> bytes = {0xA5, seq, opcode, 0, uint8_t(addr), uint8_t(addr >> 8),
                                  uint8_t(data), uint8_t(data >> 8), uint8_t(data >> 16), uint8_t(data >> 24)};
    uint16_t crc = crc16_ccitt(bytes.data(), bytes.size());
    bytes.push_back(uint8_t(crc >> 8));
    bytes.push_back(uint8_t(crc));
    host.send_raw(bytes);
}

// the next response, whole and with a good CRC, from the first byte that the host holds
bool LinkResetRounds::take(Frame& frame, uint64_t limit_ps, std::string& fault)
{
    auto& in = bench.bridge.from_device;
    auto delivered = [&] {
        size_t size = in.size();
        return size > bench.bridge.buffer_level ? size - bench.bridge.buffer_level : 0;
    };
    size_t need = 6;
    size_t pending = bench.bridge.to_device.size();
    uint64_t received = bench.bridge.received;
    frame.first_byte = 0;
    bool complete = bench.run_while([&] {
        if (bench.bridge.received != received && !frame.first_byte)
            frame.first_byte = bench.now();
        if (watching) {
            if (bench.bridge.to_device.size() < pending) {
                exchange.first_taken = exchange.first_taken ? exchange.first_taken : bench.now();
                exchange.last_taken = bench.now();
            }
            if (bench.bridge.received != received) {
                exchange.first_answered = exchange.first_answered ? exchange.first_answered : bench.now();
                exchange.last_answered = bench.now();
            }
        }
        pending = bench.bridge.to_device.size();
        received = bench.bridge.received;
        if (delivered() >= 6 && in[0] == 0x5A)
            need = 8 + (size_t(in[4]) | size_t(in[5]) << 8);
        return delivered() < need && !(delivered() > 0 && in[0] != 0x5A);
    }, limit_ps);
    if (delivered() > 0 && in[0] != 0x5A) {
        fault = format("byte 0x%02X where a response should start", in[0]);
        return false;
    }
    if (!complete) {
        fault = delivered() ? format("only %zu bytes of a response", delivered()) : "no response";
        return false;
    }
    std::vector<uint8_t> bytes(in.begin(), in.begin() + need);
    size_t length = need - 8;
    uint16_t crc = crc16_ccitt(bytes.data(), 6 + length);
    if (planted_fault == "link_reset_crc" && bytes[2] == OP_READ)
        crc ^= 1;
    if (bytes[6 + length] != uint8_t(crc >> 8) || bytes[7 + length] != uint8_t(crc)) {
        fault = format("response seq %u opcode %u with a %zu-byte payload fails its CRC", bytes[1], bytes[2], length);
        return false;
    }
    frame.seq = bytes[1];
    frame.opcode = bytes[2];
    frame.status = bytes[3];
    frame.payload.assign(bytes.begin() + 6, bytes.begin() + 6 + length);
    in.erase(in.begin(), in.begin() + need);
    return true;
}

bool LinkResetRounds::answered(const Frame& frame, uint8_t seq, uint8_t opcode, size_t length, std::string& fault)
{
    if (frame.seq != seq || frame.opcode != opcode || frame.status != ST_OK || frame.payload.size() != length) {
        fault = format("answer seq %u opcode %u status %u with %zu payload bytes, expected seq %u opcode %u status OK "
                       "with %zu", frame.seq, frame.opcode, frame.status, frame.payload.size(), seq, opcode, length);
        return false;
    }
    return true;
}

// a RESYNC with a fresh nonce; any frame before its echo is a fault
bool LinkResetRounds::echo(uint64_t limit_ps, uint8_t& expected, uint8_t& last, std::string& fault)
{
    uint32_t value = ++nonce;
    exchange = Exchange();
    watching = true;
    send(0, OP_RESYNC, 0, value);
    Frame frame;
    bool got = take(frame, limit_ps, fault);
    watching = false;
    if (!got)
        return false;
    if (frame.opcode != OP_RESYNC || frame.payload.size() != 8 || little_word(frame.payload, 0) != value) {
        fault = format("a response seq %u opcode %u status %u came before the RESYNC echo", frame.seq, frame.opcode,
                       frame.status);
        return false;
    }
    expected = frame.payload[4];
    last = frame.payload[5];
    return true;
}

// after a fault, everything before the echo of a fresh RESYNC is dropped, as the host driver does
bool LinkResetRounds::recover(uint64_t limit_ps, uint8_t& expected, uint8_t& last)
{
    uint32_t value = ++nonce;
    send(0, OP_RESYNC, 0, value);
    auto& in = bench.bridge.from_device;
    auto delivered = [&] {
        size_t size = in.size();
        return size > bench.bridge.buffer_level ? size - bench.bridge.buffer_level : 0;
    };
    auto echo_at_front = [&] {
        while (delivered() > 0) {
            if (in[0] == 0x5A && delivered() < 6)
                return false;
            if (in[0] == 0x5A) {
                size_t length = size_t(in[4]) | size_t(in[5]) << 8;
                if (length == 8 && in[2] == OP_RESYNC) {
                    if (delivered() < 16)
                        return false;
                    std::vector<uint8_t> bytes(in.begin(), in.begin() + 16);
                    uint16_t crc = crc16_ccitt(bytes.data(), 14);
                    if (bytes[14] == uint8_t(crc >> 8) && bytes[15] == uint8_t(crc) && little_word(bytes, 6) == value) {
                        expected = bytes[10];
                        last = bytes[11];
                        in.erase(in.begin(), in.begin() + 16);
                        return true;
                    }
                }
            }
            in.pop_front();
        }
        return false;
    };
    return bench.run_while([&] { return !echo_at_front(); }, limit_ps);
}

// cable loss: the bridge loses what it buffered, the host keeps what it had; true once the link went down
bool LinkResetRounds::unplug(uint64_t down_ps)
{
    size_t lost = std::min<size_t>(bench.bridge.buffer_level, bench.bridge.from_device.size());
    bench.bridge.from_device.erase(bench.bridge.from_device.end() - lost, bench.bridge.from_device.end());
    bench.bridge.unplug();
    bench.stop_usb_clock();
    bool lost_link = false;
    bench.run_while([&] {
        lost_link = lost_link || bench.tap(Tap::link_down);
        return true;
    }, bench.now() + down_ps);
    bench.bridge.plugged = true;
    bench.usb.start(bench.now() + 1000);
    if (!lost_link)
        bench.run_while([&] { return !(lost_link = bench.tap(Tap::link_down) != 0); }, bench.now() + PS_PER_US);
    return lost_link;
}

// Two RESYNCs 50 us apart, then a cable loss of 5 us and a third. Only the next round depends on it, because the
// round that needed it has already failed.
bool LinkResetRounds::regain(const Line& line, const std::string& where, uint8_t& expected, uint8_t& last)
{
    for (int attempt = 0; attempt < 2; attempt++)
        if (recover(bench.now() + 50 * PS_PER_US, expected, last))
            return true;
    unplug(5 * PS_PER_US);
    bench.run_while([&] { return bench.tap(Tap::link_down) != 0; }, bench.now() + 200 * PS_PER_US);
    if (recover(bench.now() + 100 * PS_PER_US, expected, last)) {
        std::printf("%s: the link answered again only after a cable loss\n", where.c_str());
        return true;
    }
    error(line, where + ": no RESYNC echo after two more RESYNCs and a cable loss; the sweep stops here");
    return false;
}

void LinkResetRounds::summary(const Line& line, unsigned rounds, unsigned ran, const std::vector<std::string>& failing,
                              const std::string& extra)
{
    std::string list;
    for (const std::string& entry : failing)
        list += (list.empty() ? "" : ", ") + entry;
    std::printf("%s: %zu of %u rounds failed%s%s%s\n", line.keyword.c_str(), failing.size(), ran,
                list.empty() ? "" : ": ", list.c_str(), extra.c_str());
    if (!failing.empty())
        error(line, std::to_string(failing.size()) + " of " + std::to_string(rounds) + " rounds failed: " + list);
    if (ran < rounds)
        error(line, std::to_string(rounds - ran) + " of " + std::to_string(rounds) + " rounds did not run");
}

// the first link exchange of the line learns the sequence numbers
bool LinkResetRounds::start(const Line& line)
{
    uint8_t expected = 0, last = 0;
    std::string fault;
    if (!echo(bench.now() + 100 * PS_PER_US, expected, last, fault)) {
        error(line, "first RESYNC: " + fault);
        return false;
    }
    next_seq = expected;
    return true;
}

// bus cycles whose records all pass the merge; returns the time of the last beat
bool LinkResetRounds::merge_records(const Line& line, unsigned round, uint64_t& last_beat)
{
    unsigned cycles = unsigned(line.integer("cycles", 3));
    size_t before = bench.stream.size();
    uint64_t at = bench.now() + PS_PER_US;
    for (unsigned k = 0; k < cycles; k++)
        bus_cycle(at + k * 400000, (round * 4 + k) & 0xFF);
    auto merged = [&] {
        size_t count = 0;
        for (size_t n = before; n < bench.stream.size(); n++)
            count += bench.stream[n].record.source == 16;
        return count;
    };
    if (!bench.run_while([&] { return merged() < cycles; }, at + 50 * PS_PER_US)) {
        error(line, format("round %u: %zu of %u bus cycles merged within 50 us", round, merged(), cycles));
        return false;
    }
    last_beat = bench.stream.back().time;
    return true;
}

// records through the merge, then WRITE COMMAND = 0x200 and its answer
bool LinkResetRounds::request_reset(const Line& line, const std::string& where, unsigned round,
                                    uint64_t answer_limit, ResetRequest& request)
{
    if (!merge_records(line, round, request.last_beat))
        return false;
    request.seq = next_seq;
    request.sent = bench.now();
    send(request.seq, OP_WRITE, REG_COMMAND, MATCH_RESET);
    Frame frame;
    std::string fault;
    if (!take(frame, bench.now() + answer_limit, fault) || !answered(frame, request.seq, OP_WRITE, 0, fault)) {
        error(line, where + ": WRITE COMMAND = 0x200 (seq " + std::to_string(request.seq) + "): " + fault);
        return false;
    }
    request.answer = bench.now();
    request.first_byte = frame.first_byte;
    return true;
}

// the match reset that a COMMAND write sent at since_ps requested has run to its end
bool LinkResetRounds::reset_done(uint64_t since_ps, uint64_t& start_ps)
{
    auto find = [&]() -> const ResetEvent* {
        for (const ResetEvent& event : bench.resets)
            if (event.domain == 'm' && event.start_ps > since_ps)
                return &event;
        return nullptr;
    };
    bench.run_while([&] {
        const ResetEvent* event = find();
        return !event || !event->end_ps || bench.tap(Tap::match_reset_waiting);
    }, since_ps + 50 * PS_PER_US);
    const ResetEvent* event = find();
    start_ps = event ? event->start_ps : 0;
    return event && event->end_ps;
}

// a READ sent at each delay after the answer to COMMAND 0x200 must be answered and executed
void LinkResetRounds::read_rounds(const Line& line)
{
    double from, to, step;
    if (!sweep_range(line, "delay_us", from, to, step) || !start(line))
        return;
    uint64_t answer_limit = uint64_t(line.number_of("answer_us", 20) * PS_PER_US);
    unsigned rounds = unsigned(std::floor((to - from) / step + 1e-6)) + 1, ran = 0;
    std::vector<std::string> failing;
    for (unsigned round = 0; round < rounds && bench.failures.size() < 150; round++) {
        double delay = from + round * step;
        std::string where = format("round %u, READ sent %.2f us after the COMMAND answer", round, delay);
        size_t failures = bench.failures.size();
        ResetRequest request;
        if (!request_reset(line, where, round, answer_limit, request))
            break;
        uint8_t write_seq = request.seq;
        uint64_t write_sent = request.sent, write_answer = request.answer, last_beat = request.last_beat;
        Frame frame;
        std::string fault;

        uint8_t read_seq = uint8_t(write_seq + 1);
        bench.run_until(write_answer + uint64_t(std::llround(delay * PS_PER_US)));
        uint64_t read_sent = bench.now();
        send(read_seq, OP_READ, REG_ID, 0);
        bool read_ok = take(frame, bench.now() + answer_limit, fault) && answered(frame, read_seq, OP_READ, 4, fault);
        uint32_t wanted = planted_fault == "link_reset_value" && round == 1 ? ID_VALUE ^ 1 : ID_VALUE;
        if (read_ok && little_word(frame.payload, 0) != wanted) {
            fault = format("ID read as 0x%08X", little_word(frame.payload, 0));
            read_ok = false;
        }
        if (!read_ok)
            error(line, where + ": READ of ID (seq " + std::to_string(read_seq) + "): " + fault);
        else
            std::printf("round %u: READ sent %.2f us after the COMMAND answer, answered %.2f us later\n", round,
                        delay, double(bench.now() - read_sent) / PS_PER_US);

        // the RESYNC fields show whether the READ ran
        uint8_t expected = 0, last = 0;
        bool echoed = read_ok && echo(bench.now() + 100 * PS_PER_US, expected, last, fault);
        if (read_ok && !echoed)
            error(line, where + ": RESYNC after the READ: " + fault);
        if (!echoed && !regain(line, where, expected, last))
            break;
        if (expected != uint8_t(read_seq + 1) || last != read_seq)
            error(line, where + format(": RESYNC shows next expected %u and last executed %u, so the READ (seq %u) "
                                       "was %s", expected, last, read_seq,
                                       last == write_seq ? "not executed" : "not the last command executed"));
        next_seq = expected;

        uint64_t reset_start = 0;
        if (!reset_done(write_sent, reset_start)) {
            error(line, where + ": the match reset did not begin and end within 50 us of the COMMAND write");
            break;
        }
        std::printf("round %u: last record merged %.2f us before the COMMAND answer, reset began %.2f us after it\n",
                    round, double(write_answer - last_beat) / PS_PER_US,
                    (double(reset_start) - double(write_answer)) / PS_PER_US);
        ran++;
        if (bench.failures.size() != failures)
            failing.push_back(format("%u (%.2f us)", round, delay));
    }
    summary(line, rounds, ran, failing, "");
}

// the bridge clock stops while the reset waits, and the RESYNC sent when it returns must be echoed
void LinkResetRounds::cable_rounds(const Line& line)
{
    double from, to, step;
    if (!sweep_range(line, "stop_us", from, to, step) || !start(line))
        return;
    uint64_t answer_limit = uint64_t(line.number_of("answer_us", 20) * PS_PER_US);
    uint64_t echo_limit = uint64_t(line.number_of("echo_us", 100) * PS_PER_US);
    uint64_t down = uint64_t(line.number_of("down_us", 1) * PS_PER_US);
    unsigned rounds = unsigned(std::floor((to - from) / step + 1e-6)) + 1, ran = 0;
    unsigned in_intake = 0, in_response = 0;
    std::vector<std::string> failing;
    for (unsigned round = 0; round < rounds && bench.failures.size() < 150; round++) {
        double moment = from + round * step;
        std::string where = format("round %u, bridge clock stopped %.2f us after the COMMAND answer for %.2f us",
                                   round, moment, double(down) / PS_PER_US);
        size_t failures = bench.failures.size();
        ResetRequest request;
        if (!request_reset(line, where, round, answer_limit, request))
            break;
        uint8_t write_seq = request.seq;
        uint64_t write_sent = request.sent, write_answer = request.answer, last_beat = request.last_beat;
        Frame frame;
        std::string fault;
        uint64_t quiet_from = std::max(last_beat, request.first_byte);

        bench.run_until(write_answer + uint64_t(std::llround(moment * PS_PER_US)));
        if (!unplug(down))
            error(line, where + ": the link never went down");

        // the wait of the rule, from the last record merged or the COMMAND write, whichever came later
        uint64_t quiet_end = quiet_from + QUIET_CYCLES * bench.match_period;
        uint8_t expected = 0, last = 0;
        bool echoed = echo(bench.now() + echo_limit, expected, last, fault);
        const Exchange seen = exchange;
        auto relative = [&](uint64_t time) { return time ? (double(time) - double(quiet_end)) / PS_PER_US : NAN; };
        std::string timing = format("RESYNC bytes taken %+.2f to %+.2f us and its echo %+.2f to %+.2f us from the end "
                                    "of the wait of 255 match cycles", relative(seen.first_taken),
                                    relative(seen.last_taken), relative(seen.first_answered),
                                    relative(seen.last_answered));
        if (!echoed) {
            error(line, where + ": RESYNC: " + fault + " within " + hex_time(echo_limit) + "; " + timing);
            if (!regain(line, where, expected, last))
                break;
        } else if (expected != uint8_t(write_seq + 1) || last != write_seq)
            error(line, where + format(": RESYNC shows next expected %u and last executed %u after the COMMAND write "
                                       "(seq %u)", expected, last, write_seq));
        next_seq = expected;

        uint64_t reset_start = 0;
        if (!reset_done(write_sent, reset_start)) {
            error(line, where + ": the match reset did not begin and end within 50 us of the COMMAND write");
            break;
        }

        // the rule's end of the wait counts as well as the reset seen, so that a reset held back still counts
        auto taking = [&](uint64_t time) { return seen.first_taken && seen.first_taken <= time && time <= seen.last_taken; };
        auto answering = [&](uint64_t time) { return seen.last_taken && seen.last_taken < time && time <= seen.last_answered; };
        in_intake += taking(quiet_end) || taking(reset_start);
        in_response += answering(quiet_end) || answering(reset_start);

        // a command after the loss and the reset
        uint8_t read_seq = next_seq;
        send(read_seq, OP_READ, REG_ID, 0);
        bool read_ok = take(frame, bench.now() + answer_limit, fault) && answered(frame, read_seq, OP_READ, 4, fault);
        if (read_ok && little_word(frame.payload, 0) != ID_VALUE) {
            fault = format("ID read as 0x%08X", little_word(frame.payload, 0));
            read_ok = false;
        }
        if (!read_ok) {
            error(line, where + ": READ of ID (seq " + std::to_string(read_seq) + ") after the RESYNC: " + fault);
            if (!regain(line, where, expected, last))
                break;
            next_seq = expected;
        } else
            next_seq++;
        std::printf("round %u: stop %.2f us, %s, reset began %+.2f us from it: %s\n", round, moment, timing.c_str(),
                    relative(reset_start), bench.failures.size() == failures ? "pass" : "FAIL");
        ran++;
        if (bench.failures.size() != failures)
            failing.push_back(format("%u (stop %.2f us)", round, moment));
    }
    summary(line, rounds, ran, failing, format(" with the bridge clock down %.2f us; the reset or the end of its wait "
                                               "fell while the RESYNC bytes were taken in %u rounds and while its echo "
                                               "was written in %u", double(down) / PS_PER_US, in_intake, in_response));
    if (in_intake < line.integer("need_intake", 0) || in_response < line.integer("need_response", 0))
        error(line, format("the reset or the end of its wait fell while the RESYNC bytes were taken in %u rounds "
                           "and while its echo was written in %u, fewer than the %u and %u asked for", in_intake,
                           in_response, unsigned(line.integer("need_intake", 0)),
                           unsigned(line.integer("need_response", 0))));
}
