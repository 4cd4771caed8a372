#pragma once

#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "host.h"
#include "scenario.h"

// commands across a match domain reset, sent frame by frame without the host driver's recovery
class LinkResetRounds {
public:
    LinkResetRounds(Testbench& bench, Host& host) : bench(bench), host(host) {}
    static bool handles(const std::string& keyword);
    void run(const Line& line, const std::string& scenario_name);

    // one parallel-port bus cycle carrying a value, at a time
    std::function<bool(uint64_t, uint32_t)> bus_cycle;

private:
    struct Frame {
        uint8_t seq = 0, opcode = 0, status = 0;
        std::vector<uint8_t> payload;
        uint64_t first_byte = 0;  // the bridge took its first byte from the device
    };
    // the WRITE COMMAND = 0x200 of a round
    struct ResetRequest {
        uint8_t seq = 0;
        uint64_t sent = 0, answer = 0, last_beat = 0, first_byte = 0;
    };
    // what the bridge pins showed of one RESYNC
    struct Exchange {
        uint64_t first_taken = 0, last_taken = 0;
        uint64_t first_answered = 0, last_answered = 0;
    };

    void read_rounds(const Line& line);
    void cable_rounds(const Line& line);
    bool sweep_range(const Line& line, const char* key, double& from, double& to, double& step);
    bool merge_records(const Line& line, unsigned round, uint64_t& last_beat);
    bool request_reset(const Line& line, const std::string& where, unsigned round, uint64_t answer_limit,
                       ResetRequest& request);
    bool start(const Line& line);
    void send(uint8_t seq, uint8_t opcode, uint16_t addr, uint32_t data);
    bool take(Frame& frame, uint64_t limit_ps, std::string& fault);
    bool answered(const Frame& frame, uint8_t seq, uint8_t opcode, size_t length, std::string& fault);
    bool echo(uint64_t limit_ps, uint8_t& expected, uint8_t& last, std::string& fault);
    bool recover(uint64_t limit_ps, uint8_t& expected, uint8_t& last);
    bool regain(const Line& line, const std::string& where, uint8_t& expected, uint8_t& last);
    bool unplug(uint64_t down_ps);
    bool reset_done(uint64_t since_ps, uint64_t& start_ps);
    void summary(const Line& line, unsigned rounds, unsigned ran, const std::vector<std::string>& failing,
                 const std::string& extra);
    void error(const Line& line, const std::string& message);

    Testbench& bench;
    Host& host;
    std::string name;
    uint8_t next_seq = 0;
    uint32_t nonce = 0x4C520000;
    Exchange exchange;
    bool watching = false;
};
