#include "decoders.hpp"

#include <algorithm>

namespace saltation {

namespace {

constexpr unsigned CAN_DATA = 0;
constexpr unsigned CAN_REMOTE = 1;
constexpr unsigned CAN_FD_DATA = 2;
constexpr unsigned CAN_ERROR = 3;

constexpr uint32_t ERROR_STUFF = 1;
constexpr uint32_t ERROR_FORM = 2;
constexpr uint32_t ERROR_CRC = 3;
constexpr uint32_t ERROR_STUFF_COUNT = 4;

struct BitTiming {
    uint64_t period;
    uint64_t sample_point;
    uint64_t jump_width;

    explicit BitTiming(uint32_t word)
        : period(word & 0xFFF), sample_point((word >> 12) & 0xFFF), jump_width(word >> 24)
    {
    }

    bool usable() const { return period > 0 && sample_point < period; }
};

const unsigned fd_lengths[16] = {0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 20, 24, 32, 48, 64};

enum class Field {
    start_of_frame,
    base_id,
    after_base_id,
    ide,
    extended_id,
    extended_rtr,
    fdf,
    classic_r0,
    fd_res,
    brs,
    esi,
    dlc,
    data,
    crc,
    stuff_count,
    crc_delimiter,
    ack_slot,
    ack_delimiter,
    end_of_frame,
};

enum class Stuffing { dynamic, dynamic_tail, fixed, none };

class CanFdDecoder : public Decoder {
public:
    CanFdDecoder(uint32_t timing0, uint32_t timing1) : nominal_(timing0), data_(timing1) {}

    void restart(uint64_t tick, uint32_t previous) override
    {
        line_ = previous & 1;
        recessive_since_ = tick;
        mode_ = Mode::integrating;
    }

    void step(uint64_t tick, uint32_t current, uint32_t previous, PacketList& out) override
    {
        line_ = current & 1;
        bool falling = !line_ && (previous & 1);
        if (line_ && !(previous & 1))
            recessive_since_ = tick;
        if (!nominal_.usable())
            return;

        if (mode_ == Mode::integrating) {
            if (line_ && tick >= integration_done())
                mode_ = Mode::idle;
            return;
        }

        if (mode_ == Mode::idle) {
            if (!falling)
                return;
            begin_frame(tick);
        } else {
            roll(tick);
            if (falling && last_bit_ && !resynced_) {
                resynced_ = true;
                uint64_t counter = tick - bit_start_;
                if (counter > 0 && counter <= timing_.sample_point) {
                    uint64_t lengthen = std::min(counter, timing_.jump_width);
                    bit_start_ += lengthen;
                    bit_end_ += lengthen;
                } else if (counter > timing_.sample_point) {
                    bit_end_ -= std::min(timing_.period - counter, timing_.jump_width);
                    roll(tick);
                }
            }
        }

        if (!sampled_ && tick == bit_start_ + timing_.sample_point) {
            sampled_ = true;
            sample(tick, line_, out);
        }
    }

    uint64_t wake() const override
    {
        if (!nominal_.usable())
            return NEVER;
        if (mode_ == Mode::integrating)
            return line_ ? integration_done() : NEVER;
        if (mode_ == Mode::idle)
            return NEVER;
        return sampled_ ? bit_end_ + timing_.sample_point : bit_start_ + timing_.sample_point;
    }

private:
    enum class Mode { integrating, idle, frame };

    uint64_t integration_done() const { return recessive_since_ + 10 * nominal_.period - 1; }

    void roll(uint64_t tick)
    {
        while (tick >= bit_end_) {
            bit_start_ = bit_end_;
            bit_end_ = bit_start_ + timing_.period;
            sampled_ = false;
            resynced_ = false;
        }
    }

    void rebase(uint64_t tick, const BitTiming& timing)
    {
        timing_ = timing;
        bit_start_ = tick - timing.sample_point;
        bit_end_ = bit_start_ + timing.period;
    }

    // hard synchronization counts as the resynchronization of the first bit
    void begin_frame(uint64_t tick)
    {
        mode_ = Mode::frame;
        timing_ = nominal_;
        bit_start_ = tick;
        bit_end_ = tick + timing_.period;
        sampled_ = false;
        resynced_ = true;
        last_bit_ = true;

        field_ = Field::start_of_frame;
        stuffing_ = Stuffing::dynamic;
        run_length_ = 0;
        run_level_ = false;
        dynamic_stuff_bits_ = 0;
        bits_received_ = 0;
        crc15_ = 0;
        crc17_ = 0x10000;
        crc21_ = 0x100000;
        id_ = 0;
        ide_ = fdf_ = rtr_ = brs_ = esi_ = false;
        dlc_ = 0;
        data_bits_ = 0;
        counter_ = 0;
        received_ = 0;
        ack_ = false;
        first_bytes_ = 0;
        crc_ok_ = false;
    }

    void fail(uint64_t tick, uint32_t code, PacketList& out)
    {
        uint32_t field = code | std::min<uint32_t>(bits_received_, 65535) << 16;
        out.push_back({tick, CAN_ERROR, true, field, id_});
        mode_ = Mode::integrating;
    }

    void feed_fd_crc(bool bit)
    {
        bool top17 = ((crc17_ >> 16) & 1) != bit;
        crc17_ = (crc17_ << 1) & 0x1FFFF;
        if (top17)
            crc17_ ^= 0x1685B;
        bool top21 = ((crc21_ >> 20) & 1) != bit;
        crc21_ = (crc21_ << 1) & 0x1FFFFF;
        if (top21)
            crc21_ ^= 0x102899;
    }

    void feed_classic_crc(bool bit)
    {
        bool top = ((crc15_ >> 14) & 1) != bit;
        crc15_ = (crc15_ << 1) & 0x7FFF;
        if (top)
            crc15_ ^= 0x4599;
    }

    void sample(uint64_t tick, bool bit, PacketList& out)
    {
        last_bit_ = bit;
        bits_received_ = std::min<uint32_t>(bits_received_ + 1, 65535);

        // start of frame
        if (field_ == Field::start_of_frame && bit) {
            mode_ = Mode::idle;
            return;
        }

        // stuff bits
        switch (stuffing_) {
        case Stuffing::dynamic:
            if (run_length_ == 5) {
                if (bit == run_level_)
                    return fail(tick, ERROR_STUFF, out);
                run_level_ = bit;
                run_length_ = 1;
                ++dynamic_stuff_bits_;
                feed_fd_crc(bit);
                return;
            }
            if (bit == run_level_ && run_length_ > 0) {
                ++run_length_;
            } else {
                run_level_ = bit;
                run_length_ = 1;
            }
            feed_fd_crc(bit);
            break;
        case Stuffing::dynamic_tail:
            stuffing_ = Stuffing::none;
            if (run_length_ == 5) {
                if (bit == run_level_)
                    return fail(tick, ERROR_STUFF, out);
                return;
            }
            break;
        case Stuffing::fixed:
            if (fixed_countdown_ == 0) {
                if (bit == run_level_)
                    return fail(tick, ERROR_STUFF, out);
                run_level_ = bit;
                fixed_countdown_ = 4;
                return;
            }
            run_level_ = bit;
            --fixed_countdown_;
            break;
        case Stuffing::none:
            break;
        }

        frame_bit(tick, bit, out);
    }

    void enter_data_field()
    {
        if (data_bits_ > 0) {
            field_ = Field::data;
            counter_ = 0;
            return;
        }
        end_of_data_field();
    }

    void end_of_data_field()
    {
        counter_ = 0;
        received_ = 0;
        if (fdf_) {
            // the first fixed stuff bit takes the place of a pending dynamic one
            field_ = Field::stuff_count;
            stuffing_ = Stuffing::fixed;
            fixed_countdown_ = 0;
        } else {
            field_ = Field::crc;
        }
    }

    unsigned crc_length() const
    {
        if (!fdf_)
            return 15;
        return dlc_ <= 10 ? 17 : 21;
    }

    void frame_bit(uint64_t tick, bool bit, PacketList& out)
    {
        bool classic_crc = field_ <= Field::data;
        if (classic_crc)
            feed_classic_crc(bit);

        switch (field_) {
        case Field::start_of_frame:
            field_ = Field::base_id;
            counter_ = 0;
            break;
        case Field::base_id:
            id_ = id_ << 1 | bit;
            if (++counter_ == 11)
                field_ = Field::after_base_id;
            break;
        case Field::after_base_id:
            rtr_ = bit;
            field_ = Field::ide;
            break;
        case Field::ide:
            ide_ = bit;
            counter_ = 0;
            field_ = ide_ ? Field::extended_id : Field::fdf;
            break;
        case Field::extended_id:
            id_ = id_ << 1 | bit;
            if (++counter_ == 18)
                field_ = Field::extended_rtr;
            break;
        case Field::extended_rtr:
            rtr_ = bit;
            field_ = Field::fdf;
            break;
        case Field::fdf:
            fdf_ = bit;
            counter_ = 0;
            if (fdf_)
                field_ = Field::fd_res;
            else
                field_ = ide_ ? Field::classic_r0 : Field::dlc;
            break;
        case Field::classic_r0:
            field_ = Field::dlc;
            break;
        case Field::fd_res:
            field_ = Field::brs;
            break;
        case Field::brs:
            brs_ = bit;
            field_ = Field::esi;
            if (brs_ && data_.usable())
                rebase(tick, data_);
            break;
        case Field::esi:
            esi_ = bit;
            field_ = Field::dlc;
            counter_ = 0;
            break;
        case Field::dlc:
            dlc_ = dlc_ << 1 | bit;
            if (++counter_ < 4)
                break;
            if (fdf_)
                data_bits_ = fd_lengths[dlc_] * 8;
            else
                data_bits_ = rtr_ ? 0 : std::min(dlc_, 8u) * 8;
            enter_data_field();
            break;
        case Field::data:
            if (counter_ < 24)
                first_bytes_ |= uint32_t(bit) << (8 * (counter_ / 8) + 7 - counter_ % 8);
            if (++counter_ == data_bits_)
                end_of_data_field();
            break;
        case Field::stuff_count: {
            received_ = received_ << 1 | bit;
            feed_fd_crc(bit);
            if (++counter_ < 4)
                break;
            unsigned count = dynamic_stuff_bits_ % 8;
            unsigned gray = count ^ (count >> 1);
            unsigned parity = (gray ^ (gray >> 1) ^ (gray >> 2)) & 1;
            if (received_ != (gray << 1 | parity))
                return fail(tick, ERROR_STUFF_COUNT, out);
            field_ = Field::crc;
            counter_ = 0;
            received_ = 0;
            break;
        }
        case Field::crc:
            received_ = received_ << 1 | bit;
            if (++counter_ < crc_length())
                break;
            if (!fdf_)
                crc_ok_ = received_ == crc15_;
            else if (crc_length() == 17)
                crc_ok_ = received_ == crc17_;
            else
                crc_ok_ = received_ == crc21_;
            stuffing_ = fdf_ ? Stuffing::none : Stuffing::dynamic_tail;
            field_ = Field::crc_delimiter;
            break;
        case Field::crc_delimiter:
            if (!bit)
                return fail(tick, ERROR_FORM, out);
            if (brs_ && data_.usable())
                rebase(tick, nominal_);
            field_ = Field::ack_slot;
            break;
        case Field::ack_slot:
            ack_ = !bit;
            field_ = Field::ack_delimiter;
            break;
        case Field::ack_delimiter: {
            if (!bit)
                return fail(tick, ERROR_FORM, out);
            if (!crc_ok_)
                return fail(tick, ERROR_CRC, out);
            unsigned type = fdf_ ? CAN_FD_DATA : (rtr_ ? CAN_REMOTE : CAN_DATA);
            uint32_t field = id_ | uint32_t(ide_) << 29 | uint32_t(fdf_) << 30 | uint32_t(rtr_) << 31;
            uint32_t aux = dlc_ | uint32_t(brs_) << 4 | uint32_t(esi_) << 5 | uint32_t(ack_) << 6 |
                           first_bytes_ << 8;
            out.push_back({tick, type, !ack_, field, aux});
            field_ = Field::end_of_frame;
            counter_ = 0;
            break;
        }
        case Field::end_of_frame:
            if (!bit)
                return fail(tick, ERROR_FORM, out);
            if (++counter_ == 7)
                mode_ = Mode::idle;
            break;
        }
    }

    BitTiming nominal_, data_;
    BitTiming timing_ {0};

    Mode mode_ = Mode::integrating;
    bool line_ = false;
    uint64_t recessive_since_ = 0;

    uint64_t bit_start_ = 0;
    uint64_t bit_end_ = 0;
    bool sampled_ = false;
    bool resynced_ = false;
    bool last_bit_ = true;

    Field field_ = Field::start_of_frame;
    Stuffing stuffing_ = Stuffing::dynamic;
    unsigned run_length_ = 0;
    bool run_level_ = false;
    unsigned fixed_countdown_ = 0;
    unsigned dynamic_stuff_bits_ = 0;
    uint32_t bits_received_ = 0;

    uint32_t crc15_ = 0, crc17_ = 0, crc21_ = 0;
    uint32_t id_ = 0;
    bool ide_ = false, fdf_ = false, rtr_ = false, brs_ = false, esi_ = false;
    unsigned dlc_ = 0;
    unsigned data_bits_ = 0;
    unsigned counter_ = 0;
    uint32_t received_ = 0;
    bool ack_ = false;
    uint32_t first_bytes_ = 0;
    bool crc_ok_ = false;
};

}

std::unique_ptr<Decoder> make_can_fd_decoder(uint32_t timing0, uint32_t timing1)
{
    return std::make_unique<CanFdDecoder>(timing0, timing1);
}

}
