#pragma once

#include <array>
#include <cstdint>
#include <memory>
#include <vector>

namespace saltation {

constexpr uint64_t NEVER = ~uint64_t(0);

// filter caps that keep the decoder latency bound
constexpr unsigned I2C_FILTER_MAX = 19;
constexpr unsigned TRIGGER_FILTER_MAX = 20;

// A lost packet never reaches the queue but is counted as an overflow, and
// gap marks the first packet after a lost one.
struct Packet {
    uint64_t timestamp;
    unsigned type;
    bool error;
    uint32_t field;
    uint32_t aux;
    bool lost = false;
    bool gap = false;
};

using PacketList = std::vector<Packet>;

// LIN length table of one lane: bits 3:0 response length, bit 4 enhanced checksum
using LinTable = std::array<uint8_t, 64>;

// A decoder sees its input bits at every tick where they change and at every
// tick that wake() names. Between those ticks the input is constant, and the
// decoder state must not depend on being called there.
class Decoder {
public:
    virtual ~Decoder() = default;
    virtual void restart(uint64_t tick, uint32_t previous) = 0;
    virtual void step(uint64_t tick, uint32_t current, uint32_t previous, PacketList& out) = 0;
    virtual uint64_t wake() const { return NEVER; }
};

// n + 1 equal samples make a new level, dated to the first of them
class LevelFilter {
public:
    void reset(bool sample, unsigned length)
    {
        level_ = sample;
        length_ = length;
        pending_ = false;
    }

    bool update(uint64_t tick, bool sample, uint64_t& dated)
    {
        if (sample == level_) {
            pending_ = false;
            return false;
        }
        if (!pending_) {
            pending_ = true;
            since_ = tick;
        }
        if (tick - since_ < length_)
            return false;
        level_ = sample;
        pending_ = false;
        dated = since_;
        return true;
    }

    bool level() const { return level_; }
    bool pending() const { return pending_; }
    uint64_t wake() const { return pending_ ? since_ + length_ : NEVER; }

private:
    bool level_ = false;
    bool pending_ = false;
    unsigned length_ = 0;
    uint64_t since_ = 0;
};

std::unique_ptr<Decoder> make_spi_decoder(uint32_t options);
std::unique_ptr<Decoder> make_uart_decoder(uint32_t timing0, uint32_t options);
std::unique_ptr<Decoder> make_i2c_decoder(uint32_t options);
std::unique_ptr<Decoder> make_can_fd_decoder(uint32_t timing0, uint32_t timing1);
// the decoder reads the table at each identifier, so table writes reach frames that follow
std::unique_ptr<Decoder> make_lin_decoder(uint32_t timing0, uint32_t timing1, uint32_t options, const LinTable& table);
std::unique_ptr<Decoder> make_parallel_decoder(uint32_t config, uint32_t address, uint32_t data, uint32_t filter);
std::unique_ptr<Decoder> make_trigger_input_decoder(uint32_t config);

}
