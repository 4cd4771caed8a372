#include "decoders.hpp"

#include <algorithm>

namespace saltation {

namespace {

constexpr unsigned SPI_WORD = 0;
constexpr unsigned SPI_FIRST = 1;
constexpr unsigned SPI_END = 2;

constexpr unsigned UART_DATA = 0;
constexpr unsigned UART_PARITY_ERR = 1;
constexpr unsigned UART_FRAME_ERR = 2;
constexpr unsigned UART_BREAK = 3;

constexpr unsigned I2C_ADDR7 = 0;
constexpr unsigned I2C_ADDR10 = 1;
constexpr unsigned I2C_DATA = 2;
constexpr unsigned I2C_STOP = 3;
constexpr unsigned I2C_HS_CODE = 4;
constexpr unsigned I2C_BUS_ERR = 5;

class SpiDecoder : public Decoder {
public:
    explicit SpiDecoder(uint32_t options)
        : cpol_(options & 1), cpha_((options >> 1) & 1), lsb_first_((options >> 2) & 1),
          length_(((options >> 3) & 31) + 1), frame_end_((options >> 8) & 1),
          select_high_((options >> 9) & 1)
    {
    }

    void restart(uint64_t, uint32_t) override { in_frame_ = false; }

    void step(uint64_t tick, uint32_t current, uint32_t previous, PacketList& out) override
    {
        bool selected = selected_in(current);

        // frame end
        if (in_frame_ && !selected) {
            if (frame_end_) {
                uint32_t field = std::min<uint32_t>(words_, 65535) | (bits_ << 16);
                out.push_back({tick, SPI_END, bits_ != 0, field, uint32_t(mosi_)});
            }
            in_frame_ = false;
        }

        // frame start
        if (!in_frame_ && selected && !selected_in(previous)) {
            in_frame_ = true;
            first_ = true;
            words_ = 0;
            clear_word();
        }

        // sampling edge
        bool sclk = current & 1;
        bool sclk_before = previous & 1;
        bool sampling = (cpol_ == cpha_) ? (sclk && !sclk_before) : (!sclk && sclk_before);
        if (!in_frame_ || !sampling)
            return;

        uint64_t mosi_bit = (current >> 2) & 1;
        uint64_t miso_bit = (current >> 3) & 1;
        if (lsb_first_) {
            mosi_ |= mosi_bit << bits_;
            miso_ |= miso_bit << bits_;
        } else {
            mosi_ = (mosi_ << 1) | mosi_bit;
            miso_ = (miso_ << 1) | miso_bit;
        }
        if (++bits_ < length_)
            return;
        out.push_back({tick, first_ ? SPI_FIRST : SPI_WORD, false, uint32_t(mosi_), uint32_t(miso_)});
        first_ = false;
        ++words_;
        clear_word();
    }

private:
    bool selected_in(uint32_t roles) const { return bool((roles >> 1) & 1) == select_high_; }

    void clear_word()
    {
        bits_ = 0;
        mosi_ = 0;
        miso_ = 0;
    }

    bool cpol_, cpha_, lsb_first_;
    unsigned length_;
    bool frame_end_, select_high_;

    bool in_frame_ = false;
    bool first_ = true;
    uint32_t words_ = 0;
    unsigned bits_ = 0;
    uint64_t mosi_ = 0;
    uint64_t miso_ = 0;
};

class UartDecoder : public Decoder {
public:
    UartDecoder(uint32_t timing0, uint32_t options)
        : period_(timing0 & 0xFFFFFF), inverted_((options >> 7) & 1)
    {
        // out-of-range settings are clamped: 5 to 9 data bits, parity 3 as none
        data_bits_ = std::clamp<unsigned>(options & 15, 5, 9);
        parity_ = (options >> 4) & 3;
        if (parity_ == 3)
            parity_ = 0;
        stop_bits_ = ((options >> 6) & 1) ? 2 : 1;
        total_bits_ = 1 + data_bits_ + (parity_ ? 1 : 0) + stop_bits_;
    }

    void restart(uint64_t, uint32_t) override { receiving_ = false; }

    void step(uint64_t tick, uint32_t current, uint32_t previous, PacketList& out) override
    {
        bool level = bool(current & 1) != inverted_;
        bool level_before = bool(previous & 1) != inverted_;

        if (receiving_) {
            while (receiving_ && next_sample_ == tick)
                take_bit(tick, level, out);
            return;
        }

        // start bit
        if (!level && level_before) {
            receiving_ = true;
            start_ = tick;
            bit_ = 0;
            all_zero_ = true;
            stop_ok_ = true;
            data_ = 0;
            ones_ = 0;
            next_sample_ = sample_tick(0);
            while (receiving_ && next_sample_ == tick)
                take_bit(tick, level, out);
        }
    }

    uint64_t wake() const override { return receiving_ ? next_sample_ : NEVER; }

private:
    uint64_t sample_tick(unsigned bit) const
    {
        return start_ + ((uint64_t(256) * bit + 128) * period_ >> 16);
    }

    void take_bit(uint64_t tick, bool level, PacketList& out)
    {
        if (level)
            all_zero_ = false;
        if (bit_ == 0) {
            if (level) {
                receiving_ = false;
                return;
            }
        } else if (bit_ <= data_bits_) {
            data_ |= uint32_t(level) << (bit_ - 1);
            ones_ += level;
        } else if (parity_ && bit_ == data_bits_ + 1) {
            ones_ += level;
        } else if (!level) {
            stop_ok_ = false;
        }

        if (++bit_ < total_bits_) {
            next_sample_ = sample_tick(bit_);
            return;
        }

        receiving_ = false;
        unsigned type = UART_DATA;
        bool parity_ok = parity_ == 0 || (parity_ == 1 ? (ones_ % 2 == 0) : (ones_ % 2 == 1));
        if (all_zero_)
            type = UART_BREAK;
        else if (!stop_ok_)
            type = UART_FRAME_ERR;
        else if (!parity_ok)
            type = UART_PARITY_ERR;
        out.push_back({tick, type, type != UART_DATA, data_, uint32_t(tick - start_)});
    }

    uint64_t period_;
    bool inverted_;
    unsigned data_bits_, parity_, stop_bits_, total_bits_;

    bool receiving_ = false;
    uint64_t start_ = 0;
    uint64_t next_sample_ = 0;
    unsigned bit_ = 0;
    bool all_zero_ = true;
    bool stop_ok_ = true;
    uint32_t data_ = 0;
    unsigned ones_ = 0;
};

class I2cDecoder : public Decoder {
public:
    explicit I2cDecoder(uint32_t options) : length_(std::min(options & 0xFF, I2C_FILTER_MAX)) {}

    void restart(uint64_t, uint32_t previous) override
    {
        scl_.reset(previous & 1, length_);
        sda_.reset((previous >> 1) & 1, length_);
        in_transfer_ = false;
        bit_this_phase_ = false;
        last_low_byte_ = 0;
        slots_[0].full = slots_[1].full = false;
        departed_ = 0;
        gap_ = false;
    }

    void step(uint64_t tick, uint32_t current, uint32_t, PacketList& out) override
    {
        size_t first = out.size();
        decode(tick, current, out);
        for (size_t i = first; i < out.size(); ++i)
            claim_slot(tick, out[i]);
    }

    uint64_t wake() const override { return std::min(scl_.wake(), sda_.wake()); }

private:
    enum class Expect { address, address10_low, data };

    // Slots of the lane output (specification, Sources and rates). A START or
    // STOP decided on an odd tick takes the late slot and every other packet
    // the main slot. A packet decided in probe cycle d claims its slot in
    // cycle d + 1, and the older held packet leaves in each later cycle, so a
    // claim fails when its slot is still held after that cycle's departure.
    struct Slot {
        bool full = false;
        uint64_t timestamp = 0;
    };

    void depart_through(uint64_t cycle)
    {
        while (departed_ < cycle && (slots_[0].full || slots_[1].full)) {
            ++departed_;
            unsigned older = !slots_[0].full ? 1 : !slots_[1].full ? 0 : slots_[1].timestamp < slots_[0].timestamp;
            slots_[older].full = false;
        }
        departed_ = std::max(departed_, cycle);
    }

    void claim_slot(uint64_t tick, Packet& packet)
    {
        bool condition = packet.type == I2C_STOP || packet.type == I2C_BUS_ERR;
        Slot& slot = slots_[condition && (tick & 1) ? 1 : 0];
        depart_through(tick / 2 + 1);
        if (slot.full) {
            packet.lost = true;
            gap_ = true;
            return;
        }
        slot.full = true;
        slot.timestamp = packet.timestamp;
        packet.gap = gap_;
        gap_ = false;
    }

    void decode(uint64_t tick, uint32_t current, PacketList& out)
    {
        uint64_t dated = 0;
        bool scl_changed = scl_.update(tick, current & 1, dated);
        bool sda_changed = sda_.update(tick, (current >> 1) & 1, dated);
        if (!scl_changed && !sda_changed)
            return;

        // both filters have the same length, so changes seen together share a date
        uint64_t when = tick - length_;
        if (sda_changed && !scl_changed && scl_.level()) {
            withdraw_bit();
            if (sda_.level())
                stop(when, out);
            else
                start(when, out);
        } else if (scl_changed && scl_.level() && in_transfer_) {
            take_bit(when, sda_.level(), out);
        } else if (scl_changed) {
            bit_this_phase_ = false;
        }
    }

    bool broken_byte() const { return bits_ >= 1 && bits_ <= 8; }

    // The SCL rising edge just before a START or STOP is not a data bit, so a
    // START or STOP drops the bit taken in its own SCL high phase. Otherwise every
    // repeated START and STOP would count one bit and report a bus error.
    void withdraw_bit()
    {
        if (!bit_this_phase_)
            return;
        bit_this_phase_ = false;
        --bits_;
        shift_ >>= 1;
    }

    void start(uint64_t when, PacketList& out)
    {
        if (in_transfer_ && broken_byte())
            out.push_back({when, I2C_BUS_ERR, true, bits_, byte_index_});
        repeated_ = in_transfer_;
        in_transfer_ = true;
        expect_ = Expect::address;
        byte_index_ = 0;
        bits_ = 0;
        shift_ = 0;
    }

    void stop(uint64_t when, PacketList& out)
    {
        if (!in_transfer_)
            return;
        if (broken_byte())
            out.push_back({when, I2C_BUS_ERR, true, bits_ | 0x10, byte_index_});
        else
            out.push_back({when, I2C_STOP, false, 0, byte_index_});
        in_transfer_ = false;
    }

    void take_bit(uint64_t when, bool level, PacketList& out)
    {
        shift_ = (shift_ << 1) | uint32_t(level);
        bit_this_phase_ = true;
        if (++bits_ < 9)
            return;
        bit_this_phase_ = false;

        uint32_t byte = shift_ >> 1;
        uint32_t nack = shift_ & 1;
        bits_ = 0;
        shift_ = 0;
        uint32_t aux = byte_index_;
        byte_index_ = std::min<uint32_t>(byte_index_ + 1, 65535);

        if (expect_ == Expect::data) {
            out.push_back({when, I2C_DATA, false, byte | nack << 8, aux});
            return;
        }

        if (expect_ == Expect::address10_low) {
            last_low_byte_ = byte;
            uint32_t field = (high_bits_ << 8 | byte) | nack << 11 | uint32_t(repeated_) << 12;
            out.push_back({when, I2C_ADDR10, false, field, aux});
            expect_ = Expect::data;
            return;
        }

        expect_ = Expect::data;
        if ((byte & 0xF8) == 0x08) {
            out.push_back({when, I2C_HS_CODE, false, (byte & 7) | nack << 8, aux});
        } else if ((byte & 0xF9) == 0xF0) {
            high_bits_ = (byte >> 1) & 3;
            expect_ = Expect::address10_low;
        } else if ((byte & 0xF9) == 0xF1 && repeated_) {
            uint32_t address = ((byte >> 1) & 3) << 8 | last_low_byte_;
            out.push_back({when, I2C_ADDR10, false, address | 1u << 10 | nack << 11 | 1u << 12, aux});
        } else {
            uint32_t field = (byte >> 1) | (byte & 1) << 7 | nack << 8 | uint32_t(repeated_) << 9;
            out.push_back({when, I2C_ADDR7, false, field, aux});
        }
    }

    unsigned length_;
    LevelFilter scl_, sda_;

    bool in_transfer_ = false;
    bool repeated_ = false;
    bool bit_this_phase_ = false;
    Expect expect_ = Expect::address;
    uint32_t bits_ = 0;
    uint32_t shift_ = 0;
    uint32_t byte_index_ = 0;
    uint32_t high_bits_ = 0;
    uint32_t last_low_byte_ = 0;

    Slot slots_[2];
    uint64_t departed_ = 0;
    bool gap_ = false;
};

class ParallelDecoder : public Decoder {
public:
    ParallelDecoder(uint32_t config, uint32_t address, uint32_t data, uint32_t filter)
        : strobe_bit_(config & 31), falling_((config >> 5) & 1), rw_bit_((config >> 6) & 31),
          rw_used_((config >> 11) & 1), rw_high_read_((config >> 12) & 1),
          enabled_((config >> 13) & 1), address_lsb_(address & 31),
          address_width_(std::min<unsigned>((address >> 5) & 31, 16)), data_lsb_(data & 31),
          data_width_(std::min<unsigned>((data >> 5) & 31, 16)), length_(filter & 15)
    {
    }

    void restart(uint64_t, uint32_t previous) override { strobe_.reset(bit(previous, strobe_bit_), length_); }

    void step(uint64_t tick, uint32_t current, uint32_t, PacketList& out) override
    {
        bool level = bit(current, strobe_bit_);
        if (!strobe_.pending() && level != strobe_.level())
            first_sample_ = current;
        uint64_t dated = 0;
        if (!strobe_.update(tick, level, dated) || !enabled_ || strobe_.level() == falling_)
            return;

        uint32_t sample = first_sample_ & 0xFFFFFF;
        bool read = rw_used_ && bit(sample, rw_bit_) == rw_high_read_;
        uint32_t field = extract(sample, address_lsb_, address_width_) << 16 |
                         extract(sample, data_lsb_, data_width_);
        out.push_back({dated, read ? 1u : 0u, false, field, sample});
    }

    uint64_t wake() const override { return strobe_.wake(); }

private:
    static bool bit(uint32_t value, unsigned index) { return index < 24 && ((value >> index) & 1); }

    static uint32_t extract(uint32_t sample, unsigned lsb, unsigned width)
    {
        return uint32_t((uint64_t(sample) >> lsb) & ((uint64_t(1) << width) - 1));
    }

    unsigned strobe_bit_;
    bool falling_;
    unsigned rw_bit_;
    bool rw_used_, rw_high_read_, enabled_;
    unsigned address_lsb_, address_width_, data_lsb_, data_width_, length_;

    LevelFilter strobe_;
    uint32_t first_sample_ = 0;
};

class TriggerInputDecoder : public Decoder {
public:
    explicit TriggerInputDecoder(uint32_t config)
        : rising_(config & 1), falling_((config >> 1) & 1), length_(std::min((config >> 4) & 0xFF, TRIGGER_FILTER_MAX))
    {
    }

    void restart(uint64_t, uint32_t previous) override
    {
        input_.reset(previous & 1, length_);
        have_change_ = false;
    }

    void step(uint64_t tick, uint32_t current, uint32_t, PacketList& out) override
    {
        uint64_t dated = 0;
        if (!input_.update(tick, current & 1, dated))
            return;
        uint32_t since = 0xFFFFFFFF;
        if (have_change_ && dated - last_change_ < 0xFFFFFFFF)
            since = uint32_t(dated - last_change_);
        have_change_ = true;
        last_change_ = dated;
        bool level = input_.level();
        if (level ? rising_ : falling_)
            out.push_back({dated, level ? 0u : 1u, false, uint32_t(level), since});
    }

    uint64_t wake() const override { return input_.wake(); }

private:
    bool rising_, falling_;
    unsigned length_;
    LevelFilter input_;
    bool have_change_ = false;
    uint64_t last_change_ = 0;
};

}

std::unique_ptr<Decoder> make_spi_decoder(uint32_t options)
{
    return std::make_unique<SpiDecoder>(options);
}

std::unique_ptr<Decoder> make_uart_decoder(uint32_t timing0, uint32_t options)
{
    return std::make_unique<UartDecoder>(timing0, options);
}

std::unique_ptr<Decoder> make_i2c_decoder(uint32_t options)
{
    return std::make_unique<I2cDecoder>(options);
}

std::unique_ptr<Decoder> make_parallel_decoder(uint32_t config, uint32_t address, uint32_t data, uint32_t filter)
{
    return std::make_unique<ParallelDecoder>(config, address, data, filter);
}

std::unique_ptr<Decoder> make_trigger_input_decoder(uint32_t config)
{
    return std::make_unique<TriggerInputDecoder>(config);
}

}
