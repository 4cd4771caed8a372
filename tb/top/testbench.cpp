#include "testbench.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <sstream>

#include "Vtb_top.h"
#include "verilated.h"
#include "verilated_vpi.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif
#if VM_TRACE
#include "verilated_vcd_c.h"
#endif

std::string planted_fault;

// clocks

DriftClock::DriftClock(double nominal_hz, double base_ppm, double swing_ppm, double swing_period_us,
                       uint64_t start_ps)
    : half_period_ps(5e11 / nominal_hz), base_ppm(base_ppm), swing_ppm(swing_ppm),
      swing_period_ps(swing_period_us * PS_PER_US), edge(start_ps)
{
}

bool DriftClock::advance()
{
    level = !level;
    double ppm = base_ppm;
    if (swing_period_ps > 0)
        ppm += swing_ppm * std::sin(2 * M_PI * double(edge) / swing_period_ps);
    edge += uint64_t(std::llround(half_period_ps * (1.0 + ppm * 1e-6)));
    return level;
}

void DriftClock::start(uint64_t time_ps)
{
    running = true;
    edge = time_ps;
    level = false;
}

// bridge

void Bridge::on_rising_edge(bool rd_n, bool wr_n, bool oe_n, uint8_t bus)
{
    if (!plugged)
        return;
    bool started = !(to_device.empty() && from_device.empty() && received == 0);
    if (started && !rd_n && oe_n && protocol_error.empty())
        protocol_error = "usb_rd_n low while usb_oe_n is high, edge " + std::to_string(edges);
    if (started && !wr_n && !oe_n && protocol_error.empty())
        protocol_error = "usb_wr_n low while the bridge drives the bus, edge " + std::to_string(edges);
    edges++;
    txe_high_edges = txe_n ? txe_high_edges + 1 : 0;
    if (!rd_n && !rxf_n && !to_device.empty())
        to_device.pop_front();
    if (!wr_n && !txe_n) {
        from_device.push_back(bus);
        received++;
        buffer_level++;
    }

    // the host empties the bridge's transmit buffer at its own pace
    if (!host_stalled && buffer_level > 0) {
        std::uniform_real_distribution<double> uniform(0.0, 1.0);
        if (uniform(random) < drain_per_cycle)
            buffer_level--;
    }
}

void Bridge::update(bool oe_n)
{
    if (!plugged) {
        rxf_n = true;
        txe_n = true;
        drive = false;
        return;
    }
    rxf_n = to_device.empty();
    bool held = buffer_level >= buffer_capacity || tx_hold || (txe_n && !txe_pulse && txe_high_edges < 2);
    txe_pulse = false;
    if (!held && !txe_n && txe_pulse_rate > 0) {
        std::uniform_real_distribution<double> uniform(0.0, 1.0);
        txe_pulse = uniform(random) < txe_pulse_rate;
        txe_pulses += txe_pulse;
    }
    txe_n = held || txe_pulse;
    drive = !oe_n;
    data = to_device.empty() ? 0 : to_device.front();
}

void Bridge::unplug()
{
    plugged = false;
    to_device.clear();
    buffer_level = 0;
    rxf_n = true;
    txe_n = true;
    txe_pulse = false;
    drive = false;
}

// testbench

Record record_from_words(const uint32_t* words)
{
    uint64_t low = uint64_t(words[1]) << 32 | words[0];
    uint64_t high = uint64_t(words[3]) << 32 | words[2];
    return Record::from_words(low, high);
}

std::string hex_time(uint64_t ps)
{
    char text[32];
    std::snprintf(text, sizeof text, "%.3f us", double(ps) / PS_PER_US);
    return text;
}

Testbench::Testbench(int argc, char** argv, uint64_t seed)
    : osc(25e6, 0, 0, 0, 0), usb(60e6, 0, 0, 0, 0), bridge(seed), context(new VerilatedContext)
{
    context->commandArgs(argc, argv);
    context->fatalOnError(false);
    context->errorLimit(1000000);
    context->assertOn(true);
    top.reset(new Vtb_top(context.get()));
#if VM_TRACE
    // a window of the run in a VCD file, +trace=FILE +trace_from_us=A +trace_to_us=B
    const char* trace_file = context->commandArgsPlusMatch("trace=");
    if (*trace_file) {
        std::string argument = trace_file;
        auto plus_value = [&](const char* name, double fallback) {
            const char* text = context->commandArgsPlusMatch(name);
            return *text ? std::stod(std::string(text).substr(std::strlen(name) + 1)) : fallback;
        };
        trace_from = uint64_t(plus_value("trace_from_us=", 0) * PS_PER_US);
        trace_to = uint64_t(plus_value("trace_to_us=", 1e9) * PS_PER_US);
        context->traceEverOn(true);
        trace = new VerilatedVcdC;
        top->trace(trace, 99);
        trace->open(argument.substr(argument.find('=') + 1).c_str());
    }
#endif

    top->osc_25m = 0;
    top->usb_clk = 0;
    top->probe = 0;
    top->par = 0;
    top->trig_in = 0;
    top->usb_rxf_n = 1;
    top->usb_txe_n = 1;
    top->host_drive = 0;
    top->host_data = 0;
    top->eval();

    std::vector<std::string> missing;
    taps.bind(missing);
    for (const std::string& name : missing)
        fail("signal not found in the DUT: " + name);
    if (top->lin_lanes != saltation::LIN_LANES)
        fail("the RTL builds LIN into lanes " + std::to_string(top->lin_lanes) + " (mask), the model into " +
             std::to_string(saltation::LIN_LANES));

    model.set_queue_model(false);
    model.set_merge_horizon(1ull << 18);
}

Testbench::~Testbench()
{
    top->final();
#if VM_TRACE
    if (trace) {
        trace->close();
        delete trace;
    }
#endif
}

// the points belong to this context, and the writer hangs on a file that it cannot create
void Testbench::write_coverage()
{
#if VM_COVERAGE
    const char* coverage = std::getenv("TB_COVERAGE_FILE");
    std::string file = coverage ? coverage : "coverage.dat";
    FILE* probe = std::fopen(file.c_str(), "w");
    if (!probe) {
        fail("cannot write the coverage file " + file);
        return;
    }
    std::fclose(probe);
    context->coveragep()->write(file.c_str());
#endif
}

uint64_t Testbench::now() const
{
    return context->time();
}

void Testbench::fail(const std::string& message)
{
    if (failures.size() < 200)
        std::printf("FAIL %s: %s\n", hex_time(now()).c_str(), message.c_str());
    failures.push_back(message);
}

unsigned Testbench::assertion_errors() const
{
    return unsigned(context->errorCount());
}

// old contents of the ring, so that a dropped record leaves a slot of another lap
void Testbench::fill_sdram(uint32_t slots, uint16_t value)
{
    vpiHandle memory = vpi_handle_by_name(const_cast<PLI_BYTE8*>(TapSet::path(Tap::sdram_memory)), nullptr);
    if (!memory) {
        fail(std::string("cannot reach the SDRAM model's array ") + TapSet::path(Tap::sdram_memory));
        return;
    }
    s_vpi_value word;
    word.format = vpiIntVal;
    word.value.integer = value;
    for (uint32_t slot = 0; slot < slots; slot++) {
        uint32_t byte = slot * 16;
        uint32_t column = (byte >> 1) & 511, bank = (byte >> 10) & 3, row = byte >> 12;
        for (uint32_t k = 0; k < 8; k++) {
            vpiHandle element = vpi_handle_by_index(memory, PLI_INT32(bank << 22 | row << 9 | (column + k)));
            if (!element) {
                fail("SDRAM model array element out of reach");
                return;
            }
            vpi_put_value(element, &word, nullptr, vpiNoDelay);
        }
    }
}

// each 16-bit word tells its slot and position, so that a record read from the wrong slot shows
std::vector<uint8_t> tagged_record(uint32_t slot)
{
    std::vector<uint8_t> bytes;
    for (uint32_t k = 0; k < 8; k++) {
        uint16_t word = k == 0 ? uint16_t(slot) : k == 1 ? uint16_t(0xC000 | slot >> 16) : uint16_t((slot * 0x9E37u + k * 0x1111u) & 0xFFFF);
        bytes.push_back(uint8_t(word));
        bytes.push_back(uint8_t(word >> 8));
    }
    return bytes;
}

void Testbench::fill_sdram_slots(uint32_t first, uint32_t count)
{
    vpiHandle memory = vpi_handle_by_name(const_cast<PLI_BYTE8*>(TapSet::path(Tap::sdram_memory)), nullptr);
    if (!memory) {
        fail(std::string("cannot reach the SDRAM model's array ") + TapSet::path(Tap::sdram_memory));
        return;
    }
    for (uint32_t n = 0; n < count; n++) {
        uint32_t slot = (first + n) & ((1u << 21) - 1);
        std::vector<uint8_t> bytes = tagged_record(slot);
        uint32_t byte = slot * 16;
        uint32_t column = (byte >> 1) & 511, bank = (byte >> 10) & 3, row = byte >> 12;
        for (uint32_t k = 0; k < 8; k++) {
            s_vpi_value word;
            word.format = vpiIntVal;
            word.value.integer = bytes[2 * k] | bytes[2 * k + 1] << 8;
            vpiHandle element = vpi_handle_by_index(memory, PLI_INT32(bank << 22 | row << 9 | (column + k)));
            if (!element) {
                fail("SDRAM model array element out of reach");
                return;
            }
            vpi_put_value(element, &word, nullptr, vpiNoDelay);
        }
    }
}

unsigned Testbench::sdram_errors() const
{
    return unsigned(taps.read(Tap::sdram_errors));
}

void Testbench::add_events(const std::vector<PinEvent>& events)
{
    for (const PinEvent& event : events) {
        pin_heap.push({event.time, pin_store.size()});
        pin_store.push_back(event);
    }
}

void Testbench::step()
{
    uint64_t time = top->eventsPending() ? top->nextTimeSlot() : UINT64_MAX;
    uint64_t deferred_at = deferred.empty() ? UINT64_MAX : deferred.begin()->first;
    time = std::min({time, osc.next_edge(), usb.next_edge(), bridge_update_at, deferred_at});
    if (time == UINT64_MAX) {
        fail("simulation has no further events");
        return;
    }
    context->time(time);
    while (!deferred.empty() && deferred.begin()->first <= time) {
        std::function<void()> action = deferred.begin()->second;
        deferred.erase(deferred.begin());
        action();
    }

    while (!pin_heap.empty() && pin_heap.top().first <= time) {
        const PinEvent& event = pin_store[pin_heap.top().second];
        pin_heap.pop();
        if (event.kind == Pin::probe)
            probes_driven = (probes_driven & ~(1ull << event.index)) | (uint64_t(event.level) << event.index);
        else if (event.kind == Pin::par)
            par_driven = (par_driven & ~(1u << event.index)) | (uint32_t(event.level) << event.index);
        else
            trig_driven = event.level;
    }
    top->probe = probes_driven;
    top->par = par_driven;
    top->trig_in = trig_driven;

    if (bridge_update_at <= time) {
        bridge_update_at = UINT64_MAX;
        bridge.update(top->usb_oe_n);
        top->usb_rxf_n = bridge.rxf_n;
        top->usb_txe_n = bridge.txe_n;
        top->host_drive = bridge.drive;
        top->host_data = bridge.data;
    }
    if (osc.next_edge() == time)
        top->osc_25m = osc.advance();
    // the last toggle before a planned stop is moved to its target by a longer low phase
    constexpr uint64_t usb_period = 16666;
    if (usb.next_edge() == time && !usb.level && toggle_target != UINT64_MAX &&
        taps.read(Tap::usb_alive_count) == 3 && time + 4 * usb_period > toggle_target) {
        if (time < toggle_target)
            usb.postpone(toggle_target);
        else {
            toggle_target = UINT64_MAX;
            usb_stop_at_fall = true;
            usb_last_toggle = time;
        }
    }
    if (usb.next_edge() == time && usb.level && usb_stop_at_fall) {
        usb_stop_at_fall = false;
        stop_usb_clock();
        if (on_usb_stop)
            on_usb_stop();
    }
    if (usb.next_edge() == time) {
        if (!usb.level) {
            if (taps.present(Tap::usb_alive_count) && taps.read(Tap::usb_alive_count) == 3)
                usb_last_toggle = time;
            size_t before = bridge.from_device.size();
            bridge.on_rising_edge(top->usb_rd_n, top->usb_wr_n, top->usb_oe_n, top->usb_bus);
            bridge_update_at = time + 3000;
            if (bridge.from_device.size() != before && on_byte_received)
                on_byte_received();
        }
        top->usb_clk = usb.advance();
    }

    top->eval();
#if VM_TRACE
    if (trace && time >= trace_from && time <= trace_to)
        trace->dump(time);
#endif
    monitor();
}

void Testbench::defer(uint64_t time_ps, std::function<void()> action)
{
    deferred.insert({time_ps, std::move(action)});
}

void Testbench::stop_usb_clock_after_toggle(uint64_t toggle_ps, std::function<void()> on_stop)
{
    toggle_target = toggle_ps;
    on_usb_stop = std::move(on_stop);
}

void Testbench::stop_usb_clock()
{
    usb.stop();
    usb.level = false;
    top->usb_clk = 0;
}

void Testbench::run_until(uint64_t time_ps)
{
    while (now() < time_ps && failures.size() < 200)
        step();
}

bool Testbench::run_while(const std::function<bool()>& busy, uint64_t limit_ps)
{
    while (busy()) {
        if (now() >= limit_ps || failures.size() >= 200)
            return false;
        step();
    }
    return true;
}

uint64_t Testbench::tick_to_time(uint64_t tick) const
{
    uint64_t cycle = tick / 2;
    if (cycle >= probe_edge_time.size())
        return 0;
    return probe_edge_time[cycle] + (tick & 1) * 6250;
}

void Testbench::monitor()
{
    bool trig_out = top->trig_out;
    if (trig_out != trig_out_last) {
        trig_edges.push_back({now(), trig_out});
        trig_out_last = trig_out;
    }

    bool probe_clock = taps.read(Tap::probe_clock);
    if (probe_clock && !probe_clock_last) {
        recent_edges.push_back(now());
        if (recent_edges.size() > size_t(capture_edges) + 1)
            recent_edges.erase(recent_edges.begin());

        // synthesis keeps the name of the front's timestamp on only a few of its bits, so the tick is
        // taken from the gray count of the timestamp crossing, which holds the previous edge's cycle
        bool device_reset = taps.read(Tap::probe_device_reset);
        uint64_t timestamp = 0;
        // zero in the device reset and at the edge that releases it
        if (!device_reset && !probe_device_reset_last) {
            uint64_t cycle = taps.read(Tap::timestamp_gray);
            for (int shift = 1; shift < 64; shift *= 2)
                cycle ^= cycle >> shift;
            timestamp = 2 * cycle + 2;
        }
        probe_device_reset_last = device_reset;

        // after a step no more samples are fed, to avoid a model error in place of this failure
        if (!timestamp_broken && timestamp != 0 && timestamp_last != 0 && timestamp != timestamp_last + 2) {
            fail("probe timestamp stepped from " + std::to_string(timestamp_last) + " to " + std::to_string(timestamp));
            timestamp_broken = true;
        }
        probe_tick = timestamp;
        bool advanced = timestamp != timestamp_last && !timestamp_broken;
        timestamp_last = timestamp;

        if (advanced && recent_edges.size() == size_t(capture_edges) + 1) {
            uint64_t cycle = timestamp / 2;
            if (probe_edge_time.size() <= cycle)
                probe_edge_time.resize(cycle + 1, 0);
            probe_edge_time[cycle] = recent_edges[0];
        }

        if (advanced) {
            // effects that landed in this cycle, before its samples
            uint64_t changed = taps.read(Tap::config_changed);
            // a word without a pending write is the reset value sent after the device reset
            for (unsigned source = 0; source < saltation::SOURCES; source++)
                if (((changed >> source) & 1) && !pending_config[source].empty()) {
                    PendingConfig write = pending_config[source].front();
                    pending_config[source].pop_front();
                    model.write_register(timestamp, write.addr, write.data);
                    if (source < 16 && (write.addr & 7) == 0)
                        for (unsigned role = 0; role < 4; role++)
                            role_pin[source][role] = (write.data >> (8 + 6 * role)) & 63;
                }
            // the block RAM takes a table write one cycle after the strobe, so it reaches the model at the next edge
            for (const PendingConfig& write : tables_due) {
                model.write_register(timestamp, write.addr, write.data);
                table_writes.push_back({timestamp, write.addr, write.data});
            }
            tables_due.clear();
            if (taps.present(Tap::table_write) && taps.read(Tap::table_write)) {
                uint16_t address = uint16_t(taps.read(Tap::table_address) & 0x3FF);
                if (pending_tables.empty())
                    fail("LIN length-table write to entry " + std::to_string(address) + " that the host did not send");
                else {
                    PendingConfig write = pending_tables.front();
                    pending_tables.pop_front();
                    if (uint16_t(write.addr - 0x2000) != address)
                        fail("LIN length-table write reached entry " + std::to_string(address) + ", the host wrote " +
                             std::to_string(write.addr - 0x2000));
                    tables_due.push_back(write);
                }
            }
            bool enable = taps.read(Tap::capture_enable);
            if (enable != enable_last) {
                enable_last = enable;
                if (!pending_control.empty()) {
                    model.write_register(timestamp, pending_control.front().addr, pending_control.front().data);
                    pending_control.pop_front();
                }
                capture_running = enable;
            }
            bool probe_reset = taps.read(Tap::probe_domain_reset);
            if (probe_reset && !probe_reset_last) {
                model.write_register(timestamp, 0x0004, 1u << 8);
                resets.push_back({'p', now(), 0, timestamp, now()});
            }
            if (!probe_reset && probe_reset_last) {
                for (ResetEvent& event : resets)
                    if (event.domain == 'p' && event.end_ps == 0)
                        event.end_ps = now();
                if (on_probe_reset_end)
                    on_probe_reset_end(now());
            }
            probe_reset_last = probe_reset;

            // probe pins rebuilt from the roles that the lanes watch; no other pin reaches a decoder
            SamplePair pair{};
            pair.tick = timestamp;
            uint64_t roles[2] = {taps.read(Tap::role_even), taps.read(Tap::role_odd)};
            for (int half = 0; half < 2; half++) {
                uint64_t pins = model_pins[half];
                for (unsigned lane = 0; lane < 16; lane++)
                    for (unsigned role = 0; role < 4; role++) {
                        uint64_t bit = 1ull << role_pin[lane][role];
                        pins = ((roles[half] >> (4 * lane + role)) & 1) ? pins | bit : pins & ~bit;
                    }
                pair.probes[half] = pins;
            }
            model_pins[0] = pair.probes[1];
            model_pins[1] = pair.probes[1];
            pair.par[0] = uint32_t(taps.read(Tap::par_even));
            pair.par[1] = uint32_t(taps.read(Tap::par_odd));
            pair.trig[0] = taps.read(Tap::trig_even);
            pair.trig[1] = taps.read(Tap::trig_odd);
            if (timestamp != 0)
                feed(pair);
        }
        probe_edge_last = now();
        if (on_probe_edge)
            on_probe_edge();
    }
    probe_clock_last = probe_clock;

    bool match_clock = taps.read(Tap::match_clock);
    if (match_clock && !match_clock_last) {
        if (match_edge_last)
            match_period = now() - match_edge_last;
        match_edge_last = now();
        if (taps.read(Tap::stream_valid)) {
            uint32_t words[5];
            taps.read_words(Tap::stream, words, 5);
            stream.push_back({words[4], record_from_words(words), now()});
        }
        bool waiting = taps.read(Tap::match_reset_waiting);
        if (waiting && !match_waiting_last)
            match_waiting_since = now();
        match_waiting_last = waiting;
        // the domain resets that the device reset drives are not events of the scenario
        bool match_reset = taps.read(Tap::match_domain_reset) && probe_tick != 0;
        if (match_reset && !match_reset_last) {
            // slots are freed between the last record before the reset and the first after it
            uint64_t tick = stream.empty() ? 0 : stream.back().record.timestamp + 1;
            model.write_register(std::max(tick, uint64_t(0)), 0x0004, 1u << 9);
            resets.push_back({'m', now(), 0, tick, match_waiting_since});
        }
        if (!match_reset && match_reset_last)
            for (ResetEvent& event : resets)
                if (event.domain == 'm' && event.end_ps == 0)
                    event.end_ps = now();
        match_reset_last = match_reset;

        bool sdram_reset = taps.read(Tap::sdram_domain_reset) && probe_tick != 0;
        if (sdram_reset && !sdram_reset_last)
            resets.push_back({'s', now(), 0, probe_tick, now()});
        if (!sdram_reset && sdram_reset_last)
            for (ResetEvent& event : resets)
                if (event.domain == 's' && event.end_ps == 0)
                    event.end_ps = now();
        sdram_reset_last = sdram_reset;

        if (taps.present(Tap::ring_drops)) {
            uint64_t drops = taps.read(Tap::ring_drops);
            // the model is told at once, because a record far behind the merge horizon is final
            if (drops == ring_drops_last + 1) {
                if (!(planted_fault == "ring_drop" && ring_drops_last == 0)) {
                    ring_drop_seqs.push_back(hold_words[4]);
                    model.drop_ring_record(hold_words[4]);
                }
            } else if (drops != ring_drops_last)
                fail("ring drop counter jumped by more than one in a cycle");
            ring_drops_last = drops;
            taps.read_words(Tap::ring_hold_head, hold_words, 5);
        }
        if (on_match_edge)
            on_match_edge();
    }
    match_clock_last = match_clock;
    if (on_step)
        on_step();
}

void Testbench::feed(const SamplePair& pair)
{
    for (int half = 0; half < 2; half++) {
        uint64_t tick = pair.tick + half + (planted_fault == "model_skew");
        if (tick < model.next_tick())
            continue;
        if (pair.probes[half] != last_probes || pair.par[half] != last_par || int(pair.trig[half]) != last_trig) {
            model.set_pins(tick, pair.probes[half], pair.par[half], pair.trig[half]);
            last_probes = pair.probes[half];
            last_par = pair.par[half];
            last_trig = pair.trig[half];
        }
    }
    fed_tick = pair.tick + 2;
    if ((pair.tick & 0x3FF) == 0)
        model.run_until(fed_tick);
}

// a write that leaves the word unchanged sends nothing to the probe domain
void Testbench::expect_config_write(unsigned source, uint16_t addr, uint32_t data)
{
    auto known = config_shadow.find(addr);
    uint32_t previous = known == config_shadow.end() ? 0 : known->second;
    config_shadow[addr] = data;
    if (previous == data)
        model.write_register(std::max(model.next_tick(), fed_tick), addr, data);
    else
        pending_config[source].push_back({addr, data});
}

void Testbench::expect_table_write(uint16_t addr, uint32_t data)
{
    if (!taps.present(Tap::table_write) || !taps.present(Tap::table_address))
        fail("LIN length-table write without the table_write and table_address taps in the DUT");
    pending_tables.push_back({addr, data});
}

void Testbench::model_match_write(uint16_t addr, uint32_t data)
{
    model.write_register(std::max(model.next_tick(), fed_tick), addr, data);
}

// capture enable lands in the probe domain later than the other CONTROL bits
void Testbench::expect_control_write(uint16_t addr, uint32_t data)
{
    if ((data ^ control_written) & 1)
        pending_control.push_back({addr, data});
    else
        model_match_write(addr, data);
    control_written = data;
}

void Testbench::model_descriptor_write(uint16_t addr, uint32_t data)
{
    model.write_register(std::max(model.next_tick(), fed_tick), addr, data);
}

void Testbench::model_commit()
{
    model.write_register(std::max(model.next_tick(), fed_tick), 0x0004, 1);
}

void Testbench::model_swap(uint64_t tick)
{
    model.write_register(tick, 0x0004, 2);
}

void Testbench::finish_model(uint64_t tick)
{
    model.run_until(std::max(model.next_tick(), fed_tick));
    model.finish(tick);
}
