#include "buses.h"

#include <algorithm>
#include <cmath>

uint64_t to_grid(double time_ps)
{
    return uint64_t(std::llround(time_ps / 1000.0)) * 1000;
}

void Waveform::set(uint64_t time_ps, bool value)
{
    if (value == level)
        return;
    level = value;
    events.push_back({to_grid(double(time_ps)), kind, uint8_t(index), uint8_t(value)});
}

uint16_t crc16_ccitt(const uint8_t* data, size_t length, uint16_t crc)
{
    for (size_t i = 0; i < length; i++) {
        crc ^= uint16_t(data[i]) << 8;
        for (int bit = 0; bit < 8; bit++)
            crc = (crc & 0x8000) ? uint16_t((crc << 1) ^ 0x1021) : uint16_t(crc << 1);
    }
    return crc;
}

// CAN FD

unsigned can_dlc_bytes(unsigned dlc, bool fd)
{
    static const unsigned fd_sizes[16] = {0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 20, 24, 32, 48, 64};
    return fd ? fd_sizes[dlc & 15] : (dlc > 8 ? 8 : dlc);
}

namespace {

struct CanCrc {
    unsigned width;
    uint32_t polynomial;
    uint32_t value;

    void add(unsigned bit)
    {
        unsigned top = (value >> (width - 1)) & 1;
        value = (value << 1) & ((1u << width) - 1);
        if (top ^ bit)
            value ^= polynomial & ((1u << width) - 1);
    }
};

void push_bits(std::vector<uint8_t>& bits, uint32_t value, unsigned count)
{
    for (int i = int(count) - 1; i >= 0; i--)
        bits.push_back((value >> i) & 1);
}

}

CanBits can_encode(const CanFrame& frame)
{
    // arbitration, control and data fields before stuffing
    std::vector<uint8_t> raw;
    raw.push_back(0);
    if (frame.extended) {
        push_bits(raw, frame.id >> 18, 11);
        raw.push_back(1);  // SRR
        raw.push_back(1);  // IDE
        push_bits(raw, frame.id & 0x3FFFF, 18);
        raw.push_back(frame.fd ? 0 : frame.remote);
        raw.push_back(frame.fd);  // r1 or FDF
        if (frame.fd) {
            raw.push_back(0);
            raw.push_back(frame.brs);
            raw.push_back(frame.esi);
        } else
            raw.push_back(0);  // r0
    } else {
        push_bits(raw, frame.id, 11);
        raw.push_back(frame.fd ? 0 : frame.remote);
        raw.push_back(0);  // IDE
        raw.push_back(frame.fd);  // r0 or FDF
        if (frame.fd) {
            raw.push_back(0);
            raw.push_back(frame.brs);
            raw.push_back(frame.esi);
        }
    }
    push_bits(raw, frame.dlc, 4);
    size_t brs_index = frame.extended ? 35 : 16;
    size_t rtr_index = frame.extended ? 32 : 12;
    if (!(frame.remote && !frame.fd))
        for (unsigned i = 0; i < can_dlc_bytes(frame.dlc, frame.fd); i++)
            push_bits(raw, i < frame.data.size() ? frame.data[i] : 0, 8);

    CanBits out;
    auto put = [&](uint8_t level, bool data_phase) {
        out.level.push_back(level);
        out.data_phase.push_back(data_phase);
    };

    unsigned run = 0;
    uint8_t last = 2;
    unsigned stuff_count = 0;
    int stuff_index = 0;
    size_t brs_position = 0;

    auto stuffed = [&](uint8_t bit, bool allow_final_stuff) {
        put(bit, false);
        if (bit == last)
            run++;
        else {
            last = bit;
            run = 1;
        }
        if (run == 5 && allow_final_stuff) {
            uint8_t stuff = !bit;
            if (stuff_index++ == frame.stuff_error_at)
                stuff = bit;
            put(stuff, false);
            stuff_count++;
            last = stuff;
            run = 1;
        }
    };

    if (!frame.fd) {
        CanCrc crc{15, 0xC599, 0};
        for (uint8_t bit : raw)
            crc.add(bit);
        uint32_t sequence = crc.value ^ (frame.bad_crc ? 0x0010 : 0);
        push_bits(raw, sequence, 15);
        for (size_t i = 0; i < raw.size(); i++) {
            if (i == rtr_index)
                out.rtr = unsigned(out.level.size());
            stuffed(raw[i], true);
        }
    } else {
        for (size_t i = 0; i < raw.size(); i++) {
            bool last_bit = (i + 1 == raw.size());
            if (i == rtr_index)
                out.rtr = unsigned(out.level.size());
            stuffed(raw[i], !last_bit);
            if (i == brs_index)
                brs_position = out.level.size() - 1;
        }
        bool long_crc = can_dlc_bytes(frame.dlc, true) > 16;
        CanCrc crc = long_crc ? CanCrc{21, 0x302899, 0x100000} : CanCrc{17, 0x3685B, 0x10000};
        for (uint8_t bit : out.level)
            crc.add(bit);
        unsigned count = stuff_count & 7;
        unsigned gray = count ^ (count >> 1);
        unsigned parity = ((gray >> 2) ^ (gray >> 1) ^ gray) & 1;
        std::vector<uint8_t> tail;
        push_bits(tail, gray, 3);
        tail.push_back(parity);
        for (uint8_t bit : tail)
            crc.add(bit);
        uint32_t sequence = crc.value ^ (frame.bad_crc ? 0x0010 : 0);
        push_bits(tail, sequence, crc.width);
        for (size_t i = 0; i < tail.size(); i++) {
            if (i % 4 == 0)
                put(!out.level.back(), false);
            put(tail[i], false);
        }
    }

    // delimiters, acknowledge and end of frame
    out.crc_delimiter = unsigned(out.level.size());
    put(1, false);
    if (frame.fd && frame.brs)
        for (size_t i = brs_position + 1; i < out.crc_delimiter; i++)
            out.data_phase[i] = 1;
    out.brs = frame.fd && frame.brs ? unsigned(brs_position) : 0;
    put(frame.ack ? 0 : 1, false);
    put(1, false);
    for (int i = 0; i < 7; i++)
        put(1, false);
    return out;
}

uint64_t can_emit(Waveform& line, uint64_t start_ps, const CanFrame& frame, const CanTiming& timing)
{
    CanBits bits = can_encode(frame);
    double scale = 1.0 + timing.ppm * 1e-6;
    double nominal = 1e12 / timing.nominal_bps * scale;
    double data = 1e12 / timing.data_bps * scale;
    double time = double(start_ps);
    for (size_t i = 0; i < bits.level.size(); i++) {
        line.set(uint64_t(time), bits.level[i]);
        if (bits.brs && i == bits.brs)
            time += nominal * timing.nominal_sample + data * (1 - timing.data_sample);
        else if (bits.brs && i == bits.crc_delimiter)
            time += data * timing.data_sample + nominal * (1 - timing.nominal_sample);
        else
            time += bits.data_phase[i] ? data : nominal;
        // an injected stuff error is answered with an error flag and delimiter
        if (frame.stuff_error_at >= 0 && i > 0 && i < bits.crc_delimiter) {
            bool six = i >= 5;
            for (size_t k = 0; six && k < 6; k++)
                six = bits.level[i - k] == bits.level[i];
            if (six) {
                for (int k = 0; k < 6; k++) {
                    line.set(uint64_t(time), 0);
                    time += nominal;
                }
                line.set(uint64_t(time), 1);
                time += nominal * 11;
                return uint64_t(time);
            }
        }
    }
    line.set(uint64_t(time), 1);
    return uint64_t(time + 3 * nominal);
}

uint64_t can_emit_aborted(Waveform& line, uint64_t start_ps, const CanFrame& frame, const CanTiming& timing,
                          uint64_t recessive_ps)
{
    CanBits bits = can_encode(frame);
    double nominal = 1e12 / timing.nominal_bps * (1.0 + timing.ppm * 1e-6);
    double time = double(start_ps);
    for (size_t i = 0; i <= bits.rtr; i++) {
        line.set(uint64_t(time), bits.level[i]);
        time += nominal;
    }
    line.set(uint64_t(time), 0);
    time += 6 * nominal;
    // the gap is counted from the edge as it lies on the grid
    uint64_t recessive_from = to_grid(time);
    line.set(recessive_from, 1);
    return recessive_from + recessive_ps;
}

// SPI

uint64_t spi_emit(SpiLines lines, uint64_t start_ps, const SpiSettings& settings,
                  const std::vector<uint32_t>& mosi, const std::vector<uint32_t>& miso, unsigned partial_bits)
{
    bool cpol = settings.mode & 2;
    bool cpha = settings.mode & 1;
    bool active = settings.cs_active_high;
    double half = settings.sclk_ns * 500.0;
    double time = double(start_ps);

    std::vector<uint8_t> out_bits, in_bits;
    auto add_word = [&](uint32_t out_word, uint32_t in_word, unsigned count) {
        for (unsigned i = 0; i < count; i++) {
            unsigned bit = settings.lsb_first ? i : settings.bits - 1 - i;
            out_bits.push_back((out_word >> bit) & 1);
            in_bits.push_back((in_word >> bit) & 1);
        }
    };
    for (size_t w = 0; w < mosi.size(); w++)
        add_word(mosi[w], w < miso.size() ? miso[w] : ~mosi[w], settings.bits);
    if (partial_bits)
        add_word(0x5A5A5A5Au, 0xA5A5A5A5u, partial_bits);

    lines.sclk->set(uint64_t(time), cpol);
    lines.cs->set(uint64_t(time), active);
    time += half;
    for (size_t i = 0; i < out_bits.size(); i++) {
        if (!cpha) {
            lines.mosi->set(uint64_t(time), out_bits[i]);
            lines.miso->set(uint64_t(time), in_bits[i]);
            time += half;
            lines.sclk->set(uint64_t(time), !cpol);
            time += half;
            lines.sclk->set(uint64_t(time), cpol);
        } else {
            lines.sclk->set(uint64_t(time), !cpol);
            lines.mosi->set(uint64_t(time + half / 4), out_bits[i]);
            lines.miso->set(uint64_t(time + half / 4), in_bits[i]);
            time += half;
            lines.sclk->set(uint64_t(time), cpol);
            time += half;
        }
    }
    time += half;
    lines.cs->set(uint64_t(time), !active);
    return uint64_t(time + 2 * half);
}

// UART

uint64_t uart_emit(Waveform& line, uint64_t start_ps, const UartSettings& settings, uint32_t value,
                   bool frame_error)
{
    double bit = 1e12 / settings.bps * (1.0 + settings.ppm * 1e-6);
    double time = double(start_ps);
    std::vector<uint8_t> bits;
    bits.push_back(0);
    unsigned ones = 0;
    for (unsigned i = 0; i < settings.bits; i++) {
        bits.push_back((value >> i) & 1);
        ones += (value >> i) & 1;
    }
    if (settings.parity)
        bits.push_back(settings.parity == 1 ? (ones & 1) : !(ones & 1));
    bits.push_back(!frame_error);
    if (settings.two_stop)
        bits.push_back(1);
    for (uint8_t level : bits) {
        line.set(uint64_t(time), level);
        time += bit;
    }
    line.set(uint64_t(time), 1);
    return uint64_t(time);
}

// I2C

uint64_t i2c_emit(Waveform& scl, Waveform& sda, uint64_t start_ps, const I2cSettings& settings,
                  unsigned address, bool read, const std::vector<uint8_t>& bytes, bool nack_last)
{
    double quarter = settings.bit_ns * 250.0;
    double time = double(start_ps);
    scl.set(uint64_t(time), 1);
    sda.set(uint64_t(time), 1);
    time += 2 * quarter;
    sda.set(uint64_t(time), 0);
    time += 2 * quarter;
    scl.set(uint64_t(time), 0);

    auto send = [&](uint8_t value, bool nack) {
        for (int i = 8; i >= 0; i--) {
            bool level = i > 0 ? ((value >> (i - 1)) & 1) : nack;
            time += quarter;
            sda.set(uint64_t(time), level);
            time += quarter;
            scl.set(uint64_t(time), 1);
            time += 2 * quarter;
            scl.set(uint64_t(time), 0);
        }
    };

    send(uint8_t(address << 1 | read), false);
    for (size_t i = 0; i < bytes.size(); i++)
        send(bytes[i], nack_last && i + 1 == bytes.size());

    time += quarter;
    sda.set(uint64_t(time), 0);
    time += quarter;
    scl.set(uint64_t(time), 1);
    time += 2 * quarter;
    sda.set(uint64_t(time), 1);
    return uint64_t(time + 4 * quarter);
}

// LIN

uint8_t lin_protected_id(unsigned id)
{
    auto bit = [&](unsigned index) { return (id >> index) & 1; };
    unsigned p0 = bit(0) ^ bit(1) ^ bit(2) ^ bit(4);
    unsigned p1 = 1 ^ bit(1) ^ bit(3) ^ bit(4) ^ bit(5);
    return uint8_t((id & 63) | p0 << 6 | p1 << 7);
}

uint8_t lin_checksum(uint8_t protected_id, const std::vector<uint8_t>& data, bool enhanced)
{
    unsigned id = protected_id & 63;
    unsigned sum = enhanced && id != 60 && id != 61 ? protected_id : 0;
    for (uint8_t byte : data) {
        sum += byte;
        if (sum > 0xFF)
            sum -= 0xFF;
    }
    return uint8_t(~sum);
}

uint64_t lin_emit(Waveform& line, uint64_t start_ps, const LinFrame& frame, const LinTiming& timing)
{
    double master = 1e12 / (timing.bps * (1.0 + timing.master_offset));
    double slave = master / (1.0 + timing.slave_offset);
    double time = double(start_ps);
    auto level = [&](bool value) { line.set(uint64_t(time), value != timing.inverted); };
    auto byte = [&](uint8_t value, double bit) {
        level(false);
        time += bit;
        for (unsigned i = 0; i < 8; i++) {
            level((value >> i) & 1);
            time += bit;
        }
        level(true);
        time += bit;
    };

    // header
    level(false);
    time += timing.break_bits * master;
    level(true);
    time += timing.delimiter_bits * master;
    byte(0x55, master);
    time += timing.space_bits * master;
    uint8_t protected_id = lin_protected_id(frame.id);
    if (frame.bad_parity)
        protected_id ^= 0x80;
    byte(protected_id, master);
    if (frame.bad_parity || frame.no_response || frame.data.empty())
        return uint64_t(time);

    // response and checksum
    std::vector<uint8_t> bytes = frame.data;
    bytes.push_back(uint8_t(lin_checksum(protected_id, frame.data, frame.enhanced) ^ (frame.bad_checksum ? 0x01 : 0)));
    size_t count = frame.response_bytes < 0 ? bytes.size() : std::min(bytes.size(), size_t(frame.response_bytes));
    time += timing.response_space_bits * slave;
    for (size_t i = 0; i < count; i++) {
        if (i)
            time += timing.space_bits * slave;
        byte(bytes[i], slave);
    }
    return uint64_t(time);
}

uint64_t lin_pulse(Waveform& line, uint64_t start_ps, double length_ps, bool inverted)
{
    line.set(start_ps, inverted);
    line.set(uint64_t(double(start_ps) + length_ps), !inverted);
    return uint64_t(double(start_ps) + length_ps);
}
