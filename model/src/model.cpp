#include "saltation_model.hpp"

#include "decoders.hpp"
#include "matcher.hpp"

#include <algorithm>
#include <deque>
#include <map>
#include <set>
#include <stdexcept>
#include <tuple>

namespace saltation {

namespace {

constexpr uint16_t REG_ID = 0x0000;
constexpr uint16_t REG_VERSION = 0x0001;
constexpr uint16_t REG_CONTROL = 0x0002;
constexpr uint16_t REG_STATUS = 0x0003;
constexpr uint16_t REG_COMMAND = 0x0004;
constexpr uint16_t REG_SWAP_TIME_LO = 0x0007;
constexpr uint16_t REG_SWAP_TIME_HI = 0x0008;
constexpr uint16_t REG_SWAP_COUNT = 0x0009;
constexpr uint16_t REG_RING_PRETRIGGER = 0x0010;
constexpr uint16_t REG_RING_NEXT_SEQ = 0x0011;
constexpr uint16_t REG_RING_TRIGGER_SEQ = 0x0012;
constexpr uint16_t REG_RING_STOP_SEQ = 0x0013;
constexpr uint16_t REG_RING_DROPS = 0x0014;
constexpr uint16_t REG_RING_OVERWRITES = 0x0015;
constexpr uint16_t REG_RING_HOST_READ = 0x0016;
constexpr uint16_t REG_TRIG_COUNT = 0x001A;
constexpr uint16_t REG_TRIG_LAST_SEQ = 0x001B;
constexpr uint16_t REG_HIT_READ_INDEX = 0x0021;
constexpr uint16_t REG_PATTERN_OVERFLOW = 0x0040;
constexpr uint16_t REG_LANES = 0x0080;
constexpr uint16_t REG_PARALLEL = 0x0100;
constexpr uint16_t REG_TRIGGER_INPUT = 0x0108;
constexpr uint16_t REG_DESCRIPTORS = 0x1000;
constexpr uint16_t REG_LIN_TABLES = 0x2000;

constexpr uint32_t CONTROL_CAPTURE = 1u << 0;
constexpr uint32_t CONTROL_MATCH = 1u << 1;
constexpr uint32_t CONTROL_RING = 1u << 2;
constexpr uint32_t CONTROL_STREAMING = 1u << 3;
constexpr uint32_t CONTROL_ARM = 1u << 4;

constexpr uint32_t COMMAND_COMMIT = 1u << 0;
constexpr uint32_t COMMAND_SWAP = 1u << 1;
constexpr uint32_t COMMAND_REARM = 1u << 3;
constexpr uint32_t COMMAND_PROBE_RESET = 1u << 8;
constexpr uint32_t COMMAND_MATCH_RESET = 1u << 9;

// a domain reset lasts 16 probe cycles, and the decoders leave it two cycles after it ends
constexpr uint64_t PROBE_RESET_TICKS = 36;

constexpr unsigned MODE_LIN = 5;
constexpr unsigned LANES = 16;
constexpr uint32_t LIN_ENTRY_MASK = 0x1F;

constexpr unsigned QUEUE_DEPTH = 512;
constexpr uint64_t MERGE_GUARD_TICKS = 48;

// merge service time in 1/15 tick: 4 match cycles at 75 MHz are 128/15 ticks
constexpr uint64_t SERVICE_SCALE = 15;
constexpr uint64_t SERVICE_INTERVAL = 128;

// filtered decoders date packets up to 20 ticks back, well inside this margin
constexpr uint64_t BACKDATE_TICKS = 512;

constexpr uint32_t RING_SLOTS = 1u << RING_BITS;

// records that may pass the ring writer before their own trigger arrives
constexpr uint32_t RING_TRIGGER_SLACK = 65;

// RW bits of each configuration word
const uint32_t lane_masks[4] = {0xFFFFFF07, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF};
const uint32_t parallel_masks[4] = {0x3FFF, 0x3FF, 0x3FF, 0xF};
const uint32_t trigger_input_masks[4] = {0xFF3, 0, 0, 0};

struct StreamKey {
    uint64_t timestamp;
    unsigned rank;
    uint64_t order;

    bool operator<(const StreamKey& other) const
    {
        return std::tie(timestamp, rank, order) < std::tie(other.timestamp, other.rank, other.order);
    }
};

struct StreamEvent {
    enum class Kind { write, packet, swap };
    Kind kind = Kind::packet;
    Record record {};
    uint16_t addr = 0;
    uint32_t data = 0;
    std::shared_ptr<const PatternTable> table;
};

struct Source {
    uint32_t config[4] {};
    unsigned role_pin[4] {};
    std::unique_ptr<Decoder> decoder;
    bool started = false;
    uint64_t start_tick = NEVER;

    uint64_t decoded = 0;
    bool explicit_drops = false;
    std::set<uint64_t> drops;
    bool overflow_pending = false;
    std::deque<uint64_t> service;
    SourceCounters counters;
    std::vector<Record> accepted;

    // queue rule
    struct Write {
        uint64_t cycle;
        bool dropped;
    };
    std::map<uint64_t, Record> waiting;
    std::map<uint64_t, Write> written;
    uint64_t resolved = 0;
    uint64_t queued = 0;
    std::vector<uint64_t> pop_maybe, pop_sure;
    size_t maybe_seen = 0, sure_seen = 0;
    QueueRuleStats rule;
};

}

uint64_t Record::low() const
{
    return (timestamp & 0xFFFFFFFFFFFFull) | uint64_t(source & 31) << 48 | uint64_t(type & 15) << 53 |
           uint64_t(decode_error) << 57 | uint64_t(lane_overflow) << 58 | uint64_t(ring_gap) << 59 |
           uint64_t(lap & 15) << 60;
}

uint64_t Record::high() const
{
    return uint64_t(field) | uint64_t(aux) << 32;
}

Record Record::from_words(uint64_t low, uint64_t high)
{
    Record record;
    record.timestamp = low & 0xFFFFFFFFFFFFull;
    record.source = (low >> 48) & 31;
    record.type = (low >> 53) & 15;
    record.decode_error = (low >> 57) & 1;
    record.lane_overflow = (low >> 58) & 1;
    record.ring_gap = (low >> 59) & 1;
    record.lap = (low >> 60) & 15;
    record.field = uint32_t(high);
    record.aux = uint32_t(high >> 32);
    return record;
}

std::string Record::hex() const
{
    static const char digits[] = "0123456789abcdef";
    std::string text(32, '0');
    uint64_t words[2] = {high(), low()};
    for (unsigned i = 0; i < 32; ++i)
        text[i] = digits[(words[i / 16] >> (60 - 4 * (i % 16))) & 15];
    return text;
}

struct Model::Impl {
    uint64_t now = 0;

    // pins
    uint64_t probes = 0, probes_before = 0;
    uint32_t par = 0, par_before = 0;
    bool trig = false, trig_before = false;
    uint64_t change_tick = NEVER;
    bool change_pending = false;

    // probe side
    Source sources[SOURCES];
    uint32_t control = 0;
    uint64_t probe_hold_end = 0;
    bool queue_model = true;
    bool queue_rule = false;
    uint64_t service_last = 0;
    LinTable lin_tables[LANES] {};

    // merge
    std::map<StreamKey, StreamEvent> pending;
    uint64_t event_order = 0;
    uint64_t horizon = 65536;
    uint64_t finalized_below = 0;

    // registers and tables
    std::array<uint32_t, DESCRIPTOR_WORDS> descriptors {};
    std::shared_ptr<const PatternTable> committed = std::make_shared<PatternTable>();
    uint32_t ring_pretrigger = 0;
    uint32_t ring_host_read = 0;
    uint32_t hit_read_index = 0;

    // match side, at the stream position
    uint32_t stream_control = 0;
    uint64_t stream_index = 0;
    Matcher matcher;
    std::vector<StreamEntry> merged;
    std::vector<Hit> hits;
    std::vector<Trigger> triggers;
    uint32_t swap_count = 0;
    std::vector<uint64_t> swap_times;
    uint32_t stream_pretrigger = 0;
    uint32_t stream_host_read = 0;

    // ring
    RingStatus ring;
    bool ring_armed = true;
    bool ring_gap_pending = false;
    std::set<uint32_t> ring_drop_list;
    std::vector<uint64_t> ring_low, ring_high;
    std::vector<bool> ring_valid;

    // roles
    uint32_t roles(unsigned s, uint64_t probe_levels, uint32_t par_levels, bool trig_level) const
    {
        if (s == SOURCE_PARALLEL)
            return par_levels & 0xFFFFFF;
        if (s == SOURCE_TRIGGER)
            return trig_level;
        const Source& source = sources[s];
        uint32_t value = 0;
        for (unsigned r = 0; r < 4; ++r)
            value |= uint32_t((probe_levels >> source.role_pin[r]) & 1) << r;
        return value;
    }

    void rebuild(unsigned s, uint64_t tick)
    {
        Source& source = sources[s];
        const uint32_t* c = source.config;
        source.decoder.reset();
        if (s == SOURCE_PARALLEL) {
            source.decoder = make_parallel_decoder(c[0], c[1], c[2], c[3]);
        } else if (s == SOURCE_TRIGGER) {
            source.decoder = make_trigger_input_decoder(c[0]);
        } else {
            for (unsigned r = 0; r < 4; ++r)
                source.role_pin[r] = (c[0] >> (8 + 6 * r)) & 63;
            switch (c[0] & 7) {
            case 1:
                source.decoder = make_spi_decoder(c[3]);
                break;
            case 2:
                source.decoder = make_uart_decoder(c[1], c[3]);
                break;
            case 3:
                source.decoder = make_i2c_decoder(c[3]);
                break;
            case 4:
                source.decoder = make_can_fd_decoder(c[1], c[2]);
                break;
            case MODE_LIN:
                source.decoder = make_lin_decoder(c[1], c[2], c[3], lin_tables[s]);
                break;
            default:
                break;
            }
        }
        schedule_start(source, tick);
    }

    void schedule_start(Source& source, uint64_t tick)
    {
        source.started = false;
        source.start_tick = (control & CONTROL_CAPTURE) ? std::max(tick, probe_hold_end) : NEVER;
    }

    // probe side time

    uint64_t next_event() const
    {
        uint64_t next = change_pending ? change_tick : NEVER;
        for (const Source& source : sources) {
            if (!source.decoder)
                continue;
            uint64_t wake = source.started ? source.decoder->wake() : source.start_tick;
            next = std::min(next, std::max(wake, now));
        }
        return next;
    }

    void process_tick(uint64_t tick)
    {
        bool changed = change_pending && tick == change_tick;
        uint64_t probes_previous = changed ? probes_before : probes;
        uint32_t par_previous = changed ? par_before : par;
        bool trig_previous = changed ? trig_before : trig;
        PacketList packets;

        for (unsigned s = 0; s < SOURCES; ++s) {
            Source& source = sources[s];
            if (!source.decoder)
                continue;
            uint32_t current = roles(s, probes, par, trig);
            uint32_t previous = roles(s, probes_previous, par_previous, trig_previous);
            if (!source.started) {
                if (source.start_tick > tick)
                    continue;
                source.started = true;
                source.decoder->restart(tick, previous);
            } else if (current == previous && source.decoder->wake() > tick) {
                continue;
            }
            packets.clear();
            source.decoder->step(tick, current, previous, packets);
            for (const Packet& packet : packets)
                accept(s, packet);
        }
        if (changed)
            change_pending = false;
    }

    void advance(uint64_t end)
    {
        while (now < end) {
            uint64_t tick = next_event();
            if (tick >= end)
                break;
            process_tick(tick);
            now = tick + 1;
        }
        now = std::max(now, end);
        uint64_t margin = BACKDATE_TICKS + horizon;
        if (now > margin)
            finalize(now - margin);
    }

    void require_unprocessed(uint64_t tick, const char* what) const
    {
        if (tick < now)
            throw std::invalid_argument(std::string(what) + " at a tick already processed");
    }

    void set_pins(uint64_t tick, uint64_t new_probes, uint32_t new_par, bool new_trig)
    {
        require_unprocessed(tick, "pin change");
        advance(tick);
        if (!change_pending || change_tick != tick) {
            probes_before = probes;
            par_before = par;
            trig_before = trig;
        }
        probes = new_probes;
        par = new_par & 0xFFFFFF;
        trig = new_trig;
        change_tick = tick;
        change_pending = true;
    }

    // lane queues

    void accept(unsigned s, const Packet& packet)
    {
        Source& source = sources[s];
        if (packet.lost) {
            ++source.counters.overflows;
            return;
        }
        uint64_t index = source.decoded++;

        Record record;
        record.timestamp = packet.timestamp;
        record.source = s;
        record.type = packet.type;
        record.decode_error = packet.error;
        record.field = packet.field;
        record.aux = packet.aux;
        record.lane_overflow = packet.gap;

        if (queue_rule) {
            source.waiting.emplace(index, record);
            resolve(s);
            return;
        }

        bool drop = false;
        if (source.explicit_drops) {
            drop = source.drops.count(index) > 0;
        } else if (queue_model) {
            while (!source.service.empty() && source.service.front() <= packet.timestamp * SERVICE_SCALE)
                source.service.pop_front();
            drop = source.service.size() >= QUEUE_DEPTH;
        }
        if (drop) {
            ++source.counters.overflows;
            source.overflow_pending = true;
            return;
        }

        service_last = std::max(service_last + SERVICE_INTERVAL, (packet.timestamp + MERGE_GUARD_TICKS) * SERVICE_SCALE);
        source.service.push_back(service_last);
        enqueue(s, record);
    }

    void enqueue(unsigned s, Record record)
    {
        Source& source = sources[s];
        record.lane_overflow = record.lane_overflow || source.overflow_pending;
        source.overflow_pending = false;
        source.accepted.push_back(record);
        ++source.counters.packets;
        source.counters.errors += record.decode_error;

        StreamEvent event;
        event.record = record;
        pending.emplace(StreamKey {record.timestamp, 1 + s, event_order++}, std::move(event));
    }

    // queue rule: packets leave in write order once both the packet and its write are known
    void resolve(unsigned s)
    {
        Source& source = sources[s];
        while (true) {
            auto packet = source.waiting.find(source.resolved);
            auto write = source.written.find(source.resolved);
            if (packet == source.waiting.end() || write == source.written.end())
                return;
            Record record = packet->second;
            Source::Write report = write->second;
            source.waiting.erase(packet);
            source.written.erase(write);

            uint64_t cycle = report.cycle;
            while (source.maybe_seen < source.pop_maybe.size() && source.pop_maybe[source.maybe_seen] <= cycle)
                ++source.maybe_seen;
            while (source.sure_seen < source.pop_sure.size() && source.pop_sure[source.sure_seen] <= cycle)
                ++source.sure_seen;
            uint64_t most = source.queued - std::min<uint64_t>(source.queued, source.sure_seen);
            uint64_t least = source.queued - std::min<uint64_t>(source.queued, source.maybe_seen);
            bool dropped;
            ++source.rule.writes;
            if (most < QUEUE_DEPTH)
                dropped = false;
            else if (least >= QUEUE_DEPTH)
                dropped = true;
            else {
                dropped = report.dropped;
                ++source.rule.ambiguous;
            }
            if (dropped != report.dropped) {
                ++source.rule.mismatches;
                if (source.rule.notes.size() < 5)
                    source.rule.notes.push_back("packet " + std::to_string(source.resolved) + " written in cycle " +
                                                std::to_string(cycle) + " with " + std::to_string(least) + " to " +
                                                std::to_string(most) + " records queued was " +
                                                (report.dropped ? "dropped" : "accepted"));
            }
            ++source.resolved;

            if (dropped) {
                ++source.rule.drops;
                ++source.counters.overflows;
                source.overflow_pending = true;
                continue;
            }
            require_open(record.timestamp);
            ++source.queued;
            enqueue(s, record);
        }
    }

    void queue_pop(unsigned s, uint64_t maybe_cycle, uint64_t sure_cycle)
    {
        Source& source = sources[s];
        if (sure_cycle < maybe_cycle || (!source.pop_maybe.empty() && (maybe_cycle < source.pop_maybe.back() ||
                                                                      sure_cycle < source.pop_sure.back())))
            throw std::invalid_argument("queue_pop: cycles out of order");
        source.pop_maybe.push_back(maybe_cycle);
        source.pop_sure.push_back(sure_cycle);
    }

    void queue_write(unsigned s, uint64_t index, uint64_t cycle, bool dropped)
    {
        Source& source = sources[s];
        if (index < source.resolved || source.written.count(index))
            throw std::invalid_argument("queue_write: packet " + std::to_string(index) + " of source " +
                                        std::to_string(s) + " reported twice");
        source.written[index] = {cycle, dropped};
        resolve(s);
    }

    // register writes

    void write_register(uint64_t tick, uint16_t addr, uint32_t data)
    {
        if (addr >= REG_DESCRIPTORS && addr < REG_DESCRIPTORS + DESCRIPTOR_WORDS) {
            if ((addr & 7) < 6)
                descriptors[addr - REG_DESCRIPTORS] = data;
            return;
        }

        // a length-table write restarts nothing
        if (addr >= REG_LIN_TABLES && addr < REG_LIN_TABLES + 64 * LANES) {
            require_unprocessed(tick, "LIN length-table write");
            advance(tick);
            unsigned index = addr - REG_LIN_TABLES;
            lin_tables[index / 64][index % 64] = data & LIN_ENTRY_MASK;
            return;
        }

        if (addr >= REG_LANES && addr < REG_LANES + 8 * 16 && (addr & 7) < 4) {
            unsigned lane = (addr - REG_LANES) / 8;
            uint32_t value = data & lane_masks[addr & 3];
            // mode 5 on a lane without LIN is stored as mode 0
            if ((addr & 3) == 0 && (value & 7) == MODE_LIN && !(LIN_LANES >> lane & 1))
                value &= ~7u;
            configure(tick, lane, addr & 3, value);
            return;
        }
        if (addr >= REG_PARALLEL && addr < REG_PARALLEL + 4) {
            configure(tick, SOURCE_PARALLEL, addr & 3, data & parallel_masks[addr & 3]);
            return;
        }
        if (addr == REG_TRIGGER_INPUT) {
            data &= trigger_input_masks[0];
            uint32_t filter = std::min((data >> 4) & 0xFF, TRIGGER_FILTER_MAX);
            configure(tick, SOURCE_TRIGGER, 0, (data & ~0xFF0u) | filter << 4);
            return;
        }

        switch (addr) {
        case REG_CONTROL:
            data &= 0xFF3F;
            set_capture(tick, data & CONTROL_CAPTURE);
            control = data;
            break;
        case REG_COMMAND:
            if (data & COMMAND_COMMIT)
                committed = build_table(descriptors);
            if (data & COMMAND_SWAP) {
                require_open(tick);
                StreamEvent event;
                event.kind = StreamEvent::Kind::swap;
                event.record.timestamp = tick;
                event.record.source = SOURCE_SWAP;
                event.table = committed;
                pending.emplace(StreamKey {tick, 1 + SOURCE_SWAP, event_order++}, std::move(event));
            }
            if (data & COMMAND_PROBE_RESET) {
                require_unprocessed(tick, "probe domain reset");
                advance(tick);
                probe_hold_end = tick + PROBE_RESET_TICKS;
                for (Source& source : sources)
                    schedule_start(source, tick);
            }
            data &= COMMAND_REARM | COMMAND_MATCH_RESET;
            break;
        case REG_RING_PRETRIGGER:
            data &= RING_SLOTS - 1;
            ring_pretrigger = data;
            break;
        case REG_RING_HOST_READ:
            ring_host_read = data;
            break;
        case REG_HIT_READ_INDEX:
            hit_read_index = data;
            break;
        default:
            return;
        }

        if (data == 0 && addr == REG_COMMAND)
            return;
        require_open(tick);
        StreamEvent event;
        event.kind = StreamEvent::Kind::write;
        event.addr = addr;
        event.data = data;
        pending.emplace(StreamKey {tick, 0, event_order++}, std::move(event));
    }

    void require_open(uint64_t tick) const
    {
        if (tick < finalized_below)
            throw std::invalid_argument("match-side write behind the merge horizon");
    }

    void configure(uint64_t tick, unsigned s, unsigned word, uint32_t value)
    {
        require_unprocessed(tick, "configuration write");
        advance(tick);
        sources[s].config[word] = value;
        rebuild(s, tick);
    }

    void set_capture(uint64_t tick, bool enabled)
    {
        if (enabled == bool(control & CONTROL_CAPTURE))
            return;
        require_unprocessed(tick, "capture enable change");
        advance(tick);
        control ^= CONTROL_CAPTURE;
        for (Source& source : sources)
            schedule_start(source, tick);
    }

    // merged stream

    void finalize(uint64_t limit)
    {
        while (!pending.empty() && pending.begin()->first.timestamp < limit) {
            auto node = pending.extract(pending.begin());
            process(node.mapped());
        }
        finalized_below = std::max(finalized_below, limit);
    }

    void process(StreamEvent& event)
    {
        if (event.kind == StreamEvent::Kind::write) {
            apply_write(event.addr, event.data);
            return;
        }

        uint32_t seq = uint32_t(stream_index);
        Record record = event.record;
        record.lap = (seq >> RING_BITS) & 15;
        bool trigger = false;
        if (event.kind == StreamEvent::Kind::swap) {
            record.field = ++swap_count;
            swap_times.push_back(record.timestamp);
            matcher.swap(event.table);
        } else if (stream_control & CONTROL_MATCH) {
            trigger = matcher.packet(stream_index, seq, record, hits);
        }
        merged.push_back({seq, record});
        ++stream_index;

        if (trigger && (stream_control & CONTROL_ARM)) {
            triggers.push_back({seq, record.timestamp});
            if (ring_armed) {
                ring_armed = false;
                ring.triggered = true;
                ring.trigger_seq = seq;
                ring.stop_seq = seq + RING_SLOTS - 1 - std::min(stream_pretrigger, RING_SLOTS - RING_TRIGGER_SLACK);
            }
        }
        write_ring(seq, record);
    }

    void apply_write(uint16_t addr, uint32_t data)
    {
        switch (addr) {
        case REG_CONTROL:
            stream_control = data;
            break;
        case REG_COMMAND:
            if (data & COMMAND_REARM) {
                ring_armed = true;
                ring.triggered = false;
                ring.stopped = false;
            }
            if (data & COMMAND_MATCH_RESET)
                matcher.clear_slots();
            break;
        case REG_RING_PRETRIGGER:
            stream_pretrigger = data;
            break;
        case REG_RING_HOST_READ:
            stream_host_read = data;
            break;
        default:
            break;
        }
    }

    void write_ring(uint32_t seq, Record record)
    {
        ring.next_seq = seq + 1;
        if (ring_drop_list.count(seq)) {
            ++ring.drops;
            ring_gap_pending = true;
        } else {
            record.ring_gap = ring_gap_pending;
            ring_gap_pending = false;
            if ((stream_control & CONTROL_RING) && !ring.stopped)
                store(seq, record);
        }

        bool streaming = stream_control & CONTROL_STREAMING;
        if (ring.triggered && !streaming && seq == ring.stop_seq)
            ring.stopped = true;
    }

    void store(uint32_t seq, const Record& record)
    {
        if (ring_valid.empty()) {
            ring_low.assign(RING_SLOTS, 0);
            ring_high.assign(RING_SLOTS, 0);
            ring_valid.assign(RING_SLOTS, false);
        }
        uint32_t unread = seq - stream_host_read;
        if ((stream_control & CONTROL_STREAMING) && unread >= RING_SLOTS && unread < 0x80000000u)
            ++ring.overwrites;
        uint32_t slot = seq & (RING_SLOTS - 1);
        ring_low[slot] = record.low();
        ring_high[slot] = record.high();
        ring_valid[slot] = true;
    }
};

Model::Model() : impl(std::make_unique<Impl>()) {}

Model::~Model() = default;

void Model::write_register(uint64_t tick, uint16_t addr, uint32_t data)
{
    impl->write_register(tick, addr, data);
}

void Model::samples(uint64_t tick, uint64_t probes, uint32_t par, bool trig)
{
    if (probes != impl->probes || (par & 0xFFFFFF) != impl->par || trig != impl->trig)
        impl->set_pins(tick, probes, par, trig);
    else
        impl->require_unprocessed(tick, "sample");
    impl->advance(tick + 1);
}

void Model::set_pins(uint64_t tick, uint64_t probes, uint32_t par, bool trig)
{
    impl->set_pins(tick, probes, par, trig);
}

void Model::set_probe(uint64_t tick, unsigned pin, bool level)
{
    uint64_t mask = uint64_t(1) << (pin & 63);
    uint64_t probes = level ? (impl->probes | mask) : (impl->probes & ~mask);
    impl->set_pins(tick, probes, impl->par, impl->trig);
}

void Model::set_parallel(uint64_t tick, uint32_t par)
{
    impl->set_pins(tick, impl->probes, par, impl->trig);
}

void Model::set_trigger_input(uint64_t tick, bool level)
{
    impl->set_pins(tick, impl->probes, impl->par, level);
}

void Model::run_until(uint64_t tick)
{
    impl->advance(tick);
}

void Model::finish(uint64_t tick)
{
    impl->advance(tick);
    for (Source& source : impl->sources)
        for (auto& [index, record] : source.waiting)
            if (record.timestamp < tick)
                ++source.rule.unreported;
    impl->finalize(tick);
}

uint64_t Model::next_tick() const
{
    return impl->now;
}

void Model::drop_packet(unsigned source, uint64_t index)
{
    if (source >= SOURCES)
        throw std::invalid_argument("drop_packet: source out of range");
    impl->sources[source].explicit_drops = true;
    impl->sources[source].drops.insert(index);
}

void Model::drop_ring_record(uint32_t seq)
{
    impl->ring_drop_list.insert(seq);
}

void Model::set_queue_model(bool enabled)
{
    impl->queue_model = enabled;
}

void Model::set_queue_rule(bool enabled)
{
    impl->queue_rule = enabled;
}

void Model::queue_pop(unsigned source, uint64_t maybe_cycle, uint64_t sure_cycle)
{
    if (source >= SOURCES)
        throw std::invalid_argument("queue_pop: source out of range");
    impl->queue_pop(source, maybe_cycle, sure_cycle);
}

void Model::queue_write(unsigned source, uint64_t index, uint64_t cycle, bool dropped)
{
    if (source >= SOURCES)
        throw std::invalid_argument("queue_write: source out of range");
    impl->queue_write(source, index, cycle, dropped);
}

QueueRuleStats Model::queue_rule_stats(unsigned source) const
{
    return impl->sources[source].rule;
}

void Model::set_merge_horizon(uint64_t ticks)
{
    impl->horizon = ticks;
}

const std::vector<Record>& Model::packets(unsigned source) const
{
    return impl->sources[source].accepted;
}

const std::vector<StreamEntry>& Model::merged() const
{
    return impl->merged;
}

const std::vector<Hit>& Model::hits() const
{
    return impl->hits;
}

const std::vector<Trigger>& Model::triggers() const
{
    return impl->triggers;
}

SourceCounters Model::source_counters(unsigned source) const
{
    return impl->sources[source].counters;
}

uint32_t Model::pattern_overflow(unsigned pattern) const
{
    return impl->matcher.overflow(pattern);
}

uint32_t Model::swap_count() const
{
    return impl->swap_count;
}

const std::vector<uint64_t>& Model::swap_times() const
{
    return impl->swap_times;
}

RingStatus Model::ring_status() const
{
    return impl->ring;
}

std::map<uint32_t, Record> Model::ring_content() const
{
    std::map<uint32_t, Record> content;
    for (uint32_t slot = 0; slot < impl->ring_valid.size(); ++slot)
        if (impl->ring_valid[slot])
            content.emplace(slot, Record::from_words(impl->ring_low[slot], impl->ring_high[slot]));
    return content;
}

uint32_t Model::read_register(uint16_t addr) const
{
    const Impl& m = *impl;
    if (addr >= REG_DESCRIPTORS && addr < REG_DESCRIPTORS + DESCRIPTOR_WORDS)
        return m.descriptors[addr - REG_DESCRIPTORS];
    if (addr >= REG_LIN_TABLES && addr < REG_LIN_TABLES + 64 * LANES)
        return m.lin_tables[(addr - REG_LIN_TABLES) / 64][(addr - REG_LIN_TABLES) % 64];

    auto source_word = [&](unsigned s, unsigned word) -> uint32_t {
        const Source& source = m.sources[s];
        switch (word) {
        case 4:
            return source.counters.packets;
        case 5:
            return source.counters.overflows;
        case 6:
            return source.counters.errors;
        case 7:
            return 0;
        default:
            break;
        }
        // the I2C filter reads back capped while the lane is in I2C mode
        if (s < 16 && word == 3 && (source.config[0] & 7) == 3)
            return (source.config[3] & ~0xFFu) | std::min(source.config[3] & 0xFF, I2C_FILTER_MAX);
        return source.config[word];
    };
    if (addr >= REG_LANES && addr < REG_LANES + 8 * 16)
        return source_word((addr - REG_LANES) / 8, addr & 7);
    if (addr >= REG_PARALLEL && addr < REG_PARALLEL + 7)
        return source_word(SOURCE_PARALLEL, addr & 7);
    if (addr >= REG_TRIGGER_INPUT && addr < REG_TRIGGER_INPUT + 7)
        return (addr & 7) > 0 && (addr & 7) < 4 ? 0 : source_word(SOURCE_TRIGGER, addr & 7);
    if (addr >= REG_PATTERN_OVERFLOW && addr < REG_PATTERN_OVERFLOW + PATTERNS)
        return m.matcher.overflow(addr - REG_PATTERN_OVERFLOW);

    uint64_t last_swap = m.swap_times.empty() ? 0 : m.swap_times.back();
    switch (addr) {
    case REG_ID:
        return 0x53415041;
    case REG_VERSION:
        return 0x00020000;
    case REG_CONTROL:
        return m.control;
    case REG_STATUS:
        return uint32_t(m.ring.triggered) << 2 | uint32_t(m.ring.stopped) << 3;
    case REG_SWAP_TIME_LO:
        return uint32_t(last_swap);
    case REG_SWAP_TIME_HI:
        return uint32_t(last_swap >> 32) & 0xFFFF;
    case REG_SWAP_COUNT:
        return m.swap_count;
    case REG_RING_PRETRIGGER:
        return m.ring_pretrigger;
    case REG_RING_NEXT_SEQ:
        return m.ring.next_seq;
    case REG_RING_TRIGGER_SEQ:
        return m.ring.trigger_seq;
    case REG_RING_STOP_SEQ:
        return m.ring.stop_seq;
    case REG_RING_DROPS:
        return m.ring.drops;
    case REG_RING_OVERWRITES:
        return m.ring.overwrites;
    case REG_RING_HOST_READ:
        return m.ring_host_read;
    case REG_TRIG_COUNT:
        return uint32_t(m.triggers.size());
    case REG_TRIG_LAST_SEQ:
        return m.triggers.empty() ? 0 : m.triggers.back().seq;
    case REG_HIT_READ_INDEX:
        return m.hit_read_index;
    default:
        return 0;
    }
}

}
