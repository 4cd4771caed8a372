#pragma once

#include <cstdint>
#include <map>
#include <memory>
#include <string>
#include <vector>

namespace saltation {

constexpr unsigned SOURCES = 18;
constexpr unsigned SOURCE_PARALLEL = 16;
constexpr unsigned SOURCE_TRIGGER = 17;
constexpr unsigned SOURCE_SWAP = 18;
// lanes built with LIN
constexpr uint32_t LIN_LANES = 0x0F00;
constexpr unsigned PATTERNS = 64;
constexpr unsigned STEPS = 8;
constexpr unsigned RING_BITS = 21;

struct Record {
    uint64_t timestamp = 0;
    unsigned source = 0;
    unsigned type = 0;
    bool decode_error = false;
    bool lane_overflow = false;
    bool ring_gap = false;
    unsigned lap = 0;
    uint32_t field = 0;
    uint32_t aux = 0;

    // bits 63:0 and 127:64 of the 128-bit record
    uint64_t low() const;
    uint64_t high() const;
    static Record from_words(uint64_t low, uint64_t high);

    // 32 lower-case hex digits, bit 127 first
    std::string hex() const;
};

struct StreamEntry {
    uint32_t seq;
    Record record;
};

struct Hit {
    unsigned pattern;
    unsigned steps;
    uint32_t seq;
    uint64_t step_time[STEPS];
};

struct Trigger {
    uint32_t seq;
    uint64_t timestamp;
};

struct SourceCounters {
    uint32_t packets = 0;
    uint32_t overflows = 0;
    uint32_t errors = 0;
};

struct QueueRuleStats {
    uint64_t writes = 0;
    uint64_t drops = 0;
    uint64_t ambiguous = 0;   // the pops left the outcome open, so the reported one was taken
    uint64_t mismatches = 0;  // the reported outcome differs from the rule's
    uint64_t unreported = 0;  // decoded packets whose write was never reported
    std::vector<std::string> notes;
};

struct RingStatus {
    uint32_t next_seq = 0;
    uint32_t trigger_seq = 0;
    uint32_t stop_seq = 0;
    uint32_t drops = 0;
    uint32_t overwrites = 0;
    bool triggered = false;
    bool stopped = false;
};

class Model {
public:
    Model();
    ~Model();
    Model(const Model&) = delete;
    Model& operator=(const Model&) = delete;

    // Register write taking effect at tick. Probe-side registers (lane, parallel
    // and trigger-input configuration, LIN length tables, CONTROL capture enable,
    // COMMAND probe reset) need tick >= next_tick(), so the write goes before
    // samples() of its tick. A LIN length-table write restarts no lane.
    // Match-side effects are placed in the merged stream before every packet
    // whose timestamp is >= tick, and may be late by up to the merge horizon.
    // A COMMAND swap puts a marker with timestamp tick into the merge.
    // Descriptor writes and commits act in call order, so a swap activates the
    // latest commit called before it.
    void write_register(uint64_t tick, uint16_t addr, uint32_t data);

    // Pin levels at one tick, fed every tick in increasing order.
    void samples(uint64_t tick, uint64_t probes, uint32_t par, bool trig);

    // Pin levels from tick on, without processing tick itself yet.
    void set_pins(uint64_t tick, uint64_t probes, uint32_t par, bool trig);
    void set_probe(uint64_t tick, unsigned pin, bool level);
    void set_parallel(uint64_t tick, uint32_t par);
    void set_trigger_input(uint64_t tick, bool level);

    // Process every tick below tick with the pins unchanged; quiet spans are skipped.
    void run_until(uint64_t tick);

    // Process every tick below tick, then merge and match everything with a
    // timestamp below it.
    void finish(uint64_t tick);

    // First tick not yet processed.
    uint64_t next_tick() const;

    // The index-th decoded packet of source (0-based) finds its queue full.
    // Once called for a source, that source drops only the packets named.
    void drop_packet(unsigned source, uint64_t index);

    // Record seq is lost on the way to the ring (sdram domain reset).
    void drop_ring_record(uint32_t seq);

    // Queue-full approximation for sources without drop_packet input (on by default).
    void set_queue_model(bool enabled);

    // Queue rule of the RTL, in place of the approximation: a decoded packet waits for the report
    // of its queue write and is dropped when its queue holds QUEUE_DEPTH records as the write side
    // sees them. Pops are seen across a clock crossing, so each is reported with the first write
    // cycle that may see it and the first that must. Where the pops leave the outcome open, the
    // reported outcome is taken; elsewhere the rule decides and a differing report is counted.
    // Reports of one source come in write order, and a pop before every write that may see it.
    void set_queue_rule(bool enabled);
    void queue_pop(unsigned source, uint64_t maybe_cycle, uint64_t sure_cycle);
    void queue_write(unsigned source, uint64_t index, uint64_t cycle, bool dropped);
    QueueRuleStats queue_rule_stats(unsigned source) const;

    // Ticks by which stream finalization lags the sample time (default 65536),
    // which bounds how late a match-side write or swap may arrive.
    void set_merge_horizon(uint64_t ticks);

    // Results; the stream, hits and triggers grow as the merge finalizes.
    const std::vector<Record>& packets(unsigned source) const;
    const std::vector<StreamEntry>& merged() const;
    const std::vector<Hit>& hits() const;
    const std::vector<Trigger>& triggers() const;
    SourceCounters source_counters(unsigned source) const;
    uint32_t pattern_overflow(unsigned pattern) const;
    uint32_t swap_count() const;
    const std::vector<uint64_t>& swap_times() const;
    RingStatus ring_status() const;
    std::map<uint32_t, Record> ring_content() const;

    // Register as the host would read it, for the registers the model keeps:
    // RW registers, descriptor RAM, LIN length tables, source, pattern, trigger
    // and ring counters, swap and ring status. Anything else reads as 0.
    uint32_t read_register(uint16_t addr) const;

private:
    struct Impl;
    std::unique_ptr<Impl> impl;
};

}
