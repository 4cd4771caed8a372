#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "testbench.h"

enum Opcode : uint8_t { OP_WRITE = 1, OP_READ = 2, OP_READ_BLOCK = 3, OP_RING_READ = 4, OP_RESYNC = 5 };
enum Status : uint8_t { ST_OK = 0, ST_REPEAT = 1, ST_SEQUENCE = 2, ST_BAD_ARGUMENT = 3, ST_BAD_ADDRESS = 4 };

struct Response {
    uint8_t seq = 0;
    uint8_t opcode = 0;
    uint8_t status = 0;
    std::vector<uint8_t> payload;
};

struct Command {
    uint8_t seq = 0;
    uint8_t opcode = 0;
    uint16_t addr = 0;
    uint32_t data = 0;
    Response response;
    bool answered = false;
};

class Host {
public:
    explicit Host(Testbench& bench) : bench(bench) {}

    void write(uint16_t addr, uint32_t data, uint8_t expect = ST_OK);
    uint32_t read(uint16_t addr, uint8_t* status = nullptr);
    std::vector<uint32_t> read_block(uint16_t addr, unsigned count);
    std::vector<Record> ring_read(uint32_t slot, unsigned count);
    // pipelined, answers in order
    void run(std::vector<Command>& commands, unsigned window = 8);
    void resync();
    void send_raw(const std::vector<uint8_t>& bytes);
    // carries on after commands that were numbered outside the driver
    void resume(uint8_t next_expected)
    {
        next_seq = expected = next_expected;
        last_executed = uint8_t(next_expected - 1);
    }
    // one READ that must be answered by the given time, without any recovery
    bool read_within(uint16_t addr, uint64_t limit_ps, uint32_t& value);
    // a RESYNC with a fresh nonce that must be echoed by the given time
    bool echo_within(uint64_t limit_ps);

    // cable loss after this many more bytes from the device, for this long
    void plan_cable_loss(uint64_t after_bytes, uint64_t down_ps);
    bool cable_lost = false;
    unsigned resyncs = 0;
    uint64_t bytes_skipped_after_echo = 0;
    uint64_t bytes_skipped = 0;
    unsigned crc_errors = 0;
    std::string first_crc_error;
    // with strict set, the first byte outside a frame, CRC mismatch or RESYNC fails the run at once
    bool strict = false;

    // base time allowed for one answer, plus transfer time
    uint64_t timeout_ps = 40 * PS_PER_US;

private:
    std::vector<uint8_t> frame(uint8_t seq, uint8_t opcode, uint16_t addr, uint32_t data) const;
    bool parse(Response& response);
    bool wait_response(Response& response, uint64_t limit_ps);
    void restore_link();
    void on_byte();

    Testbench& bench;
    uint8_t next_seq = 0;
    uint8_t last_executed = 0xFF;
    uint8_t expected = 0;
    uint32_t nonce = 0x1D0C0001;
    bool after_echo = false;
    uint64_t loss_at = UINT64_MAX;
    uint64_t loss_down_ps = 0;
};
