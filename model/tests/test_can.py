import pytest

from expect import assert_counters, assert_only
from waveform import (MODE_CANFD, CanBit, CanFrame, CanLine, CanTiming, Packet, bit_index,
                      can_bitstream, can_place, configure_lane, crc15, crc17, crc21,
                      new_stimulus)

LANE = 8
PIN = 32
START = 4000
FRAME_GAP = 20 * 160

CAN_DATA, CAN_REMOTE, CAN_FD_DATA, CAN_ERROR = 0, 1, 2, 3
ERR_STUFF, ERR_FORM, ERR_CRC, ERR_STUFF_COUNT = 1, 2, 3, 4


def prepare(timing=None):
    timing = timing or CanTiming()
    stim = new_stimulus()
    line = CanLine(stim, PIN, timing)
    configure_lane(stim, LANE, MODE_CANFD, [PIN], timing0=timing.timing0(),
                   timing1=timing.timing1())
    return stim, line


def frame_type(frame):
    if frame.fd:
        return CAN_FD_DATA
    return CAN_REMOTE if frame.remote else CAN_DATA


def send(line, start, frame, ack=True, **corruption):
    bits = line.frame(start, frame, ack=ack, **corruption)
    end = line.drive(bits)
    delimiter = bits[bit_index(bits, "ack_delimiter")]
    return Packet(delimiter.sample, LANE, frame_type(frame), field=frame.field_value(),
                  aux=frame.aux_value(ack), error=0 if ack else 1), end


def error_packet(bits, index, code, identifier):
    return Packet(bits[index].sample, LANE, CAN_ERROR,
                  field=code | ((index + 1) << 16), aux=identifier, error=1)


def level_string(bits):
    return "".join(str(bit.level) for bit in bits)


def run_frames(run, frames):
    stim, line = prepare()
    expected = []
    start = START
    for frame in frames:
        packet, end = send(line, start, frame)
        expected.append(packet)
        start = end + FRAME_GAP
    stim.end(start)
    result = run(stim)
    assert_only(result, LANE, expected)
    return result


def test_can_classic_base_data(run):
    run_frames(run, [
        CanFrame(0x123, dlc=3, data=b"\x11\x22\x33"),
        CanFrame(0x7F0, dlc=8, data=bytes([0xFF, 0x00, 0xFF, 0x00, 0x80, 0x01, 0x7E, 0x81])),
        CanFrame(0x001, dlc=15, data=bytes(range(0xA0, 0xA8))),
        CanFrame(0x555, dlc=0),
    ])


def test_can_classic_extended_data(run):
    run_frames(run, [
        CanFrame(0x12345678, extended=True, dlc=2, data=b"\xAA\x55"),
        CanFrame(0x1FFFFFFF, extended=True, dlc=8, data=bytes(8)),
    ])


def test_can_classic_remote(run):
    run_frames(run, [
        CanFrame(0x2A5, remote=True, dlc=4),
        CanFrame(0x0ABCDEF0, extended=True, remote=True, dlc=8),
    ])


def test_can_fd_without_brs(run):
    run_frames(run, [
        CanFrame(0x321, fd=True, dlc=8, data=bytes(range(8))),
        CanFrame(0x1ABCDE01, extended=True, fd=True, dlc=10,
                 data=bytes(range(0x40, 0x4C))),
    ])


def test_can_fd_with_brs(run):
    run_frames(run, [
        CanFrame(0x321, fd=True, brs=True, dlc=8, data=bytes(range(8))),
        CanFrame(0x0F0, fd=True, brs=True, esi=True, dlc=1, data=b"\x00"),
        CanFrame(0x7FF, fd=True, brs=True, dlc=0),
    ])


def test_can_fd_crc21_frames(run):
    run_frames(run, [
        CanFrame(0x1555AAAA, extended=True, fd=True, brs=True, dlc=13,
                 data=bytes((7 * n) & 0xFF for n in range(32))),
        CanFrame(0x100, fd=True, brs=False, dlc=11, data=bytes(range(20))),
        CanFrame(0x3C3, fd=True, brs=True, dlc=15, data=bytes([0xF0] * 64)),
    ])


def test_can_classic_crc15_by_hand(run):
    # base frame 0x123, DLC 1, data 0xAA, unstuffed SOF to data:
    # 0 00100100011 0 0 0 0001 10101010, 27 bits
    # CRC-15 is the remainder of M(x) x^15 by 0xC599, by GF(2) long division
    # of the 42-bit number 0x1230355 << 15: 0x23F6 = 010001111110110
    # stuff bits at positions 17 (after 00000 across DLC) and 38 (after 11111 in the CRC)
    expected_bits = "00010010001100000" "1" "01101010100100011111" "0" "10110"
    frame = CanFrame(0x123, dlc=1, data=b"\xAA")
    header = [bit for bit, _ in frame.header_bits()]
    assert "".join(map(str, header)) == "000100100011000000110101010"
    assert crc15(header) == 0x23F6
    bits = can_bitstream(frame)
    crc_end = bit_index(bits, "crc_delimiter")
    assert level_string(bits[:crc_end]) == expected_bits

    stim, line = prepare()
    packet, end = send(line, START, frame)
    assert packet.timestamp == START + 46 * 160 + 128
    assert (packet.field, packet.aux) == (0x123, 0xAA41)
    stim.end(end + FRAME_GAP)
    assert_only(run(stim), LANE, [packet])


def test_can_fd_crc17_by_hand(run):
    # FD base frame 0x123, BRS, DLC 2, data 01 F0, unstuffed SOF to data:
    # 0 00100100011 0 0 1 0 1 0 0010 00000001 11110000, 38 bits
    # dynamic stuff bits: 1 at 26 (after 00000 in data byte 0) and 0 at 35
    # (after 11111), none after the closing 00000 of the data field
    # stuff count 2: Gray 011, parity 0
    # CRC-17 is the remainder of (S(x) x^17 + x^16 x^44) by 0x3685B, with S the
    # 40 stuffed bits followed by 0110 (44 bits): 0x1FF19
    stuffed = "00010010001100101000100000" "1" "00011111" "0" "0000"
    fixed = "1" "0110" "1" "1111" "0" "1111" "0" "1000" "1" "1100" "1" "1"
    frame = CanFrame(0x123, fd=True, brs=True, dlc=2, data=b"\x01\xF0")
    bits = can_bitstream(frame)
    stuff_bits = [bit for bit in bits if bit.kind == "stuff"]
    assert len(stuff_bits) == 2
    crc_end = bit_index(bits, "crc_delimiter")
    data_end = bit_index(bits, "fixed")
    assert level_string(bits[:data_end]) == stuffed
    assert level_string(bits[data_end:crc_end]) == fixed
    assert crc17([int(b) for b in stuffed + "0110"]) == 0x1FF19

    # 16 nominal bits, BRS 128 + 6, 50 data bits, CRC delimiter 14 + 32,
    # ACK slot, then the ACK delimiter's sample point
    stim, line = prepare()
    packet, end = send(line, START, frame)
    assert packet.timestamp == START + 16 * 160 + 134 + 50 * 20 + 46 + 160 + 128
    assert packet.timestamp == START + 4028
    assert (packet.field, packet.aux) == (0x40000123, 0x00F00152)
    stim.end(end + FRAME_GAP)
    assert_only(run(stim), LANE, [packet])


def test_can_fd_crc21_by_hand(run):
    # FD base frame 0x0F0, BRS, DLC 11 (20 bytes 0x10 to 0x23), 182 unstuffed bits
    # dynamic stuff bits at 13, 32, 67, 99, 133, 155 and 164, count 7:
    # Gray 100, parity 1
    # CRC-21 is the remainder of (S(x) x^21 + x^20 x^193) by 0x302899, with S the
    # 189 stuffed bits followed by 1001: 0x0C823A
    stuffed = (
        "0000111100000" "1" "010101011000100000" "1" "0010001000100100001001100010100000"
        "1" "1010100010110000101110001100000" "1" "011001000110100001101100011100000"
        "1" "111010001111000011111" "0" "00100000" "1" "001000010010001000100011")
    fixed = "0" "1001" "0" "0110" "1" "0100" "1" "0001" "0" "0001" "0" "1101" "0" "0"
    frame = CanFrame(0x0F0, fd=True, brs=True, dlc=11, data=bytes(range(0x10, 0x24)))
    bits = can_bitstream(frame)
    assert len([bit for bit in bits if bit.kind == "stuff"]) == 7
    data_end = bit_index(bits, "fixed")
    crc_end = bit_index(bits, "crc_delimiter")
    assert level_string(bits[:data_end]) == stuffed
    assert level_string(bits[data_end:crc_end]) == fixed
    assert crc21([int(b) for b in stuffed + "1001"]) == 0x0C823A

    # 17 nominal bits (one stuff bit before BRS), BRS 134, 203 data bits,
    # CRC delimiter 46, ACK slot 160, ACK delimiter sample 128
    stim, line = prepare()
    packet, end = send(line, START, frame)
    assert packet.timestamp == START + 7248
    assert (packet.field, packet.aux) == (0x400000F0, 0x1211105B)
    stim.end(end + FRAME_GAP)
    assert_only(run(stim), LANE, [packet])


# every boundary from the shift point on moves, and the decoder recovers fully
# after enough recessive-to-dominant edges at up to SJW (16 ticks) each
@pytest.mark.parametrize("shift", [10, -10, 40, -24],
                         ids=["late_within_sjw", "early_within_sjw",
                              "late_beyond_sjw", "early_beyond_sjw"])
def test_can_resynchronization_in_frame(run, shift):
    stim, line = prepare()
    frame = CanFrame(0x2AA, dlc=2, data=b"\x5A\xA5")
    bits = line.frame(START, frame)
    shift_from = bits[3].start
    falling = [b.start for a, b in zip(bits, bits[1:]) if a.level == 1 and b.level == 0
               and b.start >= shift_from and b.kind != "ack"]
    assert len(falling) >= 3
    end = line.drive(bits, shift_from=shift_from, shift=shift)
    delimiter = bits[bit_index(bits, "ack_delimiter")]
    expected = [Packet(delimiter.sample + shift, LANE, CAN_DATA, field=0x2AA,
                       aux=frame.aux_value())]
    after, end = send(line, end + FRAME_GAP, CanFrame(0x100, dlc=1, data=b"\x01"))
    stim.end(end + FRAME_GAP)
    assert_only(run(stim), LANE, expected + [after])


# only the ACK slot edge moves, so the correction is exactly min(phase error, SJW)
@pytest.mark.parametrize("shift,correction", [(10, 10), (-10, -10), (40, 16), (-24, -16)],
                         ids=["late_within_sjw", "early_within_sjw",
                              "late_beyond_sjw", "early_beyond_sjw"])
def test_can_resynchronization_at_ack(run, shift, correction):
    stim, line = prepare()
    frame = CanFrame(0x345, dlc=1, data=b"\xC3")
    bits = line.frame(START, frame)
    ack = bits[bit_index(bits, "ack")]
    assert bits[bit_index(bits, "ack") - 1].level == 1
    end = line.drive(bits, shift_from=ack.start, shift=shift)
    delimiter = bits[bit_index(bits, "ack_delimiter")]
    expected = Packet(delimiter.sample + correction, LANE, CAN_DATA, field=0x345,
                      aux=frame.aux_value())
    stim.end(end + FRAME_GAP)
    assert_only(run(stim), LANE, [expected])


def test_can_stuff_error_in_identifier(run):
    # identifier 0x7C0 starts with five recessive bits, so bit 6 is a stuff bit
    stim, line = prepare()
    frame = CanFrame(0x7C0, dlc=1, data=b"\x00")
    bits = line.frame(START, frame)
    assert bits[6].kind == "stuff" and bits[6].level == 0
    bits[6].level = 1
    end = line.drive(bits, upto=7)
    expected = [error_packet(bits, 6, ERR_STUFF, 0x1F)]
    assert expected[0].field == 0x00070001
    after, end = send(line, end + FRAME_GAP, frame)
    stim.end(end + FRAME_GAP)
    result = run(stim)
    assert_only(result, LANE, expected + [after])
    assert_counters(result, {f"LANE_ERRORS[{LANE}]": 1})


def test_can_stuff_error_in_fd_data_phase(run):
    stim, line = prepare()
    frame = CanFrame(0x123, fd=True, brs=True, dlc=2, data=b"\x01\xF0")
    bits = line.frame(START, frame)
    index = [n for n, bit in enumerate(bits) if bit.kind == "stuff"][0]
    assert index == 26 and bits[index].phase == "d"
    bits[index].level ^= 1
    end = line.drive(bits, upto=index + 1)
    expected = [error_packet(bits, index, ERR_STUFF, 0x123)]
    stim.end(end + FRAME_GAP)
    assert_only(run(stim), LANE, expected)


@pytest.mark.parametrize("where", ["crc_delimiter", "ack_delimiter", "eof"])
def test_can_form_error(run, where):
    stim, line = prepare()
    frame = CanFrame(0x18F, dlc=2, data=b"\x12\x34")
    bits = line.frame(START, frame)
    index = bit_index(bits, where) + (2 if where == "eof" else 0)
    bits[index].level = 0
    end = line.drive(bits, upto=index + 1)
    expected = []
    if where == "eof":
        delimiter = bits[bit_index(bits, "ack_delimiter")]
        expected.append(Packet(delimiter.sample, LANE, CAN_DATA, field=0x18F,
                               aux=frame.aux_value()))
    expected.append(error_packet(bits, index, ERR_FORM, 0x18F))
    after, end = send(line, end + FRAME_GAP, frame)
    stim.end(end + FRAME_GAP)
    assert_only(run(stim), LANE, expected + [after])


@pytest.mark.parametrize("frame", [
    CanFrame(0x0A5, dlc=2, data=b"\x12\x34"),
    CanFrame(0x0ABCDE, extended=True, fd=True, brs=True, dlc=9, data=bytes(range(12))),
    CanFrame(0x0A5, fd=True, brs=True, dlc=12, data=bytes(range(24))),
], ids=["crc15", "crc17", "crc21"])
def test_can_crc_error(run, frame):
    stim, line = prepare()
    bits = line.frame(START, frame, crc_xor=1)
    end = line.drive(bits)
    index = bit_index(bits, "ack_delimiter")
    expected = [error_packet(bits, index, ERR_CRC, frame.field_value() & 0x1FFFFFFF)]
    stim.end(end + FRAME_GAP)
    assert_only(run(stim), LANE, expected)


def test_can_stuff_count_error(run):
    # the count 2 is sent as Gray 011 with the parity bit flipped
    stim, line = prepare()
    frame = CanFrame(0x123, fd=True, brs=True, dlc=2, data=b"\x01\xF0")
    bits = line.frame(START, frame, stuff_count_xor=0b0001)
    index = bit_index(bits, "count", 3)
    end = line.drive(bits, upto=index + 1)
    expected = [error_packet(bits, index, ERR_STUFF_COUNT, 0x123)]
    assert expected[0].field >> 16 == 45
    after, end = send(line, end + FRAME_GAP, frame)
    stim.end(end + FRAME_GAP)
    assert_only(run(stim), LANE, expected + [after])


def test_can_missing_ack(run):
    stim, line = prepare()
    frames = [CanFrame(0x111, dlc=1, data=b"\x22"),
              CanFrame(0x111, fd=True, brs=True, dlc=3, data=b"\x22\x33\x44")]
    expected = []
    start = START
    for frame in frames:
        packet, end = send(line, start, frame, ack=False)
        assert packet.aux & 0x40 == 0 and packet.error == 1
        expected.append(packet)
        start = end + FRAME_GAP
    stim.end(start)
    result = run(stim)
    assert_only(result, LANE, expected)
    assert_counters(result, {f"LANE_ERRORS[{LANE}]": 2, f"LANE_PACKETS[{LANE}]": 2})


def test_can_bus_integration(run):
    # a frame is ignored until 10 recessive bits have passed since the last
    # edge, both after the configuration write and after an error
    stim, line = prepare()
    frame = CanFrame(0x246, dlc=1, data=b"\x99")
    config_tick = max(tick for tick, _, text in stim.events if text.startswith("w"))
    too_early = line.frame(config_tick + 5 * 160, frame)
    end = line.drive(too_early)
    first, end = send(line, end + 12 * 160, frame)

    bits = line.frame(end + FRAME_GAP, CanFrame(0x7C0, dlc=1, data=b"\x00"))
    bits[6].level = 1
    end = line.drive(bits, upto=7)
    error = error_packet(bits, 6, ERR_STUFF, 0x1F)
    # the line is recessive from bit 1 on, so 6 of the 10 bits have passed
    ignored = line.frame(end + 3 * 160, frame)
    end = line.drive(ignored)
    second, end = send(line, end + 12 * 160, frame)
    stim.end(end + FRAME_GAP)
    assert_only(run(stim), LANE, [first, error, second])


def error_frame(line, start):
    # base frame 0x2A0 up to its RTR bit, then six dominant bits of error flag;
    # the fifth flag bit is the stuff slot after five dominant bits
    frame = CanFrame(0x2A0, dlc=1, data=b"\x3C")
    bits = line.frame(start, frame)
    rtr = bit_index(bits, "rtr")
    assert rtr == 13 and bits[12].kind == "stuff" and bits[rtr].level == 0
    flags = [CanBit(0, "flag") for _ in range(6)]
    can_place(flags, bits[rtr + 1].start, line.timing)
    sent = bits[:rtr + 1] + flags
    end = line.drive(sent)
    error = error_packet(sent, rtr + 5, ERR_STUFF, 0x2A0)
    assert error.field == 0x00130001
    return frame, end, error


# R ticks of recessive between the last error flag and the retransmission: 11
# bits, a later node's flag ending 8 or 16 ticks after the transmitter's bit
# boundary, and a transmitter 0.3% or 0.2% fast
@pytest.mark.parametrize("recessive", [1760, 1800, 1752, 1744, 1755, 1748],
                         ids=["r1760_11_bits", "r1800", "r1752_flag_8_late", "r1744_flag_16_late",
                              "r1755_fast_0p3", "r1748_fast_0p2"])
def test_can_frame_after_error_frame(run, recessive):
    stim, line = prepare()
    frame, end, error = error_frame(line, START)
    retry, end = send(line, end + recessive, frame)
    stim.end(end + FRAME_GAP)
    result = run(stim)
    assert_only(result, LANE, [error, retry])
    assert_counters(result, {f"LANE_ERRORS[{LANE}]": 1, f"LANE_PACKETS[{LANE}]": 2})


# idle from tick s + 10 x 160, with s the restart tick or the first recessive
# sample after the error flags; an SOF one tick earlier is not a frame
@pytest.mark.parametrize("offset", [-1, 0], ids=["one_tick_early", "at_idle_tick"])
@pytest.mark.parametrize("after", ["configuration", "error"])
def test_can_idle_tick(run, after, offset):
    stim, line = prepare()
    expected = []
    if after == "configuration":
        origin = max(tick for tick, _, text in stim.events if text.startswith("w"))
    else:
        _, origin, error = error_frame(line, START)
        expected.append(error)
    packet, end = send(line, origin + 10 * 160 + offset, CanFrame(0x246, dlc=1, data=b"\x99"))
    if offset == 0:
        expected.append(packet)
    later, end = send(line, end + FRAME_GAP, CanFrame(0x135, dlc=2, data=b"\x0F\xF0"))
    stim.end(end + FRAME_GAP)
    assert_only(run(stim), LANE, expected + [later])


def test_can_dominant_last_eof_bit(run):
    # receivers take the frame, the transmitter flags the last EOF bit and
    # sends the frame again after its delimiter and intermission
    stim, line = prepare()
    frame = CanFrame(0x3A1, dlc=2, data=b"\xC0\x01")
    bits = line.frame(START, frame)
    last = len(bits) - 1
    assert bits[last].kind == "eof"
    bits[last].level = 0
    flags = [CanBit(0, "flag") for _ in range(6)]
    can_place(flags, bits[last].start + 160, line.timing)
    end = line.drive(bits + flags)
    delimiter = bits[bit_index(bits, "ack_delimiter")]
    first = Packet(delimiter.sample, LANE, CAN_DATA, field=0x3A1, aux=frame.aux_value())
    error = error_packet(bits, last, ERR_FORM, 0x3A1)
    retry, end = send(line, end + 11 * 160 - 8, frame)
    stim.end(end + FRAME_GAP)
    assert_only(run(stim), LANE, [first, error, retry])
