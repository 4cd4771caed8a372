from dataclasses import dataclass, field as dataclass_field

import pytest

from expect import assert_counters, assert_merged, assert_only
from waveform import Line, Packet, TICKS_PER_US, configure_lane, new_stimulus

MODE_LIN = 5
LANE = 9
PIN = 27
START = 4000

(LIN_HEADER, LIN_FRAME, LIN_TAIL, LIN_NO_RESPONSE, LIN_BREAK, LIN_WAKE_UP, LIN_STRAY,
 LIN_SYNC_ERR, LIN_PARITY_ERR, LIN_CHECKSUM_ERR, LIN_CUT_SHORT, LIN_UNFINISHED,
 LIN_FRAMING_ERR) = range(13)
ERROR_TYPES = {LIN_STRAY, LIN_SYNC_ERR, LIN_PARITY_ERR, LIN_CHECKSUM_ERR, LIN_CUT_SHORT,
               LIN_UNFINISHED, LIN_FRAMING_ERR}

# bit periods in 1/256 ticks, the 1/64 figure shifted past the quarter steps
RATE_19200 = 533_333 << 2
RATE_2400 = 4_266_667 << 2
RATE_20000 = 512_000 << 2
RATE_1000 = 10_240_000 << 2
RATES = [pytest.param(RATE_19200, id="19200"), pytest.param(RATE_2400, id="2400")]

CLASSIC, ENHANCED = 0, 1 << 4
AUTO_BAUD = 1 << 0
INVERTED = 1 << 7
DEFAULT_THRESHOLD = 11

# ID    ID5..ID0  P0 = ID0^ID1^ID2^ID4  P1 = ~(ID1^ID3^ID4^ID5)  PID
# 0x00  000000    0^0^0^0 = 0           ~(0^0^0^0) = 1           0x80
# 0x01  000001    1^0^0^0 = 1           ~(0^0^0^0) = 1           0xC1
# 0x05  000101    1^0^1^0 = 0           ~(0^0^0^0) = 1           0x85
# 0x10  010000    0^0^0^1 = 1           ~(0^0^1^0) = 0           0x50
# 0x23  100011    1^1^0^0 = 0           ~(1^0^0^1) = 1           0xA3
# 0x3C  111100    0^0^1^1 = 0           ~(0^1^1^1) = 0           0x3C
# 0x3D  111101    1^0^1^1 = 1           ~(0^1^1^1) = 0           0x7D
# 0x3F  111111    1^1^1^1 = 0           ~(1^1^1^1) = 1           0xBF
PID = {0x00: 0x80, 0x01: 0xC1, 0x05: 0x85, 0x10: 0x50, 0x23: 0xA3, 0x3C: 0x3C,
       0x3D: 0x7D, 0x3F: 0xBF}


def sample(start, k, period):
    return start + ((256 * k + 128) * period) // 65536


def carry_sum(values):
    total = 0
    for value in values:
        total += value
        if total > 0xFF:
            total -= 0xFF
    return total


def parity_bits(ident):
    bit = [(ident >> index) & 1 for index in range(6)]
    p0 = bit[0] ^ bit[1] ^ bit[2] ^ bit[4]
    p1 = 1 - (bit[1] ^ bit[3] ^ bit[4] ^ bit[5])
    return ident | p0 << 6 | p1 << 7


def table_address(ident, lane=LANE):
    return 0x2000 + 64 * lane + ident


def count_reaches(starts, limit, period):
    # the lane samples every bit period in the phase of the last character
    # start, so the count is the number of samples since the first start; a
    # sample on the tick of the next start is not taken
    count = 0
    for index, start in enumerate(starts):
        following = starts[index + 1] if index + 1 < len(starts) else None
        k = 0
        while True:
            tick = sample(start, k, period)
            if following is not None and tick >= following:
                break
            count += 1
            if count == limit:
                assert following is None, "limit reached before the last character"
                return tick
            k += 1


def packet(tick, ptype, sequence=()):
    field = aux = 0
    for index, byte in enumerate(sequence[:8]):
        if index < 4:
            field |= byte << (8 * index)
        else:
            aux |= byte << (8 * (index - 4))
    return Packet(tick, LANE, ptype, field=field, aux=aux, error=int(ptype in ERROR_TYPES))


def record(tick, ptype, sequence):
    packets = [packet(tick, ptype, sequence)]
    if len(sequence) > 8:
        tail = 0
        for index, byte in enumerate(sequence[8:]):
            tail |= byte << (8 * index)
        packets.append(Packet(tick, LANE, LIN_TAIL, field=tail))
    return packets


@dataclass
class Sent:
    brk: int
    sync: int = None
    ident: int = None
    response: list = dataclass_field(default_factory=list)
    checksum: int = None
    end: int = 0

    def starts(self):
        ticks = [self.brk, self.sync, self.ident, *self.response, self.checksum]
        return [tick for tick in ticks if tick is not None]


class LinBus:
    def __init__(self, stim, period, inverted=False):
        self.period = period
        self.inverted = 1 if inverted else 0
        self.line = Line(stim, PIN)
        self.line.idle(1 ^ self.inverted)

    def set(self, tick, level):
        self.line.set(tick, level ^ self.inverted)

    def bits(self, count):
        return count * self.period // 256

    def pulse(self, start, length):
        self.set(start, 0)
        self.set(start + length, 1)
        return start + length

    def byte(self, start, value, stop=1):
        levels = [0] + [(value >> index) & 1 for index in range(8)] + [stop]
        for k, level in enumerate(levels):
            self.set(start + self.bits(k), level)
        self.set(start + self.bits(10), 1)
        return start + self.bits(10)

    def frame(self, start, pid=None, data=(), checksum=None, sync=0x55, space=1):
        sent = Sent(brk=start)
        self.pulse(start, self.bits(13))
        sent.sync = start + self.bits(14)
        tick = self.byte(sent.sync, sync)
        if pid is not None:
            sent.ident = tick
            tick = self.byte(tick, pid)
        if data or checksum is not None:
            tick += self.bits(space)
        for value in data:
            sent.response.append(tick)
            tick = self.byte(tick, value)
        if checksum is not None:
            sent.checksum = tick
            tick = self.byte(tick, checksum)
        sent.end = tick
        return sent

    def last(self):
        return self.line.last_tick


def prepare(period=RATE_19200, threshold=0, options=0, table=None, master=None):
    stim = new_stimulus()
    bus = LinBus(stim, master or period, inverted=options & INVERTED)
    configure_lane(stim, LANE, MODE_LIN, [PIN], timing0=period, timing1=threshold,
                   options=options)
    for ident, entry in (table or {}).items():
        stim.write(table_address(ident), entry)
    return stim, bus


def break_packet(sent, period, threshold=DEFAULT_THRESHOLD):
    return packet(sample(sent.brk, threshold - 1, period), LIN_BREAK)


def header_packet(sent, pid, period):
    return packet(sample(sent.ident, 9, period), LIN_HEADER, [pid])


def frame_packets(sent, pid, data, checksum, period, ptype=LIN_FRAME,
                  threshold=DEFAULT_THRESHOLD, break_period=None):
    return [break_packet(sent, break_period or period, threshold),
            header_packet(sent, pid, period),
            *record(sample(sent.checksum, 9, period), ptype, [pid, *data, checksum])]


def finish(run, stim, expected, last_tick, period):
    # the run goes on past the longest period-count limit to catch late outcomes
    stim.end(max([last_tick] + [p.timestamp for p in expected]) + 180 * period // 256)
    result = run(stim)
    assert_only(result, LANE, expected)
    assert_merged(result, expected)
    assert_counters(result, {f"LANE_PACKETS[{LANE}]": len(expected),
                             f"LANE_ERRORS[{LANE}]": sum(p.error for p in expected)})
    return result


# protected identifier

def test_lin_pid_table_matches_parity_equations():
    assert {ident: parity_bits(ident) for ident in PID} == PID


@pytest.mark.parametrize("ident", sorted(PID), ids=lambda ident: f"id{ident:02x}")
def test_lin_pid_parity_header_and_parity_error(run, ident):
    pid = PID[ident]
    stim, bus = prepare(table={ident: 1 | CLASSIC})
    expected = []

    # one response byte 5A, classic checksum ~5A = A5
    sent = bus.frame(START, pid, [0x5A], 0xA5)
    expected += frame_packets(sent, pid, [0x5A], 0xA5, RATE_19200)

    # P0 flipped, then P1 flipped, each with no response
    for flip in (0x40, 0x80):
        sent = bus.frame(sent.end + bus.bits(10), pid ^ flip)
        expected += [break_packet(sent, RATE_19200),
                     packet(sample(sent.ident, 9, RATE_19200), LIN_PARITY_ERR, [pid ^ flip])]

    sent = bus.frame(sent.end + bus.bits(10), pid, [0x5A], 0xA5)
    expected += frame_packets(sent, pid, [0x5A], 0xA5, RATE_19200)
    finish(run, stim, expected, bus.last(), RATE_19200)


# checksums

CHECKSUM_FRAMES = {
    # ID 0x01 (PID C1), data 4A
    #   classic   4A -> ~4A = B5
    #   enhanced  C1 + 4A = 10B -> 0B + 1 = 0C -> ~0C = F3
    "one_byte": (0x01, [0x4A], 0xB5, 0xF3),
    # ID 0x10 (PID 50), data 81 92
    #   classic   81 + 92 = 113 -> 13 + 1 = 14 -> ~14 = EB
    #   enhanced  50 + 81 = D1; D1 + 92 = 163 -> 63 + 1 = 64 -> ~64 = 9B
    "two_bytes": (0x10, [0x81, 0x92], 0xEB, 0x9B),
    # ID 0x23 (PID A3), data FF 80 90 A0 01 C0 EE 7F, four carries each
    #   classic   FF; +80 = 17F -> 80; +90 = 110 -> 11; +A0 = B1; +01 = B2;
    #             +C0 = 172 -> 73; +EE = 161 -> 62; +7F = E1 -> ~E1 = 1E
    #   enhanced  A3; +FF = 1A2 -> A3; +80 = 123 -> 24; +90 = B4; +A0 = 154 -> 55;
    #             +01 = 56; +C0 = 116 -> 17; +EE = 105 -> 06; +7F = 85 -> ~85 = 7A
    "eight_bytes": (0x23, [0xFF, 0x80, 0x90, 0xA0, 0x01, 0xC0, 0xEE, 0x7F], 0x1E, 0x7A),
}


def test_lin_checksum_table_matches_carry_sum():
    for ident, data, classic, enhanced in CHECKSUM_FRAMES.values():
        assert classic == 0xFF ^ carry_sum(data)
        assert enhanced == 0xFF ^ carry_sum([PID[ident], *data])


@pytest.mark.parametrize("kind", [CLASSIC, ENHANCED], ids=["classic", "enhanced"])
@pytest.mark.parametrize("name", sorted(CHECKSUM_FRAMES))
def test_lin_checksum_frame_and_checksum_error(run, name, kind):
    ident, data, classic, enhanced = CHECKSUM_FRAMES[name]
    pid = PID[ident]
    right, wrong = (classic, enhanced) if kind == CLASSIC else (enhanced, classic)
    stim, bus = prepare(table={ident: len(data) | kind})
    good = bus.frame(START, pid, data, right)
    bad = bus.frame(good.end + bus.bits(10), pid, data, wrong)
    expected = (frame_packets(good, pid, data, right, RATE_19200)
                + frame_packets(bad, pid, data, wrong, RATE_19200, LIN_CHECKSUM_ERR))
    finish(run, stim, expected, bus.last(), RATE_19200)


DIAGNOSTIC_FRAMES = {
    # ID 0x3C (PID 3C), data 10 02 10 01 FF FF FF FF
    #   classic   10 + 02 = 12; +10 = 22; +01 = 23; +FF = 122 -> 23, three times
    #             more -> 23 -> ~23 = DC
    #   enhanced  3C; +10 = 4C; +02 = 4E; +10 = 5E; +01 = 5F; +FF = 15E -> 5F,
    #             three times more -> 5F -> ~5F = A0
    "id60": (0x3C, [0x10, 0x02, 0x10, 0x01, 0xFF, 0xFF, 0xFF, 0xFF], 0xDC, 0xA0),
    # ID 0x3D (PID 7D), data 10 06 50 01 00 32 01 F4
    #   classic   10 + 06 = 16; +50 = 66; +01 = 67; +00 = 67; +32 = 99; +01 = 9A;
    #             +F4 = 18E -> 8F -> ~8F = 70
    #   enhanced  7D; +10 = 8D; +06 = 93; +50 = E3; +01 = E4; +00 = E4;
    #             +32 = 116 -> 17; +01 = 18; +F4 = 10C -> 0D -> ~0D = F2
    "id61": (0x3D, [0x10, 0x06, 0x50, 0x01, 0x00, 0x32, 0x01, 0xF4], 0x70, 0xF2),
}


def test_lin_diagnostic_table_matches_carry_sum():
    for ident, data, classic, enhanced in DIAGNOSTIC_FRAMES.values():
        assert classic == 0xFF ^ carry_sum(data)
        assert enhanced == 0xFF ^ carry_sum([PID[ident], *data])


# IDs 60 and 61 use the classic checksum although their entry asks for enhanced
@pytest.mark.parametrize("name", sorted(DIAGNOSTIC_FRAMES))
def test_lin_checksum_ids_60_61_always_classic(run, name):
    ident, data, classic, enhanced = DIAGNOSTIC_FRAMES[name]
    pid = PID[ident]
    stim, bus = prepare(table={ident: 8 | ENHANCED})
    good = bus.frame(START, pid, data, classic)
    bad = bus.frame(good.end + bus.bits(10), pid, data, enhanced)
    expected = (frame_packets(good, pid, data, classic, RATE_19200)
                + frame_packets(bad, pid, data, enhanced, RATE_19200, LIN_CHECKSUM_ERR))
    finish(run, stim, expected, bus.last(), RATE_19200)


def test_lin_field_aux_and_tail_layout(run):
    # ID 0x10, 4 bytes 11 22 33 44: 11 + 22 = 33; +33 = 66; +44 = AA -> ~AA = 55
    # ID 0x05, 7 bytes 01 to 07: 01 + 02 = 03; +03 = 06; +04 = 0A; +05 = 0F;
    #   +06 = 15; +07 = 1C -> ~1C = E3
    # ID 0x23, 8 bytes, classic checksum 1E as worked out above
    stim, bus = prepare(table={0x10: 4, 0x05: 7, 0x23: 8})
    four = bus.frame(START, 0x50, [0x11, 0x22, 0x33, 0x44], 0x55)
    seven = bus.frame(four.end + bus.bits(10), 0x85, range(1, 8), 0xE3)
    eight_data = CHECKSUM_FRAMES["eight_bytes"][1]
    eight = bus.frame(seven.end + bus.bits(10), 0xA3, eight_data, 0x1E)

    def at(sent):
        return sample(sent.checksum, 9, RATE_19200)

    records = [
        Packet(at(four), LANE, LIN_FRAME, field=0x33221150, aux=0x00005544),
        Packet(at(seven), LANE, LIN_FRAME, field=0x03020185, aux=0x07060504),
        Packet(at(seven), LANE, LIN_TAIL, field=0x000000E3, aux=0),
        Packet(at(eight), LANE, LIN_FRAME, field=0x9080FFA3, aux=0xEEC001A0),
        Packet(at(eight), LANE, LIN_TAIL, field=0x00001E7F, aux=0),
    ]
    stim.end(bus.last() + 180 * RATE_19200 // 256)
    result = run(stim)
    frames = [p for p in result.source(LANE) if p.ptype in (LIN_FRAME, LIN_TAIL)]
    assert frames == records


def test_lin_checksum_error_keeps_tail(run):
    # 8 bytes with the enhanced sum 7A where the entry asks for classic 1E
    ident, data, classic, enhanced = CHECKSUM_FRAMES["eight_bytes"]
    stim, bus = prepare(table={ident: 8})
    sent = bus.frame(START, 0xA3, data, enhanced)
    tick = sample(sent.checksum, 9, RATE_19200)
    expected = [break_packet(sent, RATE_19200), header_packet(sent, 0xA3, RATE_19200),
                Packet(tick, LANE, LIN_CHECKSUM_ERR, field=0x9080FFA3, aux=0xEEC001A0,
                       error=1),
                Packet(tick, LANE, LIN_TAIL, field=0x00007A7F, aux=0)]
    finish(run, stim, expected, bus.last(), RATE_19200)


# timestamps

def test_lin_sample_ticks_worked_by_hand():
    # 19.2 kb/s: P = 533,333 x 4 = 2,133,332, 8333.33 ticks
    #   k = 9:  floor(2432 x 2,133,332 / 65536) = floor(79,166.6) = 79,166
    #   k = 10: floor(2688 x 2,133,332 / 65536) = floor(87,499.9) = 87,499
    # 2,400 b/s: P = 4,266,667 x 4 = 17,066,668, 66,666.67 ticks
    #   k = 9:  floor(2432 x 17,066,668 / 65536) = floor(633,333.5) = 633,333
    #   k = 10: floor(2688 x 17,066,668 / 65536) = floor(700,000.0) = 700,000
    assert sample(0, 9, RATE_19200) == 79166
    assert sample(0, 10, RATE_19200) == 87499
    assert sample(0, 9, RATE_2400) == 633333
    assert sample(0, 10, RATE_2400) == 700000


@pytest.mark.parametrize("threshold,recognized", [(0, 11), (9, 11), (10, 10), (13, 13)],
                         ids=["threshold_default", "threshold_9", "threshold_10", "threshold_13"])
@pytest.mark.parametrize("period", RATES)
def test_lin_timestamps_break_header_frame(run, period, threshold, recognized):
    data, checksum = [0x81, 0x92], 0xEB
    stim, bus = prepare(period=period, threshold=threshold, table={0x10: 2})
    first = bus.frame(START, 0x50, data, checksum)
    second = bus.frame(first.end + bus.bits(4), 0x50, data, checksum)
    expected = []
    for sent in (first, second):
        expected += frame_packets(sent, 0x50, data, checksum, period, threshold=recognized)
    assert expected[0].timestamp == sample(START, recognized - 1, period)
    finish(run, stim, expected, bus.last(), period)


@pytest.mark.parametrize("period", RATES)
def test_lin_timestamps_limit_29_after_break(run, period):
    # break and nothing more: 29 samples from its falling edge, k = 0 to 28
    stim, bus = prepare(period=period, table={0x10: 2})
    brk = Sent(brk=START)
    bus.pulse(START, bus.bits(13))
    wake = count_reaches(brk.starts(), 29, period)
    assert wake == sample(START, 28, period)
    sent = bus.frame(START + bus.bits(40), 0x50, [0x81, 0x92], 0xEB)
    expected = [break_packet(brk, period), packet(wake, LIN_WAKE_UP)]
    expected += frame_packets(sent, 0x50, [0x81, 0x92], 0xEB, period)
    finish(run, stim, expected, bus.last(), period)


def test_lin_idle_sample_on_a_start_is_not_taken(run):
    # the sync byte starts on the tick of the break series' sample 15, which is
    # not taken: 15 samples of the break, then k = 0 to 32 of the sync
    stim, bus = prepare(table={0x10: 2})
    brk = Sent(brk=START)
    bus.pulse(START, bus.bits(13))
    sync = sample(START, 15, RATE_19200)
    bus.byte(sync, 0x55)
    limit = count_reaches([START, sync], 48, RATE_19200)
    assert limit == sample(sync, 32, RATE_19200)
    sent = bus.frame(limit + bus.bits(20), 0x50, [0x81, 0x92], 0xEB)
    expected = [break_packet(brk, RATE_19200), packet(limit, LIN_UNFINISHED, [0x55])]
    expected += frame_packets(sent, 0x50, [0x81, 0x92], 0xEB, RATE_19200)
    finish(run, stim, expected, bus.last(), RATE_19200)


def test_lin_false_start_after_break_waits_for_the_header(run):
    # a 4-tick glitch 2 periods after the break is a false start, and the lane
    # stays in the wait for the sync byte and identifier that its edge began:
    # 15 samples of the break, then k = 0 to 32 in the glitch's phase
    stim, bus = prepare(table={0x10: 2})
    brk = Sent(brk=START)
    bus.pulse(START, bus.bits(13))
    glitch = START + bus.bits(15)
    bus.pulse(glitch, 4)
    limit = count_reaches([START, glitch], 48, RATE_19200)
    assert limit == sample(glitch, 32, RATE_19200)
    sent = bus.frame(limit + bus.bits(20), 0x50, [0x81, 0x92], 0xEB)
    expected = [break_packet(brk, RATE_19200), packet(limit, LIN_UNFINISHED)]
    expected += frame_packets(sent, 0x50, [0x81, 0x92], 0xEB, RATE_19200)
    finish(run, stim, expected, bus.last(), RATE_19200)


# LIN 2.2A allows a header of 1.4 x 34 = 47.6 bit times, so a sync byte and
# identifier of 10 bits each may start 27.6 periods after the break, but the
# 28th sample comes at 27.5, so the limit is the 29th sample at 28.5
def test_lin_latest_legal_sync_start(run):
    stim, bus = prepare(table={0x10: 2})
    late = START + 276 * RATE_19200 // 2560
    assert sample(START, 27, RATE_19200) < late
    bus.pulse(START, bus.bits(13))
    ident = bus.byte(late, 0x55)
    checksum = bus.byte(bus.byte(bus.byte(ident, 0x50) + bus.bits(1), 0x81), 0x92)
    bus.byte(checksum, 0xEB)
    expected = [packet(sample(START, 10, RATE_19200), LIN_BREAK),
                packet(sample(ident, 9, RATE_19200), LIN_HEADER, [0x50]),
                packet(sample(checksum, 9, RATE_19200), LIN_FRAME, [0x50, 0x81, 0x92, 0xEB])]
    finish(run, stim, expected, bus.last(), RATE_19200)


@pytest.mark.parametrize("period", RATES)
def test_lin_timestamps_limit_48_header(run, period):
    # break and sync only: 14 samples of the break, then k = 0 to 33 of the sync
    stim, bus = prepare(period=period, table={0x10: 2})
    head = bus.frame(START)
    limit = count_reaches(head.starts(), 48, period)
    assert limit == sample(head.sync, 33, period)
    sent = bus.frame(limit + bus.bits(20), 0x50, [0x81, 0x92], 0xEB)
    expected = [break_packet(head, period), packet(limit, LIN_UNFINISHED, [0x55])]
    expected += frame_packets(sent, 0x50, [0x81, 0x92], 0xEB, period)
    finish(run, stim, expected, bus.last(), period)


# ceil(1.4 x (34 + 10 (N + 1))) for N = 1, 4 and 8: 75.6 -> 76, 117.6 -> 118, 173.6 -> 174
@pytest.mark.parametrize("ident,length,limit", [(0x01, 1, 76), (0x10, 4, 118), (0x3D, 8, 174)],
                         ids=["n1", "n4", "n8"])
@pytest.mark.parametrize("period", RATES)
def test_lin_timestamps_response_limit(run, period, ident, length, limit):
    # 24 samples of break and sync, the rest in the identifier's phase
    pid = PID[ident]
    stim, bus = prepare(period=period, table={ident: length})
    head = bus.frame(START, pid)
    timeout = count_reaches(head.starts(), limit, period)
    assert timeout == sample(head.ident, limit - 25, period)
    expected = [break_packet(head, period), header_packet(head, pid, period),
                packet(timeout, LIN_NO_RESPONSE, [pid])]
    finish(run, stim, expected, bus.last(), period)


# L2: outcomes without a completing byte

@pytest.mark.parametrize("period", RATES)
def test_lin_l2_response_left_unfinished(run, period):
    # 2 of 4 bytes, then idle; 14 + 10 + 11 + 10 = 45 samples reach the second
    # byte, whose phase gives the other 73, k = 0 to 72
    stim, bus = prepare(period=period, table={0x10: 4})
    sent = bus.frame(START, 0x50, [0x11, 0x22])
    timeout = count_reaches(sent.starts(), 118, period)
    assert timeout == sample(sent.response[1], 72, period)
    expected = [break_packet(sent, period), header_packet(sent, 0x50, period),
                packet(timeout, LIN_UNFINISHED, [0x50, 0x11, 0x22])]
    result = finish(run, stim, expected, bus.last(), period)
    assert_counters(result, {f"LANE_ERRORS[{LANE}]": 1})


def test_lin_l2_break_cuts_response_short(run):
    stim, bus = prepare(table={0x10: 4})
    cut = bus.frame(START, 0x50, [0x11, 0x22])
    sent = bus.frame(cut.end + bus.bits(3), 0x50, [0x11, 0x22, 0x33, 0x44], 0x55)
    recognized = sample(sent.brk, 10, RATE_19200)
    expected = [break_packet(cut, RATE_19200), header_packet(cut, 0x50, RATE_19200),
                packet(recognized, LIN_CUT_SHORT, [0x50, 0x11, 0x22])]
    expected += frame_packets(sent, 0x50, [0x11, 0x22, 0x33, 0x44], 0x55, RATE_19200)
    assert expected[3].timestamp == recognized
    finish(run, stim, expected, bus.last(), RATE_19200)


def test_lin_l2_break_cuts_header_short(run):
    stim, bus = prepare(table={0x10: 4})
    cut = bus.frame(START)
    sent = bus.frame(cut.end + bus.bits(3), 0x50, [0x11, 0x22, 0x33, 0x44], 0x55)
    expected = [break_packet(cut, RATE_19200),
                packet(sample(sent.brk, 10, RATE_19200), LIN_CUT_SHORT, [0x55])]
    expected += frame_packets(sent, 0x50, [0x11, 0x22, 0x33, 0x44], 0x55, RATE_19200)
    finish(run, stim, expected, bus.last(), RATE_19200)


def test_lin_l2_break_before_checksum_of_eight_bytes(run):
    # 9 bytes received, so the record takes a tail with data byte 7
    ident, data, classic, _ = CHECKSUM_FRAMES["eight_bytes"]
    stim, bus = prepare(table={ident: 8})
    cut = bus.frame(START, 0xA3, data)
    sent = bus.frame(cut.end + bus.bits(3), 0xA3, data, classic)
    recognized = sample(sent.brk, 10, RATE_19200)
    expected = [break_packet(cut, RATE_19200), header_packet(cut, 0xA3, RATE_19200),
                Packet(recognized, LANE, LIN_CUT_SHORT, field=0x9080FFA3, aux=0xEEC001A0,
                       error=1),
                Packet(recognized, LANE, LIN_TAIL, field=0x7F, aux=0)]
    expected += frame_packets(sent, 0xA3, data, classic, RATE_19200)
    finish(run, stim, expected, bus.last(), RATE_19200)


def test_lin_l2_eight_bytes_left_unfinished(run):
    # 14 + 10 + 11 + 7 x 10 = 105 samples reach data byte 7, k = 0 to 68 of it
    ident, data, _, _ = CHECKSUM_FRAMES["eight_bytes"]
    stim, bus = prepare(table={ident: 8})
    sent = bus.frame(START, 0xA3, data)
    timeout = count_reaches(sent.starts(), 174, RATE_19200)
    assert timeout == sample(sent.response[7], 68, RATE_19200)
    expected = [break_packet(sent, RATE_19200), header_packet(sent, 0xA3, RATE_19200),
                Packet(timeout, LANE, LIN_UNFINISHED, field=0x9080FFA3, aux=0xEEC001A0,
                       error=1),
                Packet(timeout, LANE, LIN_TAIL, field=0x7F, aux=0)]
    finish(run, stim, expected, bus.last(), RATE_19200)


# L3: legal silent slots

def test_lin_l3_no_response_before_next_break(run):
    # event-triggered ID 0x10 unanswered, then answered, then ID 61 unanswered
    stim, bus = prepare(table={0x10: 4, 0x3D: 8})
    silent = bus.frame(START, 0x50)
    answered = bus.frame(silent.end + bus.bits(20), 0x50, [0x11, 0x22, 0x33, 0x44], 0x55)
    slave = bus.frame(answered.end + bus.bits(10), 0x7D)
    last = bus.frame(slave.end + bus.bits(20), 0x50, [0x11, 0x22, 0x33, 0x44], 0x55)

    expected = [break_packet(silent, RATE_19200), header_packet(silent, 0x50, RATE_19200),
                packet(sample(answered.brk, 10, RATE_19200), LIN_NO_RESPONSE, [0x50])]
    expected += frame_packets(answered, 0x50, [0x11, 0x22, 0x33, 0x44], 0x55, RATE_19200)
    expected += [break_packet(slave, RATE_19200), header_packet(slave, 0x7D, RATE_19200),
                 packet(sample(last.brk, 10, RATE_19200), LIN_NO_RESPONSE, [0x7D])]
    expected += frame_packets(last, 0x50, [0x11, 0x22, 0x33, 0x44], 0x55, RATE_19200)
    result = finish(run, stim, expected, bus.last(), RATE_19200)
    assert_counters(result, {f"LANE_ERRORS[{LANE}]": 0})


@pytest.mark.parametrize("period", RATES)
def test_lin_l3_no_response_at_timeout(run, period):
    stim, bus = prepare(period=period, table={0x10: 4})
    silent = bus.frame(START, 0x50)
    timeout = count_reaches(silent.starts(), 118, period)
    sent = bus.frame(timeout + bus.bits(10), 0x50, [0x11, 0x22, 0x33, 0x44], 0x55)
    expected = [break_packet(silent, period), header_packet(silent, 0x50, period),
                packet(timeout, LIN_NO_RESPONSE, [0x50])]
    expected += frame_packets(sent, 0x50, [0x11, 0x22, 0x33, 0x44], 0x55, period)
    result = finish(run, stim, expected, bus.last(), period)
    assert_counters(result, {f"LANE_ERRORS[{LANE}]": 0})


# L4: wake-up pulses

@pytest.mark.parametrize("period,width,is_break", [
    (RATE_19200, 250, False), (RATE_19200, 5000, True),
    (RATE_2400, 250, False), (RATE_2400, 5000, True)],
    ids=["19200_250us", "19200_5ms", "2400_250us", "2400_5ms"])
def test_lin_l4_wake_up_then_frame(run, period, width, is_break):
    # 250 us is 4.8 periods at 19.2 kb/s and 0.6 at 2,400 b/s, so a pulse with
    # a valid start bit; 5 ms is 96 and 12 periods, both past sample 10
    length = width * TICKS_PER_US
    assert sample(START, 0, period) < START + length
    assert (sample(START, 10, period) < START + length) == is_break
    stim, bus = prepare(period=period, table={0x10: 4})
    end = bus.pulse(START, length)
    expected = [packet(sample(START, 10, period), LIN_BREAK)] if is_break else []
    expected.append(packet(count_reaches([START], 29, period), LIN_WAKE_UP))
    sent = bus.frame(max(START + bus.bits(40), end + bus.bits(20)), 0x50,
                     [0x11, 0x22, 0x33, 0x44], 0x55)
    expected += frame_packets(sent, 0x50, [0x11, 0x22, 0x33, 0x44], 0x55, period)
    finish(run, stim, expected, bus.last(), period)


def test_lin_pulse_followed_within_28_periods_is_stray(run):
    # 250 us at 19.2 kb/s samples as F0: data samples k = 1 to 4 fall in the
    # pulse and k = 5 to 8 after it; the break 10 periods later follows it
    stim, bus = prepare(table={0x10: 4})
    bus.pulse(START, 250 * TICKS_PER_US)
    sent = bus.frame(START + bus.bits(10), 0x50, [0x11, 0x22, 0x33, 0x44], 0x55)
    expected = [packet(sent.brk, LIN_STRAY, [0xF0])]
    expected += frame_packets(sent, 0x50, [0x11, 0x22, 0x33, 0x44], 0x55, RATE_19200)
    finish(run, stim, expected, bus.last(), RATE_19200)


def test_lin_length_zero_header_is_whole_frame(run):
    # no outcome follows the header of an ID whose entry is 0, even past 62 periods
    stim, bus = prepare(table={0x10: 2})
    header = bus.frame(START, 0xBF)
    sent = bus.frame(header.end + bus.bits(80), 0x50, [0x81, 0x92], 0xEB)
    expected = [break_packet(header, RATE_19200), header_packet(header, 0xBF, RATE_19200)]
    expected += frame_packets(sent, 0x50, [0x81, 0x92], 0xEB, RATE_19200)
    finish(run, stim, expected, bus.last(), RATE_19200)


def test_lin_framing_error_in_identifier(run):
    stim, bus = prepare(table={0x10: 2})
    sent = bus.frame(START)
    bus.byte(sent.end, 0x50, stop=0)
    after = bus.frame(sent.end + bus.bits(40), 0x50, [0x81, 0x92], 0xEB)
    expected = [break_packet(sent, RATE_19200),
                packet(sample(sent.end, 9, RATE_19200), LIN_FRAMING_ERR, [0x50])]
    expected += frame_packets(after, 0x50, [0x81, 0x92], 0xEB, RATE_19200)
    finish(run, stim, expected, bus.last(), RATE_19200)


def test_lin_framing_error_in_response(run):
    stim, bus = prepare(table={0x10: 2})
    sent = bus.frame(START, 0x50)
    first = sent.end + bus.bits(1)
    bus.byte(first, 0x81, stop=0)
    after = bus.frame(first + bus.bits(40), 0x50, [0x81, 0x92], 0xEB)
    expected = [break_packet(sent, RATE_19200), header_packet(sent, 0x50, RATE_19200),
                packet(sample(first, 9, RATE_19200), LIN_FRAMING_ERR, [0x50, 0x81])]
    expected += frame_packets(after, 0x50, [0x81, 0x92], 0xEB, RATE_19200)
    finish(run, stim, expected, bus.last(), RATE_19200)


def test_lin_framing_error_on_short_break_candidate(run):
    # a 00 byte whose dominant stop bit lasts to 10.3 periods, under a
    # threshold of 13: known to be no break at its first sample of 1, k = 10
    stim, bus = prepare(threshold=13, table={0x10: 2})
    sent = bus.frame(START, 0x50)
    first = sent.end + bus.bits(1)
    bus.pulse(first, bus.bits(10) + bus.bits(3) // 10)
    after = bus.frame(first + bus.bits(40), 0x50, [0x81, 0x92], 0xEB)
    expected = [break_packet(sent, RATE_19200, 13), header_packet(sent, 0x50, RATE_19200),
                packet(sample(first, 10, RATE_19200), LIN_FRAMING_ERR, [0x50, 0x00])]
    expected += frame_packets(after, 0x50, [0x81, 0x92], 0xEB, RATE_19200, threshold=13)
    finish(run, stim, expected, bus.last(), RATE_19200)


def test_lin_inverted_line(run):
    stim, bus = prepare(options=INVERTED, table={0x10: 2})
    first = bus.frame(START, 0x50, [0x81, 0x92], 0xEB)
    second = bus.frame(first.end + bus.bits(10), 0x50, [0x81, 0x92], 0xEB)
    expected = frame_packets(first, 0x50, [0x81, 0x92], 0xEB, RATE_19200)
    expected += frame_packets(second, 0x50, [0x81, 0x92], 0xEB, RATE_19200)
    finish(run, stim, expected, bus.last(), RATE_19200)


# L6: table writes

def test_lin_l6_table_write_mid_frame_applies_to_next_frame(run):
    # 50 + 11 = 61; +22 = 83; +33 = B6; +44 = FA -> ~FA = 05 (enhanced, 4 bytes)
    four = [0x11, 0x22, 0x33, 0x44]
    stim, bus = prepare(table={0x10: 2 | CLASSIC})
    first = bus.frame(START, 0x50, [0x81, 0x92], 0xEB)
    header = sample(first.ident, 9, RATE_19200)
    stim.write(table_address(0x10), 4 | ENHANCED, tick=header + 160)
    assert header + 160 < first.checksum
    second = bus.frame(first.end + bus.bits(10), 0x50, four, 0x05)

    # a write during the sync byte comes before the entry is read
    third = bus.frame(second.end + bus.bits(10), 0x50, [0x81, 0x92], 0xEB)
    stim.write(table_address(0x10), 2 | CLASSIC, tick=third.sync + bus.bits(5))

    expected = frame_packets(first, 0x50, [0x81, 0x92], 0xEB, RATE_19200)
    expected += frame_packets(second, 0x50, four, 0x05, RATE_19200)
    expected += frame_packets(third, 0x50, [0x81, 0x92], 0xEB, RATE_19200)
    finish(run, stim, expected, bus.last(), RATE_19200)


# L7: bad sync byte
#
# 54 is sent as start 0, data 0 0 1 0 1 0 1 0, stop 1, so its falling edges
# are at bits 0, 4, 6 and 8: I1 = 4 periods, I2 = 2, and 2 > 4 / 4 even at the
# widest tolerance

def check_bad_sync(result, head, good):
    packets = result.source(LANE)
    assert packets[:len(head)] == head
    assert packets[-len(good):] == good
    between = packets[len(head):-len(good)]
    assert {p.ptype for p in between} <= {LIN_STRAY, LIN_WAKE_UP}


def send_bad_sync(options):
    data = [0x11, 0x22, 0x33, 0x44]
    stim, bus = prepare(options=options, table={0x10: 4})
    bad = bus.frame(START, 0x50, data, 0x55, sync=0x54)
    good = bus.frame(bad.end + bus.bits(40), 0x50, data, 0x55)
    return stim, bus, bad, good, data


def measured_period(sent, bus):
    edges = (sent.sync, sent.sync + bus.bits(8))
    return 64 * (edges[1] // 2 - edges[0] // 2)


def test_lin_l7_sync_0x54_with_auto_baud(run):
    stim, bus, bad, good, data = send_bad_sync(AUTO_BAUD)
    closing_edge = bad.sync + bus.bits(6)
    head = [break_packet(bad, RATE_19200), packet(closing_edge, LIN_SYNC_ERR, [0])]
    period = measured_period(good, bus)
    tail = frame_packets(good, 0x50, data, 0x55, period, break_period=RATE_19200)
    stim.end(bus.last() + 180 * RATE_19200 // 256)
    check_bad_sync(run(stim), head, tail)


def test_lin_l7_sync_0x54_without_auto_baud(run):
    stim, bus, bad, good, data = send_bad_sync(0)
    head = [break_packet(bad, RATE_19200),
            packet(sample(bad.sync, 9, RATE_19200), LIN_SYNC_ERR, [0x54])]
    tail = frame_packets(good, 0x50, data, 0x55, RATE_19200)
    stim.end(bus.last() + 180 * RATE_19200 // 256)
    check_bad_sync(run(stim), head, tail)


def test_lin_l7_sync_character_ends_as_a_pulse(run):
    # the edge of bit 6 closes the bad interval and starts nothing; the character
    # that the start bit began ends at its stop bit outside a frame, and no edge
    # follows within 29 periods of the start bit
    stim, bus = prepare(options=AUTO_BAUD, table={0x10: 4})
    bad = bus.frame(START, sync=0x54)
    closing_edge = bad.sync + bus.bits(6)
    good = bus.frame(bad.end + bus.bits(40), 0x50, [0x11, 0x22, 0x33, 0x44], 0x55)
    expected = [break_packet(bad, RATE_19200),
                packet(closing_edge, LIN_SYNC_ERR, [0]),
                packet(sample(bad.sync, 28, RATE_19200), LIN_WAKE_UP)]
    expected += frame_packets(good, 0x50, [0x11, 0x22, 0x33, 0x44], 0x55,
                              measured_period(good, bus), break_period=RATE_19200)
    finish(run, stim, expected, bus.last(), RATE_19200)


def test_lin_l7_break_at_closing_edge_is_hidden(run):
    # the master gives up after data bit 1 and starts a new break 3 periods
    # after the edge of bit 2: I1 = 2 and I2 = 3 periods, out by 1 > 2 / 4.
    # The closing edge starts nothing, so the break falls inside the character
    # that the start bit began. That character reads 1, 0, 1, 1, 0, 0, 0, 0
    # (0x0D) with a dominant stop bit and ends outside a frame, and with no
    # falling edge within 29 periods of the start bit it is a wake-up. The next
    # frame is decoded again.
    stim, bus = prepare(options=AUTO_BAUD, table={0x10: 4})
    brk = Sent(brk=START)
    sync = START + bus.bits(14)
    bus.pulse(START, bus.bits(13))
    bus.pulse(sync, bus.bits(1))
    bus.pulse(sync + bus.bits(2), bus.bits(1))
    restart = sync + bus.bits(5)
    bus.pulse(restart, bus.bits(13))
    good = bus.frame(restart + bus.bits(40), 0x50, [0x11, 0x22, 0x33, 0x44], 0x55)
    expected = [break_packet(brk, RATE_19200), packet(restart, LIN_SYNC_ERR, [0]),
                packet(sample(sync, 28, RATE_19200), LIN_WAKE_UP)]
    expected += frame_packets(good, 0x50, [0x11, 0x22, 0x33, 0x44], 0x55,
                              measured_period(good, bus), break_period=RATE_19200)
    finish(run, stim, expected, bus.last(), RATE_19200)


# auto-baud

def test_lin_auto_baud_master_two_percent_fast(run):
    # 19,584 b/s is 8169.9 ticks a bit; the master runs at 8170 ticks, so the
    # sync byte's edges E1 and E5 are 65,360 ticks or 32,680 cycles apart and
    # P = 64 x 32,680 = 2,091,520 (8170 ticks) against 2,133,332 configured
    master = 8170 * 256
    data = [0x11, 0x22, 0x33, 0x44]
    stim, bus = prepare(options=AUTO_BAUD | 3 << 1, table={0x10: 4}, master=master)
    first = bus.frame(START, 0x50, data, 0x55)
    second = bus.frame(first.end + bus.bits(10), 0x50, data, 0x55)
    period = measured_period(first, bus)
    assert period == 2_091_520 == measured_period(second, bus)
    assert sample(first.checksum, 9, period) != sample(first.checksum, 9, RATE_19200)

    # the first break is timed at the configured period, the second at the measured
    expected = frame_packets(first, 0x50, data, 0x55, period, break_period=RATE_19200)
    expected += frame_packets(second, 0x50, data, 0x55, period)
    finish(run, stim, expected, bus.last(), period)


def test_lin_auto_baud_count_moves_to_the_measured_period(run):
    # a master at 8000 ticks a bit against 8333.3 configured, with a break and
    # a sync byte only. The sync byte's series starts at the configured period,
    # and from a sample in the third cycle after E5 on it steps by the measured
    # one, in 1/512 ticks with the fraction kept: 13 samples of the break in
    # 14 master bits, then k = 0 to 34 of the sync byte's series.
    master = 8000 * 256
    stim, bus = prepare(options=AUTO_BAUD, table={0x10: 2}, master=master)
    head = bus.frame(START)
    e5 = head.sync + bus.bits(8)
    measured = measured_period(head, bus)
    assert measured == master
    count = sum(1 for k in range(20) if sample(START, k, RATE_19200) < head.sync)
    assert count == 13
    position, period = RATE_19200, RATE_19200
    while True:
        tick = head.sync + (position >> 9)
        count += 1
        if count == 48:
            break
        if tick // 2 >= e5 // 2 + 3:
            period = measured
        position += 2 * period
    assert tick < sample(head.sync, 34, RATE_19200) - bus.bits(1) / 2
    sent = bus.frame(tick + bus.bits(20), 0x50, [0x81, 0x92], 0xEB)
    expected = [break_packet(head, RATE_19200), packet(tick, LIN_UNFINISHED)]
    expected += frame_packets(sent, 0x50, [0x81, 0x92], 0xEB, measured, break_period=measured)
    finish(run, stim, expected, bus.last(), RATE_19200)


# L1: the slow and fast ends of the range, with the period set or measured
@pytest.mark.parametrize("options", [0, AUTO_BAUD], ids=["set", "auto_baud"])
@pytest.mark.parametrize("period", [RATE_1000, RATE_2400, RATE_20000],
                         ids=["1000", "2400", "20000"])
def test_lin_l1_rates(run, period, options):
    data = [0x11, 0x22, 0x33, 0x44]
    stim, bus = prepare(period=period, options=options, table={0x10: 4})
    first = bus.frame(START, 0x50, data, 0x55)
    second = bus.frame(first.end + bus.bits(10), 0x50, data, 0x55)
    if options & AUTO_BAUD:
        periods = [measured_period(first, bus), measured_period(second, bus)]
        breaks = [period, periods[0]]
    else:
        periods = breaks = [period, period]
    expected = []
    for sent, used, brk in zip((first, second), periods, breaks):
        expected += frame_packets(sent, 0x50, data, 0x55, used, break_period=brk)
    finish(run, stim, expected, bus.last(), period)


# lanes without LIN

def test_lin_mode_on_a_lane_without_lin(run):
    stim, bus = prepare(table={0x10: 2})
    for lane in (0, 6, 7, 12, 15):
        stim.write(table_address(0x10, lane), 2)
        configure_lane(stim, lane, MODE_LIN, [PIN], timing0=RATE_19200)
    sent = bus.frame(START, 0x50, [0x81, 0x92], 0xEB)
    expected = frame_packets(sent, 0x50, [0x81, 0x92], 0xEB, RATE_19200)
    result = finish(run, stim, expected, bus.last(), RATE_19200)
    assert_counters(result, {f"LANE_PACKETS[{lane}]": 0 for lane in (0, 6, 7, 12, 15)})
