#include "scenario_ready.h"

#include <algorithm>
#include <iterator>
#include <cstdio>
#include <map>

namespace {

constexpr uint16_t REG_RING_NEXT_SEQ = 0x0011, REG_RING_HOST_READ = 0x0016;
constexpr uint16_t REG_HIT_BUFFER_DROPS = 0x0022, REG_ENGINE_HIT_DROPS = 0x0030;
constexpr uint32_t SLOT_MASK = (1u << 21) - 1;
constexpr unsigned MAX_RING_READ = 4095;

Command make_command(uint8_t opcode, uint16_t addr, uint32_t data)
{
    Command command;
    command.opcode = opcode;
    command.addr = addr;
    command.data = data;
    return command;
}

}

ReadyRun::ReadyRun(Testbench& bench, Host& host) : bench(bench), host(host)
{
    std::function<void()> previous = bench.on_byte_received;
    bench.on_byte_received = [this, previous] {
        on_byte(this->bench.bridge.from_device.back());
        if (previous)
            previous();
    };
}

bool ReadyRun::handles(const std::string& keyword)
{
    return keyword == "follow_ready" || keyword == "readout_hits" || keyword == "readout_check";
}

void ReadyRun::run(const Line& line, uint64_t traffic_end_ps)
{
    traffic_end = traffic_end_ps;
    if (line.keyword == "follow_ready")
        follow(line);
    else if (line.keyword == "readout_hits")
        interleave(line);
    else
        check(line);
}

void ReadyRun::error(const Line& line, const std::string& message)
{
    bench.fail("line " + std::to_string(line.number) + ": " + message);
}

uint32_t ReadyRun::word(const Command& command) const
{
    const std::vector<uint8_t>& p = command.response.payload;
    if (!command.answered || p.size() != 4)
        return 0;
    return uint32_t(p[0]) | uint32_t(p[1]) << 8 | uint32_t(p[2]) << 16 | uint32_t(p[3]) << 24;
}

// record bytes are the payload of RING_READ frames at the bridge pins
void ReadyRun::on_byte(uint8_t byte)
{
    bridge_bytes++;
    if (frame_position == 0 && byte != 0x5A)
        return;
    if (frame_position < 6) {
        frame_header[frame_position++] = byte;
        frame_length = uint64_t(frame_header[4]) | uint64_t(frame_header[5]) << 8;
        return;
    }
    if (frame_position < 6 + frame_length && frame_header[2] == OP_RING_READ)
        record_bytes++;

    // payload rate of hit blocks of 256 bytes or more, from their first to their last payload byte
    if (frame_header[2] == OP_READ_BLOCK && frame_length >= 256) {
        if (frame_position == 6)
            block_first = bench.now();
        if (frame_position == 5 + frame_length) {
            double mbps = double(frame_length - 1) / (double(bench.now() - block_first) * 1e-12) / 1e6;
            block_slowest = blocks ? std::min(block_slowest, mbps) : mbps;
            block_fastest = blocks ? std::max(block_fastest, mbps) : mbps;
            blocks++;
        }
    }
    if (++frame_position == 8 + frame_length)
        frame_position = 0;
}

bool ReadyRun::take_records(const std::vector<Command>& commands)
{
    for (const Command& command : commands) {
        const Response& response = command.response;
        if (!command.answered || (response.status != ST_OK && response.status != ST_REPEAT)) {
            bench.fail("readout: command " + std::to_string(command.opcode) + " at " + std::to_string(command.addr) +
                       (command.answered ? " answered status " + std::to_string(response.status) : " not answered"));
            return false;
        }
        if (command.opcode != OP_RING_READ)
            continue;
        unsigned count = command.addr;
        if (response.payload.size() != 16 * count) {
            bench.fail("readout: RING_READ of " + std::to_string(count) + " records returned " +
                       std::to_string(response.payload.size()) + " bytes");
            return false;
        }
        for (unsigned k = 0; k < count; k++) {
            uint32_t words[4];
            for (int w = 0; w < 4; w++) {
                const uint8_t* p = &response.payload[16 * k + 4 * w];
                words[w] = uint32_t(p[0]) | uint32_t(p[1]) << 8 | uint32_t(p[2]) << 16 | uint32_t(p[3]) << 24;
            }
            records.push_back({command.data + k, record_from_words(words)});
        }
    }
    return true;
}

// The host reads the newest records below each fresh RING_NEXT_SEQ, with the next poll queued behind
// the read, so they are read within microseconds of the count. The ring is written faster than the
// bridge can read it, so the records between two such reads are skipped.
void ReadyRun::follow(const Line& line)
{
    uint64_t until = traffic_end + uint64_t(line.number_of("tail_us", 20) * PS_PER_US);
    unsigned newest = unsigned(line.integer("records", 16));
    if (newest < 1 || newest > MAX_RING_READ) {
        error(line, "follow_ready reads 1 to 4095 records a time");
        return;
    }
    uint32_t shown = 0, read_to = 0;
    while (bench.failures.empty()) {
        std::vector<Command> commands;
        unsigned count = std::min(shown - read_to, newest);
        if (count)
            commands.push_back(make_command(OP_RING_READ, uint16_t(count), (shown - count) & SLOT_MASK));
        commands.push_back(make_command(OP_READ, REG_RING_NEXT_SEQ, 0));
        host.run(commands, 8);
        if (!take_records(commands))
            return;
        read_to = shown;

        uint32_t value = word(commands.back());
        size_t merged = bench.stream.size();
        if (int32_t(value - shown) < 0)
            error(line, "RING_NEXT_SEQ went back from " + std::to_string(shown) + " to " + std::to_string(value));
        if (value > merged)
            error(line, "RING_NEXT_SEQ " + std::to_string(value) + " with " + std::to_string(merged) + " records merged");
        polls++;
        rounds += count != 0;
        if (value != shown) {
            fresh_polls++;
            largest_step = std::max(largest_step, value - shown);
        }
        shown = value;
        if (bench.now() >= until && read_to == shown)
            break;
    }
    std::printf("follow_ready: %u polls, %u with a fresh value, %u reads, %zu records read, largest step %u\n", polls,
                fresh_polls, rounds, records.size(), largest_step);
    if (fresh_polls < 10)
        error(line, "RING_NEXT_SEQ changed only " + std::to_string(fresh_polls) + " times while it was followed");
}

// Ring chunks are paced to the given rate from the start of the line, and the hit buffer is
// drained after every exchange, so hit reads fill the bridge between the chunks.
void ReadyRun::interleave(const Line& line)
{
    unsigned chunk = unsigned(line.integer("chunk", 256));
    double mbps = line.number_of("mbps", 36);
    uint64_t warmup = uint64_t(line.number_of("warmup_us", 20) * PS_PER_US);
    if (chunk < 1 || chunk > MAX_RING_READ || !drain_hits) {
        error(line, "readout_hits needs a chunk of 1 to 4095 records and the hit drain");
        return;
    }
    uint64_t start = bench.now();
    readout_start = start;
    uint32_t shown = 0, planned = 0;
    double requested = 0;
    while (bench.failures.empty() && bench.now() < traffic_end) {
        // a ring that has fallen behind its pace catches up with up to four chunks in one exchange
        std::vector<Command> commands;
        double due = mbps * double(bench.now() - start) * 1e-6;
        for (unsigned k = 0; k < 4 && requested <= due && shown - planned >= chunk; k++) {
            commands.push_back(make_command(OP_RING_READ, uint16_t(chunk), planned & SLOT_MASK));
            planned += chunk;
            requested += 16.0 * chunk;
            commands.push_back(make_command(OP_WRITE, REG_RING_HOST_READ, planned));
        }
        commands.push_back(make_command(OP_READ, REG_RING_NEXT_SEQ, 0));
        host.run(commands, 8);
        if (!take_records(commands))
            return;
        for (const Command& command : commands)
            if (command.opcode == OP_WRITE)
                bench.model_match_write(REG_RING_HOST_READ, command.data);
        shown = word(commands.back());
        size_t hits = drain_hits();

        if (!measuring && !records.empty() && bench.now() >= start + warmup) {
            measuring = true;
            window_start = bench.now();
            record_bytes_start = record_bytes;
            bridge_bytes_start = bridge_bytes;
            hits_start = hits;
        }
        if (measuring) {
            window_end = bench.now();
            record_bytes_end = record_bytes;
            bridge_bytes_end = bridge_bytes;
            hits_end = hits;
        }
    }
    std::printf("readout_hits: %zu records read in chunks of %u, %zu hits delivered\n", records.size(), chunk, hits_end);
}

// READ_BLOCK over mapped and unmapped words against single READs of the same addresses: the block is
// BAD_ADDRESS exactly when one of its words is, and an unmapped word reads 0
void ReadyRun::check_map(const Line& line)
{
    const std::pair<uint16_t, unsigned> blocks[] = {{0x0000, 64},  {0x0080, 7},  {0x00F8, 16}, {0x07F8, 16},
                                                    {0x0FF0, 16}, {0x1FF0, 32}, {0xFFF8, 16}};
    unsigned words = 0, unmapped = 0;
    for (const auto& [first, count] : blocks) {
        std::vector<Command> commands;
        commands.push_back(make_command(OP_READ_BLOCK, first, count));
        for (unsigned k = 0; k < count; k++)
            commands.push_back(make_command(OP_READ, uint16_t(first + k), 0));
        host.run(commands, 8);
        const Response& block = commands[0].response;
        if (!commands[0].answered || block.payload.size() != 4 * count) {
            error(line, "READ_BLOCK at " + std::to_string(first) + " answered " + std::to_string(block.payload.size()) +
                            " bytes for " + std::to_string(count) + " words");
            continue;
        }
        bool any_bad = false;
        for (unsigned k = 0; k < count; k++) {
            const Command& single = commands[1 + k];
            bool bad = single.response.status == ST_BAD_ADDRESS;
            if (planted_fault == "ready_map" && first == 0x00F8)
                bad = false;
            any_bad |= bad;
            unmapped += bad;
            words++;
            const uint8_t* p = &block.payload[4 * k];
            uint32_t value = uint32_t(p[0]) | uint32_t(p[1]) << 8 | uint32_t(p[2]) << 16 | uint32_t(p[3]) << 24;
            if (bad && value != 0)
                error(line, "unmapped word " + std::to_string(uint16_t(first + k)) + " read " + std::to_string(value) +
                                " in a READ_BLOCK");
        }
        uint8_t wanted = any_bad ? ST_BAD_ADDRESS : ST_OK;
        if (block.status != wanted)
            error(line, "READ_BLOCK of " + std::to_string(count) + " words at " + std::to_string(first) + " answered " +
                            std::to_string(block.status) + ", its words read alone give " + std::to_string(wanted));
    }
    std::printf("readout_check: %zu READ_BLOCK answers against %u single reads, %u of them unmapped\n",
                std::size(blocks), words, unmapped);
}

void ReadyRun::check(const Line& line)
{
    // every record read against the model's ring
    std::map<uint32_t, Record> ring = bench.model.ring_content();
    if (planted_fault == "ready_record" && !records.empty())
        records[records.size() / 2].second.field ^= 1;
    unsigned compared = 0, wrong = 0;
    for (const auto& [seq, record] : records) {
        auto found = ring.find(seq & SLOT_MASK);
        compared++;
        if (found == ring.end()) {
            if (wrong++ < 5)
                error(line, "record " + std::to_string(seq) + " was read but the model never wrote its slot");
        } else if ((found->second.low() != record.low() || found->second.high() != record.high()) && wrong++ < 5)
            error(line, "record " + std::to_string(seq) + ": model " + found->second.hex() + ", DUT " + record.hex());
    }
    std::printf("readout_check: %u records read compared with the model, %u wrong\n", compared, wrong);
    if (records.empty())
        error(line, "no record was read");
    if (line.integer("map", 0))
        check_map(line);

    if (!measuring)
        return;

    // rates over the window of the interleaved readout; the hit rate is that of the model's hits over
    // the whole readout, because check has already matched every one of them with a delivered hit
    double seconds = double(window_end - window_start) * 1e-12;
    double readout_mbps = seconds > 0 ? double(record_bytes_end - record_bytes_start) / seconds / 1e6 : 0;
    double bridge_mbps = seconds > 0 ? double(bridge_bytes_end - bridge_bytes_start) / seconds / 1e6 : 0;
    double delivered_rate = seconds > 0 ? double(hits_end - hits_start) / seconds : 0;
    double span = double(traffic_end - readout_start) * 1e-12;
    size_t model_hits = bench.model.hits().size();
    double hit_rate = span > 0 ? double(model_hits) / span : 0;
    std::printf("readout_check: window %.1f us, ring readout %.2f MB/s of records, %.2f MB/s at the bridge pins, "
                "%.0f hits per second delivered in the window\n",
                seconds * 1e6, readout_mbps, bridge_mbps, delivered_rate);
    std::printf("readout_check: %zu hits of the model in %.1f us of readout, %.0f per second\n", model_hits,
                span * 1e6, hit_rate);
    if (blocks)
        std::printf("readout_check: %u READ_BLOCK answers of 256 bytes or more, payload at %.1f to %.1f MB/s\n",
                    blocks, block_slowest, block_fastest);
    double min_window = line.number_of("min_window_us", 800);
    if (seconds * 1e6 < min_window)
        error(line, "the interleaved readout was measured over " + std::to_string(seconds * 1e6) + " us, less than " +
                        std::to_string(min_window));
    double min_mbps = line.number_of("min_readout_mbps", 35);
    if (readout_mbps < min_mbps)
        error(line, "ring readout " + std::to_string(readout_mbps) + " MB/s, below " + std::to_string(min_mbps));
    double min_hits = line.number_of("min_hits_per_s", 0);
    if (hit_rate < min_hits)
        error(line, std::to_string(hit_rate) + " hits per second during the readout, below " + std::to_string(min_hits));

    // no hit may be dropped anywhere
    std::vector<Command> commands;
    commands.push_back(make_command(OP_READ, REG_HIT_BUFFER_DROPS, 0));
    for (unsigned engine = 0; engine < 16; engine++)
        commands.push_back(make_command(OP_READ, uint16_t(REG_ENGINE_HIT_DROPS + engine), 0));
    host.run(commands, 8);
    uint64_t engine_drops = 0;
    for (size_t k = 1; k < commands.size(); k++)
        engine_drops += word(commands[k]);
    uint32_t buffer_drops = word(commands[0]);
    for (const Command& command : commands)
        if (!command.answered || command.response.payload.size() != 4)
            error(line, "register " + std::to_string(command.addr) + " could not be read");
    std::printf("readout_check: HIT_BUFFER_DROPS %u, ENGINE_HIT_DROPS %llu in all\n", buffer_drops,
                (unsigned long long)engine_drops);
    if (buffer_drops || engine_drops)
        error(line, std::to_string(buffer_drops + engine_drops) + " hits dropped while the ring was read");
}
