#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <queue>
#include <random>
#include <string>
#include <vector>

#include "buses.h"
#include "saltation_model.hpp"
#include "signals.h"

class Vtb_top;
class VerilatedContext;
class VerilatedVcdC;

using saltation::Record;

constexpr uint64_t PS_PER_US = 1000000;

// a clock driven from C++, whose offset wanders sinusoidally around its base
class DriftClock {
public:
    DriftClock(double nominal_hz, double base_ppm, double swing_ppm, double swing_period_us, uint64_t start_ps);
    uint64_t next_edge() const { return running ? edge : UINT64_MAX; }
    bool advance();  // returns the new level
    void stop() { running = false; }
    void start(uint64_t time_ps);
    void postpone(uint64_t time_ps) { edge = time_ps; }
    bool level = false;
    bool running = true;

private:
    double half_period_ps;
    double base_ppm, swing_ppm, swing_period_ps;
    uint64_t edge;
};

// FT232H-style 245 synchronous FIFO, bytes in both directions
class Bridge {
public:
    explicit Bridge(uint64_t seed) : random(seed) {}
    std::deque<uint8_t> to_device;
    std::deque<uint8_t> from_device;
    uint64_t received = 0;

    // host side of the bridge's transmit buffer
    unsigned buffer_capacity = 512;
    unsigned buffer_level = 0;
    double drain_per_cycle = 0.6;     // bytes the host takes per usb cycle on average
    bool host_stalled = false;
    bool tx_hold = false;             // the bridge takes no byte from the device

    bool rxf_n = true, txe_n = true, drive = false;
    unsigned txe_high_edges = 0;     // edges seen with TXE# high, which stays high for two at least
    // TXE# raised for exactly one cycle at random, the shortest high time that the FT232H allows
    double txe_pulse_rate = 0;
    bool txe_pulse = false;
    uint64_t txe_pulses = 0;
    uint8_t data = 0;
    bool plugged = true;
    std::string protocol_error;
    uint64_t edges = 0;

    void on_rising_edge(bool rd_n, bool wr_n, bool oe_n, uint8_t bus);
    void update(bool oe_n);
    void unplug();

private:
    std::mt19937_64 random;
};

struct ModelOp {
    enum Kind { write, swap } kind;
    uint64_t tick;
    uint16_t addr;
    uint32_t data;
};

struct SamplePair {
    uint64_t tick;
    uint64_t probes[2];
    uint32_t par[2];
    bool trig[2];
};

struct StreamBeat {
    uint32_t seq;
    Record record;
    uint64_t time;
};

struct ResetEvent {
    char domain;  // p, m, s
    uint64_t start_ps, end_ps;
    uint64_t start_tick;
    uint64_t request_ps;  // match reset: the merge stops here
};

class Testbench {
public:
    Testbench(int argc, char** argv, uint64_t seed);
    ~Testbench();

    // time
    uint64_t now() const;
    void step();
    void run_until(uint64_t time_ps);
    bool run_while(const std::function<bool()>& busy, uint64_t limit_ps);

    // stimulus
    void add_events(const std::vector<PinEvent>& events);
    DriftClock osc, usb;
    Bridge bridge;
    uint64_t bridge_update_at = UINT64_MAX;

    // reference model and what the DUT showed
    saltation::Model model;
    std::vector<StreamBeat> stream;
    std::vector<uint32_t> ring_drop_seqs;
    std::vector<ResetEvent> resets;
    std::vector<std::pair<uint64_t, bool>> trig_edges;  // time, level
    std::vector<uint64_t> probe_edge_time;                // by probe cycle, capture edge of tick 2c
    uint64_t probe_tick = 0;
    bool capture_running = false;

    // host writes that take effect in the probe domain, paired with the pulse that applied them
    void expect_config_write(unsigned source, uint16_t addr, uint32_t data);
    void model_match_write(uint16_t addr, uint32_t data);
    void expect_control_write(uint16_t addr, uint32_t data);
    // LIN length-table writes, applied at the block RAM write that the RTL shows
    void expect_table_write(uint16_t addr, uint32_t data);
    struct TableWrite {
        uint64_t tick;
        uint16_t addr;
        uint32_t data;
    };
    std::vector<TableWrite> table_writes;
    size_t tables_pending() const { return pending_tables.size() + tables_due.size(); }
    void model_descriptor_write(uint16_t addr, uint32_t data);
    void model_commit();
    void model_swap(uint64_t tick);
    void finish_model(uint64_t tick);

    std::vector<std::string> failures;
    void fail(const std::string& message);
    unsigned assertion_errors() const;
    unsigned sdram_errors() const;
    void fill_sdram(uint32_t slots, uint16_t value);
    uint64_t tick_to_time(uint64_t tick) const;

    void defer(uint64_t time_ps, std::function<void()> action);
    void write_coverage();
    void stop_usb_clock();
    // the last alive toggle of the usb domain is placed at this time and the clock stops after it
    void stop_usb_clock_after_toggle(uint64_t toggle_ps, std::function<void()> on_stop);
    bool usb_stopping() const { return toggle_target != UINT64_MAX; }
    uint64_t tap(Tap which) const { return taps.read(which); }
    void tap_words(Tap which, uint32_t* words, int count) const { taps.read_words(which, words, count); }
    bool has_tap(Tap which) const { return taps.present(which); }
    void fill_sdram_slots(uint32_t first, uint32_t count);
    uint64_t match_edge_last = 0, match_period = 0;
    uint64_t usb_last_toggle = 0;

    // clock-loss and probe-reset hooks
    std::function<void(uint64_t)> on_probe_reset_end;
    std::function<void()> on_byte_received;

    // monitor hooks, after a rising edge of the probe or match clock and after every step
    std::function<void()> on_probe_edge;
    std::function<void()> on_match_edge;
    std::function<void()> on_step;
    uint64_t probe_edge_last = 0;

private:
    void monitor();
    void feed(const SamplePair& pair);

    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vtb_top> top;
    VerilatedVcdC* trace = nullptr;
    uint64_t trace_from = 0, trace_to = 0;
    TapSet taps;

    std::priority_queue<std::pair<uint64_t, size_t>, std::vector<std::pair<uint64_t, size_t>>,
                        std::greater<>> pin_heap;
    std::vector<PinEvent> pin_store;
    uint64_t probes_driven = 0;
    uint32_t par_driven = 0;
    bool trig_driven = false;

    // previous values of the taps
    bool probe_clock_last = false, match_clock_last = false;
    uint64_t timestamp_last = 0;
    bool probe_device_reset_last = true;
    bool timestamp_broken = false;
    unsigned role_pin[16][4] = {};
    uint64_t model_pins[2] = {};
    uint64_t config_changed_last = 0;
    bool enable_last = false;
    bool probe_reset_last = false, match_reset_last = false, sdram_reset_last = false;
    bool match_waiting_last = false;
    uint64_t match_waiting_since = 0;
    uint64_t ring_drops_last = 0;
    uint32_t hold_words[5] = {};
    bool trig_out_last = false;
    std::vector<uint64_t> recent_edges;

    struct PendingConfig {
        uint16_t addr;
        uint32_t data;
    };
    std::deque<PendingConfig> pending_config[saltation::SOURCES];
    std::deque<PendingConfig> pending_control;
    std::deque<PendingConfig> pending_tables;
    std::vector<PendingConfig> tables_due;
    uint32_t control_written = 0;
    std::map<uint16_t, uint32_t> config_shadow;
    std::multimap<uint64_t, std::function<void()>> deferred;
    uint64_t model_tick_floor = 0;
    uint64_t fed_tick = 0;
    uint64_t last_probes = ~0ull;
    uint32_t last_par = ~0u;
    int last_trig = -1;
    ResetEvent* open_reset[3] = {};
    uint64_t toggle_target = UINT64_MAX;
    bool usb_stop_at_fall = false;
    std::function<void()> on_usb_stop;
};

// the 16-byte record that fill_sdram_slots leaves in a ring slot, as the link sends it
std::vector<uint8_t> tagged_record(uint32_t slot);

// a deliberate testbench fault named by +tb_fault=, to show that each check can fail
extern std::string planted_fault;

Record record_from_words(const uint32_t* words);
std::string hex_time(uint64_t ps);
