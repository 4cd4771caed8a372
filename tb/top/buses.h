#pragma once

#include <cstdint>
#include <random>
#include <string>
#include <vector>

enum class Pin : uint8_t { probe, par, trig };

struct PinEvent {
    uint64_t time;      // ps
    Pin kind;
    uint8_t index;
    uint8_t level;
};

// what a generator meant to send, for the sanity check against the model's packets
struct Intent {
    unsigned source;
    uint64_t end_time;  // ps, the completing edge
    std::string what;
};

class Waveform {
public:
    Waveform(Pin kind, unsigned index, bool idle) : kind(kind), index(index), level(false) { set(0, idle); }
    void set(uint64_t time_ps, bool value);
    void hold(uint64_t until_ps, bool value) { set(until_ps, value); }
    std::vector<PinEvent> events;
    Pin kind;
    unsigned index;
    bool level;
};

uint64_t to_grid(double time_ps);

struct CanFrame {
    uint32_t id = 0;
    bool extended = false;
    bool fd = false;
    bool brs = false;
    bool esi = false;
    bool remote = false;
    unsigned dlc = 0;
    std::vector<uint8_t> data;
    // injected errors
    int stuff_error_at = -1;     // stuffed bit index at which a stuff bit is inverted
    bool bad_crc = false;
    bool ack = true;
};

struct CanTiming {
    double nominal_bps = 1e6;
    double data_bps = 8e6;
    double nominal_sample = 0.8;
    double data_sample = 0.7;
    double ppm = 0;
};

// bits on the wire of one frame, start of frame to end of EOF, each with its phase
struct CanBits {
    std::vector<uint8_t> level;
    std::vector<uint8_t> data_phase;
    unsigned crc_delimiter = 0;  // index of the CRC delimiter bit
    unsigned brs = 0;            // index of a recessive BRS bit, 0 without a rate switch
    unsigned rtr = 0;            // index of the RTR bit, or of RRS in an FD frame
};

CanBits can_encode(const CanFrame& frame);
unsigned can_dlc_bytes(unsigned dlc, bool fd);
// returns the time after the frame and its intermission
uint64_t can_emit(Waveform& line, uint64_t start_ps, const CanFrame& frame, const CanTiming& timing);
// the frame up to its RTR bit, six dominant bits of error flag and recessive_ps of recessive line;
// returns the end of the recessive line
uint64_t can_emit_aborted(Waveform& line, uint64_t start_ps, const CanFrame& frame, const CanTiming& timing,
                          uint64_t recessive_ps);

struct SpiSettings {
    unsigned mode = 0;
    unsigned bits = 8;
    bool lsb_first = false;
    bool cs_active_high = false;
    double sclk_ns = 100;
};

struct SpiLines {
    Waveform* sclk;
    Waveform* cs;
    Waveform* mosi;
    Waveform* miso;
};

// one frame of whole words, then partial_bits more; returns the time after chip select goes inactive
uint64_t spi_emit(SpiLines lines, uint64_t start_ps, const SpiSettings& settings,
                  const std::vector<uint32_t>& mosi, const std::vector<uint32_t>& miso, unsigned partial_bits);

struct UartSettings {
    double bps = 1e6;
    unsigned bits = 8;
    unsigned parity = 0;   // 0 none, 1 even, 2 odd
    bool two_stop = false;
    double ppm = 0;
};

// frame_error clears the (first) stop bit
uint64_t uart_emit(Waveform& line, uint64_t start_ps, const UartSettings& settings, uint32_t value,
                   bool frame_error);

struct I2cSettings {
    double bit_ns = 2500;
};

uint64_t i2c_emit(Waveform& scl, Waveform& sda, uint64_t start_ps, const I2cSettings& settings,
                  unsigned address, bool read, const std::vector<uint8_t>& bytes, bool nack_last);

struct LinTiming {
    double bps = 20000;
    double master_offset = 0;     // master rate against the nominal rate, as a fraction
    double slave_offset = 0;      // slave rate against the master's
    double break_bits = 13;
    double delimiter_bits = 1;
    double space_bits = 0;        // between the bytes of the header and of the response
    double response_space_bits = 1;
    bool inverted = false;
};

struct LinFrame {
    unsigned id = 0;
    std::vector<uint8_t> data;
    bool enhanced = false;
    // injected faults
    bool bad_parity = false;
    bool bad_checksum = false;
    bool no_response = false;
    int response_bytes = -1;      // bytes sent before the response stops, -1 for the whole response
};

uint8_t lin_protected_id(unsigned id);
uint8_t lin_checksum(uint8_t protected_id, const std::vector<uint8_t>& data, bool enhanced);
// break to the last byte sent; returns the end of that byte's stop bit
uint64_t lin_emit(Waveform& line, uint64_t start_ps, const LinFrame& frame, const LinTiming& timing);
uint64_t lin_pulse(Waveform& line, uint64_t start_ps, double length_ps, bool inverted);

uint16_t crc16_ccitt(const uint8_t* data, size_t length, uint16_t crc = 0xFFFF);
