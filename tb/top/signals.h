#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "vpi_user.h"

// roles of the internal signals that the testbench reads
enum class Tap {
    probe_clock,
    role_even,
    role_odd,
    par_even,
    par_odd,
    trig_even,
    trig_odd,
    timestamp_gray,
    probe_device_reset,
    config_changed,
    capture_enable,
    probe_domain_reset,
    match_clock,
    match_domain_reset,
    match_reset_waiting,
    sdram_domain_reset,
    usb_device_reset,
    stream_valid,
    stream,
    ring_drops,
    ring_hold_head,
    sdram_errors,
    sdram_memory,
    sdram_ready,
    link_down,
    usb_alive_count,
    readout_level,
    readout_full,
    align_register_valid,
    align_read_request_valid,
    sdram_writes,
    sdram_reads,
    sdram_busy_cycles,
    sdram_cycle,
    record_fifo_level,
    queue_write,
    queue_packets,
    queue_overflows,
    record_read_reset,
    record_read_enable,
    record_read_empty,
    usb_domain_reset,
    record_read_data,
    sdram_clock,
    usb_clock,
    usb_oe,
    usb_rd,
    merge_reset,
    merge_phase,
    merge_queue_empty,
    table_write,
    table_address,
    count
};

extern const int capture_edges;

bool align_tap(const std::string& name, Tap& tap);

class TapSet {
public:
    // looks every name up; a missing one is an error unless optional
    void bind(std::vector<std::string>& missing);
    bool present(Tap tap) const { return handles[int(tap)] != nullptr; }
    uint64_t read(Tap tap) const;
    // wide signals, 32-bit words from bit 0 up
    void read_words(Tap tap, uint32_t* words, int count) const;
    static const char* path(Tap tap);
    static std::string lookup_name(const char* path);
    static std::vector<std::string> variables();

private:
    vpiHandle handles[int(Tap::count)] = {};
};
