#include "link_case.h"

#include <sys/wait.h>
#include <unistd.h>

#include <cmath>
#include <cstdio>
#include <map>
#include <set>

#include "buses.h"

namespace {

const std::map<std::string, uint8_t> opcodes = {
    {"WRITE", 1}, {"READ", 2}, {"READ_BLOCK", 3}, {"RING_READ", 4}, {"RESYNC", 5}};
const std::map<std::string, uint8_t> statuses = {
    {"OK", 0}, {"REPEAT", 1}, {"SEQUENCE", 2}, {"BAD_ARGUMENT", 3}, {"BAD_ADDRESS", 4}};

struct Frame {
    uint8_t seq = 0, opcode = 0, status = 0;
    std::vector<uint8_t> payload;
};

uint32_t little_word(const std::vector<uint8_t>& bytes, size_t at)
{
    return uint32_t(bytes[at]) | uint32_t(bytes[at + 1]) << 8 | uint32_t(bytes[at + 2]) << 16 |
           uint32_t(bytes[at + 3]) << 24;
}

class LinkRunner {
public:
    LinkRunner(const Scenario& scenario, Testbench& bench) : scenario(scenario), bench(bench) {}
    void execute();

private:
    bool run_line(size_t index);
    void bring_up();
    void send(const Line& line);
    void discard(const Line& line);
    void expect(const Line& line);
    void wait(const Line& line);
    void unplug(const Line& line, uint64_t toggle_ps);
    void plug(const Line& line);
    void sweep(size_t index);
    bool take_frame(const Line& line, Frame& frame, uint64_t limit_ps);
    size_t delivered() const;
    bool allowed(const Line& line, const std::set<std::string>& keys);
    void error(const Line& line, const std::string& message);
    bool run_while(const std::function<bool()>& busy, uint64_t limit_ps);

    const Scenario& scenario;
    Testbench& bench;
    bool hold_rx = false;
    uint64_t plug_at = 0;
    bool unplugged = false;
    uint64_t last_taken_ps = 0;     // the device read the last command byte
    uint64_t last_received_ps = 0;  // the bridge took the last byte from the device
    Tap watched = Tap::count;
    bool watched_rose = false, watched_level = false;
};

void LinkRunner::error(const Line& line, const std::string& message)
{
    bench.fail(scenario.name + " line " + std::to_string(line.number) + ": " + message);
}

bool LinkRunner::allowed(const Line& line, const std::set<std::string>& keys)
{
    for (const auto& entry : line.keys)
        if (!keys.count(entry.first)) {
            error(line, "unknown argument " + entry.first + " of " + line.keyword + " " + line.words.at(0));
            return false;
        }
    return true;
}

// steps the simulation and notes when command bytes leave the host and response bytes arrive
bool LinkRunner::run_while(const std::function<bool()>& busy, uint64_t limit_ps)
{
    size_t pending = bench.bridge.to_device.size();
    uint64_t received = bench.bridge.received;
    return bench.run_while([&] {
        if (bench.bridge.to_device.size() < pending)
            last_taken_ps = bench.now();
        if (bench.bridge.received != received)
            last_received_ps = bench.now();
        pending = bench.bridge.to_device.size();
        received = bench.bridge.received;
        if (watched != Tap::count) {
            bool level = bench.tap(watched) != 0;
            watched_rose = watched_rose || (level && !watched_level);
            watched_level = level;
        }
        return busy();
    }, limit_ps);
}

// bytes still in the bridge's transmit buffer have not reached the host
size_t LinkRunner::delivered() const
{
    size_t size = bench.bridge.from_device.size();
    return size > bench.bridge.buffer_level ? size - bench.bridge.buffer_level : 0;
}

// PLLs locked, SDRAM initialized and the link up, without a command sent
void LinkRunner::bring_up()
{
    for (Tap tap : {Tap::sdram_ready, Tap::link_down, Tap::usb_alive_count, Tap::readout_level, Tap::readout_full})
        if (!bench.has_tap(tap)) {
            bench.fail(std::string("link cases need the signal ") + TapSet::path(tap));
            return;
        }
    bool up = run_while([&] { return !bench.tap(Tap::sdram_ready) || bench.tap(Tap::link_down); },
                        bench.now() + 1000 * PS_PER_US);
    if (!up) {
        bench.fail("SDRAM not ready or link not up 1 ms after the device reset");
        return;
    }
    std::printf("link up and SDRAM ready at %s\n", hex_time(bench.now()).c_str());

    // every slot that a RING_READ of the case names gets contents that identify it
    for (const Line& line : scenario.lines)
        if (line.keyword == "host" && !line.words.empty() && line.words[0] == "send" &&
            line.keys.count("op") && line.keys.at("op") == "RING_READ")
            bench.fill_sdram_slots(uint32_t(line.integer("slot", 0)),
                                   uint32_t(std::min<uint64_t>(line.integer("count", 0), 4095)));
}

void LinkRunner::send(const Line& line)
{
    if (!allowed(line, {"seq", "op", "addr", "data", "slot", "count", "nonce"}))
        return;
    auto op = opcodes.find(line.keys.count("op") ? line.keys.at("op") : "");
    if (op == opcodes.end()) {
        error(line, "host send needs op=WRITE, READ, READ_BLOCK, RING_READ or RESYNC");
        return;
    }
    uint16_t addr = uint16_t(line.integer("addr", 0));
    uint32_t data = uint32_t(line.integer("data", 0));
    if (op->second == 4) {
        addr = uint16_t(line.integer("count", 0));
        data = uint32_t(line.integer("slot", 0));
    } else if (op->second == 5)
        data = uint32_t(line.integer("nonce", 0));
    if (op->second != 5 && !line.has("seq")) {
        error(line, "host send needs seq= for every command but RESYNC");
        return;
    }
    uint8_t seq = uint8_t(line.integer("seq", 0));
    std::vector<uint8_t> bytes = {0xA5, seq, op->second, 0, uint8_t(addr), uint8_t(addr >> 8),
                                  uint8_t(data), uint8_t(data >> 8), uint8_t(data >> 16), uint8_t(data >> 24)};
    uint16_t crc = crc16_ccitt(bytes.data(), bytes.size());
    bytes.push_back(uint8_t(crc >> 8));
    bytes.push_back(uint8_t(crc));
    if (!bench.bridge.plugged) {
        error(line, "host send while the cable is unplugged");
        return;
    }
    for (uint8_t byte : bytes)
        bench.bridge.to_device.push_back(byte);
}

// a whole response frame at the front of what the host has received; any other byte there fails
bool LinkRunner::take_frame(const Line& line, Frame& frame, uint64_t limit_ps)
{
    auto& in = bench.bridge.from_device;
    size_t need = 6;
    uint64_t allowed_ps = limit_ps - bench.now();
    bool complete = run_while([&] {
        if (delivered() >= 6 && in[0] == 0x5A)
            need = 8 + (size_t(in[4]) | size_t(in[5]) << 8);
        return delivered() < need && !(delivered() > 0 && in[0] != 0x5A);
    }, limit_ps);
    if (delivered() > 0 && in[0] != 0x5A) {
        char text[96];
        std::snprintf(text, sizeof text, "byte 0x%02x where a response should start", in[0]);
        error(line, text);
        return false;
    }
    if (!complete) {
        error(line, "no whole response within " + hex_time(allowed_ps) + " (" +
                        std::to_string(delivered()) + " bytes received)");
        return false;
    }
    std::vector<uint8_t> bytes(in.begin(), in.begin() + need);
    size_t length = need - 8;
    uint16_t crc = crc16_ccitt(bytes.data(), 6 + length);
    if (bytes[6 + length] != uint8_t(crc >> 8) || bytes[7 + length] != uint8_t(crc)) {
        error(line, "response CRC does not match");
        return false;
    }
    frame.seq = bytes[1];
    frame.opcode = bytes[2];
    frame.status = bytes[3];
    frame.payload.assign(bytes.begin() + 6, bytes.begin() + 6 + length);
    in.erase(in.begin(), in.begin() + need);
    return true;
}

void LinkRunner::expect(const Line& line)
{
    if (line.words.empty() || line.words[0] != "response") {
        error(line, "expect takes only response");
        return;
    }
    if (!allowed(line, {"seq", "op", "status", "nonce", "expected", "last", "data", "records", "slot"}))
        return;
    if (hold_rx) {
        error(line, "expect response while hold_rx is on");
        return;
    }
    auto op = opcodes.find(line.keys.count("op") ? line.keys.at("op") : "");
    auto status = statuses.find(line.keys.count("status") ? line.keys.at("status") : "");
    if (op == opcodes.end() || status == statuses.end()) {
        error(line, "expect response needs op= and status= by name");
        return;
    }
    Frame frame;
    if (!take_frame(line, frame, bench.now() + 400 * PS_PER_US))
        return;
    std::printf("response seq %u opcode %u status %u, %zu payload bytes at %s\n", frame.seq, frame.opcode,
                frame.status, frame.payload.size(), hex_time(bench.now()).c_str());

    auto compare = [&](const char* name, uint64_t seen, uint64_t wanted) {
        if (seen != wanted)
            error(line, std::string(name) + " " + std::to_string(seen) + ", expected " + std::to_string(wanted));
    };
    compare("opcode", frame.opcode, op->second);
    compare("status", frame.status, status->second);
    if (line.has("seq"))
        compare("seq", frame.seq, line.integer("seq", 0));

    // payload length follows from the opcode and the status
    size_t length = 0;
    uint8_t code = status->second;
    if (op->second == 5)
        length = 8;
    else if (code == 2)
        length = 1;
    else if (op->second == 2 && code != 3)
        length = 4;
    else if (op->second == 4 && (code == 0 || code == 1))
        length = 16 * line.integer("records", 0);
    else if (op->second == 3 && (code == 0 || code == 1 || code == 4)) {
        error(line, "READ_BLOCK responses are not compared by these cases");
        return;
    }
    if (op->second == 4 && (code == 0 || code == 1) && !line.has("records")) {
        error(line, "a RING_READ answer needs records=");
        return;
    }
    if (frame.payload.size() != length) {
        error(line, "payload of " + std::to_string(frame.payload.size()) + " bytes, expected " + std::to_string(length));
        return;
    }

    if (op->second == 5) {
        if (line.has("nonce"))
            compare("nonce", little_word(frame.payload, 0), line.integer("nonce", 0));
        if (line.has("expected"))
            compare("next expected", frame.payload[4], line.integer("expected", 0));
        if (line.has("last"))
            compare("last executed", frame.payload[5], line.integer("last", 0));
    }
    if (line.has("data"))
        compare("data", little_word(frame.payload, 0), line.integer("data", 0));
    if (op->second == 4 && line.has("slot")) {
        uint32_t first = uint32_t(line.integer("slot", 0));
        for (size_t n = 0; n < length / 16; n++) {
            std::vector<uint8_t> wanted = tagged_record((first + uint32_t(n)) & ((1u << 21) - 1));
            if (!std::equal(wanted.begin(), wanted.end(), frame.payload.begin() + 16 * n)) {
                char text[120];
                std::snprintf(text, sizeof text, "record %zu is not the contents of slot 0x%06x (its first word is 0x%08x)",
                              n, (first + unsigned(n)) & 0x1FFFFF, little_word(frame.payload, 16 * n));
                error(line, text);
                return;
            }
        }
    }
}

void LinkRunner::discard(const Line& line)
{
    if (!allowed(line, {"until_nonce"}) || !line.has("until_nonce")) {
        error(line, "host discard needs until_nonce=");
        return;
    }
    uint32_t nonce = uint32_t(line.integer("until_nonce", 0));
    auto& in = bench.bridge.from_device;
    size_t dropped = 0;
    auto echo_at_front = [&] {
        while (delivered() > 0) {
            if (in[0] == 0x5A && delivered() >= 6) {
                size_t length = size_t(in[4]) | size_t(in[5]) << 8;
                if (delivered() < 8 + length)
                    return false;
                std::vector<uint8_t> bytes(in.begin(), in.begin() + 8 + length);
                uint16_t crc = crc16_ccitt(bytes.data(), 6 + length);
                if (bytes[2] == 5 && length == 8 && bytes[6 + length] == uint8_t(crc >> 8) &&
                    bytes[7 + length] == uint8_t(crc) && little_word(bytes, 6) == nonce)
                    return true;
            } else if (in[0] == 0x5A)
                return false;
            in.pop_front();
            dropped++;
        }
        return false;
    };
    if (!run_while([&] { return !echo_at_front(); }, bench.now() + 200 * PS_PER_US))
        error(line, "no RESYNC echo of the nonce within 200 us");
    std::printf("%zu bytes discarded before the echo\n", dropped);
}

void LinkRunner::wait(const Line& line)
{
    const std::string& what = line.words.at(0);
    uint64_t limit = bench.now() + 200 * PS_PER_US;
    if (what == "idle") {
        if (!allowed(line, {}))
            return;
        // every command byte taken, the bridge emptied and nothing sent for 5 us
        if (!run_while([&] {
                return !bench.bridge.to_device.empty() || bench.bridge.buffer_level > 0 ||
                       bench.now() < std::max(last_received_ps, last_taken_ps) + 5 * PS_PER_US;
            }, limit))
            error(line, "link not idle within 200 us");
    } else if (what == "readout") {
        if (!allowed(line, {"records", "fifo_full"}) || line.keys.empty()) {
            error(line, "wait readout needs records= or fifo_full=1");
            return;
        }
        uint64_t words = 4 * line.integer("records", 0);
        bool full = line.integer("fifo_full", 0);
        if (!run_while([&] {
                return bench.tap(Tap::readout_level) < words || (full && !bench.tap(Tap::readout_full));
            }, limit))
            error(line, "readout fifo holds " + std::to_string(bench.tap(Tap::readout_level)) +
                            " words after 200 us");
    } else
        error(line, "unknown wait " + what);
}

void LinkRunner::unplug(const Line& line, uint64_t toggle_ps)
{
    uint64_t down = uint64_t(line.number_of("us", 2) * PS_PER_US);
    auto stop = [this, down] {
        // the bridge loses what it held, the host keeps what it had received
        size_t lost = std::min<size_t>(bench.bridge.buffer_level, bench.bridge.from_device.size());
        bench.bridge.from_device.erase(bench.bridge.from_device.end() - lost, bench.bridge.from_device.end());
        bench.bridge.unplug();
        unplugged = true;
        plug_at = bench.now() + down;
        std::printf("cable unplugged at %s, last alive toggle at %s\n", hex_time(bench.now()).c_str(),
                    hex_time(bench.usb_last_toggle).c_str());
    };
    if (toggle_ps == UINT64_MAX) {
        bench.stop_usb_clock();
        stop();
        return;
    }
    bench.stop_usb_clock_after_toggle(toggle_ps, stop);
    if (!run_while([&] { return !unplugged; }, toggle_ps + PS_PER_US))
        error(line, "bridge clock did not stop");
}

void LinkRunner::plug(const Line& line)
{
    if (!unplugged) {
        error(line, "cable plug without an unplug");
        return;
    }
    bench.run_until(plug_at);
    bench.bridge.plugged = true;
    bench.usb.start(bench.now() + 1000);
    unplugged = false;

    // the host waits until the link takes commands again
    if (!run_while([&] { return bench.tap(Tap::link_down) != 0; }, bench.now() + 200 * PS_PER_US))
        error(line, "link not up again 200 us after the cable came back");
    else
        std::printf("link up again at %s\n", hex_time(bench.now()).c_str());
}

// Every offset runs in a child process forked here, after a first child has found the align edge
// without a loss. link_down rises 35 match cycles after the last alive toggle is seen (two
// synchronizer stages, 32 quiet cycles, one register), so the toggle is placed that much earlier.
void LinkRunner::sweep(size_t index)
{
    const Line& line = scenario.lines[index];
    Tap align;
    if (!line.has("align") || !align_tap(line.keys.at("align"), align) || !bench.has_tap(align)) {
        error(line, "sweep needs align=register_valid or align=read_request_valid");
        return;
    }
    std::string range = line.keys.count("sweep_ns") ? line.keys.at("sweep_ns") : "";
    size_t dots = range.find("..");
    double step = line.number_of("step_ns", 0);
    if (dots == std::string::npos || step <= 0) {
        error(line, "sweep needs sweep_ns=A..B and step_ns=S");
        return;
    }
    double from = std::stod(range.substr(0, dots)), to = std::stod(range.substr(dots + 2));

    // align edge and match period from an undisturbed run
    std::fflush(stdout);
    int pipe_ends[2];
    if (pipe(pipe_ends) != 0) {
        error(line, "pipe failed");
        return;
    }
    pid_t probe = fork();
    if (probe == 0) {
        close(pipe_ends[0]);
        uint64_t found[3] = {0, 0, 0};
        bool seen = bench.tap(align) != 0;
        bool ok = run_while([&] {
            bool now_high = bench.tap(align) != 0;
            bool rose = now_high && !seen;
            seen = now_high;
            return !rose;
        }, bench.now() + 100 * PS_PER_US);
        if (ok) {
            found[0] = bench.now();
            found[1] = bench.match_period;
            found[2] = last_taken_ps;
        }
        ssize_t written = write(pipe_ends[1], found, sizeof found);
        (void)written;
        _exit(0);
    }
    close(pipe_ends[1]);
    uint64_t found[3] = {0, 0, 0};
    ssize_t got = read(pipe_ends[0], found, sizeof found);
    close(pipe_ends[0]);
    waitpid(probe, nullptr, 0);
    if (got != ssize_t(sizeof found) || found[0] == 0) {
        error(line, "align signal " + line.keys.at("align") + " did not rise within 100 us");
        return;
    }
    uint64_t edge = found[0], period = found[1];
    std::printf("sweep: %s rises at %s, match period %llu ps, last command byte taken at %s\n",
                line.keys.at("align").c_str(), hex_time(edge).c_str(), (unsigned long long)period,
                hex_time(found[2]).c_str());

    unsigned failed = 0, runs = 0;
    for (double offset = from; offset <= to + 1e-6; offset += step, runs++) {
        int cycles = int(std::lround(offset * 1000 / double(period)));
        int64_t toggle = int64_t(edge) + int64_t(cycles - 35) * int64_t(period) - int64_t(period / 2);
        std::fflush(stdout);
        pid_t child = fork();
        if (child == 0) {
            std::printf("sweep offset %.1f ns: detection wanted %d match cycles after the edge\n", offset, cycles);
            watched = align;
            watched_level = bench.tap(align) != 0;
            if (toggle < int64_t(bench.now()))
                bench.fail("offset " + std::to_string(offset) + " ns: the bridge clock would have to stop before the "
                           "case reaches its unplug");
            else
                unplug(line, uint64_t(toggle));
            uint64_t detection = 0;
            if (bench.failures.empty()) {
                run_while([&] { return bench.tap(Tap::link_down) == 0; }, bench.now() + 2 * PS_PER_US);
                detection = bench.now();
                std::printf("sweep offset %.1f ns: link down %lld match cycles after the edge\n", offset,
                            (long long)std::llround((double(detection) - double(edge)) / double(period)));
                // a loss that comes before the align edge has cut the case short, so the offset is out of reach
                if (!watched_rose) {
                    char text[200];
                    std::snprintf(text, sizeof text, "offset %.1f ns cannot be reached: the last alive toggle came %.1f ns "
                                  "after the device took the last command byte, and the loss before %s rose", offset,
                                  (double(bench.usb_last_toggle) - double(found[2])) / 1000, line.keys.at("align").c_str());
                    bench.fail(text);
                }
                watched = Tap::count;
            }
            for (size_t next = index + 1; next < scenario.lines.size() && bench.failures.empty(); next++)
                run_line(next);
            std::printf("sweep offset %.1f ns: %s\n", offset, bench.failures.empty() ? "PASS" : "FAIL");
            std::fflush(stdout);
            _exit(bench.failures.empty() ? 0 : 1);
        }
        int code = 0;
        waitpid(child, &code, 0);
        if (!WIFEXITED(code) || WEXITSTATUS(code) != 0)
            failed++;
    }
    if (failed)
        error(line, std::to_string(failed) + " of " + std::to_string(runs) + " sweep offsets failed");
    std::printf("sweep: %u of %u offsets passed\n", runs - failed, runs);
}

// returns false when the rest of the case ran in sweep children
bool LinkRunner::run_line(size_t index)
{
    const Line& line = scenario.lines[index];
    const std::string& actor = line.keyword;
    const std::string event = line.words.empty() ? "" : line.words[0];
    std::printf("line %d %s %s at %s\n", line.number, actor.c_str(), event.c_str(), hex_time(bench.now()).c_str());
    if (actor == "host" && event == "send")
        send(line);
    else if (actor == "host" && event == "discard")
        discard(line);
    else if (actor == "host" && event == "hold_rx" && line.words.size() == 2)
        hold_rx = line.words[1] == "on";
    else if (actor == "bridge" && event == "tx_hold" && line.words.size() == 2)
        bench.bridge.tx_hold = line.words[1] == "on";
    else if (actor == "expect")
        expect(line);
    else if (actor == "wait" && !event.empty())
        wait(line);
    else if (actor == "cable" && event == "unplug" && line.has("sweep_ns")) {
        sweep(index);
        return false;
    } else if (actor == "cable" && event == "unplug") {
        if (allowed(line, {"us"}))
            unplug(line, UINT64_MAX);
    } else if (actor == "cable" && event == "plug")
        plug(line);
    else
        error(line, "unknown line " + actor + " " + event);
    if (line.words.size() == 2 && (event == "hold_rx" || event == "tx_hold") && line.words[1] != "on" &&
        line.words[1] != "off")
        error(line, event + " takes on or off");
    return true;
}

void LinkRunner::execute()
{
    bring_up();
    for (size_t index = 0; index < scenario.lines.size() && bench.failures.empty(); index++)
        if (!run_line(index))
            break;
    if (bench.failures.empty() && !bench.bridge.protocol_error.empty())
        bench.fail("bridge protocol: " + bench.bridge.protocol_error);
    if (bench.assertion_errors())
        bench.fail(std::to_string(bench.assertion_errors()) + " assertion errors inside the DUT");
}

}

bool is_link_case(const Scenario& scenario)
{
    for (const Line& line : scenario.lines)
        if (line.keyword == "host" || line.keyword == "cable" || line.keyword == "bridge")
            return true;
    return false;
}

void run_link_case(const Scenario& scenario, Testbench& bench)
{
    LinkRunner runner(scenario, bench);
    runner.execute();
}
