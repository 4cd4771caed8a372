#pragma once

#include <cstdint>
#include <functional>
#include <string>
#include <utility>
#include <vector>

#include "host.h"
#include "scenario.h"

// ring readout right up to RING_NEXT_SEQ, and hit reads interleaved with a paced ring readout
class ReadyRun {
public:
    ReadyRun(Testbench& bench, Host& host);
    static bool handles(const std::string& keyword);

    // drains the hit buffer and returns the number of hits delivered so far
    std::function<size_t()> drain_hits;

    void run(const Line& line, uint64_t traffic_end);

private:
    void follow(const Line& line);
    void interleave(const Line& line);
    void check(const Line& line);
    void check_map(const Line& line);

    void on_byte(uint8_t byte);
    bool take_records(const std::vector<Command>& commands);
    uint32_t word(const Command& command) const;
    void error(const Line& line, const std::string& message);

    Testbench& bench;
    Host& host;
    uint64_t traffic_end = 0;
    std::vector<std::pair<uint32_t, Record>> records;
    unsigned polls = 0, fresh_polls = 0, rounds = 0;
    uint32_t largest_step = 0;

    // window of the interleaved readout, and the figures at its ends
    bool measuring = false;
    uint64_t readout_start = 0, window_start = 0, window_end = 0;
    uint64_t record_bytes = 0, record_bytes_start = 0, record_bytes_end = 0;
    uint64_t bridge_bytes = 0, bridge_bytes_start = 0, bridge_bytes_end = 0;
    size_t hits_start = 0, hits_end = 0;
    uint64_t block_first = 0;
    unsigned blocks = 0;
    double block_slowest = 0, block_fastest = 0;

    unsigned frame_position = 0;
    uint8_t frame_header[6] = {};
    uint64_t frame_length = 0;
};
