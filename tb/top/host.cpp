#include "host.h"

#include <cstdio>
#include <algorithm>
#include <cstdlib>
#include <deque>

namespace {
const bool debug_link = std::getenv("TB_DEBUG") != nullptr;

std::string hex_byte(uint8_t value)
{
    char text[4];
    std::snprintf(text, sizeof text, "%02X", value);
    return text;
}
}

std::vector<uint8_t> Host::frame(uint8_t seq, uint8_t opcode, uint16_t addr, uint32_t data) const
{
    std::vector<uint8_t> bytes = {0xA5, seq, opcode, 0, uint8_t(addr), uint8_t(addr >> 8),
                                  uint8_t(data), uint8_t(data >> 8), uint8_t(data >> 16), uint8_t(data >> 24)};
    uint16_t crc = crc16_ccitt(bytes.data(), bytes.size());
    bytes.push_back(uint8_t(crc >> 8));
    bytes.push_back(uint8_t(crc));
    return bytes;
}

void Host::send_raw(const std::vector<uint8_t>& bytes)
{
    if (debug_link && bytes.size() == 12)
        std::printf("debug %s command seq %u opcode %u address 0x%04x\n", hex_time(bench.now()).c_str(), bytes[1],
                    bytes[2], unsigned(bytes[4] | bytes[5] << 8));
    for (uint8_t byte : bytes)
        bench.bridge.to_device.push_back(byte);
}

// one response from the front of the received bytes; a byte that starts no valid frame is skipped
bool Host::parse(Response& response)
{
    auto& in = bench.bridge.from_device;
    while (!in.empty()) {
        if (in[0] != 0x5A) {
            if (strict && bytes_skipped == 0 && crc_errors == 0)
                bench.fail("byte 0x" + hex_byte(in[0]) + " from the device belongs to no response frame");
            in.pop_front();
            bytes_skipped++;
            if (after_echo)
                bytes_skipped_after_echo++;
            continue;
        }
        if (in.size() < 6)
            return false;
        size_t length = size_t(in[4]) | size_t(in[5]) << 8;
        if (in.size() < 8 + length)
            return false;
        std::vector<uint8_t> bytes(in.begin(), in.begin() + 6 + length);
        uint16_t crc = crc16_ccitt(bytes.data(), bytes.size());
        if (in[6 + length] != uint8_t(crc >> 8) || in[7 + length] != uint8_t(crc)) {
            if (crc_errors++ == 0) {
                char text[160];
                std::snprintf(text, sizeof text,
                              "response seq %u opcode %u status %u with a %zu-byte payload: CRC 0x%04X received, "
                              "0x%04X computed over the bytes received",
                              in[1], in[2], in[3], length, unsigned(in[6 + length] << 8 | in[7 + length]), crc);
                first_crc_error = text;
                if (strict)
                    bench.fail(first_crc_error);
            }
            in.pop_front();
            bytes_skipped++;
            if (after_echo)
                bytes_skipped_after_echo++;
            continue;
        }
        response.seq = in[1];
        response.opcode = in[2];
        response.status = in[3];
        response.payload.assign(bytes.begin() + 6, bytes.end());
        if (debug_link)
            std::printf("debug %s response seq %u opcode %u status %u, %zu bytes\n", hex_time(bench.now()).c_str(),
                        response.seq, response.opcode, response.status, length);
        in.erase(in.begin(), in.begin() + 8 + length);
        return true;
    }
    return false;
}

void Host::plan_cable_loss(uint64_t after_bytes, uint64_t down_ps)
{
    loss_at = bench.bridge.received + after_bytes;
    loss_down_ps = down_ps;
    bench.on_byte_received = [this] { on_byte(); };
}

void Host::on_byte()
{
    if (bench.bridge.received < loss_at)
        return;
    loss_at = UINT64_MAX;
    bench.bridge.unplug();
    bench.stop_usb_clock();
    cable_lost = true;
    uint64_t back = bench.now() + loss_down_ps;
    bench.defer(back, [this] {
        bench.bridge.plugged = true;
        bench.bridge.from_device.clear();
        bench.usb.start(bench.now() + 1000);
    });
}

// the timeout runs only while nothing arrives and the host itself is not holding the bridge back
bool Host::wait_response(Response& response, uint64_t limit_ps)
{
    bool found = false;
    uint64_t last = bench.now();
    uint64_t received = bench.bridge.received;
    uint64_t allowed = limit_ps - bench.now();
    bench.run_while([&] {
        if (bench.bridge.host_stalled || bench.bridge.buffer_level > 0)
            limit_ps += bench.now() - last;
        if (bench.bridge.received != received)
            limit_ps = std::max(limit_ps, bench.now() + allowed);
        received = bench.bridge.received;
        last = bench.now();
        return !(found = parse(response)) && !cable_lost && bench.now() < limit_ps;
    }, UINT64_MAX);
    return found;
}

void Host::resync()
{
    for (int attempt = 0; attempt < 8; attempt++) {
        // wait for the cable to come back
        if (!bench.bridge.plugged)
            bench.run_while([&] { return !bench.bridge.plugged; }, bench.now() + 10000 * PS_PER_US);
        cable_lost = false;
        uint32_t value = ++nonce * 2654435761u;
        after_echo = false;
        send_raw(frame(0, OP_RESYNC, 0, value));
        if (strict && resyncs == 0)
            bench.fail("a response was lost or cut short, and the host recovers with RESYNC");
        resyncs++;
        uint64_t limit = bench.now() + timeout_ps;
        Response response;
        while (wait_response(response, limit)) {
            if (response.opcode == OP_RESYNC && response.payload.size() == 8 &&
                (uint32_t(response.payload[0]) | uint32_t(response.payload[1]) << 8 |
                 uint32_t(response.payload[2]) << 16 | uint32_t(response.payload[3]) << 24) == value) {
                after_echo = true;
                last_executed = response.payload[5];
                expected = response.payload[4];
                return;
            }
        }
        if (cable_lost)
            continue;
        bench.bridge.from_device.clear();
    }
    bench.fail("RESYNC got no echo after 8 attempts");
}

void Host::restore_link()
{
    resync();
    next_seq = expected;
}

void Host::run(std::vector<Command>& commands, unsigned window)
{
    std::deque<size_t> to_send, in_flight;
    for (size_t i = 0; i < commands.size(); i++)
        to_send.push_back(i);
    int recoveries = 0;
    while ((!to_send.empty() || !in_flight.empty()) && bench.failures.size() < 200) {
        while (!to_send.empty() && in_flight.size() < window) {
            Command& command = commands[to_send.front()];
            in_flight.push_back(to_send.front());
            to_send.pop_front();
            command.seq = next_seq++;
            send_raw(frame(command.seq, command.opcode, command.addr, command.data));
        }
        Command& oldest = commands[in_flight.front()];
        uint64_t transfer = 0;
        Response response;
        if (wait_response(response, bench.now() + timeout_ps + transfer)) {
            if (response.opcode == OP_RESYNC)
                continue;
            if (response.seq == oldest.seq && response.status != ST_SEQUENCE) {
                oldest.response = response;
                oldest.answered = true;
                in_flight.pop_front();
                continue;
            }
            if (response.status != ST_SEQUENCE) {
                bench.fail("response to sequence " + std::to_string(response.seq) + " while " +
                           std::to_string(oldest.seq) + " was the oldest outstanding");
                return;
            }
        }

        // lost contact or out of step: writes that ran are done, everything else goes again
        if (++recoveries > 6) {
            bench.fail("link did not recover after 6 attempts");
            return;
        }
        restore_link();
        size_t executed = uint8_t(last_executed - oldest.seq) < in_flight.size()
                              ? size_t(uint8_t(last_executed - oldest.seq)) + 1 : 0;
        std::deque<size_t> again;
        for (size_t i = 0; i < in_flight.size(); i++) {
            Command& command = commands[in_flight[i]];
            if (i < executed && command.opcode == OP_WRITE) {
                command.response = Response{command.seq, command.opcode, ST_OK, {}};
                command.answered = true;
            } else
                again.push_back(in_flight[i]);
        }
        in_flight.clear();
        to_send.insert(to_send.begin(), again.begin(), again.end());
        next_seq = expected;
    }
}

void Host::write(uint16_t addr, uint32_t data, uint8_t expect)
{
    std::vector<Command> commands(1);
    commands[0].opcode = OP_WRITE;
    commands[0].addr = addr;
    commands[0].data = data;
    run(commands, 1);
    if (commands[0].answered && commands[0].response.status != expect && commands[0].response.status != ST_REPEAT) {
        char text[96];
        std::snprintf(text, sizeof text, "write 0x%04x: status %u, expected %u", addr,
                      commands[0].response.status, expect);
        bench.fail(text);
    }
}

uint32_t Host::read(uint16_t addr, uint8_t* status)
{
    std::vector<Command> commands(1);
    commands[0].opcode = OP_READ;
    commands[0].addr = addr;
    run(commands, 1);
    const Response& response = commands[0].response;
    if (status)
        *status = response.status;
    else if (response.status != ST_OK && response.status != ST_REPEAT) {
        char text[64];
        std::snprintf(text, sizeof text, "read 0x%04x: status %u", addr, response.status);
        bench.fail(text);
    }
    if (response.payload.size() != 4) {
        if (!status || response.status == ST_OK) {
            char text[64];
            std::snprintf(text, sizeof text, "read 0x%04x: payload of %zu bytes", addr, response.payload.size());
            bench.fail(text);
        }
        return 0;
    }
    return uint32_t(response.payload[0]) | uint32_t(response.payload[1]) << 8 |
           uint32_t(response.payload[2]) << 16 | uint32_t(response.payload[3]) << 24;
}

std::vector<uint32_t> Host::read_block(uint16_t addr, unsigned count)
{
    std::vector<Command> commands(1);
    commands[0].opcode = OP_READ_BLOCK;
    commands[0].addr = addr;
    commands[0].data = count;
    run(commands, 1);
    const Response& response = commands[0].response;
    std::vector<uint32_t> words;
    if (response.payload.size() != count * 4) {
        bench.fail("READ_BLOCK payload of " + std::to_string(response.payload.size()) + " bytes for " +
                   std::to_string(count) + " words");
        return words;
    }
    for (unsigned i = 0; i < count; i++)
        words.push_back(uint32_t(response.payload[4 * i]) | uint32_t(response.payload[4 * i + 1]) << 8 |
                        uint32_t(response.payload[4 * i + 2]) << 16 | uint32_t(response.payload[4 * i + 3]) << 24);
    return words;
}

std::vector<Record> Host::ring_read(uint32_t slot, unsigned count)
{
    std::vector<Command> commands(1);
    commands[0].opcode = OP_RING_READ;
    commands[0].addr = uint16_t(count);
    commands[0].data = slot;
    run(commands, 1);
    const Response& response = commands[0].response;
    std::vector<Record> records;
    if (response.status != ST_OK && response.status != ST_REPEAT) {
        bench.fail("RING_READ status " + std::to_string(response.status));
        return records;
    }
    if (response.payload.size() != count * 16) {
        bench.fail("RING_READ payload of " + std::to_string(response.payload.size()) + " bytes for " +
                   std::to_string(count) + " records");
        return records;
    }
    for (unsigned i = 0; i < count; i++) {
        uint32_t words[4];
        for (int w = 0; w < 4; w++) {
            const uint8_t* p = &response.payload[16 * i + 4 * w];
            words[w] = uint32_t(p[0]) | uint32_t(p[1]) << 8 | uint32_t(p[2]) << 16 | uint32_t(p[3]) << 24;
        }
        records.push_back(record_from_words(words));
    }
    return records;
}

bool Host::read_within(uint16_t addr, uint64_t limit_ps, uint32_t& value)
{
    uint8_t seq = next_seq++;
    send_raw(frame(seq, OP_READ, addr, 0));
    Response response;
    while (bench.now() < limit_ps && wait_response(response, limit_ps)) {
        if (response.seq != seq || response.opcode != OP_READ)
            continue;
        if (response.payload.size() != 4 || (response.status != ST_OK && response.status != ST_REPEAT))
            return false;
        value = uint32_t(response.payload[0]) | uint32_t(response.payload[1]) << 8 |
                uint32_t(response.payload[2]) << 16 | uint32_t(response.payload[3]) << 24;
        return bench.now() <= limit_ps;
    }
    return false;
}

bool Host::echo_within(uint64_t limit_ps)
{
    uint32_t value = ++nonce * 2654435761u;
    send_raw(frame(0, OP_RESYNC, 0, value));
    resyncs++;
    Response response;
    while (bench.now() < limit_ps && wait_response(response, limit_ps))
        if (response.opcode == OP_RESYNC && response.payload.size() == 8 &&
            (uint32_t(response.payload[0]) | uint32_t(response.payload[1]) << 8 |
             uint32_t(response.payload[2]) << 16 | uint32_t(response.payload[3]) << 24) == value)
            return true;
    return false;
}
