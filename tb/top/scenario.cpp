#include "scenario.h"

#include <algorithm>
#include <cctype>
#include <cstdlib>
#include <cstdio>
#include <fstream>
#include <memory>
#include <random>
#include <set>
#include <sstream>

#include "host.h"
#include "link_case.h"
#include "scenario_rate.h"
#include "scenario_ready.h"
#include "scenario_ring.h"
#include "scenario_limits.h"
#include "scenario_link_reset.h"
#include "testbench.h"

using saltation::SOURCES;

double Line::number_of(const std::string& key, double fallback) const
{
    auto it = keys.find(key);
    return it == keys.end() ? fallback : std::stod(it->second);
}

uint64_t Line::integer(const std::string& key, uint64_t fallback) const
{
    auto it = keys.find(key);
    return it == keys.end() ? fallback : std::stoull(it->second, nullptr, 0);
}

std::pair<uint64_t, uint64_t> Line::range(const std::string& key, uint64_t low, uint64_t high) const
{
    auto it = keys.find(key);
    if (it == keys.end())
        return {low, high};
    size_t dash = it->second.find('-', 1);
    if (dash == std::string::npos) {
        uint64_t value = std::stoull(it->second, nullptr, 0);
        return {value, value};
    }
    return {std::stoull(it->second.substr(0, dash), nullptr, 0), std::stoull(it->second.substr(dash + 1), nullptr, 0)};
}

std::vector<uint64_t> Line::list(const std::string& key) const
{
    std::vector<uint64_t> values;
    auto it = keys.find(key);
    if (it == keys.end())
        return values;
    std::stringstream stream(it->second);
    std::string item;
    while (std::getline(stream, item, ','))
        values.push_back(std::stoull(item, nullptr, 0));
    return values;
}

bool load_scenario(const std::string& path, Scenario& scenario, std::string& error)
{
    std::ifstream file(path);
    if (!file) {
        error = "cannot open " + path;
        return false;
    }
    size_t slash = path.find_last_of('/');
    scenario.name = path.substr(slash == std::string::npos ? 0 : slash + 1);
    std::string text;
    int number = 0;
    while (std::getline(file, text)) {
        number++;
        size_t hash = text.find('#');
        if (hash != std::string::npos)
            text.resize(hash);
        std::stringstream stream(text);
        std::string word;
        Line line;
        line.number = number;
        while (stream >> word) {
            size_t equals = word.find('=');
            if (line.keyword.empty())
                line.keyword = word;
            else if (equals == std::string::npos)
                line.words.push_back(word);
            else
                line.keys[word.substr(0, equals)] = word.substr(equals + 1);
        }
        if (!line.keyword.empty())
            scenario.lines.push_back(line);
    }
    return true;
}

namespace {

constexpr uint16_t REG_CONTROL = 0x0002, REG_STATUS = 0x0003, REG_COMMAND = 0x0004, REG_TIME_LO = 0x0005;
constexpr uint16_t REG_SWAP_TIME_LO = 0x0007, REG_SWAP_TIME_HI = 0x0008, REG_SWAP_COUNT = 0x0009;
constexpr uint16_t REG_RING_PRETRIGGER = 0x0010, REG_RING_NEXT_SEQ = 0x0011;
constexpr uint16_t REG_TRIG_LATENCY_LAST = 0x0018, REG_TRIG_LATENCY_MAX = 0x0019, REG_TRIG_COUNT = 0x001A;
constexpr uint16_t REG_TRIG_LAST_SEQ = 0x001B;
constexpr uint16_t REG_HIT_WRITE_INDEX = 0x0020, REG_HIT_READ_INDEX = 0x0021, REG_HIT_BUFFER_DROPS = 0x0022;
constexpr uint16_t REG_ENGINE_HIT_DROPS = 0x0030, REG_HIT_BUFFER = 0x0800;
constexpr uint64_t TICK_PS = 6250;

uint16_t source_base(unsigned source)
{
    return source < 16 ? uint16_t(0x80 + 8 * source) : source == 16 ? 0x100 : 0x108;
}

struct Step {
    uint32_t match = 0, value = 0, mask = 0, min = 0, max = 0;
};

struct Pattern {
    bool defined = false;
    unsigned steps = 1;
    bool enable = true;
    bool trigger = false;
    Step step[8];
};

struct Source {
    unsigned mode = 0;  // 0 off, 1 SPI, 2 UART, 3 I2C, 4 CAN FD, 5 parallel, 6 trigger input, 7 LIN
    uint32_t words[4] = {};
    unsigned pins[4] = {};
    std::vector<std::unique_ptr<Waveform>> lines;
    size_t emitted[4] = {};
};

// a CAN frame sent again after an error flag, and the record it must leave
struct Retransmission {
    unsigned source;
    uint64_t recessive_ticks;
    unsigned type;
    uint32_t field, aux;
};

struct HitEntry {
    unsigned pattern, steps, engine;
    uint32_t seq;
    uint64_t step_time[8];
    bool operator<(const HitEntry& other) const
    {
        if (pattern != other.pattern)
            return pattern < other.pattern;
        if (steps != other.steps)
            return steps < other.steps;
        if (seq != other.seq)
            return seq < other.seq;
        return std::lexicographical_compare(step_time, step_time + 8, other.step_time, other.step_time + 8);
    }
};

class Runner {
public:
    Runner(const Scenario& scenario, Testbench& bench);
    void execute();

private:
    void setup_source(const Line& line);
    void idle_lines();
    void start_traffic(const Line& start);
    void flush_lines();
    void generate(unsigned source, const Line& line, uint64_t origin);
    void define_patterns(const Line& line);
    void configure();
    void load_patterns(const std::vector<uint64_t>& only);
    void swap_and_resolve(uint32_t command);
    void wait_idle();
    void domain_reset(const Line& line);
    void command_batch(const Line& line);
    void resolve_swap(const Line& line);
    void drain_hits();
    void wait_for(uint64_t until_ps, bool drain);
    void check(const Line& line);
    void check_stream(uint64_t end_tick);
    void check_ring(const Line& line);
    void check_hits();
    void check_counters();
    void check_rate(const Line& line);
    void check_triggers(const Line& line);
    void check_lin_tables();
    void readback(const Line& line);
    void latency_monitor(const Line& line);
    void hits_on(const Line& line);
    void match_reset_after_swap(const Line& line);
    void link_clean(const Line& line);
    bool bus_cycle(uint64_t at, uint32_t value);
    void check_retransmitted(const Line& line);
    void setup_lin_table(const Line& line);
    void send_table_writes();
    uint64_t next_table_write() const;
    void error(const Line& line, const std::string& message);

    const Scenario& scenario;
    Testbench& bench;
    Host host;
    RingChecks ring_checks;
    LinkResetRounds link_rounds;
    std::mt19937_64 random;
    Source sources[SOURCES];
    Pattern patterns[64];
    uint32_t control = 0;
    uint32_t pretrigger = 0;
    uint64_t traffic_end = 0;
    std::vector<HitEntry> delivered;
    std::vector<Retransmission> retransmissions;
    uint32_t hit_read_index = 0;
    uint64_t intended[SOURCES] = {}, intended_errors[SOURCES] = {};
    bool intents_exact = true;
    uint32_t swaps_seen = 0;
    bool swap_open = false;
    unsigned commits_after_swap = 0;
    uint64_t batch_sent = 0;
    bool checked = false;
    bool host_rate_set = false;
    uint64_t hits_min = 0;
    std::unique_ptr<RateRun> rate;
    std::unique_ptr<ReadyRun> ready;
    Limits limits;

    // LIN length tables: the generators' copy, and the writes planned during capture
    uint8_t lin_tables[16][64] = {};
    struct TableWrite {
        unsigned lane, id;
        uint32_t value;
        uint64_t after_frame;
        double after_us;
        bool mid_frame;
        uint64_t due_ps = UINT64_MAX;
        bool sent = false;
    };
    std::vector<TableWrite> table_writes;
    std::vector<TableWrite> initial_tables;
};

Runner::Runner(const Scenario& scenario, Testbench& bench)
    : scenario(scenario), bench(bench), host(bench), ring_checks(bench, host), link_rounds(bench, host), random(1),
      limits(bench, host)
{
    link_rounds.bus_cycle = [this](uint64_t at, uint32_t value) { return bus_cycle(at, value); };
    for (const Line& line : scenario.lines)
        if (line.keyword == "seed")
            random.seed(std::stoull(line.words.at(0)));
}

void Runner::error(const Line& line, const std::string& message)
{
    bench.fail(scenario.name + " line " + std::to_string(line.number) + ": " + message);
}

uint32_t field(uint32_t value, unsigned shift, unsigned width)
{
    return (value & ((1u << width) - 1)) << shift;
}

void Runner::setup_source(const Line& line)
{
    std::string which = line.words.at(0);
    unsigned source = which == "par" ? 16 : which == "trigin" ? 17 : unsigned(std::stoul(which));
    Source& s = sources[source];
    std::string mode = line.words.size() > 1 ? line.words[1] : which;
    for (unsigned role = 0; role < 4; role++)
        s.pins[role] = (4 * source + role) & 63;
    std::vector<uint64_t> pins = line.list("pins");
    for (size_t role = 0; role < pins.size() && role < 4; role++)
        s.pins[role] = unsigned(pins[role]);
    uint32_t roles = field(s.pins[0], 8, 6) | field(s.pins[1], 14, 6) | field(s.pins[2], 20, 6) | field(s.pins[3], 26, 6);

    if (mode == "spi") {
        s.mode = 1;
        s.words[0] = 1 | roles;
        s.words[3] = field(line.integer("mode", 0), 0, 2) | field(line.integer("lsb", 0), 2, 1) |
                     field(line.integer("bits", 8) - 1, 3, 5) | field(line.integer("frame_end", 0), 8, 1) |
                     field(line.integer("cs_high", 0), 9, 1);
    } else if (mode == "uart") {
        s.mode = 2;
        s.words[0] = 2 | roles;
        double bps = line.number_of("bps", 1e6);
        s.words[1] = uint32_t(std::llround(256.0 * 1e12 / bps / TICK_PS)) & 0xFFFFFF;
        s.words[3] = field(line.integer("bits", 8), 0, 4) | field(line.integer("parity", 0), 4, 2) |
                     field(line.integer("stop", 1) == 2, 6, 1);
    } else if (mode == "i2c") {
        s.mode = 3;
        s.words[0] = 3 | roles;
        s.words[3] = field(line.integer("filter", 2), 0, 8);
    } else if (mode == "can") {
        s.mode = 4;
        s.words[0] = 4 | roles;
        std::vector<uint64_t> nominal = line.list("nominal");
        std::vector<uint64_t> data = line.list("data");
        if (nominal.size() != 3 || data.size() != 3) {
            error(line, "can needs nominal=period,sample,sjw and data=period,sample,sjw in ticks");
            return;
        }
        s.words[1] = field(uint32_t(nominal[0]), 0, 12) | field(uint32_t(nominal[1]), 12, 12) | field(uint32_t(nominal[2]), 24, 8);
        s.words[2] = field(uint32_t(data[0]), 0, 12) | field(uint32_t(data[1]), 12, 12) | field(uint32_t(data[2]), 24, 8);
    } else if (mode == "lin") {
        s.mode = 7;
        s.words[0] = 5 | roles;
        double bps = line.number_of("bps", 20000);
        s.words[1] = uint32_t(line.has("period") ? line.integer("period", 0) : std::llround(256.0 * 1e12 / bps / TICK_PS));
        s.words[1] &= 0x3FFFFFF;
        s.words[2] = field(line.integer("threshold", 11), 0, 4);
        s.words[3] = field(line.integer("auto_baud", 0), 0, 1) | field(line.integer("tolerance", 0), 1, 2) |
                     field(line.integer("inverted", 0), 7, 1);
    } else if (mode == "par") {
        s.mode = 5;
        s.words[0] = field(line.integer("strobe", 23), 0, 5) | field(line.integer("edge", 0), 5, 1) |
                     field(line.integer("rw", 22), 6, 5) | field(line.has("rw"), 11, 1) |
                     field(line.integer("read_high", 1), 12, 1) | field(1, 13, 1);
        std::vector<uint64_t> address = line.list("address");
        std::vector<uint64_t> data = line.list("data");
        if (address.size() != 2 || data.size() != 2) {
            error(line, "par needs address=lsb,width and data=lsb,width");
            return;
        }
        s.words[1] = field(uint32_t(address[0]), 0, 5) | field(uint32_t(address[1]), 5, 5);
        s.words[2] = field(uint32_t(data[0]), 0, 5) | field(uint32_t(data[1]), 5, 5);
        s.words[3] = field(line.integer("filter", 0), 0, 4);
    } else if (mode == "trigin") {
        s.mode = 6;
        s.words[0] = field(line.integer("rise", 1), 0, 1) | field(line.integer("fall", 0), 1, 1) |
                     field(line.integer("filter", 0), 4, 8);
    } else
        error(line, "unknown source mode " + mode);
}

// entries without at_frame are loaded by configure, the others after that frame of the lane has been sent
void Runner::setup_lin_table(const Line& line)
{
    unsigned lane = unsigned(std::stoul(line.words.at(0)));
    if (lane >= 16 || sources[lane].mode != 7) {
        error(line, "lin_table for a lane that is not set up for LIN");
        return;
    }
    uint32_t value = line.has("value") ? uint32_t(line.integer("value", 0)) & 31
                                       : field(uint32_t(line.integer("length", 0)), 0, 4) |
                                             field(uint32_t(line.integer("enhanced", 0)), 4, 1);
    for (uint64_t id : line.list("ids")) {
        if (id > 63) {
            error(line, "LIN ID " + std::to_string(id) + " out of range");
            return;
        }
        if (line.has("at_frame"))
            table_writes.push_back({lane, unsigned(id), value, line.integer("at_frame", 0), line.number_of("after_us", 20),
                                    line.integer("mid_frame", 0) != 0});
        else {
            lin_tables[lane][id] = uint8_t(value);
            initial_tables.push_back({lane, unsigned(id), value, 0, 0, false});
        }
    }
}

void Runner::send_table_writes()
{
    for (TableWrite& write : table_writes)
        if (!write.sent && write.due_ps <= bench.now()) {
            uint16_t addr = uint16_t(0x2000 + 64 * write.lane + write.id);
            bench.expect_table_write(addr, write.value);
            host.write(addr, write.value);
            write.sent = true;
            std::printf("LIN length table of lane %u, ID 0x%02x set to 0x%02x at %s\n", write.lane, write.id, write.value,
                        hex_time(bench.now()).c_str());
        }
}

uint64_t Runner::next_table_write() const
{
    uint64_t next = UINT64_MAX;
    for (const TableWrite& write : table_writes)
        if (!write.sent)
            next = std::min(next, write.due_ps);
    return next;
}

// idle levels from time 0, so that no source sees a spurious edge when traffic starts
void Runner::idle_lines()
{
    for (unsigned source = 0; source < SOURCES; source++) {
        Source& s = sources[source];
        if (s.mode == 0)
            continue;
        if (s.mode == 1) {
            uint32_t options = s.words[3];
            bool cpol = options & 2;  // mode bit 1 is CPOL
            bool cs_high = options & (1u << 9);
            s.lines.emplace_back(new Waveform(Pin::probe, s.pins[0], cpol));
            s.lines.emplace_back(new Waveform(Pin::probe, s.pins[1], !cs_high));
            s.lines.emplace_back(new Waveform(Pin::probe, s.pins[2], false));
            s.lines.emplace_back(new Waveform(Pin::probe, s.pins[3], false));
        } else if (s.mode == 2 || s.mode == 4) {
            s.lines.emplace_back(new Waveform(Pin::probe, s.pins[0], true));
        } else if (s.mode == 3) {
            s.lines.emplace_back(new Waveform(Pin::probe, s.pins[0], true));
            s.lines.emplace_back(new Waveform(Pin::probe, s.pins[1], true));
        } else if (s.mode == 5) {
            // a falling-edge strobe idles high
            for (unsigned bit = 0; bit < 24; bit++)
                s.lines.emplace_back(new Waveform(Pin::par, bit, bit == (s.words[0] & 31) && (s.words[0] & 32)));
        } else if (s.mode == 6) {
            s.lines.emplace_back(new Waveform(Pin::trig, 0, false));
        } else if (s.mode == 7) {
            s.lines.emplace_back(new Waveform(Pin::probe, s.pins[0], !(s.words[3] & 0x80)));
        }
        for (auto& line : s.lines)
            bench.add_events(line->events);
        for (size_t i = 0; i < s.lines.size() && i < 4; i++)
            s.emitted[i] = s.lines[i]->events.size();
    }
}

void Runner::generate(unsigned source, const Line& line, uint64_t origin)
{
    Source& s = sources[source];
    auto pick = [&](std::pair<uint64_t, uint64_t> range) {
        return range.first + random() % (range.second - range.first + 1);
    };
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    uint64_t time = origin + uint64_t(line.number_of("delay_us", 0) * PS_PER_US);
    auto listed = [&](const std::string& key, uint64_t index) {
        std::vector<uint64_t> values = line.list(key);
        return std::find(values.begin(), values.end(), index) != values.end();
    };

    if (s.mode == 4) {
        CanTiming timing;
        uint32_t nominal = s.words[1], data = s.words[2];
        timing.nominal_bps = 1e12 / (double(nominal & 0xFFF) * TICK_PS);
        timing.data_bps = 1e12 / (double(data & 0xFFF) * TICK_PS);
        timing.nominal_sample = double((nominal >> 12) & 0xFFF) / double(nominal & 0xFFF);
        timing.data_sample = double((data >> 12) & 0xFFF) / double(data & 0xFFF);
        timing.ppm = line.number_of("ppm", 0);
        uint64_t count = line.integer("count", 10);
        std::vector<uint64_t> retransmit = line.list("retransmit");
        for (uint64_t i = 0; i < count; i++) {
            CanFrame frame;
            frame.fd = uniform(random) < line.number_of("fd", 0.5);
            frame.brs = frame.fd && uniform(random) < line.number_of("brs", 0.5);
            frame.extended = uniform(random) < line.number_of("extended", 0.3);
            frame.remote = !frame.fd && uniform(random) < line.number_of("remote", 0.0);
            frame.id = uint32_t(pick(line.range("ids", 0, frame.extended ? 0x1FFFFFFF : 0x7FF)));
            frame.dlc = unsigned(pick(line.range("dlc", 0, frame.fd ? 15 : 8)));
            for (unsigned b = 0; b < can_dlc_bytes(frame.dlc, frame.fd); b++)
                frame.data.push_back(uint8_t(random()));
            if (listed("stuff_error", i)) {
                frame.id = 0;
                frame.extended = false;
                frame.stuff_error_at = 0;
            }
            frame.bad_crc = listed("bad_crc", i);
            frame.ack = !listed("no_ack", i);

            // first attempt cut by an error flag, then the frame again after the given recessive ticks
            if (i < retransmit.size()) {
                time = can_emit_aborted(*s.lines[0], time, frame, timing, retransmit[i] * TICK_PS);
                intended[source]++;
                intended_errors[source]++;
                uint32_t aux = (frame.dlc & 15) | uint32_t(frame.brs) << 4 | uint32_t(frame.esi) << 5 |
                               uint32_t(frame.ack) << 6;
                for (unsigned b = 0; b < 3 && b < frame.data.size() && !(frame.remote && !frame.fd); b++)
                    aux |= uint32_t(frame.data[b]) << (8 + 8 * b);
                retransmissions.push_back({source, retransmit[i], frame.fd ? 2u : frame.remote ? 1u : 0u,
                                           frame.id | uint32_t(frame.extended) << 29 | uint32_t(frame.fd) << 30 |
                                               uint32_t(frame.remote) << 31,
                                           aux});
            }
            time = can_emit(*s.lines[0], time, frame, timing);
            time += uint64_t(line.number_of("gap_us", 2) * PS_PER_US);
            intended[source]++;
            intended_errors[source] += frame.stuff_error_at >= 0 || frame.bad_crc || !frame.ack;
        }
    } else if (s.mode == 1) {
        SpiSettings settings;
        settings.mode = s.words[3] & 3;
        settings.lsb_first = s.words[3] & 4;
        settings.bits = ((s.words[3] >> 3) & 31) + 1;
        settings.cs_active_high = s.words[3] & (1u << 9);
        settings.sclk_ns = line.number_of("sclk_ns", 100);
        bool frame_end = s.words[3] & (1u << 8);
        uint64_t frames = line.integer("frames", 10);
        std::vector<uint64_t> partial = line.list("partial");
        for (uint64_t f = 0; f < frames; f++) {
            uint64_t words = pick(line.range("words", 1, 4));
            std::vector<uint32_t> mosi, miso;
            for (uint64_t w = 0; w < words; w++) {
                mosi.push_back(uint32_t(pick(line.range("values", 0, 255))));
                miso.push_back(uint32_t(random()));
            }
            unsigned extra = 0;
            for (size_t k = 0; k + 1 < partial.size(); k += 2)
                if (partial[k] == f)
                    extra = unsigned(partial[k + 1]);
            time = spi_emit({s.lines[0].get(), s.lines[1].get(), s.lines[2].get(), s.lines[3].get()}, time, settings,
                            mosi, miso, extra);
            time += uint64_t(line.number_of("gap_ns", 400) * 1000);
            intended[source] += words + frame_end;
            intended_errors[source] += frame_end && extra;
        }
    } else if (s.mode == 2) {
        UartSettings settings;
        settings.bps = 256.0 * 1e12 / (double(s.words[1]) * TICK_PS);
        settings.bits = s.words[3] & 15;
        settings.parity = (s.words[3] >> 4) & 3;
        settings.two_stop = s.words[3] & 64;
        settings.ppm = line.number_of("ppm", 0);
        uint64_t chars = line.integer("chars", 10);
        for (uint64_t c = 0; c < chars; c++) {
            bool broken = listed("frame_error", c);
            uint32_t value = uint32_t(pick(line.range("values", 0, (1u << settings.bits) - 1)));
            time = uart_emit(*s.lines[0], time, settings, value, broken);
            time += uint64_t(line.number_of("gap_ns", 200) * 1000);
            uint64_t burst = line.integer("burst", 0);
            if (burst && (c + 1) % burst == 0)
                time += uint64_t(line.number_of("burst_gap_ns", 0) * 1000);
            intended[source]++;
            intended_errors[source] += broken;
        }
    } else if (s.mode == 3) {
        I2cSettings settings;
        settings.bit_ns = line.number_of("bit_ns", 2500);
        uint64_t transfers = line.integer("transfers", 5);
        for (uint64_t t = 0; t < transfers; t++) {
            std::vector<uint8_t> bytes(pick(line.range("bytes", 1, 3)));
            for (uint8_t& byte : bytes)
                byte = uint8_t(random());
            unsigned address = unsigned(pick(line.range("addresses", 0x50, 0x53)));
            time = i2c_emit(*s.lines[0], *s.lines[1], time, settings, address, false, bytes, false);
            time += uint64_t(line.number_of("gap_us", 5) * PS_PER_US);
            intended[source] += 2 + bytes.size();
        }
    } else if (s.mode == 5) {
        unsigned strobe = s.words[0] & 31;
        bool falling = s.words[0] & 32;
        unsigned rw = (s.words[0] >> 6) & 31;
        unsigned address_lsb = s.words[1] & 31, address_width = (s.words[1] >> 5) & 31;
        unsigned data_lsb = s.words[2] & 31, data_width = (s.words[2] >> 5) & 31;
        double period = line.number_of("period_ns", 250) * 1000;
        uint64_t cycles = line.integer("cycles", 20);
        for (uint64_t c = 0; c < cycles; c++) {
            uint32_t value = 0;
            uint32_t address = uint32_t(pick(line.range("addresses", 0, 15)));
            uint32_t data = uint32_t(pick(line.range("values", 0, 255)));
            for (unsigned b = 0; b < address_width; b++)
                value |= ((address >> b) & 1u) << (address_lsb + b);
            for (unsigned b = 0; b < data_width; b++)
                value |= ((data >> b) & 1u) << (data_lsb + b);
            if (uniform(random) < line.number_of("reads", 0.3))
                value |= 1u << rw;
            for (unsigned b = 0; b < 24; b++)
                if (b != strobe)
                    s.lines[b]->set(time, (value >> b) & 1);
            s.lines[strobe]->set(time + uint64_t(period * 0.25), !falling);
            s.lines[strobe]->set(time + uint64_t(period * 0.75), falling);
            time += uint64_t(period);
            intended[source]++;
        }
    } else if (s.mode == 6) {
        bool rise = s.words[0] & 1, fall = s.words[0] & 2;
        uint64_t pulses = line.integer("pulses", 5);
        double width = line.number_of("width_ns", 200) * 1000;
        for (uint64_t p = 0; p < pulses; p++) {
            s.lines[0]->set(time, 1);
            s.lines[0]->set(time + uint64_t(width), 0);
            time += uint64_t(line.number_of("period_us", 5) * PS_PER_US);
            intended[source] += rise + fall;
        }
    } else if (s.mode == 7) {
        LinTiming timing;
        timing.bps = 256.0 * 1e12 / (double(s.words[1]) * TICK_PS);
        timing.master_offset = line.number_of("master", 0);
        timing.slave_offset = line.number_of("slave", 0);
        timing.break_bits = line.number_of("break_bits", 13);
        timing.delimiter_bits = line.number_of("delimiter_bits", 1);
        timing.space_bits = line.number_of("space_bits", 0);
        timing.response_space_bits = line.number_of("response_space_bits", 1);
        timing.inverted = s.words[3] & 0x80;
        unsigned threshold = s.words[2] & 15;
        if (threshold < 10)
            threshold = 11;
        // the lane runs on TIMING0 or, with auto-baud, on the master's period, so limits take the longer
        double nominal_bit = 1e12 / timing.bps;
        double master_bit = nominal_bit / (1.0 + timing.master_offset);
        double lane_bit = std::max(nominal_bit, master_bit);
        double gap = line.number_of("gap_bits", 4) * lane_bit;

        std::vector<uint64_t> ids = line.list("ids");
        if (ids.empty())
            ids.push_back(0x10);
        std::vector<uint64_t> fixed = line.list("data");
        auto pair_value = [&](const std::string& key, uint64_t frame, int64_t fallback) {
            std::vector<uint64_t> values = line.list(key);
            for (size_t k = 0; k + 1 < values.size(); k += 2)
                if (values[k] == frame)
                    return int64_t(values[k + 1]);
            return fallback;
        };
        static const unsigned response_limit[8] = {76, 90, 104, 118, 132, 146, 160, 174};

        // a lane without LIN must stay silent, which the stream comparison checks
        bool lin_built = saltation::LIN_LANES >> source & 1;
        uint64_t frames = line.integer("frames", 4);
        for (uint64_t f = 0; f < frames; f++) {
            // a wake-up pulse ahead of the frame, reported once the line stays recessive for 28 periods
            int64_t wake_us = pair_value("wake_us", f, -1);
            if (wake_us >= 0) {
                double length = double(wake_us) * PS_PER_US;
                double low = length / lane_bit, high = length / std::min(nominal_bit, master_bit);
                double edge = threshold - 0.5;
                if (low < 1 || (high > edge - 1 && low < edge + 1)) {
                    error(line, "a wake-up pulse of " + std::to_string(wake_us) + " us is too close to one bit or to the break threshold");
                    return;
                }
                lin_pulse(*s.lines[0], time, length, timing.inverted);
                bool breaks = low > edge;
                if (lin_built)
                    intended[source] += breaks ? 2 : 1;
                time = uint64_t(std::max(double(time) + length + 2 * lane_bit, double(time) + 32 * lane_bit));
            }

            LinFrame frame;
            frame.id = unsigned(ids[f % ids.size()]) & 63;
            uint8_t entry = lin_tables[source][frame.id];
            unsigned length = std::min(entry & 15u, 8u);
            frame.enhanced = entry & 16;
            for (unsigned b = 0; b < length; b++)
                frame.data.push_back(uint8_t(random()));
            if (line.has("data_id") && line.integer("data_id", 0) == frame.id)
                for (size_t b = 0; b < fixed.size() && b < length; b++)
                    frame.data[b] = uint8_t(fixed[b]);
            frame.bad_parity = listed("bad_parity", f);
            frame.bad_checksum = listed("bad_checksum", f);
            frame.no_response = listed("no_response", f);
            int64_t cut = pair_value("cut", f, -1);
            int64_t broken = pair_value("break_in", f, -1);
            if (cut >= 0)
                frame.response_bytes = int(cut);
            if (broken >= 0)
                frame.response_bytes = int(broken);
            if ((cut >= 0 || broken >= 0) && (length == 0 || frame.response_bytes > int(length))) {
                error(line, "frame " + std::to_string(f) + " of ID " + std::to_string(frame.id) +
                                " has no response to stop after " + std::to_string(frame.response_bytes) + " bytes");
                return;
            }
            if (broken >= 0 && f + 1 == frames) {
                error(line, "a break in the response needs a frame after it");
                return;
            }

            // packets: the break, the header or parity error, then the frame's outcome
            uint64_t start = time;
            unsigned packets = 2, errors = 0;
            unsigned sent = frame.response_bytes < 0 ? length + 1 : unsigned(frame.response_bytes);
            bool silent = frame.no_response || sent == 0;
            if (frame.bad_parity)
                errors++;
            else if (length > 0 && silent)
                packets++;
            else if (length > 0) {
                packets += 1 + (1 + sent > 8);
                errors += cut >= 0 || broken >= 0 || frame.bad_checksum;
            }
            if (lin_built) {
                intended[source] += packets;
                intended_errors[source] += errors;
            }

            time = lin_emit(*s.lines[0], time, frame, timing);
            uint64_t frame_end = time;
            double header_bits = timing.break_bits + timing.delimiter_bits + 20 + timing.space_bits;
            uint64_t header_end = start + uint64_t(header_bits * master_bit);
            if (broken >= 0)
                time += uint64_t(line.number_of("break_delay_bits", 1) * master_bit);
            else if (cut >= 0 || (frame.no_response && length > 0 && f + 1 == frames))
                time = std::max(time, start + uint64_t((response_limit[length - 1] + 2) * lane_bit)) + uint64_t(gap);
            else
                time += uint64_t(gap);

            // table writes planned in or after this frame change the frames that follow
            for (TableWrite& write : table_writes)
                if (write.lane == source && write.after_frame == f) {
                    write.due_ps = (write.mid_frame ? header_end : frame_end) + uint64_t(write.after_us * PS_PER_US);
                    lin_tables[source][write.id] = uint8_t(write.value);
                }
        }
    }
    traffic_end = std::max(traffic_end, time);
}

void Runner::start_traffic(const Line& start)
{
    // decoders integrate for a while after capture is enabled, CAN for 11 bits
    uint64_t origin = bench.now() + uint64_t(start.number_of("after_us", 20) * PS_PER_US);
    for (const Line& line : scenario.lines) {
        if (line.keyword != "traffic")
            continue;
        std::string which = line.words.at(0);
        unsigned source = which == "par" ? 16 : which == "trigin" ? 17 : unsigned(std::stoul(which));
        if (sources[source].mode == 0) {
            error(line, "traffic for a source that is not set up");
            continue;
        }
        generate(source, line, origin);
    }
    flush_lines();
}

// pin events written since the last flush go to the testbench
void Runner::flush_lines()
{
    for (Source& s : sources) {
        for (size_t i = 0; i < s.lines.size(); i++) {
            Waveform& line = *s.lines[i];
            size_t from = i < 4 ? s.emitted[i] : 0;
            if (i >= 4) {
                std::vector<PinEvent> fresh;
                for (const PinEvent& event : line.events)
                    if (event.time > 0)
                        fresh.push_back(event);
                line.events.clear();
                bench.add_events(fresh);
                continue;
            }
            bench.add_events(std::vector<PinEvent>(line.events.begin() + from, line.events.end()));
            s.emitted[i] = line.events.size();
        }
    }
}

void Runner::define_patterns(const Line& line)
{
    std::string kind = line.words.at(0);
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    if (kind == "random") {
        std::vector<unsigned> active;
        for (unsigned source = 0; source < SOURCES; source++)
            if (sources[source].mode)
                active.push_back(source);
        if (active.empty()) {
            error(line, "random patterns need sources");
            return;
        }
        auto range = line.range("steps", 1, 4);
        double window = line.number_of("window_us", 20) * PS_PER_US / TICK_PS;
        double any_type = line.number_of("any_type", 0.6);
        double masked = line.number_of("masked", 0.5);
        auto mask_bits = line.range("mask_bits", 1, 3);
        for (unsigned p = 0; p < 64; p++) {
            Pattern& pattern = patterns[p];
            pattern = Pattern();
            pattern.defined = true;
            pattern.steps = unsigned(range.first + random() % (range.second - range.first + 1));
            pattern.trigger = uniform(random) < line.number_of("trigger", 0.1);
            for (unsigned k = 0; k < pattern.steps; k++) {
                Step& step = pattern.step[k];
                unsigned source = active[random() % active.size()];
                step.match = 1u << source;
                if (uniform(random) < 0.3)
                    step.match |= 1u << active[random() % active.size()];
                if (uniform(random) < any_type)
                    step.match |= 1u << 22;
                else
                    step.match |= field(unsigned(random() % 3), 18, 4);
                step.mask = uniform(random) < 1.0 - masked ? 0
                                                      : (1u << (mask_bits.first +
                                                                random() % (mask_bits.second - mask_bits.first + 1))) - 1;
                step.value = uint32_t(random()) & step.mask;
                step.min = 0;
                step.max = uint32_t(window * (0.2 + uniform(random)));
                if (k > 0 && uniform(random) < 0.2)
                    step.min = uint32_t(step.max * 0.2);
            }
        }
    } else if (kind == "every_packet") {
        for (unsigned p = 0; p < 64; p++) {
            Pattern& pattern = patterns[p];
            pattern = Pattern();
            pattern.defined = true;
            pattern.steps = unsigned(line.integer("steps", 8));
            for (unsigned k = 0; k < pattern.steps; k++)
                pattern.step[k] = {0x3FFFF | 1u << 22, 0, 0, 0, 0xFFFFFFFF};
        }
    } else if (kind == "one_step") {
        uint32_t sources_mask = uint32_t(line.integer("sources", 0x3FFFF));
        uint32_t type = uint32_t(line.integer("type", 3));
        for (unsigned p = 0; p < 64; p++) {
            Pattern& pattern = patterns[p];
            pattern = Pattern();
            pattern.defined = true;
            pattern.step[0] = {sources_mask | field(type, 18, 4), 0, 0, 0, 0};
        }
    } else if (kind == "clear") {
        for (Pattern& pattern : patterns)
            pattern = Pattern();
    } else
        error(line, "unknown pattern set " + kind);
}

void Runner::configure()
{
    std::vector<Command> commands;
    auto add = [&](uint16_t addr, uint32_t data) {
        Command command;
        command.opcode = OP_WRITE;
        command.addr = addr;
        command.data = data;
        commands.push_back(command);
    };
    for (unsigned source = 0; source < SOURCES; source++) {
        Source& s = sources[source];
        if (s.mode == 0)
            continue;
        uint16_t base = source_base(source);
        // mode 0 first, then the timing and options, then the mode
        if (source < 16) {
            add(base, s.words[0] & ~7u);
            bench.expect_config_write(source, base, s.words[0] & ~7u);
            for (uint16_t w = 1; w < 4; w++) {
                add(base + w, s.words[w]);
                bench.expect_config_write(source, base + w, s.words[w]);
            }
            add(base, s.words[0]);
            bench.expect_config_write(source, base, s.words[0]);
        } else if (source == 16) {
            for (uint16_t w = 1; w < 4; w++) {
                add(base + w, s.words[w]);
                bench.expect_config_write(source, base + w, s.words[w]);
            }
            add(base, s.words[0]);
            bench.expect_config_write(source, base, s.words[0]);
        } else {
            add(base, s.words[0]);
            bench.expect_config_write(source, base, s.words[0]);
        }
    }
    for (const TableWrite& entry : initial_tables) {
        uint16_t addr = uint16_t(0x2000 + 64 * entry.lane + entry.id);
        add(addr, entry.value);
        bench.expect_table_write(addr, entry.value);
    }
    host.run(commands, 1);
    for (const Command& command : commands)
        if (command.response.status != ST_OK)
            bench.fail("configuration write refused");
}

void Runner::load_patterns(const std::vector<uint64_t>& only)
{
    std::vector<Command> commands;
    for (unsigned p = 0; p < 64; p++) {
        if (!only.empty() && std::find(only.begin(), only.end(), p) == only.end())
            continue;
        const Pattern& pattern = patterns[p];
        unsigned steps = pattern.defined ? pattern.steps : 1;
        for (unsigned k = 0; k < steps; k++) {
            const Step& step = pattern.step[k];
            uint32_t control_word = k == 0 ? field(pattern.steps - 1, 0, 3) | field(pattern.defined && pattern.enable, 8, 1) |
                                                 field(pattern.trigger, 9, 1)
                                           : 0;
            uint32_t words[6] = {step.match, step.value, step.mask, step.min, step.max, control_word};
            for (uint16_t w = 0; w < 6; w++) {
                if (!pattern.defined && w != 5)
                    continue;
                Command command;
                command.opcode = OP_WRITE;
                command.addr = uint16_t(0x1000 + 64 * p + 8 * k + w);
                command.data = words[w];
                commands.push_back(command);
                bench.model_descriptor_write(command.addr, command.data);
            }
        }
    }
    host.run(commands, 8);
    for (const Command& command : commands)
        if (command.response.status != ST_OK) {
            bench.fail("descriptor write refused");
            break;
        }
}

void Runner::wait_idle()
{
    uint64_t limit = bench.now() + 2000 * PS_PER_US;
    while (bench.now() < limit && bench.failures.empty()) {
        if ((host.read(REG_STATUS) & 3) == 0)
            return;
        bench.run_until(bench.now() + 2 * PS_PER_US);
    }
    bench.fail("STATUS build or swap bits did not clear within 2 ms");
}

// a swap reaches the model at the timestamp the DUT reports for it
void Runner::swap_and_resolve(uint32_t command)
{
    std::vector<Command> commands;
    Command write;
    write.opcode = OP_WRITE;
    write.addr = REG_COMMAND;
    write.data = command;
    commands.push_back(write);
    host.run(commands, 1);
    uint64_t limit = bench.now() + 2000 * PS_PER_US;
    uint32_t count = 0;
    while (bench.now() < limit && bench.failures.empty()) {
        count = host.read(REG_SWAP_COUNT);
        if (count != swaps_seen)
            break;
        bench.run_until(bench.now() + 1 * PS_PER_US);
    }
    if (count != swaps_seen + 1) {
        bench.fail("SWAP_COUNT went from " + std::to_string(swaps_seen) + " to " + std::to_string(count));
        return;
    }
    uint64_t low = host.read(REG_SWAP_TIME_LO);
    uint64_t high = host.read(REG_SWAP_TIME_HI);
    if (host.read(REG_SWAP_COUNT) != count)
        bench.fail("a second swap landed while SWAP_TIME was read");
    swaps_seen = count;
    if (command & 1)
        bench.model_commit();
    bench.model_swap(high << 32 | low);
}

// COMMAND writes sent back to back; a commit that follows a swap reaches the model after the swap
void Runner::command_batch(const Line& line)
{
    std::vector<Command> commands;
    for (const std::string& word : line.words) {
        Command command;
        command.opcode = OP_WRITE;
        command.addr = REG_COMMAND;
        command.data = word == "commit" ? 1 : word == "swap" ? 2 : word == "commit_swap" ? 3 : 0;
        if (!command.data && !word.empty() && std::isdigit((unsigned char)word[0]))
            command.data = uint32_t(std::stoul(word, nullptr, 0));
        if (!command.data) {
            error(line, "unknown command " + word);
            return;
        }
        commands.push_back(command);
    }

    // with answer_us the writes and a READ behind them must be answered within that time
    uint64_t bound = uint64_t(line.number_of("answer_us", 0) * PS_PER_US);
    uint64_t timeout = host.timeout_ps;
    if (bound)
        host.timeout_ps = std::max(timeout, bound);
    batch_sent = bench.now();
    host.run(commands, 8);
    host.timeout_ps = timeout;
    if (bound) {
        uint32_t count = 0;
        if (!host.read_within(REG_SWAP_COUNT, batch_sent + bound, count)) {
            error(line, "READ of SWAP_COUNT not answered within " + std::to_string(bound / PS_PER_US) +
                            " us of the first COMMAND write");
            bool echoed = host.echo_within(bench.now() + 100 * PS_PER_US);
            error(line, std::string("a RESYNC sent after that was ") +
                            (echoed ? "answered" : "not answered within 100 us either"));
            return;
        }
        std::printf("COMMAND writes and the READ of SWAP_COUNT behind them answered %.1f us after the first write\n",
                    double(bench.now() - batch_sent) / PS_PER_US);
    }

    bool batch_swaps = false;
    for (const Command& command : commands) {
        if (command.data & 1) {
            if (swap_open)
                commits_after_swap++;
            else
                bench.model_commit();
        }
        if (command.data & 2) {
            if (swap_open) {
                error(line, "one open swap at a time");
                return;
            }
            swap_open = true;
            batch_swaps = true;
        }
    }
    if (swap_open && batch_swaps && line.integer("wait", 1))
        resolve_swap(line);
}

void Runner::resolve_swap(const Line& line)
{
    if (!swap_open) {
        error(line, "no swap to resolve");
        return;
    }
    uint32_t before = swaps_seen;
    uint64_t limit = bench.now() + 3000 * PS_PER_US;
    uint32_t count = before;
    while (count == before && bench.now() < limit && bench.failures.empty()) {
        bench.run_until(bench.now() + PS_PER_US);
        count = host.read(REG_SWAP_COUNT);
    }
    uint64_t low = host.read(REG_SWAP_TIME_LO);
    uint64_t high = host.read(REG_SWAP_TIME_HI);
    if (count != before + 1) {
        error(line, "SWAP_COUNT went from " + std::to_string(before) + " to " + std::to_string(count));
        return;
    }
    swaps_seen = count;
    swap_open = false;
    bench.model_swap(high << 32 | low);
    for (; commits_after_swap > 0; commits_after_swap--)
        bench.model_commit();
}

void Runner::domain_reset(const Line& line)
{
    std::string domain = line.words.at(0);
    unsigned bit = domain == "probe" ? 8 : domain == "match" ? 9 : domain == "sdram" ? 10 : 0;
    if (!bit) {
        error(line, "unknown domain " + domain);
        return;
    }
    if (bit == 8) {
        // parallel-port cycles densely around the end of the reset
        bench.on_probe_reset_end = [this](uint64_t time) {
            if (sources[16].mode != 5)
                return;
            Source& s = sources[16];
            unsigned strobe = s.words[0] & 31;
            bool falling = s.words[0] & 32;
            for (int k = 0; k < 8; k++) {
                uint64_t at = time - 4 * 12500 + uint64_t(k) * 25000;
                s.lines[strobe]->set(at, !falling);
                s.lines[strobe]->set(at + 12500, falling);
            }
            bench.add_events(s.lines[strobe]->events);
            s.lines[strobe]->events.clear();
            bench.on_probe_reset_end = nullptr;
        };
    }

    // a reset of the scenario must land in traffic, while generators run or records still merge
    bool merging = !bench.stream.empty() && bench.now() < bench.stream.back().time + 2 * PS_PER_US;
    if (bench.now() >= traffic_end && !merging)
        error(line, "the " + domain + " reset is requested with no traffic running");

    // the reset request, then identification reads back to back across the reset
    std::vector<Command> commands;
    Command request;
    request.opcode = OP_WRITE;
    request.addr = REG_COMMAND;
    request.data = 1u << bit;
    commands.push_back(request);
    for (int k = 0; k < int(line.integer("reads", 12)); k++) {
        Command read;
        read.opcode = OP_READ;
        read.addr = 0;
        commands.push_back(read);
    }
    for (int k = 0; k < int(line.integer("ring_reads", 0)); k++) {
        Command read;
        read.opcode = OP_RING_READ;
        read.addr = 4;
        read.data = uint32_t(k * 4);
        commands.push_back(read);
    }
    host.run(commands, 16);
    for (size_t k = 1; k < commands.size(); k++) {
        const Response& response = commands[k].response;
        if (commands[k].opcode == OP_RING_READ) {
            if (response.status != ST_OK || response.payload.size() != 64)
                error(line, "RING_READ across the " + domain + " reset answered status " +
                                std::to_string(response.status) + " with " + std::to_string(response.payload.size()) +
                                " bytes");
            continue;
        }
        uint32_t value = response.payload.size() == 4
                             ? uint32_t(response.payload[0]) | uint32_t(response.payload[1]) << 8 |
                                   uint32_t(response.payload[2]) << 16 | uint32_t(response.payload[3]) << 24
                             : 0;
        if (response.status != ST_OK || value != 0x53415041) {
            error(line, "ID read across the " + domain + " reset returned " + std::to_string(value));
            break;
        }
    }
}

void Runner::drain_hits()
{
    uint32_t write_index = host.read(REG_HIT_WRITE_INDEX);
    while (write_index != hit_read_index && bench.failures.size() < 200) {
        uint32_t pending = write_index - hit_read_index;
        if (pending > 128) {
            bench.fail("HIT_WRITE_INDEX " + std::to_string(write_index) + " runs more than 128 ahead of the read index " +
                       std::to_string(hit_read_index));
            return;
        }

        // blocks of up to 16 hits, each followed by the read index that frees it, then a fresh write index
        std::vector<Command> commands;
        std::vector<std::pair<uint32_t, unsigned>> blocks;
        uint32_t index = hit_read_index;
        while (index != write_index) {
            unsigned slot = index % 128;
            unsigned count = std::min({write_index - index, 16u, 128 - slot});
            Command block;
            block.opcode = OP_READ_BLOCK;
            block.addr = uint16_t(REG_HIT_BUFFER + 16 * slot);
            block.data = 16 * count;
            commands.push_back(block);
            blocks.push_back({index, count});
            index += count;
            Command release;
            release.opcode = OP_WRITE;
            release.addr = REG_HIT_READ_INDEX;
            release.data = index;
            commands.push_back(release);
        }
        Command poll;
        poll.opcode = OP_READ;
        poll.addr = REG_HIT_WRITE_INDEX;
        commands.push_back(poll);
        host.run(commands, 4);

        for (size_t b = 0; b < blocks.size(); b++) {
            const Response& response = commands[2 * b].response;
            unsigned count = blocks[b].second;
            if ((response.status != ST_OK && response.status != ST_REPEAT) || response.payload.size() != 64 * count) {
                bench.fail("READ_BLOCK of " + std::to_string(count) + " hits answered status " +
                           std::to_string(response.status) + " with " + std::to_string(response.payload.size()) +
                           " bytes");
                return;
            }
            const Response& release = commands[2 * b + 1].response;
            if (release.status != ST_OK && release.status != ST_REPEAT) {
                bench.fail("HIT_READ_INDEX write answered status " + std::to_string(release.status));
                return;
            }
            for (unsigned h = 0; h < count; h++) {
                uint32_t w[16];
                for (unsigned k = 0; k < 16; k++) {
                    const uint8_t* p = &response.payload[64 * h + 4 * k];
                    w[k] = uint32_t(p[0]) | uint32_t(p[1]) << 8 | uint32_t(p[2]) << 16 | uint32_t(p[3]) << 24;
                }
                HitEntry hit;
                hit.pattern = w[0] & 63;
                hit.steps = (w[0] >> 8) & 15;
                hit.engine = (w[0] >> 16) & 15;
                hit.seq = w[1];
                if (w[2] != blocks[b].first + h)
                    bench.fail("hit buffer entry " + std::to_string(blocks[b].first + h) + " carries hit index " +
                               std::to_string(w[2]));
                for (unsigned k = 0; k < 8; k++) {
                    uint64_t value = 0;
                    for (unsigned byte = 0; byte < 6; byte++) {
                        unsigned at = 16 + 6 * k + byte;
                        value |= uint64_t((w[at / 4] >> (8 * (at % 4))) & 0xFF) << (8 * byte);
                    }
                    hit.step_time[k] = value;
                }
                if (planted_fault == "hit_time" && delivered.empty())
                    hit.step_time[0] ^= 1;
                delivered.push_back(hit);
            }
        }
        hit_read_index = index;
        const Response& poll_response = commands.back().response;
        if (poll_response.payload.size() != 4) {
            bench.fail("HIT_WRITE_INDEX read answered " + std::to_string(poll_response.payload.size()) + " bytes");
            return;
        }
        const uint8_t* p = poll_response.payload.data();
        write_index = uint32_t(p[0]) | uint32_t(p[1]) << 8 | uint32_t(p[2]) << 16 | uint32_t(p[3]) << 24;
    }
}

// the host polls the hit buffer every few microseconds and drains it whenever hits are pending
void Runner::wait_for(uint64_t until_ps, bool drain)
{
    uint64_t poll_ps = drain ? 4 * PS_PER_US : 40 * PS_PER_US;
    while (bench.now() < until_ps && bench.failures.size() < 200) {
        bench.run_until(std::min({until_ps, bench.now() + poll_ps, std::max(next_table_write(), bench.now() + 1)}));
        send_table_writes();
        if (drain)
            drain_hits();
    }
}

void Runner::execute()
{
    for (const Line& line : scenario.lines)
        if (line.keyword == "lane" || line.keyword == "source")
            setup_source(line);
    for (const Line& line : scenario.lines)
        if (line.keyword == "lin_table")
            setup_lin_table(line);
    idle_lines();

    uint64_t limit = UINT64_MAX;
    for (const Line& line : scenario.lines) {
        if (!bench.failures.empty() && line.keyword != "check" && line.keyword != "readback" &&
            line.keyword != "hits_on" && !LinkResetRounds::handles(line.keyword))
            break;
        const std::string& k = line.keyword;
        if (k != "seed" && k != "clocks" && k != "lane" && k != "source" && k != "traffic" && k != "step" &&
            k != "lin_table")
            std::printf("line %d %s at %s\n", line.number, k.c_str(), hex_time(bench.now()).c_str());
        if (k == "seed" || k == "clocks" || k == "lane" || k == "source" || k == "traffic" || k == "tolerate" ||
            k == "lin_table") {
        } else if (k == "limit_us") {
            limit = uint64_t(std::stod(line.words.at(0)) * PS_PER_US);
        } else if (k == "wait_lock") {
            // both PLLs locked and the SDRAM through its power-up and initialization
            wait_for(bench.now() + uint64_t(line.number_of("us", 60) * PS_PER_US), false);
            uint32_t id = host.read(0);
            if (id != 0x53415041)
                error(line, "ID reads " + std::to_string(id));
            uint32_t need = uint32_t(line.integer("status", 0x320));
            uint64_t until = bench.now() + uint64_t(line.number_of("within_us", 400) * PS_PER_US);
            uint32_t status = 0;
            while (need && bench.failures.empty() && ((status = host.read(REG_STATUS)) & need) != need && bench.now() < until)
                bench.run_until(bench.now() + 10 * PS_PER_US);
            if ((status & need) != need)
                error(line, "STATUS reads " + std::to_string(status) + " after the wait");
        } else if (k == "patterns") {
            define_patterns(line);
        } else if (k == "pattern") {
            unsigned p = unsigned(std::stoul(line.words.at(0)));
            patterns[p] = Pattern();
            patterns[p].defined = true;
            patterns[p].steps = unsigned(line.integer("steps", 1));
            patterns[p].trigger = line.integer("trigger", 0);
            patterns[p].enable = line.integer("enable", 1);
        } else if (k == "step") {
            unsigned p = unsigned(std::stoul(line.words.at(0)));
            unsigned s = unsigned(std::stoul(line.words.at(1)));
            Step& step = patterns[p].step[s & 7];
            step.match = uint32_t(line.integer("sources", 0x3FFFF));
            if (line.has("type"))
                step.match |= field(uint32_t(line.integer("type", 0)), 18, 4);
            else
                step.match |= 1u << 22;
            step.value = uint32_t(line.integer("value", 0));
            step.mask = uint32_t(line.integer("mask", 0));
            step.min = uint32_t(line.number_of("min_us", 0) * PS_PER_US / TICK_PS);
            step.max = uint32_t(line.number_of("max_us", 100) * PS_PER_US / TICK_PS);
        } else if (k == "control") {
            control = field(line.integer("capture", 1), 0, 1) | field(line.integer("match", 1), 1, 1) |
                      field(line.integer("ring", 1), 2, 1) | field(line.integer("streaming", 0), 3, 1) |
                      field(line.integer("arm", 1), 4, 1) | field(line.integer("active_low", 0), 5, 1) |
                      field(line.integer("pulse", 3), 8, 8);
        } else if (k == "pretrigger") {
            pretrigger = uint32_t(std::stoul(line.words.at(0)));
        } else if (k == "configure") {
            configure();
            host.write(REG_RING_PRETRIGGER, pretrigger);
            bench.model_match_write(REG_RING_PRETRIGGER, pretrigger);
            bench.expect_control_write(REG_CONTROL, control);
            host.write(REG_CONTROL, control);
        } else if (k == "load") {
            load_patterns(line.list("only"));
        } else if (k == "commit") {
            host.write(REG_COMMAND, 1);
            bench.model_commit();
        } else if (k == "wait_idle") {
            wait_idle();
        } else if (k == "swap") {
            swap_and_resolve(line.integer("with_commit", 0) ? 3 : 2);
        } else if (k == "start") {
            start_traffic(line);
        } else if (k == "wait_us") {
            wait_for(bench.now() + uint64_t(std::stod(line.words.at(0)) * PS_PER_US), line.integer("drain", 1));
        } else if (k == "wait_traffic") {
            wait_for(traffic_end + uint64_t(line.number_of("quiet_us", 30) * PS_PER_US), line.integer("drain", 1));
        } else if (k == "reset") {
            domain_reset(line);
        } else if (k == "host_stall") {
            bench.bridge.host_stalled = true;
            bench.defer(bench.now() + uint64_t(line.number_of("us", 20) * PS_PER_US),
                        [this] { bench.bridge.host_stalled = false; });
        } else if (k == "host_rate") {
            bench.bridge.drain_per_cycle = line.number_of("bytes_per_cycle", 0.6);
            host_rate_set = true;
        } else if (k == "cable_loss") {
            host.plan_cable_loss(line.integer("after_bytes", 20), uint64_t(line.number_of("down_us", 5) * PS_PER_US));
        } else if (k == "ring_read") {
            uint32_t slot = uint32_t(line.integer("slot", 0));
            unsigned count = unsigned(line.integer("count", 64));
            std::vector<Record> records = host.ring_read(slot, count);
            if (host.bytes_skipped_after_echo)
                error(line, std::to_string(host.bytes_skipped_after_echo) +
                                " bytes after the RESYNC echo belonged to no frame");
            if (line.integer("expect_resync", 0) && host.resyncs == 0)
                error(line, "the cable loss did not lead to a RESYNC");
        } else if (k == "resolve_swap") {
            resolve_swap(line);
        } else if (k == "commands") {
            command_batch(line);
        } else if (k == "poll") {
            uint16_t addr = uint16_t(std::stoul(line.words.at(0), nullptr, 0));
            uint64_t until = bench.now() + uint64_t(line.number_of("within_us", 200) * PS_PER_US);
            uint32_t value = host.read(addr);
            while (value < line.integer("min", 1) && bench.now() < until && bench.failures.empty()) {
                bench.run_until(bench.now() + uint64_t(line.number_of("every_us", 2) * PS_PER_US));
                value = host.read(addr);
            }
            if (value < line.integer("min", 1))
                error(line, "register " + line.words.at(0) + " still reads " + std::to_string(value));
        } else if (k == "expect") {
            uint16_t addr = uint16_t(std::stoul(line.words.at(0), nullptr, 0));
            uint32_t value = host.read(addr);
            if (value < line.integer("min", 0) || value > line.integer("max", 0xFFFFFFFFu))
                error(line, "register " + line.words.at(0) + " reads " + std::to_string(value));
            std::printf("register %s reads %u\n", line.words.at(0).c_str(), value);
        } else if (k == "sdram_fill") {
            bench.fill_sdram(uint32_t(line.integer("slots", 4096)), uint16_t(line.integer("value", 0xFFFF)));
        } else if (k == "write") {
            host.write(uint16_t(std::stoul(line.words.at(0), nullptr, 0)), uint32_t(std::stoul(line.words.at(1), nullptr, 0)));
        } else if (k == "readout") {
            if (!rate)
                rate.reset(new RateRun(bench, host));
            rate->readout(line, traffic_end);
        } else if (k == "rates") {
            if (rate)
                rate->check(line);
            else
                error(line, "rates needs a readout line before it");
        } else if (k == "check") {
            check(line);
        } else if (k == "readback") {
            readback(line);
        } else if (k == "latency_monitor") {
            latency_monitor(line);
        } else if (k == "hits_on") {
            hits_on(line);
        } else if (k == "match_reset_after_swap") {
            match_reset_after_swap(line);
        } else if (k == "bridge_pulses") {
            bench.bridge.txe_pulse_rate = line.number_of("rate", 0.05);
            host.strict = line.integer("strict", 0) != 0;
        } else if (k == "link_clean") {
            link_clean(line);
        } else if (k == "check_retransmitted") {
            check_retransmitted(line);
        } else if (ReadyRun::handles(k)) {
            if (!ready) {
                ready.reset(new ReadyRun(bench, host));
                ready->drain_hits = [this] { drain_hits(); return delivered.size(); };
            }
            ready->run(line, traffic_end);
        } else if (RingChecks::handles(k)) {
            ring_checks.run(line, scenario.name);
        } else if (LinkResetRounds::handles(k)) {
            if (sources[16].mode == 5)
                link_rounds.run(line, scenario.name);
            else
                error(line, k + " needs the parallel port");
        } else if (!limits.run(line, scenario.name))
            error(line, "unknown keyword " + k);
        if (bench.now() > limit) {
            error(line, "scenario ran past its limit of " + hex_time(limit));
            break;
        }
    }
    if (!checked && bench.failures.empty())
        bench.fail("scenario has no check");
}

// results

void Runner::check(const Line& line)
{
    checked = true;
    hits_min = line.integer("hits_min", 0);
    wait_for(std::max(bench.now(), traffic_end) + uint64_t(line.number_of("quiet_us", 20) * PS_PER_US), true);

    // a backlog in the lane queues drains at the merge or ring rate
    size_t merged = 0;
    while (bench.stream.size() != merged && bench.failures.empty()) {
        merged = bench.stream.size();
        wait_for(bench.now() + 10 * PS_PER_US, true);
    }
    drain_hits();

    // every record below this tick has been merged by both
    uint64_t end_tick = bench.probe_tick > 2000 ? bench.probe_tick - 2000 : 0;
    for (uint32_t seq : bench.ring_drop_seqs)
        bench.model.drop_ring_record(seq);
    bench.finish_model(end_tick);

    // the final readback runs with a host that takes a byte every cycle, unless the scenario set its own rate
    if (!host_rate_set)
        bench.bridge.drain_per_cycle = 1.0;

    check_stream(end_tick);
    check_rate(line);
    check_counters();
    check_lin_tables();
    check_hits();
    check_triggers(line);
    check_ring(line);
    limits.check();

    if (!bench.bridge.protocol_error.empty())
        bench.fail("bridge protocol: " + bench.bridge.protocol_error);
    if (bench.sdram_errors())
        bench.fail(std::to_string(bench.sdram_errors()) + " SDRAM timing or protocol errors in the memory model");
    if (bench.assertion_errors())
        bench.fail(std::to_string(bench.assertion_errors()) + " assertion errors inside the DUT");
}

std::string describe(const Record& record)
{
    char text[160];
    std::snprintf(text, sizeof text, "ts %llu src %u type %u err %u ovf %u gap %u lap %u field %08x aux %08x",
                  (unsigned long long)record.timestamp, record.source, record.type, record.decode_error,
                  record.lane_overflow, record.ring_gap, record.lap, record.field, record.aux);
    return text;
}

bool same_record(const Record& a, const Record& b, bool with_seq_fields)
{
    return a.timestamp == b.timestamp && a.source == b.source && a.type == b.type &&
           a.decode_error == b.decode_error && a.lane_overflow == b.lane_overflow && a.field == b.field &&
           a.aux == b.aux && (!with_seq_fields || a.lap == b.lap);
}

void Runner::check_stream(uint64_t end_tick)
{
    for (const ResetEvent& event : bench.resets)
        std::printf("%c domain reset from %s to %s, tick %llu\n", event.domain, hex_time(event.start_ps).c_str(),
                    hex_time(event.end_ps).c_str(), (unsigned long long)event.start_tick);
    // packets near a probe domain reset may be kept or lost
    std::vector<std::pair<uint64_t, uint64_t>> windows;
    for (const ResetEvent& event : bench.resets)
        if (event.domain == 'p')
            windows.push_back({event.start_tick > 34 ? event.start_tick - 34 : 0, event.start_tick + 66});
    auto excused = [&](const Record& record) {
        for (auto& window : windows)
            if (record.source < 18 && record.timestamp >= window.first && record.timestamp <= window.second)
                return true;
        return false;
    };

    std::vector<saltation::StreamEntry> expected;
    for (const saltation::StreamEntry& entry : bench.model.merged())
        if (entry.record.timestamp < end_tick && !excused(entry.record))
            expected.push_back(entry);
    std::vector<StreamBeat> actual;
    for (size_t i = 0; i < bench.stream.size(); i++) {
        const StreamBeat& beat = bench.stream[i];
        if (beat.seq != i) {
            bench.fail("merged stream: beat " + std::to_string(i) + " has sequence number " + std::to_string(beat.seq));
            return;
        }
        if (beat.record.timestamp < end_tick && !excused(beat.record))
            actual.push_back(beat);
    }

    // the model places a match reset by tick, so it cannot fall between two records of one tick
    for (const ResetEvent& event : bench.resets) {
        if (event.domain != 'm')
            continue;
        const StreamBeat* before = nullptr;
        const StreamBeat* after = nullptr;
        for (const StreamBeat& beat : bench.stream) {
            if (beat.time < event.start_ps)
                before = &beat;
            else if (!after)
                after = &beat;
        }
        if (before && after && (before->record.timestamp == after->record.timestamp || planted_fault == "reset_tick"))
            bench.fail("match reset between seq " + std::to_string(before->seq) + " and " + std::to_string(after->seq) +
                       ", both at tick " + std::to_string(after->record.timestamp) + ", which the model cannot separate");
    }

    bool exact = windows.empty();
    size_t count = std::min(expected.size(), actual.size());
    unsigned shown = 0;
    for (size_t i = 0; i < count && shown < 5; i++) {
        const Record& want = expected[i].record;
        const Record& got = actual[i].record;
        if (!same_record(want, got, exact) || (exact && expected[i].seq != actual[i].seq)) {
            bench.fail("merged stream at seq " + std::to_string(actual[i].seq) + " (" + hex_time(actual[i].time) +
                       "): model seq " + std::to_string(expected[i].seq) + " " + describe(want) + ", DUT " + describe(got));
            shown++;
        }
    }
    if (expected.size() != actual.size())
        bench.fail("merged stream: model has " + std::to_string(expected.size()) + " records, DUT " +
                   std::to_string(actual.size()));
    std::printf("stream: %zu records compared, %zu excused near probe resets\n", count,
                bench.stream.size() - actual.size());

    // the generators' own count, so that a source both sides ignore cannot pass unnoticed
    if (windows.empty())
        for (unsigned source = 0; source < SOURCES; source++) {
            if (!intended[source])
                continue;
            // packets that found their queue full are decoded and counted as overflows
            uint64_t dropped = bench.model.source_counters(source).overflows;
            uint64_t packets = bench.model.packets(source).size() + dropped;
            uint64_t errors = 0;
            for (const Record& record : bench.model.packets(source))
                errors += record.decode_error;
            bool errors_match = dropped ? errors <= intended_errors[source] : errors == intended_errors[source];
            if (packets != intended[source] || !errors_match)
                for (const Record& record : bench.model.packets(source))
                    std::printf("  model source %u: %s\n", source, describe(record).c_str());
            if (packets != intended[source] || !errors_match)
                bench.fail("source " + std::to_string(source) + ": generator sent " + std::to_string(intended[source]) +
                           " packets with " + std::to_string(intended_errors[source]) + " errors, model decoded " +
                           std::to_string(packets) + " with " + std::to_string(errors));
        }
}

// Each retransmission must leave its frame record in the ring, right behind the error record of the
// attempt it repeats. The model can lose the frame in the same way, so the stream comparison alone
// would not see it.
void Runner::check_retransmitted(const Line& line)
{
    if (retransmissions.empty()) {
        error(line, "no traffic line has retransmit=");
        return;
    }
    uint32_t next = host.read(REG_RING_NEXT_SEQ);
    if (next > (1u << 21)) {
        error(line, "the ring has wrapped");
        return;
    }
    std::vector<Record> ring;
    for (uint32_t slot = 0; slot < next; slot += 1024) {
        unsigned count = unsigned(std::min<uint32_t>(1024, next - slot));
        std::vector<Record> part = host.ring_read(slot, count);
        if (part.size() != count) {
            error(line, "RING_READ of slot " + std::to_string(slot) + " returned " + std::to_string(part.size()) +
                            " of " + std::to_string(count) + " records");
            return;
        }
        ring.insert(ring.end(), part.begin(), part.end());
    }

    std::map<unsigned, size_t> position;
    unsigned found = 0;
    for (const Retransmission& sent : retransmissions) {
        std::vector<const Record*> records;
        for (const Record& record : ring)
            if (record.source == sent.source)
                records.push_back(&record);
        size_t& p = position[sent.source];
        if (p < records.size() && records[p]->type == 3)
            p++;
        else
            error(line, "source " + std::to_string(sent.source) + ": no CAN_ERROR for the attempt before the " +
                            std::to_string(sent.recessive_ticks) + "-tick gap");
        const Record* record = p < records.size() ? records[p] : nullptr;
        if (record && record->type == sent.type && !record->decode_error && record->field == sent.field &&
            record->aux == sent.aux) {
            std::printf("retransmission after %llu recessive ticks on source %u: %s\n",
                        (unsigned long long)sent.recessive_ticks, sent.source, describe(*record).c_str());
            found++;
            p++;
        } else {
            char wanted[64];
            std::snprintf(wanted, sizeof wanted, "type %u field %08x aux %08x", sent.type, sent.field, sent.aux);
            error(line, "source " + std::to_string(sent.source) + ": the frame sent again after " +
                            std::to_string(sent.recessive_ticks) + " recessive ticks has no record (" + wanted +
                            "), next record " + (record ? describe(*record) : std::string("none")));
        }
    }
    std::printf("retransmissions: %u of %zu recorded\n", found, retransmissions.size());
}

// packets per second that the DUT merged over the span of the traffic
void Runner::check_rate(const Line& line)
{
    uint64_t first = UINT64_MAX, last = 0, count = 0, earliest = UINT64_MAX, latest = 0;
    for (const StreamBeat& beat : bench.stream)
        if (beat.record.source < SOURCES) {
            first = std::min(first, beat.record.timestamp);
            last = std::max(last, beat.record.timestamp);
            earliest = std::min(earliest, beat.time);
            latest = std::max(latest, beat.time);
            count++;
        }
    if (count < 2)
        return;
    double offered = double(count - 1) / (double(last - first) * TICK_PS * 1e-6);
    double seconds = double(latest - earliest) * 1e-12;
    double rate = double(count - 1) / seconds / 1e6;
    std::printf("rate: %llu packets, offered %.2f and merged %.2f million per second over %.1f us\n",
                (unsigned long long)count, offered, rate, seconds * 1e6);
    double needed = line.number_of("min_rate_mpps", 0);
    if (rate < needed)
        bench.fail("merged rate " + std::to_string(rate) + " million packets per second, below " + std::to_string(needed));

    // densest 2 us of packet ends, counted over windows [t, t + 320 ticks)
    std::vector<uint64_t> ends;
    for (const StreamBeat& beat : bench.stream)
        if (beat.record.source < SOURCES)
            ends.push_back(beat.record.timestamp);
    std::sort(ends.begin(), ends.end());
    size_t densest = 0, first_end = 0;
    for (size_t k = 0; k < ends.size(); k++) {
        while (ends[k] - ends[first_end] >= 320)
            first_end++;
        densest = std::max(densest, k - first_end + 1);
    }
    std::printf("load: at most %zu packet ends in any 2 us\n", densest);
    if (line.has("max_ends_2us") && densest > line.integer("max_ends_2us", 0))
        bench.fail("traffic has " + std::to_string(densest) + " packet ends within 2 us, above the " +
                   std::to_string(line.integer("max_ends_2us", 0)) + " of full load");
}

void Runner::check_counters()
{
    std::vector<uint16_t> addresses = {0x0009, 0x0012, 0x0013, 0x0014, 0x0015, 0x001A, 0x001B};
    for (unsigned source = 0; source < SOURCES; source++)
        for (uint16_t w = 4; w < 7; w++)
            addresses.push_back(uint16_t(source_base(source) + w));
    for (uint16_t p = 0; p < 64; p++)
        addresses.push_back(uint16_t(0x0040 + p));

    std::vector<Command> commands;
    for (uint16_t addr : addresses) {
        Command command;
        command.opcode = OP_READ;
        command.addr = addr;
        commands.push_back(command);
    }
    host.run(commands, 8);
    bool tolerant = false;
    for (const ResetEvent& event : bench.resets)
        tolerant |= event.domain == 'p';
    unsigned mismatches = 0;
    for (const Command& command : commands) {
        if (command.response.payload.size() != 4)
            continue;
        const uint8_t* p = command.response.payload.data();
        uint32_t actual = uint32_t(p[0]) | uint32_t(p[1]) << 8 | uint32_t(p[2]) << 16 | uint32_t(p[3]) << 24;
        uint32_t expected = bench.model.read_register(command.addr);
        if (planted_fault == "counter" && command.addr == 0x0084)
            expected++;
        bool lane_counter = command.addr >= 0x80 && command.addr < 0x110;
        if (actual != expected && !(tolerant && lane_counter && actual - expected + 8 <= 16) && mismatches++ < 10) {
            char text[96];
            std::snprintf(text, sizeof text, "register 0x%04x: model %u, DUT %u", command.addr, expected, actual);
            bench.fail(text);
        }
    }
}

// length tables read back over the link, and the writes during capture placed clear of each frame's lookup
void Runner::check_lin_tables()
{
    for (const TableWrite& write : table_writes)
        if (!write.sent)
            bench.fail("the LIN length-table write to lane " + std::to_string(write.lane) + " ID " + std::to_string(write.id) +
                       (write.due_ps == UINT64_MAX ? " follows a frame that the traffic does not send" : " was never sent"));
    if (bench.tables_pending())
        bench.fail(std::to_string(bench.tables_pending()) + " LIN length-table writes did not reach the block RAM");

    // within 24 probe cycles of the identifier's stop-bit sample the frame may take either entry
    unsigned placed = 0;
    bool planted = planted_fault == "table_window";
    for (const Testbench::TableWrite& write : bench.table_writes) {
        unsigned lane = (write.addr - 0x2000) / 64, id = write.addr % 64;
        uint64_t nearest = UINT64_MAX;
        for (const Record& packet : bench.model.packets(lane)) {
            if (packet.type != 0 || (packet.field & 63) != id)
                continue;
            uint64_t tick = write.tick;
            if (planted) {
                tick = packet.timestamp + 1;
                planted = false;
            }
            if (tick >= packet.timestamp && tick <= packet.timestamp + 2 * 24 + 1)
                bench.fail("LIN length-table write to lane " + std::to_string(lane) + " ID " + std::to_string(id) +
                           " at tick " + std::to_string(tick) + " lies within 24 probe cycles of the header at tick " +
                           std::to_string(packet.timestamp));
            uint64_t distance = tick > packet.timestamp ? tick - packet.timestamp : packet.timestamp - tick;
            nearest = std::min(nearest, distance);
        }
        placed += nearest != UINT64_MAX;
        if (nearest != UINT64_MAX)
            std::printf("LIN length-table write to lane %u ID 0x%02x at tick %llu, %.1f us from the nearest header of that ID\n",
                        lane, id, (unsigned long long)write.tick, double(nearest) * TICK_PS / PS_PER_US);
    }

    unsigned lanes = 0, compared = 0, mismatches = 0;
    bool corrupt = planted_fault == "lin_table";
    for (unsigned lane = 0; lane < 16; lane++) {
        if (sources[lane].mode != 7)
            continue;
        lanes++;
        std::vector<Command> commands(1);
        commands[0].opcode = OP_READ_BLOCK;
        commands[0].addr = uint16_t(0x2000 + 64 * lane);
        commands[0].data = 64;
        host.run(commands, 1);
        const Response& response = commands[0].response;
        if (response.status != ST_OK || response.payload.size() != 256) {
            bench.fail("READ_BLOCK of lane " + std::to_string(lane) + "'s length table answered status " +
                       std::to_string(response.status) + " with " + std::to_string(response.payload.size()) + " bytes");
            continue;
        }
        for (unsigned id = 0; id < 64; id++) {
            const uint8_t* p = &response.payload[4 * id];
            uint32_t actual = uint32_t(p[0]) | uint32_t(p[1]) << 8 | uint32_t(p[2]) << 16 | uint32_t(p[3]) << 24;
            uint32_t expected = bench.model.read_register(uint16_t(0x2000 + 64 * lane + id));
            if (corrupt) {
                expected ^= 1;
                corrupt = false;
            }
            compared++;
            if (actual != expected && mismatches++ < 10) {
                char text[96];
                std::snprintf(text, sizeof text, "LIN length table of lane %u, ID 0x%02x: model 0x%02x, DUT 0x%02x", lane, id,
                              expected, actual);
                bench.fail(text);
            }
        }
        if (std::getenv("TB_DEBUG"))
            for (const Record& packet : bench.model.packets(lane))
                std::printf("debug LIN lane %u: %s\n", lane, describe(packet).c_str());
        saltation::SourceCounters counters = bench.model.source_counters(lane);
        std::printf("LIN lane %u: %u packets, %u overflows, %u errors in the model\n", lane, counters.packets,
                    counters.overflows, counters.errors);
    }
    if (lanes)
        std::printf("LIN tables: %u entries of %u lanes read back, %zu writes, %u of them with a header of their ID to "
                    "place against\n", compared, lanes, bench.table_writes.size(), placed);
}

void Runner::check_hits()
{
    std::multiset<HitEntry> model_hits;
    for (const saltation::Hit& hit : bench.model.hits()) {
        HitEntry entry{hit.pattern, hit.steps, hit.pattern / 4, hit.seq, {}};
        std::copy(hit.step_time, hit.step_time + 8, entry.step_time);
        model_hits.insert(entry);
    }
    if (planted_fault == "lost_hit" && !delivered.empty())
        delivered.pop_back();
    std::multiset<HitEntry> missing = model_hits;
    unsigned shown = 0;
    for (const HitEntry& hit : delivered) {
        auto it = missing.find(hit);
        if (it == missing.end()) {
            if (shown++ < 5)
                bench.fail("hit of pattern " + std::to_string(hit.pattern) + " at seq " + std::to_string(hit.seq) +
                           " is not a model hit, or is delivered twice");
            continue;
        }
        if (hit.engine != hit.pattern / 4)
            bench.fail("hit of pattern " + std::to_string(hit.pattern) + " names engine " + std::to_string(hit.engine));
        missing.erase(it);
    }

    uint32_t buffer_drops = host.read(REG_HIT_BUFFER_DROPS);
    std::vector<uint32_t> engine_drops = host.read_block(REG_ENGINE_HIT_DROPS, 16);
    uint64_t counted = buffer_drops;
    for (uint32_t drops : engine_drops)
        counted += drops;
    if (missing.size() != counted)
        bench.fail("hits: model " + std::to_string(model_hits.size()) + ", delivered " + std::to_string(delivered.size()) +
                   ", undelivered " + std::to_string(missing.size()) + " against " + std::to_string(counted) +
                   " counted drops");
    if (std::getenv("TB_DEBUG"))
        for (const HitEntry& hit : delivered)
            std::printf("debug hit pattern %u seq %u step 0 at %llu\n", hit.pattern, hit.seq,
                        (unsigned long long)hit.step_time[0]);
    if (std::getenv("TB_DEBUG"))
        for (const HitEntry& hit : missing)
            std::printf("debug missing hit pattern %u seq %u\n", hit.pattern, hit.seq);
    unsigned per_engine[16] = {};
    for (const HitEntry& hit : missing)
        per_engine[hit.pattern / 4]++;
    for (unsigned e = 0; e < 16 && e < engine_drops.size(); e++)
        if (per_engine[e] < engine_drops[e])
            bench.fail("engine " + std::to_string(e) + " counted " + std::to_string(engine_drops[e]) +
                       " hit drops but only " + std::to_string(per_engine[e]) + " of its hits are missing");
    std::printf("hits: model %zu, delivered %zu (%.1f%% compared by content), counted drops %llu (hit buffer %u, engines %llu)\n",
                model_hits.size(), delivered.size(), model_hits.empty() ? 100.0 : 100.0 * delivered.size() / model_hits.size(),
                (unsigned long long)counted, buffer_drops, (unsigned long long)(counted - buffer_drops));
    if (delivered.size() < hits_min)
        bench.fail("only " + std::to_string(delivered.size()) + " hits delivered, the scenario needs " +
                   std::to_string(hits_min));
}

void Runner::check_triggers(const Line& line)
{
    const auto& triggers = bench.model.triggers();
    if (planted_fault == "trig_pin" && bench.trig_edges.size() > 2)
        bench.trig_edges.erase(bench.trig_edges.begin() + 2, bench.trig_edges.end());
    if (std::getenv("TB_DEBUG"))
        for (const saltation::Trigger& trigger : triggers)
            std::printf("debug model trigger seq %u ts %llu\n", trigger.seq, (unsigned long long)trigger.timestamp);
    bool active_low = control & 32;
    std::vector<uint64_t> rises;
    for (auto& edge : bench.trig_edges)
        if (edge.second != active_low)
            rises.push_back(edge.first);
    if (rises.size() > triggers.size())
        bench.fail("trig_out went active " + std::to_string(rises.size()) + " times for " +
                   std::to_string(triggers.size()) + " model triggers");

    // The pin must go active within the limit of each trigger's packet, or be active then in a pulse
    // that was restarted after the packet, which shows as a pulse ending a full length after it.
    double limit_us = line.number_of("latency_us", 2.0);
    uint64_t limit = uint64_t(limit_us * PS_PER_US);
    uint64_t match_period = 13334;
    uint64_t pulse = (((control >> 8) & 255) + 1) * 16 * match_period - 2 * match_period;
    unsigned late = 0;
    uint64_t worst = 0;
    // a match reset stops the merge from its request to its end, so packets before it wait longer
    std::vector<std::pair<uint64_t, uint64_t>> stopped;
    for (const ResetEvent& event : bench.resets)
        if (event.domain == 'm')
            stopped.push_back({event.request_ps > limit ? event.request_ps - limit : 0, event.end_ps});
    unsigned excused = 0;
    for (const saltation::Trigger& trigger : triggers) {
        uint64_t packet = bench.tick_to_time(trigger.timestamp);
        if (std::any_of(stopped.begin(), stopped.end(),
                        [&](const std::pair<uint64_t, uint64_t>& span) { return packet >= span.first && packet <= span.second; })) {
            excused++;
            continue;
        }
        bool seen = false, level = false;
        uint64_t rise = 0;
        for (auto& edge : bench.trig_edges) {
            bool active = edge.second != active_low;
            if (active) {
                if (edge.first > packet + limit)
                    break;
                level = true;
                rise = edge.first;
                if (rise >= packet) {
                    seen = true;
                    worst = std::max(worst, rise - packet);
                    break;
                }
            } else {
                if (level && edge.first >= packet + pulse) {
                    seen = true;
                    break;
                }
                level = false;
            }
        }
        // still active at the end of the run
        if (!seen && level && rise < packet)
            seen = true;
        if (!seen && late++ < 5) {
            std::string edges;
            for (auto& edge : bench.trig_edges)
                if (edge.first + 3 * PS_PER_US > packet && edge.first < packet + limit + 3 * PS_PER_US)
                    edges += " " + hex_time(edge.first) + (edge.second != active_low ? " on," : " off,");
            bench.fail("trigger at seq " + std::to_string(trigger.seq) + ", packet at " + hex_time(packet) +
                       ", did not reach trig_out within " + std::to_string(limit_us) + " us; pin:" + edges);
        }
    }
    // With one rising edge per trigger the k-th edge belongs to the k-th trigger. The search above can
    // credit a trigger with an earlier trigger's edge, so this pairing gives the true worst case.
    uint64_t paired = 0;
    bool pairable = rises.size() == triggers.size() && stopped.empty();
    for (size_t k = 0; pairable && k < triggers.size(); k++) {
        uint64_t packet = bench.tick_to_time(triggers[k].timestamp);
        if (rises[k] < packet) {
            bench.fail("trig_out edge " + std::to_string(k) + " at " + hex_time(rises[k]) + " precedes its packet at " +
                       hex_time(packet));
            break;
        }
        paired = std::max(paired, rises[k] - packet);
    }
    if (pairable && paired > limit)
        bench.fail("trigger pin latency " + hex_time(paired) + " exceeds " + std::to_string(limit_us) + " us");

    uint32_t latency_max = host.read(REG_TRIG_LATENCY_MAX);
    if (!triggers.empty() && stopped.empty() && double(latency_max) * TICK_PS > limit_us * PS_PER_US)
        bench.fail("TRIG_LATENCY_MAX " + std::to_string(latency_max) + " ticks exceeds " + std::to_string(limit_us) + " us");
    std::printf("triggers: model %zu, pin activations %zu, worst pin latency %s (%s paired one edge per trigger), "
                "TRIG_LATENCY_MAX %u ticks%s\n",
                triggers.size(), rises.size(), hex_time(worst).c_str(), pairable ? hex_time(paired).c_str() : "not",
                latency_max,
                stopped.empty() ? "" : (", " + std::to_string(excused) + " delayed by a match reset and not timed, maximum not held to the limit").c_str());
}

void Runner::check_ring(const Line& line)
{
    std::map<uint32_t, Record> ring = bench.model.ring_content();
    uint32_t next = host.read(REG_RING_NEXT_SEQ);
    saltation::RingStatus status = bench.model.ring_status();
    if (next != status.next_seq)
        bench.fail("RING_NEXT_SEQ " + std::to_string(next) + ", model " + std::to_string(status.next_seq));

    // whole ring when short, otherwise both ends and the drops
    uint64_t full = line.integer("ring_full", 2048);
    std::set<uint32_t> slots;
    uint32_t total = std::min<uint32_t>(next, 1u << 21);
    if (total <= full)
        for (uint32_t slot = 0; slot < total; slot++)
            slots.insert(slot);
    else {
        for (uint32_t k = 0; k < 256; k++) {
            slots.insert(k);
            slots.insert(total - 1 - k);
        }
        for (uint32_t k = 0; k < 256; k++)
            slots.insert(uint32_t(random() % total));
    }
    for (uint32_t seq : bench.ring_drop_seqs)
        for (uint32_t k = 0; k < 4; k++)
            slots.insert((seq + k) & ((1u << 21) - 1));
    if (std::getenv("TB_DEBUG"))
        for (uint32_t seq : bench.ring_drop_seqs)
            std::printf("debug ring drop seq %u\n", seq);

    unsigned shown = 0, compared = 0, stale = 0, gaps = 0;
    auto it = slots.begin();
    while (it != slots.end() && bench.failures.size() < 200) {
        uint32_t first = *it;
        unsigned count = 1;
        auto run_end = std::next(it);
        while (run_end != slots.end() && *run_end == first + count && count < 1024) {
            count++;
            run_end++;
        }
        std::vector<Record> records = host.ring_read(first, count);
        if (planted_fault == "ring_bit" && !records.empty() && first == *slots.begin())
            records[0].field ^= 1;
        for (unsigned k = 0; k < records.size(); k++) {
            uint32_t slot = first + k;
            auto found = ring.find(slot);
            bool dropped = std::find(bench.ring_drop_seqs.begin(), bench.ring_drop_seqs.end(), slot) !=
                           bench.ring_drop_seqs.end();
            if (dropped) {
                if (records[k].lap == ((slot >> 21) & 15) && shown++ < 5)
                    bench.fail("ring slot " + std::to_string(slot) + " of a dropped record shows the current lap");
                stale += records[k].lap != ((slot >> 21) & 15);
                continue;
            }
            gaps += records[k].ring_gap;
            if (found == ring.end())
                continue;
            compared++;
            if (!(same_record(found->second, records[k], true) && found->second.ring_gap == records[k].ring_gap) &&
                shown++ < 5)
                bench.fail("ring slot " + std::to_string(slot) + ": model " + describe(found->second) + ", DUT " +
                           describe(records[k]));
        }
        it = run_end;
    }
    std::printf("ring: %u slots compared, %u with ring_gap, %zu records dropped on the way, %u of their slots read "
                "with an older lap\n", compared, gaps, bench.ring_drop_seqs.size(), stale);
}



// a register written and read back at once
void Runner::readback(const Line& line)
{
    if (line.words.size() != 3) {
        error(line, "readback needs an address, the word written and the word expected");
        return;
    }
    uint16_t addr = uint16_t(std::stoul(line.words[0], nullptr, 0));
    uint32_t written = uint32_t(std::stoul(line.words[1], nullptr, 0));
    uint32_t expected = uint32_t(std::stoul(line.words[2], nullptr, 0));
    if (addr >= 0x2000 && addr < 0x2400)
        bench.expect_table_write(addr, written);
    host.write(addr, written);
    uint32_t value = host.read(addr);
    char text[128];
    std::snprintf(text, sizeof text, "register 0x%04X written 0x%08X reads 0x%08X, expected 0x%08X", addr, written,
                  value, expected);
    std::printf("%s\n", text);
    if (value != expected)
        error(line, text);
}

// Single bus cycles far apart, each completing a trigger pattern. The pin sample that completed the
// cycle and the active edge of trig_out give the real latency, which TRIG_LATENCY_LAST must exceed by
// the monitor's margin.
void Runner::latency_monitor(const Line& line)
{
    Source& s = sources[16];
    if (s.mode != 5) {
        error(line, "latency_monitor needs the parallel port");
        return;
    }
    uint32_t value = uint32_t(line.integer("value", 0));
    double low = line.number_of("min_ticks", 0.3), high = line.number_of("max_ticks", 4.5);
    uint64_t gap = uint64_t(line.number_of("gap_us", 10) * PS_PER_US);
    bool active_low = control & 32;
    std::uniform_int_distribution<uint64_t> phase(0, 12499);

    uint32_t count = host.read(REG_TRIG_COUNT);
    double least = 1e9, most = -1e9;
    unsigned cycles = unsigned(line.integer("cycles", 6));
    size_t failures = bench.failures.size();
    unsigned outside = 0;
    for (unsigned k = 0; k < cycles && bench.failures.size() == failures + outside; k++) {
        uint64_t at = bench.now() + gap + phase(random);
        bus_cycle(at, value);

        size_t seen = bench.trig_edges.size();
        auto rose = [&] {
            for (size_t e = seen; e < bench.trig_edges.size(); e++)
                if (bench.trig_edges[e].second != active_low)
                    return true;
            return false;
        };
        bench.run_while([&] { return !rose(); }, at + 5 * PS_PER_US);
        if (!rose()) {
            error(line, "bus cycle " + std::to_string(k) + " at " + hex_time(at) + " made no trigger within 5 us");
            return;
        }
        uint64_t rise = 0;
        for (size_t e = seen; e < bench.trig_edges.size() && !rise; e++)
            if (bench.trig_edges[e].second != active_low)
                rise = bench.trig_edges[e].first;
        bench.run_until(bench.now() + PS_PER_US);

        std::vector<Command> commands(3);
        uint16_t addresses[3] = {REG_TRIG_COUNT, REG_TRIG_LAST_SEQ, REG_TRIG_LATENCY_LAST};
        for (int c = 0; c < 3; c++) {
            commands[c].opcode = OP_READ;
            commands[c].addr = addresses[c];
        }
        host.run(commands, 3);
        uint32_t words[3] = {};
        for (int c = 0; c < 3; c++) {
            const std::vector<uint8_t>& p = commands[c].response.payload;
            if (p.size() != 4) {
                error(line, "trigger register read answered " + std::to_string(p.size()) + " bytes");
                return;
            }
            words[c] = uint32_t(p[0]) | uint32_t(p[1]) << 8 | uint32_t(p[2]) << 16 | uint32_t(p[3]) << 24;
        }
        if (words[0] != count + 1) {
            error(line, "TRIG_COUNT went from " + std::to_string(count) + " to " + std::to_string(words[0]) +
                            " on bus cycle " + std::to_string(k));
            return;
        }
        count = words[0];
        uint32_t seq = words[1];
        if (seq >= bench.stream.size() || bench.stream[seq].record.source != 16) {
            error(line, "TRIG_LAST_SEQ " + std::to_string(seq) + " names no parallel-port record of the stream");
            return;
        }
        uint64_t tick = bench.stream[seq].record.timestamp;
        uint64_t sample = bench.tick_to_time(tick);
        if (!sample || rise < sample) {
            error(line, "no pin sample time for tick " + std::to_string(tick) + " before the trigger edge");
            return;
        }
        double real = double(rise - sample) / double(TICK_PS);
        double margin = double(words[2]) - real;
        least = std::min(least, margin);
        most = std::max(most, margin);
        std::printf("trigger %u: seq %u, tick %llu, trig_out %.2f ticks after the completing sample, "
                    "TRIG_LATENCY_LAST %u, reported minus real %+.2f ticks\n",
                    k, seq, (unsigned long long)tick, real, words[2], margin);
        if (margin < low || margin > high) {
            char text[160];
            std::snprintf(text, sizeof text,
                          "trigger %u: TRIG_LATENCY_LAST %u against %.2f ticks at the pin, %+.2f ticks outside "
                          "%+.1f to %+.1f",
                          k, words[2], real, margin, low, high);
            error(line, text);
            outside++;
        }
    }
    std::printf("latency monitor: reported minus real from %+.2f to %+.2f ticks over %u triggers\n", least, most,
                cycles);
}

// one bus cycle of the parallel port with its data field set to value
bool Runner::bus_cycle(uint64_t at, uint32_t value)
{
    Source& s = sources[16];
    if (s.mode != 5)
        return false;
    unsigned strobe = s.words[0] & 31;
    bool falling = s.words[0] & 32;
    unsigned data_lsb = s.words[2] & 31, data_width = (s.words[2] >> 5) & 31;
    uint32_t word = 0;
    for (unsigned b = 0; b < data_width && data_lsb + b < 24; b++)
        word |= ((value >> b) & 1u) << (data_lsb + b);
    for (unsigned b = 0; b < 24; b++)
        if (b != strobe)
            s.lines[b]->set(at, (word >> b) & 1);
    s.lines[strobe]->set(at + 50000, !falling);
    s.lines[strobe]->set(at + 150000, falling);
    flush_lines();
    intended[16]++;
    traffic_end = std::max(traffic_end, at + 200000);
    return true;
}

// after check: every delivered hit completes on a record whose field matches, and as many as given
void Runner::hits_on(const Line& line)
{
    if (!checked) {
        error(line, "hits_on needs the hits that check drains");
        return;
    }
    uint32_t value = uint32_t(line.integer("value", 0)), mask = uint32_t(line.integer("mask", 0xFFFFFFFF));
    for (const HitEntry& hit : delivered) {
        if (hit.seq >= bench.stream.size()) {
            error(line, "hit of pattern " + std::to_string(hit.pattern) + " names seq " + std::to_string(hit.seq) +
                            ", beyond the stream");
            continue;
        }
        const Record& record = bench.stream[hit.seq].record;
        if ((record.field ^ value) & mask) {
            char text[128];
            std::snprintf(text, sizeof text, "hit of pattern %u at seq %u completes on field 0x%08X, not on 0x%08X under mask 0x%08X",
                          hit.pattern, hit.seq, record.field, value, mask);
            error(line, text);
        }
    }
    if (line.has("count") && delivered.size() != line.integer("count", 0))
        error(line, std::to_string(delivered.size()) + " hits delivered, " + line.keys.at("count") + " expected");
    if (delivered.size() < line.integer("min", 0))
        error(line, "only " + std::to_string(delivered.size()) + " hits delivered");
    std::printf("hits_on: %zu hits checked against field 0x%08X under mask 0x%08X\n", delivered.size(), value, mask);
}

// a match reset began after the last commands line, once the swap marker of that line had merged
void Runner::match_reset_after_swap(const Line& line)
{
    const ResetEvent* reset = nullptr;
    for (const ResetEvent& event : bench.resets)
        if (event.domain == 'm' && event.start_ps > batch_sent) {
            reset = &event;
            break;
        }
    const StreamBeat* marker = nullptr;
    for (const StreamBeat& beat : bench.stream)
        if (beat.record.source == 18 && beat.time > batch_sent)
            marker = &beat;
    if (!reset)
        error(line, "no match domain reset began after the COMMAND writes at " + hex_time(batch_sent));
    if (!marker)
        error(line, "no swap marker merged after the COMMAND writes at " + hex_time(batch_sent));
    if (!reset || !marker)
        return;
    if (marker->time > reset->start_ps)
        error(line, "swap marker merged at " + hex_time(marker->time) + ", after the match reset began at " +
                        hex_time(reset->start_ps));
    std::printf("swap marker seq %u merged at %s, match reset from %s to %s\n", marker->seq,
                hex_time(marker->time).c_str(), hex_time(reset->start_ps).c_str(), hex_time(reset->end_ps).c_str());
}

// every response whole: no CRC mismatch, no byte outside a frame and no recovery by RESYNC
void Runner::link_clean(const Line& line)
{
    std::printf("link: %llu one-cycle TXE# pulses, %u CRC mismatches, %llu bytes outside frames, %u RESYNCs\n",
                (unsigned long long)bench.bridge.txe_pulses, host.crc_errors, (unsigned long long)host.bytes_skipped,
                host.resyncs);
    if (bench.bridge.txe_pulses < line.integer("min_pulses", 0))
        error(line, "only " + std::to_string(bench.bridge.txe_pulses) + " one-cycle TXE# pulses were raised");
    if (host.crc_errors)
        error(line, std::to_string(host.crc_errors) + " CRC mismatches, the first " + host.first_crc_error);
    if (host.bytes_skipped)
        error(line, std::to_string(host.bytes_skipped) + " bytes from the device belonged to no frame");
    if (host.resyncs)
        error(line, "the host recovered with RESYNC " + std::to_string(host.resyncs) + " times");
}
}

bool run_scenario(const Scenario& scenario, int argc, char** argv, const std::string&)
{
    uint64_t seed = 1;
    for (const Line& line : scenario.lines)
        if (line.keyword == "seed")
            seed = std::stoull(line.words.at(0));
    Testbench bench(argc, argv, seed);
    for (const Line& line : scenario.lines)
        if (line.keyword == "clocks") {
            bench.osc = DriftClock(25e6, line.number_of("osc_ppm", 0), line.number_of("osc_swing", 0),
                                   line.number_of("swing_period_us", 0), 0);
            bench.usb = DriftClock(60e6, line.number_of("usb_ppm", 0), line.number_of("usb_swing", 0),
                                   line.number_of("swing_period_us", 0), 1234);
        }
    if (is_link_case(scenario))
        run_link_case(scenario, bench);
    else {
        Runner runner(scenario, bench);
        runner.execute();
    }
    bench.write_coverage();
    std::printf("%s %s at %s, %zu failures\n", bench.failures.empty() ? "PASS" : "FAIL", scenario.name.c_str(),
                hex_time(bench.now()).c_str(), bench.failures.size());
    return bench.failures.empty();
}
