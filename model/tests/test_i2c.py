import pytest

from expect import assert_counters, assert_only
from waveform import I2cBus, MODE_I2C, Packet, configure_lane, new_stimulus

LANE = 6
SCL, SDA = 24, 25
START = 4000

I2C_ADDR7, I2C_ADDR10, I2C_DATA, I2C_STOP, I2C_HS_CODE, I2C_BUS_ERR = range(6)


def prepare(glitch_filter=0, quarter=40):
    stim = new_stimulus()
    bus = I2cBus(stim, SCL, SDA, quarter)
    configure_lane(stim, LANE, MODE_I2C, [SCL, SDA], options=glitch_filter)
    return stim, bus


def packet(tick, ptype, field, index, error=0):
    return Packet(tick, LANE, ptype, field=field, aux=index, error=error)


def addr7(address, read=False, nack=0, repeated=False):
    return address | (int(read) << 7) | (nack << 8) | (int(repeated) << 9)


def test_i2c_7bit_write(run):
    stim, bus = prepare()
    bus.start(START)
    expected = [packet(bus.byte(0x50 << 1), I2C_ADDR7, addr7(0x50), 0)]
    expected.append(packet(bus.byte(0x12), I2C_DATA, 0x12, 1))
    expected.append(packet(bus.byte(0x34), I2C_DATA, 0x34, 2))
    expected.append(packet(bus.stop(), I2C_STOP, 0, 3))
    stim.end(bus.sda.last_tick + 1000)
    result = run(stim)
    assert_only(result, LANE, expected)
    assert_counters(result, {f"LANE_ERRORS[{LANE}]": 0})


def test_i2c_7bit_read_with_nack(run):
    stim, bus = prepare()
    bus.start(START)
    expected = [packet(bus.byte(0x50 << 1 | 1), I2C_ADDR7, addr7(0x50, read=True), 0)]
    expected.append(packet(bus.byte(0x5A), I2C_DATA, 0x5A, 1))
    expected.append(packet(bus.byte(0xC3, nack=1), I2C_DATA, 0xC3 | 1 << 8, 2))
    expected.append(packet(bus.stop(), I2C_STOP, 0, 3))
    stim.end(bus.sda.last_tick + 1000)
    assert_only(run(stim), LANE, expected)


def test_i2c_address_nack(run):
    stim, bus = prepare()
    bus.start(START)
    expected = [packet(bus.byte(0x3C << 1, nack=1), I2C_ADDR7, addr7(0x3C, nack=1), 0)]
    expected.append(packet(bus.stop(), I2C_STOP, 0, 1))
    stim.end(bus.sda.last_tick + 1000)
    assert_only(run(stim), LANE, expected)


def test_i2c_repeated_start(run):
    stim, bus = prepare()
    bus.start(START)
    expected = [packet(bus.byte(0xA0), I2C_ADDR7, addr7(0x50), 0)]
    expected.append(packet(bus.byte(0x10), I2C_DATA, 0x10, 1))
    bus.start()
    expected.append(packet(bus.byte(0xA1), I2C_ADDR7,
                           addr7(0x50, read=True, repeated=True), 0))
    expected.append(packet(bus.byte(0x77, nack=1), I2C_DATA, 0x77 | 1 << 8, 1))
    expected.append(packet(bus.stop(), I2C_STOP, 0, 2))
    stim.end(bus.sda.last_tick + 1000)
    assert_only(run(stim), LANE, expected)


def test_i2c_10bit_write(run):
    # address 0x2B5: first byte 11110 10 0, second byte 0xB5
    stim, bus = prepare()
    bus.start(START)
    bus.byte(0xF4)
    expected = [packet(bus.byte(0xB5), I2C_ADDR10, 0x2B5, 1)]
    expected.append(packet(bus.byte(0x99), I2C_DATA, 0x99, 2))
    expected.append(packet(bus.stop(), I2C_STOP, 0, 3))
    stim.end(bus.sda.last_tick + 1000)
    assert_only(run(stim), LANE, expected)


def test_i2c_10bit_read(run):
    stim, bus = prepare()
    bus.start(START)
    bus.byte(0xF4)
    expected = [packet(bus.byte(0xB5), I2C_ADDR10, 0x2B5, 1)]
    bus.start()
    expected.append(packet(bus.byte(0xF5), I2C_ADDR10, 0x2B5 | 1 << 10 | 1 << 12, 0))
    expected.append(packet(bus.byte(0x42, nack=1), I2C_DATA, 0x42 | 1 << 8, 1))
    expected.append(packet(bus.stop(), I2C_STOP, 0, 2))
    stim.end(bus.sda.last_tick + 1000)
    assert_only(run(stim), LANE, expected)


def test_i2c_hs_mode(run):
    # master code 001 at 1 MHz, then 3.33 MHz after the repeated start
    stim, bus = prepare(glitch_filter=2)
    bus.start(START)
    expected = [packet(bus.byte(0x09, nack=1), I2C_HS_CODE, 0x1 | 1 << 8, 0)]
    bus.set_quarter(12)
    bus.start()
    expected.append(packet(bus.byte(0xA0), I2C_ADDR7, addr7(0x50, repeated=True), 0))
    expected.append(packet(bus.byte(0xEE), I2C_DATA, 0xEE, 1))
    expected.append(packet(bus.byte(0x01, nack=1), I2C_DATA, 0x01 | 1 << 8, 2))
    expected.append(packet(bus.stop(), I2C_STOP, 0, 3))
    stim.end(bus.sda.last_tick + 1000)
    assert_only(run(stim), LANE, expected)


# a bit counts once its SCL high phase ends without a START or STOP, so the
# rising edge that belongs to the START or STOP itself is no bit
@pytest.mark.parametrize("bits,is_stop", [(3, True), (5, False), (1, True)],
                         ids=["stop_after_3", "start_after_5", "stop_after_1"])
def test_i2c_bus_error(run, bits, is_stop):
    stim, bus = prepare()
    bus.start(START)
    expected = [packet(bus.byte(0xA0), I2C_ADDR7, addr7(0x50), 0)]
    for index in range(bits):
        bus.bit(index & 1)
    if is_stop:
        tick = bus.stop()
        expected.append(packet(tick, I2C_BUS_ERR, bits | 1 << 4, 1, error=1))
    else:
        tick = bus.start()
        expected.append(packet(tick, I2C_BUS_ERR, bits, 1, error=1))
        expected.append(packet(bus.byte(0xA1), I2C_ADDR7,
                               addr7(0x50, read=True, repeated=True), 0))
        expected.append(packet(bus.stop(), I2C_STOP, 0, 1))

    # the next transaction decodes normally
    bus.start(bus.sda.last_tick + 400)
    expected.append(packet(bus.byte(0x90), I2C_ADDR7, addr7(0x48), 0))
    expected.append(packet(bus.stop(), I2C_STOP, 0, 1))
    stim.end(bus.sda.last_tick + 1000)
    result = run(stim)
    assert_only(result, LANE, expected)
    assert_counters(result, {f"LANE_ERRORS[{LANE}]": 1})


def glitched_bit(bus, level, line, offset, width=4):
    q = bus.quarter
    c = bus.cursor
    bus.sda.set(c + q, level)
    bus.scl.set(c + 2 * q, 1)
    line.set(c + 2 * q + offset, 1 - line.level)
    line.set(c + 2 * q + offset + width, 1 - line.level)
    bus.scl.set(c + 4 * q, 0)
    bus.cursor = c + 4 * q


def test_i2c_glitch_filter(run):
    # filter n = 4 needs five equal samples, and every glitch below lasts four
    stim, bus = prepare(glitch_filter=4)
    bus.start(START)
    expected = [packet(bus.byte(0xA0), I2C_ADDR7, addr7(0x50), 0)]

    # data byte 0b10101101, the first two bits with glitches in the high phase
    glitched_bit(bus, 1, bus.sda, 10)
    glitched_bit(bus, 0, bus.scl, 20)

    # SCL spike in a low phase
    tick = bus.cursor + 4
    bus.scl.set(tick, 1)
    bus.scl.set(tick + 4, 0)

    for bit in [1, 0, 1, 1, 0, 1]:
        bus.bit(bit)
    expected.append(packet(bus.bit(0), I2C_DATA, 0b10101101, 1))
    expected.append(packet(bus.stop(), I2C_STOP, 0, 2))
    stim.end(bus.sda.last_tick + 1000)
    assert_only(run(stim), LANE, expected)


def test_i2c_glitch_filter_capped(run):
    # a setting of 255 acts as the cap of 19, so glitches of 19 ticks are removed
    stim, bus = prepare(glitch_filter=255)
    bus.start(START)
    expected = [packet(bus.byte(0xA0), I2C_ADDR7, addr7(0x50), 0)]
    glitched_bit(bus, 1, bus.sda, 10, width=19)
    glitched_bit(bus, 0, bus.scl, 20, width=19)
    for bit in [1, 0, 1, 1, 0, 1]:
        bus.bit(bit)
    expected.append(packet(bus.bit(0), I2C_DATA, 0b10101101, 1))
    expected.append(packet(bus.stop(), I2C_STOP, 0, 2))
    stim.end(bus.sda.last_tick + 1000)
    assert_only(run(stim), LANE, expected)


# A byte on an even tick and a STOP on the next odd tick fill both output slots.
# A START and STOP in the following probe cycle claim the late slot while it is
# still held, so that STOP is lost, counted and flagged on the next packet. Two
# ticks later the slot has emptied, and a filter of 1 removes the one-tick pulse.
@pytest.mark.parametrize("glitch_filter,offset,lost", [(0, 2, True), (0, 4, False), (1, 2, False)],
                         ids=["next_cycle", "two_cycles_later", "filter_1"])
def test_i2c_stop_lost_behind_full_slots(run, glitch_filter, offset, lost):
    stim, bus = prepare(glitch_filter=glitch_filter)
    bus.start(START)
    expected = [packet(bus.byte(0x66), I2C_ADDR7, addr7(0x33), 0)]
    for _ in range(8):
        bus.bit(0)
    edge = bus.cursor + 2 * bus.quarter
    assert edge % 2 == 0
    bus.scl.set(edge, 1)
    expected.append(packet(edge, I2C_DATA, 0, 1))
    bus.sda.set(edge + 1, 1)
    if glitch_filter == 0:
        expected.append(packet(edge + 1, I2C_STOP, 0, 2))
    bus.sda.set(edge + offset, 0)
    bus.sda.set(edge + offset + 1, 1)
    if not lost:
        expected.append(packet(edge + offset + 1, I2C_STOP, 0, 0 if glitch_filter == 0 else 2))
    bus.cursor = None

    bus.start(edge + 400)
    first_after = packet(bus.byte(0x91), I2C_ADDR7, addr7(0x48, read=True), 0)
    first_after.overflow = int(lost)
    expected.append(first_after)
    expected.append(packet(bus.stop(), I2C_STOP, 0, 1))
    stim.end(bus.sda.last_tick + 1000)
    result = run(stim)
    assert_only(result, LANE, expected)
    assert_counters(result, {f"LANE_OVERFLOWS[{LANE}]": int(lost),
                             f"LANE_PACKETS[{LANE}]": len(expected)})
