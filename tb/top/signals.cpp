#include "signals.h"

#include <cstring>
#include <string>

namespace {

struct Entry {
    Tap tap;
    const char* path;
    bool optional;
};

// hierarchical names inside the DUT, the only place they appear
const Entry table[] = {
    {Tap::probe_clock,        "TOP.tb_top.dut.clocks.clk_probe",                  false},
    {Tap::role_even,          "TOP.tb_top.dut.sources.front.role_even",           false},
    {Tap::role_odd,           "TOP.tb_top.dut.sources.front.role_odd",            false},
    {Tap::par_even,           "TOP.tb_top.dut.sources.front.par_even_out",        false},
    {Tap::par_odd,            "TOP.tb_top.dut.sources.front.par_odd_out",         false},
    {Tap::trig_even,          "TOP.tb_top.dut.sources.front.trig_even_out",       false},
    {Tap::trig_odd,           "TOP.tb_top.dut.sources.front.trig_odd_out",        false},
    {Tap::timestamp_gray,     "TOP.tb_top.dut.sources.time_crossing.count_gray",  false},
    {Tap::probe_device_reset, "TOP.tb_top.dut.clocks.probe_device_reset",         false},
    {Tap::config_changed,     "TOP.tb_top.dut.sources.config_changed",            false},
    {Tap::capture_enable,     "TOP.tb_top.dut.sources.enable_probe",              false},
    {Tap::probe_domain_reset, "TOP.tb_top.dut.clocks.probe_domain_reset",         false},
    {Tap::match_clock,        "TOP.tb_top.dut.clocks.clk_match",                  false},
    {Tap::match_domain_reset, "TOP.tb_top.dut.clocks.match_domain_reset",         false},
    {Tap::match_reset_waiting,"TOP.tb_top.dut.match_reset_waiting",               false},
    {Tap::sdram_domain_reset, "TOP.tb_top.dut.clocks.sdram_domain_reset",         false},
    {Tap::usb_device_reset,   "TOP.tb_top.dut.clocks.usb_device_reset",           false},
    {Tap::stream_valid,       "TOP.tb_top.dut.merge.stream_valid",                false},
    {Tap::stream,             "TOP.tb_top.dut.merge.stream",                      false},
    {Tap::ring_drops,         "TOP.tb_top.dut.records.ring_drops",                true},
    {Tap::ring_hold_head,     "TOP.tb_top.dut.records.hold_head",                 true},
    {Tap::sdram_errors,       "TOP.tb_top.memory.errors",                         false},
    {Tap::sdram_memory,       "TOP.tb_top.memory.memory",                         true},
    {Tap::sdram_ready,        "TOP.tb_top.dut.sdram_ready",                       true},
    {Tap::link_down,          "TOP.tb_top.dut.link.link_down",                    true},
    {Tap::usb_alive_count,    "TOP.tb_top.dut.clocks.alive_count",                true},
    {Tap::readout_level,      "TOP.tb_top.dut.ring.core.fifo_level",              true},
    {Tap::readout_full,       "TOP.tb_top.dut.ring.core.fifo_full",               true},
    {Tap::align_register_valid,     "TOP.tb_top.dut.link.register_valid",         true},
    {Tap::align_read_request_valid, "TOP.tb_top.dut.link.read_request_valid",     true},
    {Tap::sdram_writes,       "TOP.tb_top.memory.writes",                         true},
    {Tap::sdram_reads,        "TOP.tb_top.memory.reads",                          true},
    {Tap::sdram_busy_cycles,  "TOP.tb_top.memory.busy_cycles",                    true},
    {Tap::sdram_cycle,        "TOP.tb_top.memory.cycle",                          true},
    {Tap::record_fifo_level,  "TOP.tb_top.dut.records.fifo_level",                true},
    {Tap::queue_write,        "TOP.tb_top.dut.sources.write",                     true},
    {Tap::queue_packets,      "TOP.tb_top.dut.sources.packets",                   true},
    {Tap::queue_overflows,    "TOP.tb_top.dut.sources.overflows",                 true},
    {Tap::record_read_reset,  "TOP.tb_top.dut.records.fifo_read_reset",           true},
    {Tap::record_read_enable, "TOP.tb_top.dut.record_rd_en",                      true},
    {Tap::record_read_empty,  "TOP.tb_top.dut.record_rd_empty",                   true},
    {Tap::usb_domain_reset,   "TOP.tb_top.dut.clocks.usb_domain_reset",           true},
    {Tap::record_read_data,   "TOP.tb_top.dut.record_rd_data",                    true},
    {Tap::sdram_clock,        "TOP.tb_top.dut.clocks.clk_sdram",                  true},
    {Tap::usb_clock,          "TOP.tb_top.dut.usb_clk",                           true},
    {Tap::usb_oe,             "TOP.tb_top.dut.usb_oe_n",                          true},
    {Tap::usb_rd,             "TOP.tb_top.dut.usb_rd_n",                          true},
    {Tap::merge_reset,        "TOP.tb_top.dut.merge_reset",                       true},
    {Tap::merge_phase,        "TOP.tb_top.dut.merge.phase",                       true},
    {Tap::merge_queue_empty,  "TOP.tb_top.dut.merge.queue_empty",                 true},
    {Tap::table_write,        "TOP.tb_top.dut.sources.table_write",               true},
    {Tap::table_address,      "TOP.tb_top.dut.sources.table_address",             true},
};

static_assert(sizeof(table) / sizeof(table[0]) == size_t(Tap::count), "one entry per tap");

}

// signals that a cable sweep may align its loss detection to
bool align_tap(const std::string& name, Tap& tap)
{
    if (name == "register_valid")
        tap = Tap::align_register_valid;
    else if (name == "read_request_valid")
        tap = Tap::align_read_request_valid;
    else
        return false;
    return true;
}

// probe clock edges from a pin to the role outputs: IDDR, its output register and three front stages
const int capture_edges = 4;

const char* TapSet::path(Tap tap)
{
    return table[int(tap)].path;
}

std::vector<std::string> TapSet::variables()
{
    std::vector<std::string> names;
    for (const Entry& entry : table) {
        const char* last = std::strrchr(entry.path, '.');
        names.push_back(last + 1);
    }
    return names;
}

// a flattened netlist keeps each name below the top level as one escaped identifier
std::string TapSet::lookup_name(const char* path)
{
#ifdef TB_GATE
    const std::string top = std::string("TOP") + ".tb_top.dut.";
    std::string name = path;
    if (name.compare(0, top.size(), top) == 0 && name.find('.', top.size()) != std::string::npos)
        return top + "\\" + name.substr(top.size()) + " ";
    return name;
#else
    return path;
#endif
}

void TapSet::bind(std::vector<std::string>& missing)
{
    for (const Entry& entry : table) {
        std::string name = lookup_name(entry.path);
        vpiHandle handle = vpi_handle_by_name(const_cast<PLI_BYTE8*>(name.c_str()), nullptr);
        handles[int(entry.tap)] = handle;
        if (!handle && !entry.optional)
            missing.push_back(entry.path);
    }
}

uint64_t TapSet::read(Tap tap) const
{
    uint32_t words[2] = {0, 0};
    read_words(tap, words, 2);
    return uint64_t(words[1]) << 32 | words[0];
}

void TapSet::read_words(Tap tap, uint32_t* words, int count) const
{
    vpiHandle handle = handles[int(tap)];
    std::memset(words, 0, sizeof(uint32_t) * count);
    if (!handle)
        return;
    s_vpi_value value;
    value.format = vpiVectorVal;
    vpi_get_value(handle, &value);
    int size = vpi_get(vpiSize, handle);
    int available = (size + 31) / 32;
    for (int i = 0; i < count && i < available; i++)
        words[i] = value.value.vector[i].aval;
}
