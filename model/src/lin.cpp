#include "decoders.hpp"

#include <algorithm>

namespace saltation {

namespace {

constexpr unsigned LIN_HEADER = 0;
constexpr unsigned LIN_FRAME = 1;
constexpr unsigned LIN_TAIL = 2;
constexpr unsigned LIN_NO_RESPONSE = 3;
constexpr unsigned LIN_BREAK = 4;
constexpr unsigned LIN_WAKE_UP = 5;
constexpr unsigned LIN_STRAY = 6;
constexpr unsigned LIN_SYNC_ERR = 7;
constexpr unsigned LIN_PARITY_ERR = 8;
constexpr unsigned LIN_CHECKSUM_ERR = 9;
constexpr unsigned LIN_CUT_SHORT = 10;
constexpr unsigned LIN_UNFINISHED = 11;
constexpr unsigned LIN_FRAMING_ERR = 12;

// period-count limits in bit periods
constexpr unsigned WAKE_UP_LIMIT = 29;
constexpr unsigned HEADER_LIMIT = 48;
// response limits for N = 1 to 8, since N = 0 ends the frame at its header
constexpr unsigned RESPONSE_LIMIT[8] = {76, 90, 104, 118, 132, 146, 160, 174};

constexpr unsigned SYNC_BYTE = 0x55;
constexpr unsigned SYNC_EDGES = 5;
// E5 - E1 is counted in 20 bits
constexpr uint64_t SYNC_SPAN_MASK = (uint64_t(1) << 20) - 1;
// a sample this many probe cycles after E5 is the first followed at the measured period
constexpr uint64_t MEASURED_PERIOD_DELAY = 3;
constexpr unsigned SEQUENCE_BYTES = 10;

class LinDecoder : public Decoder {
public:
    LinDecoder(uint32_t timing0, uint32_t timing1, uint32_t options, const LinTable& table)
        : table_(table), base_period_(timing0 & 0x3FFFFFF), auto_baud_(options & 1),
          tolerance_shift_(((options >> 1) & 3) + 2), inverted_((options >> 7) & 1)
    {
        threshold_ = timing1 & 15;
        if (threshold_ < 10)
            threshold_ = 11;
    }

    void restart(uint64_t, uint32_t) override
    {
        period_ = base_period_;
        state_ = State::outside;
        in_character_ = false;
        timing_ = false;
        waiting_ = false;
        character_end_ = NEVER;
        switch_cycle_ = NEVER;
    }

    void step(uint64_t tick, uint32_t current, uint32_t previous, PacketList& out) override
    {
        bool level = bool(current & 1) != inverted_;
        bool level_before = bool(previous & 1) != inverted_;

        // a sample of the running series on the tick of a falling edge that starts a character is not
        // taken, while the edges of a timed sync byte start none
        bool falling = !level && level_before;
        bool starts = falling && !timed() && (waiting_ || (!in_character_ && character_end_ != tick));
        while (!starts && active() && next_sample_ == tick)
            take_sample(tick, level, out);

        if (starts || (falling && timed()))
            falling_edge(tick, out);
    }

    uint64_t wake() const override { return active() ? next_sample_ : NEVER; }

private:
    enum class State { outside, pulse, after_break, sync, identifier, response };

    // outside a frame with no pulse pending, the count is unused and sampling stops
    bool active() const { return in_character_ || state_ != State::outside; }

    bool timed() const { return state_ == State::sync && timing_; }

    // the series position is kept in 1/512 ticks, (2k + 1) P / 2 for a constant period P
    void start_series(uint64_t tick)
    {
        series_start_ = tick;
        series_period_ = period_;
        position_ = period_;
        index_ = 0;
        switch_cycle_ = NEVER;
        next_sample_ = series_start_ + (position_ >> 9);
    }

    void start_character(uint64_t tick)
    {
        in_character_ = true;
        all_zero_ = true;
        data_ = 0;
        start_series(tick);
    }

    void take_sample(uint64_t tick, bool level, PacketList& out)
    {
        unsigned index = index_++;
        ++count_;
        if (in_character_)
            character_bit(tick, index, level, out);
        check_limit(tick, out);
        if (tick / 2 >= switch_cycle_)
            series_period_ = period_;
        position_ += 2 * series_period_;
        next_sample_ = series_start_ + (position_ >> 9);
    }

    void character_bit(uint64_t tick, unsigned index, bool level, PacketList& out)
    {
        if (index == 0) {
            if (level)
                in_character_ = false;
            return;
        }
        if (level)
            all_zero_ = false;
        if (index <= 8) {
            data_ |= uint32_t(level) << (index - 1);
            return;
        }

        // break candidate from sample 9 on
        if (index == 9 && !all_zero_) {
            end_character(tick);
            character_done(tick, index, data_, level, out);
        } else if (level) {
            end_character(tick);
            character_done(tick, index, 0, false, out);
        } else if (index + 1 == threshold_) {
            end_character(tick);
            break_recognized(tick, out);
        }
    }

    void end_character(uint64_t tick)
    {
        in_character_ = false;
        character_end_ = tick;
    }

    void character_done(uint64_t tick, unsigned index, uint32_t byte, bool stop, PacketList& out)
    {
        // the character that began a timed sync byte is decoded only as far as a break
        if ((state_ == State::sync && timing_) || waiting_)
            return;

        switch (state_) {
        case State::sync:
            sync_byte_ = byte;
            if (byte == SYNC_BYTE && stop) {
                state_ = State::identifier;
            } else {
                out.push_back({tick, LIN_SYNC_ERR, true, byte, 0});
                state_ = State::outside;
            }
            break;

        case State::identifier:
            bytes_[0] = byte;
            length_ = 1;
            if (!stop) {
                emit_sequence(tick, LIN_FRAMING_ERR, true, out);
                state_ = State::outside;
            } else if (!parity_ok(byte)) {
                out.push_back({tick, LIN_PARITY_ERR, true, byte, 0});
                state_ = State::outside;
            } else {
                out.push_back({tick, LIN_HEADER, false, byte, 0});
                read_entry(byte);
                received_ = 0;
                state_ = expected_ ? State::response : State::outside;
            }
            break;

        case State::response:
            bytes_[length_++] = byte;
            if (!stop) {
                emit_sequence(tick, LIN_FRAMING_ERR, true, out);
                state_ = State::outside;
            } else if (received_ < expected_) {
                ++received_;
            } else {
                bool good = byte == checksum();
                emit_sequence(tick, good ? LIN_FRAME : LIN_CHECKSUM_ERR, !good, out);
                state_ = State::outside;
            }
            break;

        default:
            // a character that ends outside a frame is a pulse, counted from its own edge
            state_ = State::pulse;
            pulse_byte_ = byte;
            count_ = index + 1;
            break;
        }
    }

    void break_recognized(uint64_t tick, PacketList& out)
    {
        if (state_ == State::sync || state_ == State::identifier) {
            out.push_back({tick, LIN_CUT_SHORT, true, state_ == State::identifier ? sync_byte_ : 0, 0});
        } else if (state_ == State::response) {
            if (received_ == 0)
                out.push_back({tick, LIN_NO_RESPONSE, false, bytes_[0], 0});
            else
                emit_sequence(tick, LIN_CUT_SHORT, true, out);
        }
        out.push_back({tick, LIN_BREAK, false, 0, 0});
        state_ = State::after_break;
        timing_ = false;
        waiting_ = false;
        count_ = threshold_;
        sync_byte_ = 0;
        length_ = 0;
    }

    void falling_edge(uint64_t tick, PacketList& out)
    {
        waiting_ = false;
        switch (state_) {
        case State::pulse:
            out.push_back({tick, LIN_STRAY, true, pulse_byte_, 0});
            state_ = State::outside;
            start_character(tick);
            break;

        case State::after_break:
            state_ = State::sync;
            start_character(tick);
            if (auto_baud_) {
                edges_[0] = tick / 2;
                edge_count_ = 1;
                timing_ = true;
            }
            break;

        case State::sync:
            if (timing_) {
                sync_edge(tick, out);
                break;
            }
            start_character(tick);
            break;

        default:
            start_character(tick);
            break;
        }
    }

    // auto-baud times the sync byte by its five falling edges, in probe cycles
    void sync_edge(uint64_t tick, PacketList& out)
    {
        edges_[edge_count_++] = tick / 2;
        if (edge_count_ >= 3) {
            uint64_t first = edges_[1] - edges_[0];
            uint64_t last = edges_[edge_count_ - 1] - edges_[edge_count_ - 2];
            uint64_t difference = last > first ? last - first : first - last;
            // the closing edge starts nothing, and a character still sampled ends outside the frame
            if (difference > first >> tolerance_shift_) {
                out.push_back({tick, LIN_SYNC_ERR, true, 0, 0});
                state_ = State::outside;
                timing_ = false;
                return;
            }
        }
        if (edge_count_ == SYNC_EDGES) {
            period_ = 64 * std::max<uint64_t>((edges_[SYNC_EDGES - 1] - edges_[0]) & SYNC_SPAN_MASK, 1);
            state_ = State::identifier;
            timing_ = false;
            waiting_ = true;
            switch_cycle_ = tick / 2 + MEASURED_PERIOD_DELAY;
        }
    }

    void check_limit(uint64_t tick, PacketList& out)
    {
        switch (state_) {
        case State::pulse:
        case State::after_break:
            if (count_ < WAKE_UP_LIMIT)
                return;
            out.push_back({tick, LIN_WAKE_UP, false, 0, 0});
            break;

        case State::sync:
        case State::identifier:
            if (count_ < HEADER_LIMIT)
                return;
            out.push_back({tick, LIN_UNFINISHED, true, sync_byte_, 0});
            timing_ = false;
            waiting_ = false;
            break;

        case State::response:
            if (count_ < RESPONSE_LIMIT[expected_ - 1])
                return;
            if (received_ == 0)
                out.push_back({tick, LIN_NO_RESPONSE, false, bytes_[0], 0});
            else
                emit_sequence(tick, LIN_UNFINISHED, true, out);
            break;

        default:
            return;
        }
        state_ = State::outside;
    }

    void emit_sequence(uint64_t tick, unsigned type, bool error, PacketList& out) const
    {
        uint32_t words[3] = {};
        for (unsigned j = 0; j < length_; ++j)
            words[j / 4] |= bytes_[j] << (8 * (j % 4));
        out.push_back({tick, type, error, words[0], words[1]});
        if (length_ > 8)
            out.push_back({tick, LIN_TAIL, false, words[2], 0});
    }

    static bool parity_ok(uint32_t protected_id)
    {
        auto bit = [&](unsigned index) { return (protected_id >> index) & 1; };
        uint32_t p0 = bit(0) ^ bit(1) ^ bit(2) ^ bit(4);
        uint32_t p1 = 1 ^ bit(1) ^ bit(3) ^ bit(4) ^ bit(5);
        return bit(6) == p0 && bit(7) == p1;
    }

    void read_entry(uint32_t protected_id)
    {
        unsigned id = protected_id & 63;
        uint8_t entry = table_[id];
        expected_ = std::min<unsigned>(entry & 15, 8);
        enhanced_ = (entry & 16) && id != 60 && id != 61;
    }

    uint32_t checksum() const
    {
        // bytes_[length_ - 1] is the checksum itself
        uint32_t sum = 0;
        for (unsigned j = enhanced_ ? 0 : 1; j + 1 < length_; ++j) {
            sum += bytes_[j];
            if (sum > 0xFF)
                sum -= 0xFF;
        }
        return ~sum & 0xFF;
    }

    const LinTable& table_;
    uint64_t base_period_;
    bool auto_baud_;
    unsigned tolerance_shift_;
    bool inverted_;
    unsigned threshold_;

    // sampling series, from the last character start
    uint64_t period_ = 0;
    uint64_t series_start_ = 0;
    uint64_t series_period_ = 0;
    uint64_t position_ = 0;
    uint64_t switch_cycle_ = NEVER;
    uint64_t index_ = 0;
    uint64_t next_sample_ = NEVER;
    unsigned count_ = 0;

    bool in_character_ = false;
    uint64_t character_end_ = NEVER;
    bool all_zero_ = true;
    uint32_t data_ = 0;

    State state_ = State::outside;
    uint32_t pulse_byte_ = 0;
    uint32_t sync_byte_ = 0;
    // timing_ while a sync byte is timed, waiting_ from E5 until the identifier's edge
    bool timing_ = false;
    bool waiting_ = false;
    uint64_t edges_[SYNC_EDGES] = {};
    unsigned edge_count_ = 0;
    uint32_t bytes_[SEQUENCE_BYTES] = {};
    unsigned length_ = 0;
    unsigned expected_ = 0;
    unsigned received_ = 0;
    bool enhanced_ = false;
};

}

std::unique_ptr<Decoder> make_lin_decoder(uint32_t timing0, uint32_t timing1, uint32_t options, const LinTable& table)
{
    return std::make_unique<LinDecoder>(timing0, timing1, options, table);
}

}
