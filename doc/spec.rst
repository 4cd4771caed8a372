saltation-pa specification
==========================

saltation-pa is the FPGA image of a 16-lane embedded-bus analyzer on an
LFE5U-85F, speed grade 8, in the CABGA381 package. It samples 64 probe pins, a
24-bit parallel port and a trigger input at 160 MS/s, decodes SPI, UART, I2C
and CAN FD on 16 serial lanes and bus cycles on the parallel port, merges the
packets into one stream ordered by end timestamp, searches the stream for 64
host-loaded patterns of up to eight steps, drives a trigger pin, and writes
every packet as a 16-byte record into a 32 MB ring in SDRAM. The host reaches
the registers, the hits and the ring through a 60 MHz synchronous USB FIFO
bridge. Pins, registers and frames are in doc/interface.rst and the clocks in
doc/clocks.rst.

Sampling and time
-----------------

Each probe pin, each parallel-port pin and the trigger input is registered on
both edges of the 80 MHz probe clock. The timestamp counts 6.25 ns ticks in 48
bits. Probe clock cycle c gives the sample at tick 2c, taken on the rising edge,
and the sample at tick 2c + 1, taken on the following falling edge. The
counter starts at 0 when the device reset is released, is cleared by nothing
else, and wraps after 2^48 ticks (20.4 days). A capture that runs longer than
that breaks the merge order at the wrap, and the host must reset the device
before it.

A packet's timestamp is the tick of the sample that completed it, as defined
for each mode below. Decoders see only these samples, so the sample stream of a
pin over ticks is the whole input of the decoders and of the bit-exact model.

Each serial lane has four signal roles. ``LANE_CONFIG`` selects the probe pin
of each role from any of the 64, so two lanes may watch the same pin.

Decoders
--------

Every decoder starts idle after the device reset, after a probe domain reset,
when capture is enabled (``CONTROL`` bit 0) and after a write to any of its
lane's configuration registers takes effect in the probe domain. A packet in
progress at that moment is discarded without a count. In mode 0 a lane
produces nothing. Bits and words of ``field`` and ``aux`` that a mode does not
define are 0.

SPI
^^^

Roles: 0 SCLK, 1 CS#, 2 MOSI, 3 MISO.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``LANE_OPTIONS``
     - 0
     - CPOL
   * - ``LANE_OPTIONS``
     - 1
     - CPHA
   * - ``LANE_OPTIONS``
     - 2
     - least significant bit first
   * - ``LANE_OPTIONS``
     - 7:3
     - word length minus 1 (1 to 32 bits)
   * - ``LANE_OPTIONS``
     - 8
     - frame-end packets enabled
   * - ``LANE_OPTIONS``
     - 9
     - chip select active high

A frame lasts while chip select is active. The sampling edge of SCLK is the
rising edge when CPOL equals CPHA (modes 0 and 3) and the falling edge
otherwise (modes 1 and 2). An edge is seen at the first tick whose SCLK sample
differs from the sample before it, and MOSI and MISO are taken from the samples
of that same tick. Edges while chip select is inactive are ignored. The bit
count restarts when chip select becomes active. A decoder that starts idle
while chip select is active waits for it to go inactive and active again.

Bits are shifted into a word most significant first, so the first bit ends in
bit (length − 1), unless bit 2 is set, in which case the first bit ends in bit 0.
When a word is complete a packet is emitted at the tick of its last sampling
edge.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - ``field``
     - ``aux``
   * - 0
     - ``SPI_WORD``
     - MOSI word
     - MISO word
   * - 1
     - ``SPI_FIRST``
     - MOSI word, first word of the frame
     - MISO word
   * - 2
     - ``SPI_END``
     - bits 15:0 complete words in the frame (saturating at 65535), bits 20:16
       bits of a trailing partial word
     - the trailing partial MOSI bits, right-aligned

``SPI_END`` is emitted at the first tick with chip select inactive, only when
frame-end packets are enabled. Its ``decode_error`` flag is set when the frame
ends with a partial word. Without frame-end packets a partial word is
discarded.

UART
^^^^

Role 0 is the receive line. Roles 1 to 3 are unused.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``LANE_TIMING0``
     - 23:0
     - bit period in 1/256 ticks (20 Mb/s is 0x000800)
   * - ``LANE_OPTIONS``
     - 3:0
     - data bits, 5 to 9
   * - ``LANE_OPTIONS``
     - 5:4
     - parity: 0 none, 1 even, 2 odd
   * - ``LANE_OPTIONS``
     - 6
     - two stop bits
   * - ``LANE_OPTIONS``
     - 7
     - inverted line (idle low)

When idle, a start bit begins at the first tick s whose sample is 0 (after
inversion) following a sample of 1. With P the bit period in 1/256 ticks, bit k
of the character (k = 0 for the start bit, then the data bits least significant
first, the parity bit and the stop bits) is taken from the sample at tick
s + floor((256k + 128) × P / 65536), that is, at the middle of the bit. If the
start bit's sample is 1 the start is false, nothing is emitted and the decoder
is idle again. The packet is emitted at the tick of the last stop bit's sample.
After it, the decoder is idle and waits for a sample of 1 before it accepts a
new start.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Condition
   * - 0
     - ``UART_DATA``
     - parity and stop bits correct
   * - 1
     - ``UART_PARITY_ERR``
     - stop bits correct, parity wrong
   * - 2
     - ``UART_FRAME_ERR``
     - a stop bit sampled 0, and not a break
   * - 3
     - ``UART_BREAK``
     - every bit of the character, start to last stop, sampled 0

``field`` holds the data bits right-aligned and ``aux`` holds the ticks from s
to the packet's timestamp. ``decode_error`` is set for types 1 to 3. A framing
error takes precedence over a parity error. With two stop bits, each is
checked.

I2C
^^^

Roles: 0 SCL, 1 SDA. ``LANE_OPTIONS`` bits 7:0 set the glitch filter: a line
takes a new level only after n + 1 consecutive samples of it, and the change
is dated to the first of them. n is the field, capped at 19 (Decoder latency),
so a value above 19 acts as 19. The filter applies in every speed mode, so n
must not exceed 8 (50 ns) for Hs mode at 3.4 Mb/s.

A START is SDA falling while SCL is high, and a STOP is SDA rising while SCL
is high. A START that follows a START without a STOP between them is a repeated
start. After a START, bits are taken on each SCL rising edge, the SDA level
after filtering at that tick. An SDA change on the tick of an SCL change is
neither a START nor a STOP, and a rising SCL takes the new SDA level. Nine bits
make a byte and its acknowledge bit, and the packet is emitted at the tick of
the ninth rising edge. The acknowledge bit is stored as NACK, 1 when SDA was
high.

The first byte after a START is an address byte:

- 0000 1xxx is an Hs-mode master code, packet ``I2C_HS_CODE``.
- 1111 0aa0 is the first byte of a 10-bit write address. The second byte
  completes it, and one ``I2C_ADDR10`` packet is emitted at the second byte's
  acknowledge bit.
- 1111 0aa1 after a repeated start is a 10-bit read address. One
  ``I2C_ADDR10`` packet is emitted at once, with the two bits aa and the low
  byte of the last 10-bit write address seen on this lane.
- Any other byte is a 7-bit address, packet ``I2C_ADDR7``.

Later bytes up to the next START or STOP are ``I2C_DATA``. A START or STOP
comes while SCL is high, after the SCL rising edge that began that high phase,
so the bit taken at that edge is withdrawn when the START or STOP is seen. The
bit count of the byte is then judged without it. A START or STOP after one to
eight bits of a byte, or between the eighth and ninth bit, is a bus error. An
``I2C_BUS_ERR`` packet is emitted at its tick, and the START or STOP then acts
as usual. A START or STOP in the high phase of the ninth bit leaves the byte
and its acknowledge bit as taken and is no bus error. A STOP emits
``I2C_STOP``, unless it caused a bus error.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - ``field``
   * - 0
     - ``I2C_ADDR7``
     - bits 6:0 address, bit 7 read, bit 8 NACK, bit 9 after a repeated start
   * - 1
     - ``I2C_ADDR10``
     - bits 9:0 address, bit 10 read, bit 11 NACK of the last byte, bit 12
       after a repeated start
   * - 2
     - ``I2C_DATA``
     - bits 7:0 data, bit 8 NACK
   * - 3
     - ``I2C_STOP``
     - 0
   * - 4
     - ``I2C_HS_CODE``
     - bits 2:0 master code, bit 8 NACK
   * - 5
     - ``I2C_BUS_ERR``
     - bits 3:0 bits received of the broken byte, bit 4 set for a STOP, clear
       for a START

``aux`` bits 15:0 hold the index since the last START of the byte that
completed the packet, the first byte being 0, and for ``I2C_STOP`` and
``I2C_BUS_ERR`` the number of whole bytes since that START, saturating at
65535. ``decode_error`` is set for ``I2C_BUS_ERR`` only.

CAN FD
^^^^^^

Role 0 is the receive line, recessive high. Roles 1 to 3 are unused. Bit timing
is set in ticks, so the time quantum is one tick (6.25 ns).

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``LANE_TIMING0``
     - 11:0
     - nominal bit period in ticks
   * - ``LANE_TIMING0``
     - 23:12
     - nominal sample point, ticks from the start of the bit
   * - ``LANE_TIMING0``
     - 31:24
     - nominal synchronization jump width, ticks
   * - ``LANE_TIMING1``
     - 11:0
     - data bit period in ticks
   * - ``LANE_TIMING1``
     - 23:12
     - data sample point
   * - ``LANE_TIMING1``
     - 31:24
     - data synchronization jump width

For 1 Mb/s nominal with an 80% sample point, ``LANE_TIMING0`` is 160 ticks with
the sample point at 128 and, for example, an SJW of 16. For 8 Mb/s data with a
70% sample point, ``LANE_TIMING1`` is 20 ticks with the sample point at 14.

*Bus integration.* After the device reset, a configuration change or an error,
the decoder waits until the receive line has been recessive for 10 nominal bit
times, and is then idle. Ten bits are an error or overload delimiter and the
first two bits of intermission, so a dominant bit in the third bit of
intermission is taken as SOF, as ISO 11898-1:2015 allows. A frame sent again
after an error frame is therefore received, although it follows the end of the
last error flag by less than 11 bits when that flag ends late or the
transmitter's clock is fast.

The count starts at tick s, the later of the restart tick (the even tick at
which the restarted decoder takes its first sample) and the first recessive
sample after the last dominant one. With P the nominal period in ticks, the decoder is idle
from tick s + 10P when every sample from s to s + 10P − 1 is recessive, and a
dominant sample at tick s + 10P or later is an SOF. After an error, s is the
first recessive sample after the error flags. An error found on a recessive bit
does not restart the count, so the recessive bits before it are counted when no
error flag follows. After a frame's last EOF bit the decoder is idle at once.

*Bit timing.* A bit counter runs from 0 to period − 1 in the phase's timing.
While idle, a recessive-to-dominant edge is a hard synchronization: the tick of
the first dominant sample is tick 0 of the start-of-frame bit. An SOF sampled
recessive is ignored and the bus is idle again. In a frame, bits
are sampled at the counter value equal to the sample point. A
recessive-to-dominant edge seen at counter value c, when the last sampled bit
was recessive and no resynchronization has yet happened in this bit, is a
resynchronization. If 0 < c ≤ sample point, the bit is lengthened by
e = min(c, SJW): the counter is set to c − e. If c > sample point, the phase
error is period − c, the bit is shortened by min(period − c, SJW), and the next
bit starts early by that many ticks. An edge at c = 0 needs no correction and
is the bit's resynchronization.

*Bit rate switch.* In an FD frame with BRS recessive, the data timing applies
from the BRS sample point: the rest of the BRS bit lasts data period − data
sample point ticks. The nominal timing returns at the sample point of the CRC
delimiter, whose rest lasts nominal period − nominal sample point ticks.

*Frame formats.* The decoder takes the classic base and extended formats and
the FD base and extended formats of ISO 11898-1:2015. After IDE, the bit that
is r0 in a classic base frame, or r1 in a classic extended frame, is FDF. An
FD frame then has res, BRS, ESI and DLC. Classic frames with DLC above 8
carry 8 bytes. FD frames carry 0 to 8, 12, 16, 20, 24, 32, 48 or 64 bytes for
DLC 0 to 15.

*Stuffing.* From SOF to the end of the CRC field in classic frames, and to the
end of the data field in FD frames, a bit that follows five equal bits is a
stuff bit and is removed. A stuff bit equal to the five before it is a stuff
error. In FD frames the stuff count and CRC fields use fixed stuff bits: one
before the first bit of the stuff count and one after every fourth bit that
follows, each the complement of the bit before it. A wrong fixed stuff bit is
a stuff error. When the data field of an FD frame ends with five equal bits,
no dynamic stuff bit follows them, because the first fixed stuff bit takes its
place, and it is not counted. The stuff count is the number of dynamic stuff bits modulo 8,
Gray-coded in three bits, then an even-parity bit over those three. A mismatch
is a stuff-count error.

*CRC.* Polynomials are written with their top term. Classic frames use CRC-15
(0xC599, initial value 0) over the destuffed bits from SOF to the end of the
data field. FD frames use CRC-17 (0x3685B) when they carry up to 16 bytes and
CRC-21 (0x302899) otherwise, both with initial value 1 in the top bit (0x10000 and
0x100000), over SOF to the end of the data field including the dynamic stuff
bits, followed by the stuff count field without its fixed stuff bits.

*Frame packet.* The packet is emitted at the sample point of the ACK delimiter.
A recessive ACK slot sets ``aux`` bit 6 to 0 and sets ``decode_error``.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Frame
   * - 0
     - ``CAN_DATA``
     - classic data frame
   * - 1
     - ``CAN_REMOTE``
     - classic remote frame
   * - 2
     - ``CAN_FD_DATA``
     - FD frame
   * - 3
     - ``CAN_ERROR``
     - error, see below

For types 0 to 2, ``field`` bits 28:0 hold the identifier (a base identifier in
bits 10:0), bit 29 IDE, bit 30 FDF and bit 31 RTR. ``aux`` bits 3:0 hold the
DLC, bit 4 BRS, bit 5 ESI, bit 6 ACK (1 for a dominant ACK slot), and bits
15:8, 23:16 and 31:24 the first three data bytes.

*Errors.* A ``CAN_ERROR`` packet is emitted at the sample point of the bit at
which the error is found, with ``decode_error`` set. ``field`` bits 3:0 give the
error: 1 stuff error, 2 form error (a dominant CRC delimiter, ACK delimiter or
EOF bit), 3 CRC error, 4 stuff-count error. Bits 31:16 count SOF and every bit
up to the one at which the error is found, stuff bits included, saturating at
65535. ``aux`` holds the identifier received so far, right-aligned. A
stuff-count error is found at the stuff count's parity bit. A CRC error is
reported at the ACK delimiter instead of the frame packet. A dominant ACK
delimiter is a form error even when the CRC is wrong.

A dominant last EOF bit also gives a form error, after the frame's packet.
ISO 11898-1 lets a receiver take that bit for an overload condition, but the
transmitter takes it for an error and sends the frame again, which gives a
second packet. After an error the decoder waits for bus integration. An error
flag sent by another node appears as a stuff or form error.

LIN
^^^

LIN is built into lanes 8 to 11, and the other lanes take mode 5 as mode 0
(doc/interface.rst, Source registers). Role 0 is the RXD output of the board's
LIN transceiver, behind the level translator like every probe, so the lane
never sees the bus voltage itself.
Roles 1 to 3 are unused. The lane follows the LIN Specification Package,
revision 2.2A: a frame is a break, the sync byte 0x55, a protected identifier
(ID in bits 5:0, parity P0 in bit 6 and P1 in bit 7), 0 to 8 response bytes and
a checksum byte. Every byte is a UART character with 8 data bits, least
significant first, and one stop bit.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``LANE_TIMING0``
     - 25:2
     - bit period in 1/64 ticks (20 kb/s is 512,000, 19.2 kb/s 533,333,
       2,400 b/s 4,266,667, 1 kb/s 10,240,000)
   * - ``LANE_TIMING0``
     - 1:0
     - quarter steps of 1/256 tick added to the period, normally 0
   * - ``LANE_TIMING1``
     - 3:0
     - break threshold T in bit periods, 10 to 15; a value below 10 acts as 11
   * - ``LANE_OPTIONS``
     - 0
     - auto-baud
   * - ``LANE_OPTIONS``
     - 2:1
     - sync tolerance, 1/4, 1/8, 1/16 or 1/32 of the first sync interval
   * - ``LANE_OPTIONS``
     - 7
     - inverted line (recessive low)

Bits 25:0 of ``LANE_TIMING0`` together are therefore the period P in 1/256
ticks, as in UART mode.

*Bit sampling.* Characters are sampled as in UART mode: a character starts at
the first tick s whose sample is 0 following a sample of 1, and bit k is taken
at tick s + floor((256k + 128) × P / 65536). A start bit sampled 1 is false,
and the lane stays in the wait that its falling edge began (after a break, the
wait for the sync byte and identifier). Between characters the lane goes on
sampling the line at the same period and phase, for k = 10, 11, … after a
character (k = T, T + 1, … after a break, k = 1, 2, … after a false start),
until the next falling edge starts a new character. A falling edge counts only
at a tick after the last sample of a character. A sample of the running series
on the tick of a falling edge that starts a character is not taken. Every
sample, of a character or of the idle line, counts as one bit period in the
period count below. Periods below 0x4000 (64 ticks) are not supported in LIN
mode.

*Break.* A character whose samples k = 0 to 9 are all 0 is a break candidate
and is sampled on. When samples 0 to T − 1 are all 0, a break is recognized at
the sample of bit T − 1, and the lane emits ``LIN_BREAK`` dated there. The
lane then waits for a sample of 1. A break candidate that samples a 1 before
bit T − 1 ends there as a character with a dominant stop bit, and an outcome
of that character is dated at the sample of that 1.

*Period count.* The lane counts bit periods from the falling edge that began
the last break, or the last pulse outside a frame. The count limits are
fixed by LIN 2.2A's maximum header time, 1.4 × 34 = 47.6 bit times, and
maximum frame time, 1.4 × (34 + 10 (N + 1)) bit times for N response bytes:

.. list-table::
   :header-rows: 1

   * - Wait
     - Limit (bit periods)
     - Outcome when the count reaches the limit
   * - a break or pulse, for the next falling edge
     - 29, because the sync byte of a legal header starts within 27.6 bit
       times and the 28th sample comes at 27.5
     - ``LIN_WAKE_UP``
   * - the sync byte and identifier
     - 48
     - ``LIN_UNFINISHED``
   * - the response
     - ceil(1.4 × (34 + 10 (N + 1))): 76, 90, 104, 118, 132, 146, 160, 174
       for N = 1 to 8
     - ``LIN_NO_RESPONSE`` without response bytes, ``LIN_UNFINISHED`` after
       at least one

The outcome is dated at the sample that reaches the limit. At one sample the
character's bit is taken first and the count is then compared with the limit
of the wait that follows, so a character completed at that sample is decoded
and the limit still ends the frame. A wake-up pulse therefore gives ``LIN_WAKE_UP`` whether or not it was long enough to be a
break, and the next falling edge starts a new break.

*Sync byte.* Without auto-baud the character after the break must be 0x55
with a stop bit of 1, or the lane emits ``LIN_SYNC_ERR`` at its stop-bit
sample. With auto-baud the sync byte is timed instead of decoded. Let E1 to E5
be the probe cycles of its five falling edges (start bit and data bits 1, 3, 5
and 7) and I1 to I4 the cycles between consecutive edges. Each of I2 to I4
must differ from I1 by at most I1 / 2^(n + 2), where n is the sync tolerance
field. The first interval outside that bound ends the header with
``LIN_SYNC_ERR`` dated at the falling edge that closes it, and the character
that E1 started ends outside the frame as a pulse. Otherwise the lane
takes P = 64 × (E5 − E1) in 1/256 ticks at E5 (8 bit periods of 2 ticks a
cycle, so the period in 1/64 ticks is 16 × (E5 − E1)), and the next falling
edge starts the identifier. E5 − E1 is counted in 20 bits, so auto-baud needs
rates above 611 b/s, and a slower sync byte gives the period of (E5 − E1)
modulo 2^20. The measured period holds until the lane restarts or the next
sync byte is measured, and the break threshold and the period count use it.
Until the first sync byte, and after every restart, the period is
``LANE_TIMING0``.

While the sync byte is timed its falling edges start no character. The
character that E1 started is sampled on, and only a break that it completes
is taken, so a break in place of the sync byte is recognized as without
auto-baud. The period count goes on in that character's series until the
identifier's falling edge starts a new one, even while the character is still
sampled. The samples of that series move to the measured period after E5. Its
position in 1/512 ticks starts at P and grows by 2P at each sample, which puts
sample k at s + floor(position / 512) as in the formula above, and the P added
at a sample is the measured period when the sample lies at least 3 probe
cycles after the cycle of E5 and the old period before that. The edge that
closes an interval out of tolerance starts no character. If the character
that E1 started is still sampled there, it goes on and ends outside the frame
as a pulse, which hides a break that begins inside it.

*Identifier.* The identifier's parity is P0 = ID0 ⊕ ID1 ⊕ ID2 ⊕ ID4 and P1 =
¬(ID1 ⊕ ID3 ⊕ ID4 ⊕ ID5). With correct parity the lane emits ``LIN_HEADER``
at the identifier's stop-bit sample and reads the ID's entry in the lane's
length table (doc/interface.rst, LIN length tables). A parity error gives
``LIN_PARITY_ERR`` there instead and ends the frame.

*Response and checksum.* The entry gives the response length N, 0 to 8, and
the checksum kind. After N bytes the next character is the checksum. The
classic checksum is the inverted 8-bit sum with carry (each carry out of bit 7
added back into bit 0) of the response bytes, and the enhanced checksum also
includes the protected identifier. IDs 60 and 61 always use the classic
checksum. The lane emits ``LIN_FRAME`` at the checksum's stop-bit sample, or
``LIN_CHECKSUM_ERR`` if the checksum differs. With N = 0 the header is the
whole frame and no response is expected, so once the entry has been read the
lane is outside a frame.

*Outcomes.* Every LIN packet type is an outcome below. Every outcome is dated at the sample or edge at which it becomes known, and the lane emits
it within 12 probe cycles of that sample's cycle (Decoder latency). Where two
records share a tick, they are emitted in consecutive cycles, both within the
bound.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Error
     - Dated at
   * - 0
     - ``LIN_HEADER``
     - no
     - stop-bit sample of the identifier
   * - 1
     - ``LIN_FRAME``
     - no
     - stop-bit sample of the checksum
   * - 2
     - ``LIN_TAIL``
     - no
     - same tick as the record it follows
   * - 3
     - ``LIN_NO_RESPONSE``
     - no
     - the response limit, or the recognition of the next break
   * - 4
     - ``LIN_BREAK``
     - no
     - sample of bit T − 1 of the break
   * - 5
     - ``LIN_WAKE_UP``
     - no
     - the sample at which the count reaches 29
   * - 6
     - ``LIN_STRAY``
     - yes
     - the falling edge that follows a pulse outside a frame within 29 periods
   * - 7
     - ``LIN_SYNC_ERR``
     - yes
     - stop-bit sample of the sync byte, or with auto-baud the edge that closes
       the first interval out of tolerance
   * - 8
     - ``LIN_PARITY_ERR``
     - yes
     - stop-bit sample of the identifier
   * - 9
     - ``LIN_CHECKSUM_ERR``
     - yes
     - stop-bit sample of the checksum
   * - 10
     - ``LIN_CUT_SHORT``
     - yes
     - recognition of the break that cut the frame short
   * - 11
     - ``LIN_UNFINISHED``
     - yes
     - the sample at which the count reaches its limit
   * - 12
     - ``LIN_FRAMING_ERR``
     - yes
     - stop-bit sample (0) of a byte after the sync byte

A break recognized after the sync byte has started, before the frame's outcome,
ends the frame with ``LIN_CUT_SHORT``, or with ``LIN_NO_RESPONSE`` if the
header was complete and no response byte had arrived, and ``LIN_BREAK``
follows at the same tick, after the ``LIN_TAIL`` if there is one. A break in
place of the sync byte, with or without auto-baud, also ends the frame with
``LIN_CUT_SHORT``. A byte after the sync byte whose stop bit is 0, and that
does not go on to a break, ends the frame with ``LIN_FRAMING_ERR``. A character
outside a frame that is not a break is a pulse: if no falling edge follows
within 29 bit periods of its start it is a wake-up, and otherwise the lane
emits ``LIN_STRAY`` at that falling edge, which also starts the next character.
After any outcome other than ``LIN_HEADER`` and ``LIN_BREAK`` the lane is
outside a frame and waits for a break.

*Fields.* The bytes of a frame from the identifier on (identifier, response
bytes, checksum) form its byte sequence. Byte j of the sequence is in
``field`` bits 8j + 7:8j for j = 0 to 3 and in ``aux`` bits 8(j − 4) + 7:8(j −
4) for j = 4 to 7. Positions not reached are 0, and a byte with a dominant stop
bit is kept in its position. When the sequence is longer than 8 bytes (7 or 8
response bytes and a checksum), a ``LIN_TAIL`` record with the same
timestamp follows it in the lane queue, with bytes 8 and 9 in ``field`` bits 7:0 and 15:8 and
``aux`` 0. The types carry:

.. list-table::
   :header-rows: 1

   * - Types
     - ``field`` and ``aux``
   * - ``LIN_HEADER``, ``LIN_PARITY_ERR``, ``LIN_NO_RESPONSE``
     - the identifier in ``field`` bits 7:0
   * - ``LIN_FRAME``, ``LIN_CHECKSUM_ERR``, ``LIN_CUT_SHORT``,
       ``LIN_UNFINISHED``, ``LIN_FRAMING_ERR``
     - the byte sequence received so far; before the identifier, ``field``
       bits 7:0 hold the sync byte as decoded (0 with auto-baud)
   * - ``LIN_SYNC_ERR``
     - the sync byte as decoded in ``field`` bits 7:0, 0 with auto-baud
   * - ``LIN_STRAY``
     - the pulse's character in ``field`` bits 7:0
   * - ``LIN_BREAK``, ``LIN_WAKE_UP``
     - 0

A one-step pattern can therefore match an ID with up to three response bytes
in ``field`` of ``LIN_FRAME``, with ``STEP_MASK`` 0x3F for the ID alone.

Parallel port
^^^^^^^^^^^^^

The parallel port is source 16. One bit of the 24 is the strobe, and each
strobe edge of the chosen polarity is one bus cycle.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``PAR_CONFIG``
     - 4:0
     - strobe bit
   * - ``PAR_CONFIG``
     - 5
     - strobe edge: 0 rising, 1 falling
   * - ``PAR_CONFIG``
     - 10:6
     - read/write bit
   * - ``PAR_CONFIG``
     - 11
     - read/write bit used; otherwise every cycle is a write
   * - ``PAR_CONFIG``
     - 12
     - read/write bit high means read
   * - ``PAR_CONFIG``
     - 13
     - port enabled
   * - ``PAR_ADDRESS``
     - 4:0, 9:5
     - least significant bit and width (0 to 16) of the address
   * - ``PAR_DATA``
     - 4:0, 9:5
     - least significant bit and width (0 to 16) of the data
   * - ``PAR_FILTER``
     - 3:0
     - strobe filter n: the strobe takes a new level after n + 1 consecutive samples

A bus cycle is dated to the tick of the first sample at the strobe's new level,
and the address, data and read/write bits are taken from that sample. Bits
that a field reaches beyond bit 23 read as 0. The packet has type 0
``PAR_WRITE`` or 1 ``PAR_READ``, ``field`` bits 31:16 the address and bits 15:0
the data, both right-aligned, and ``aux`` bits 23:0 the whole 24-bit sample.

Trigger input
^^^^^^^^^^^^^

The trigger input is source 17. ``TRIGIN_CONFIG`` bit 0 enables rising edges,
bit 1 falling edges, and bits 11:4 set a filter n: the input takes a new level
after n + 1 consecutive samples, dated to the first of them. n is the field,
capped at 20 (Decoder latency), so a value above 20 acts as 20. A packet of
type 0 ``TRIG_RISE`` or 1 ``TRIG_FALL`` has ``field`` bit 0 the new level and
``aux`` the ticks since the previous accepted level change of either polarity,
saturating at 2^32 − 1 (and 2^32 − 1 for the first after the decoder starts
idle).

Swap marker
^^^^^^^^^^^

Source 18 carries swap markers (Matching). A marker has type 0, ``field``
the value of ``SWAP_COUNT`` after it, and ``aux`` 0.

Sources and rates
-----------------

Sources are numbered 0 to 15 for the serial lanes, 16 for the parallel port,
17 for the trigger input and 18 for swap markers. The table gives the highest
packet rate of one source in each mode. It assumes well-formed traffic at the
stated bit rate and the settings that give the shortest packets.

.. list-table::
   :header-rows: 1

   * - Source
     - Worst case
     - Packets per second
   * - SPI, 20 Mb/s
     - 1-bit words, one packet per SCLK period of 50 ns (8-bit words give
       2.5 million, 32-bit words 0.625 million)
     - 20 million
   * - UART, 20 Mb/s
     - 5 data bits, no parity, one stop bit, so 7 bit times (350 ns) per character
     - 2.86 million
   * - I2C, 3.4 Mb/s
     - a byte and its acknowledge, 9 bit times (2.65 µs)
     - 0.38 million
   * - LIN, 20 kb/s
     - stray characters outside a frame, 10 bit times (500 µs) each; a frame
       gives at most four packets (header, outcome, tail and the break that
       cut it short)
     - 2,000
   * - CAN FD, 8 Mb/s in both phases
     - classic base frame without data, 44 bits and 3 bits of intermission
       (5.9 µs), or a stuff error every 11 bit times (1.4 µs), each SOF
       followed by six recessive bits
     - 0.73 million
   * - parallel port
     - one packet per bus cycle
     - 4 million
   * - trigger input
     - one packet per accepted level change, rated for edges 250 ns apart
     - 4 million

With frame-end packets enabled, an SPI frame adds one ``SPI_END``. Chip select
is assumed inactive for at least one bit time between frames, so a frame of one
1-bit word and its ``SPI_END`` still gives at most 20 million packets per
second. Above the rated bit rate, frames of one or two short words with chip
select toggling within a few ticks can end packets faster than that, and the
SPI decoder then loses packets:

- The decoder holds up to one word and one frame end for the lane, each in a
  slot of its own, and passes at most one packet per probe cycle to the lane.
- A word whose last sampling edge lies in probe cycle c claims the word slot
  in cycle c + 2. A frame end claims the end slot in cycle c + 1 when chip
  select became inactive on the even tick of cycle c, and in cycle c + 2 when
  it did on the odd tick.
- A packet leaves its slot in the first cycle after its claim in which the
  other slot holds no packet with an earlier timestamp.
- A claim fails when the slot still holds a packet that does not leave in
  that cycle. The claiming packet is then lost, counted in ``LANE_OVERFLOWS``
  and flagged like a drop at a full queue (Lane queues).

A lost word still counts in the word count of the frame's ``SPI_END``.

The I2C decoder has the same two slots and the same rules for leaving and for
a failed claim. A START or STOP decided on an odd tick takes the late slot,
and every other packet takes the main slot. A packet is decided at tick t + n,
where t is its timestamp and n the glitch filter, and it claims its slot in
the probe cycle after the one that holds tick t + n. Only one case makes a
claim fail. A probe cycle decides a byte or a bus error on its even tick and a
STOP on its odd tick, and the next cycle decides a START on its even tick and
a STOP on its odd tick. That second STOP is lost, counted in
``LANE_OVERFLOWS`` and flagged like a drop at a full queue. SDA must change on
three consecutive ticks while SCL is high, so this happens only with a filter
of 0 and far above 3.4 Mb/s.

On a malformed I2C bus or CAN bus, and on a trigger input with pulses shorter
than rated, error packets and edges can come faster than the table.
Such traffic is above full load (Trigger). It fills the lane queue and is
counted as overflow if the queue cannot hold it. With a trigger-input filter of
0, a one-tick pulse makes two level changes in one probe cycle, and the
decoder emits the second packet in the next cycle.

The sum of the table far exceeds what the merge emits (Ordered merge). The
lane queues absorb bursts (Sizes and margins), and full load is defined in
Trigger.

Decoder latency
^^^^^^^^^^^^^^^

A packet completed by a sample of probe cycle c (tick 2c or 2c + 1) is written
into its lane queue in a probe cycle w with w − c ≤ D, where D = 16 probe
cycles (200 ns). The testbench asserts this on every queue write, with c taken
as floor(timestamp / 2) of the written record. A decoder module emits the
packet (``packet_valid``, or ``write`` for the parallel port and trigger input)
in a cycle e with e − c ≤ 12, which leaves 4 cycles for the lane wrapper and
the queue write. The serial lane registers the packet and writes it into its
queue in cycle e + 1, so w − c ≤ 13 for a serial lane, and the parallel port
and trigger input write in cycle e. The decoder testbenches assert the
12-cycle bound at the module ports.

A filter of n delays the decision on a level by n ticks, and the packet is
still dated to the first sample at the new level. For a first sample at tick
t = 2c + b, the level is taken in cycle floor((t + n) / 2), which is at most
c + floor((n + 1) / 2) with b = 1. The filters are capped where this meets the
12-cycle bound:

.. list-table::
   :header-rows: 1

   * - Decoder
     - Cycles after the level is taken
     - Worst e − c
     - Cap on n
   * - I2C
     - 2 to the slot, 1 more for a STOP or START on the odd tick that waits
       behind a packet of the even tick
     - floor(n / 2) + 3
     - 19 (12 cycles)
   * - trigger input
     - 2 to ``write``, 1 more for the second of two changes in one cycle
       (filter 0 only)
     - floor((n + 1) / 2) + 2, and 3 for n = 0
     - 20 (12 cycles)
   * - parallel port
     - a bus cycle on an odd tick, strobe filter of 4 bits
     - 12 at n = 15
     - 15, the field width

For the I2C decoder the odd-tick case dominates, because a condition on the
odd tick of cycle j is dated to tick 2j + 1 − n and leaves in cycle j + 3 at
the latest. The caps keep every decoder within 12 cycles, so every lane stays
within D. A register value above a cap acts as the cap and reads back as the
cap (doc/interface.rst).

Queue visibility
^^^^^^^^^^^^^^^^

The queue visibility V is the time from the probe clock edge that ends the
write cycle w to the first match cycle in which the merge sees the queue
non-empty with the packet at its head or behind it. V must not exceed 100 ns
(16 ticks). The lane queue itself takes at most 5 match cycles (66.7 ns): one
to reach the first synchronizer flop, the second synchronizer flop, the binary
pointer register, the fetch into the block RAM's read register and the move
into the fabric output register that the merge reads. The Gray pointer's
routed delay adds at most 12.5 ns (doc/clocks.rst), so the queue uses 79.2 ns
of the 100 ns. The merge
samples the empty flags and the synchronized timestamp in the same match cycle
for one decision, and never uses an empty flag older than the timestamp it is
compared with.

The heads are sampled in the first cycle of each 4-cycle round. The decision,
with the credit of the record FIFO, is registered at the end of the third
cycle, and the pop is made in the fourth from that register. The first cycle
of the following round therefore sees every queue after its pop, and the
registered decision adds nothing to V or to the margin below.

Merge margin
^^^^^^^^^^^^

The merge treats an empty source s as if its next packet had the key
(t_sync − 48, s), where t_sync is the synchronized timestamp. This is safe
when every packet of s with a timestamp t < t_sync − 48 is already visible.
Let the synchronized timestamp be 2c_s. Then

- t < 2c_s − 48 gives floor(t / 2) ≤ c_s − 25,
- the write cycle is w ≤ floor(t / 2) + 16 ≤ c_s − 9,
- so the write edge comes at least 8 probe cycles (100 ns, 16 ticks) before
  probe cycle c_s starts, and the synchronized value 2c_s is seen later still.

The margin of 48 ticks therefore covers D + V = 32 + 16 = 48 ticks exactly.
The synchronized timestamp itself lags the probe count by at least 8.4 ticks
(Latency monitor), which is further margin that the design does not count on.

Lane queues
-----------

Each source 0 to 17 has a 512-record queue from the probe domain to the match
domain. A record is 128 bits and is stored 144 bits wide, so one queue takes
four EBRs. The read side is first-word fall-through. The merge pops a queue
only in the cycle in which it emits that queue's head.

A packet that finds its queue full is dropped. The source's
``LANE_OVERFLOWS`` counter is incremented, and the next packet of that source
that the queue accepts has ``lane_overflow`` set, however many were dropped in
between. ``LANE_PACKETS`` counts accepted packets and ``LANE_ERRORS`` counts
accepted packets with ``decode_error`` set. A dropped packet is never counted
in ``LANE_ERRORS``.

A packet that a decoder completes but cannot pass to its queue is lost before
the queue. That happens to an SPI word or frame end above the rated bit rate,
to an I2C STOP one probe cycle after a byte or bus error and a STOP (Sources
and rates), and to trigger-input level changes in the probe cycle
after a cycle with two changes (filter 0 only). Each lost packet increments
``LANE_OVERFLOWS`` once. The flag goes on the next packet of the source in
timestamp order, not on a packet with an earlier timestamp that reaches the
queue after the loss. If that packet finds the queue full, the flag passes to
the next accepted packet as for any drop. ``LANE_OVERFLOWS`` is therefore the
number of packets that the source completed and its queue did not accept, and
a packet with ``lane_overflow`` set is the first accepted one after a gap.

Each counter step passes two registers on its way to the counter, so a
counter shows an accepted or dropped packet 3 probe cycles after its queue
write cycle, and a lost packet 4 probe cycles after the cycle in which its
claim failed.

The three counters are kept in the probe domain and nowhere else. A register
read of a counter sends the source and counter number to the probe domain on
the transfer that carries configuration words (Configuration changes). The
probe side loads that counter into one snapshot register shared by all
sources, and the register file returns the snapshot when the acknowledge
arrives. Such a read is answered up to 25 match cycles later than a read of a
plain register, including the wait for a configuration word still in transfer,
and a probe domain reset in that time adds its 16 probe cycles. A read returns
the value that the counter held 2 probe cycles after the request reached the
probe domain, so once the source has produced nothing for 10 µs a read returns
the final value. The testbench compares counters with the model only after
such a quiet period.

Configuration changes
---------------------

The configuration of every source (``LANE_CONFIG``, ``LANE_TIMING0``,
``LANE_TIMING1``, ``LANE_OPTIONS`` and the parallel-port and trigger-input
equivalents) is held in the probe domain only. The register file keeps its
block RAM copy for read-back. A write is held in the match domain as one word
with its source number and word index, and a single handshake carries it to
the probe domain, where the addressed word is loaded. A further configuration
write, to any source, waits in the register file until the probe side has
acknowledged the previous load, so the held word cannot change while it
crosses. The waiting write is answered on the register bus when it is sent, up
to 8 match cycles later than a write that does not wait, and a probe domain
reset in that time adds its 16 probe cycles. The word takes effect in the
probe cycle in which it is loaded. That cycle is the packet boundary of the
lane: the decoder restarts idle with the new configuration, and a packet in
progress is discarded without a count. Packets already in the queue are kept.
Every write restarts the decoder, including one that writes the value already
held. A write to a LIN length table (doc/interface.rst) uses the same
transfer but restarts nothing: it is written into the tables' block RAM in the
probe cycle in which it arrives.

Each write takes effect on its own, so the decoder runs briefly with a mix of
old and new words. To avoid packets decoded with such a mix, the host writes
``LANE_CONFIG`` with mode 0 first, then the timing and option words, and the
mode last. The testbench takes the probe cycle at which each write took effect
from the RTL and gives it to the model.

Ordered merge
-------------

The merge runs in the match domain and emits the merged stream, one record at
a time, in increasing order of the key (timestamp, source).

Bound rule
^^^^^^^^^^

Every source has a bound. A source with a non-empty queue is bounded by its
head. An empty source s in 0 to 17 has the bound (t_sync − 48, s). Source 18
has the bound (t_sync, 18) while no swap marker waits, because a marker takes
the synchronized timestamp when it is created and t_sync never decreases. The
merge emits the smallest head when its key is strictly smaller than the bound
of every empty source. Keys are compared as 48-bit timestamps first and source
numbers second, so equal timestamps leave the lower source first. While
t_sync < 48 no head is emitted unless every source 0 to 17 has a head.

Rate and pop
^^^^^^^^^^^^

The merge decides once every 4 match cycles and emits at most one record per
decision, so at most one record every 4 match cycles (18.75 million per
second). The emitted queue is popped in the emitting cycle and no other queue
is touched. Emission order and pops do not depend on the drift between the
probe and match clocks, other than through the time at which records become
eligible.

Record FIFO stall
^^^^^^^^^^^^^^^^^

The merge keeps a credit count of the records between its output and the
record FIFO write (Record path and ring). It emits only when the FIFO's free
space, as the write side sees it, is at least the records in flight plus one.
``MERGE_STALLS`` counts the match cycles in which an eligible head was held
back for lack of credit. The stall is lifted while the sdram domain is in
reset (Resets).

Sequence numbers
^^^^^^^^^^^^^^^^

The merge gives every emitted record, swap markers included, the next 32-bit
sequence number, starting at 0 after the device reset and never reset
otherwise. It writes ``lap`` = seq[24:21] into the record. The merged stream
carries {seq, record} as ``stream_t`` through pipeline registers, with a
one-cycle ``stream_valid`` pulse at least 4 match cycles from the last.

Matching
--------

Engine e (0 to 15) holds patterns 4e to 4e + 3 and works on pattern 4e + k in
cycle k of each record. Swap markers reach every engine but are never matched
by a step. The step descriptors are loaded by the host into a descriptor RAM,
as in FPGA-based Real-time Abnormal Packet Detector for Critical Industrial
Network, section II.C, and built into lookup tables in each engine.

Step match
^^^^^^^^^^

A packet matches step k of a pattern when all of these hold:

- bit ``source`` of the step's source set (``STEP_MATCH`` bits 17:0) is 1,
- ``STEP_MATCH`` bit 22 (any type) is 1, or ``type`` equals bits 21:18,
- (``field`` XOR ``STEP_VALUE``) AND ``STEP_MASK`` is 0.

A pattern has ``PATTERN_CONTROL`` bits 2:0 + 1 steps, and descriptors past the
last step are ignored.

Windows
^^^^^^^

A step k ≥ 1 is eligible for a packet with timestamp t when

  t_prev + ``STEP_WINDOW_MIN`` ≤ t ≤ t_prev + ``STEP_WINDOW_MAX``

where t_prev is the timestamp of the packet that matched step k − 1 of the
same slot. Both bounds are inclusive and the sums are taken without wrap. A
slot latches the latest tick of its next step and the width of that step's
window when it starts or advances, and the earliest tick follows from the two.
A window with its minimum above its maximum can never be met, so the slot
waits until it expires.

Packets with equal timestamps are taken in stream order. A later packet with
the same timestamp can match the next step when the window minimum is 0. One
packet never matches two steps of one slot, because a packet advances at most
one slot by one step.

Rules for one packet and one pattern
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each pattern has four slots. For a packet P with timestamp t and an enabled
pattern, the engine applies these rules in order:

1. Expiry. Every slot whose latest tick is below t is freed.
2. Advance. Among the live slots whose next step P matches and whose earliest
   tick is at most t, the oldest advances. Age is the order in which slots
   were started. Only one slot advances. It records t as the timestamp of the
   step.
3. Completion. A slot that has just matched its last step produces a hit with
   the sequence number of P and its step timestamps, and is freed.
4. Start. If no slot advanced and P matches step 0, a slot is started with t
   as the step 0 timestamp. A one-step pattern produces a hit at once and uses
   no slot.
5. Replacement. If a start finds all four slots live, it replaces the oldest
   slot that still waits for step 1, provided the window minimum of step 1 is
   0, and ``PATTERN_OVERFLOW`` of the pattern is incremented. If no slot
   qualifies, the start is dropped and ``PATTERN_OVERFLOW`` is incremented.

Every lost partial match is therefore counted once, whether it was replaced or
never started. A disabled pattern (``PATTERN_CONTROL`` bit 8 clear) starts,
advances and completes nothing, and counts no overflow.

The four ``PATTERN_OVERFLOW`` counters of an engine travel in its slot state
ring, one pattern per match cycle, and share one incrementer. The counters are
held only there. A register read of ``PATTERN_OVERFLOW`` waits until the
pattern reaches the ring stage that the register file samples, so it is
answered 1 to 4 match cycles later than a read of a plain register.

The replacement still costs a completion, so it is counted. Take a two-step
pattern with step 0 matched by A, step 1 by B and a window of 0 to 100 µs, and
the packets A1 to A5 followed by B1 to B5, all within 100 µs. A1 to A4 fill
the slots and A5 replaces A1. B1 to B4 then complete A2 to A5 and B5 finds no
slot, so there are four hits and one overflow. An unlimited number of slots
would give five hits. A newer start does cover every completion that the one
it replaces could reach, but each B completes only one slot, so the number of
completions is bounded by the slots and the replaced one is lost. Without the
count this loss would be silent.

Swap
^^^^

A swap marker (source 18) is merged like a packet. At the marker's place in
the stream every engine frees all slots of all its patterns and makes the
table of the last commit active. Records before the marker are matched with
the old table and old slots, records after it with the new table and empty
slots. ``SWAP_TIME_LO`` and ``SWAP_TIME_HI`` give the marker's timestamp and
``SWAP_COUNT`` counts markers, so the model applies the swap at the same
place.

If no commit has completed since the previous swap, the marker frees every
slot and leaves the active bank as it is. Every commit writes the shadow bank
of every engine, so each engine notes whether table writes have reached it
since the previous marker and changes banks at a marker only then. The marker
record is the same in both cases.

Commit and swap
^^^^^^^^^^^^^^^

``COMMAND`` bit 0 (commit) starts a build of the tables from the descriptor
RAM into the shadow bank of every engine. ``COMMAND`` bit 1 (swap) creates a
marker. The two are interlocked:

- A commit waits while a build runs or a swap is pending.
- A swap waits until the build in progress, and a commit waiting before it,
  has finished. It then takes the synchronized timestamp and enters the merge.
- One commit and one swap can wait. A ``COMMAND`` write that would need a
  second waiting commit or swap holds the register bus until it can be
  queued.
- A ``COMMAND`` write with both bits set is a commit followed by a swap.

``STATUS`` bit 0 is set while a commit waits or its build runs. ``STATUS`` bit
1 is set from the swap command until every engine has taken the marker. Each
swap therefore activates exactly the table committed before it, and a commit
never writes a shadow bank that a pending marker is about to activate.

Hits held in the engines
^^^^^^^^^^^^^^^^^^^^^^^^

A slot keeps its step timestamps in a row of the engine's step-timestamp RAM.
On completion the row passes to the hit in the engine's hit FIFO and returns
to the free list when the hit has left the engine. A swap frees slots but not
the rows of waiting hits, so hits completed before a marker are delivered
whole after it. A hit dropped at a full hit FIFO returns its row at once.

Hits
----

Engine hit FIFOs
^^^^^^^^^^^^^^^^

Each engine puts its hits into a 16-entry hit FIFO. A hit that finds it full
is dropped and counted in the engine's ``ENGINE_HIT_DROPS``. Hits of one
engine leave in the order in which they completed, and hits of one record
complete in pattern order.

Hit chain
^^^^^^^^^

The engines pass 64-bit beats along a chain that starts and ends at the hit
collector and passes engine 0 to engine 15 in order, one register stage per
engine. Each stage carries {valid, beat index 0 to 8, owner 0 to 15, data}.
The collector sends a chain slot of 9 beats every 9 match cycles, with owners
in rotation 0 to 15.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - 63:32
     - sequence number of the completing packet
   * - 0
     - 19:16
     - engine
   * - 0
     - 11:8
     - number of steps
   * - 0
     - 5:0
     - pattern
   * - 1 to 8
     - 47:0
     - timestamp of step 0 to 7, 0 past the last step

Engine e may fill a slot that reaches it empty at beat 0 when the slot's owner
is e or an engine upstream of e (owner < e), and then fills all 9 beats.
Upstream engines never fill a slot owned by a downstream engine, so a slot
owned by e always reaches e empty. The hit at the head of engine e's FIFO
therefore starts on the chain within one round of 16 slots (144 match cycles,
1.92 µs). One round bounds the wait of every engine, and the chain carries at
most one hit every 9 match cycles (8.33 million per second). The bound is that
of the daisy-chained match collection in SPP-NIDS - A Sea of Processors
Platform for Network Intrusion Detection Systems, section 4.1, where the hold
of a processor is bounded by the number of processors.

Hit buffer
^^^^^^^^^^

The collector writes each complete hit into the 128-entry hit buffer at entry
``HIT_WRITE_INDEX`` mod 128 and then increments ``HIT_WRITE_INDEX``, so every
entry below the index is complete. When 128 entries are pending
(``HIT_WRITE_INDEX`` − ``HIT_READ_INDEX`` = 128) the hit is dropped and
counted in ``HIT_BUFFER_DROPS``. The host frees entries by writing
``HIT_READ_INDEX``.

Hit comparison
^^^^^^^^^^^^^^

The testbench compares hits as a multiset of {pattern, sequence number, step
timestamps}, ignoring their order in the buffer. The delivered hits must be
model hits with no duplicate, and the number of model hits not delivered must
equal the increase of ``HIT_BUFFER_DROPS`` plus the increase of
``ENGINE_HIT_DROPS`` over all engines. For each engine, the undelivered model
hits of its patterns must be at least the increase of its own counter.

Trigger
-------

Output pin
^^^^^^^^^^

An engine that completes a pattern with ``PATTERN_CONTROL`` bit 9 set raises
``trigger_valid`` for one cycle with a tag, the low three bits of the
completing packet's sequence number. A pipelined OR across the engines takes
it to the trigger unit, which keeps the sequence number and end timestamp of
the last eight packets that the merge emitted and takes the completing
packet's from there. Patterns that complete on the same record make one
trigger.

While ``CONTROL`` bit 4 (arm) is set, a trigger drives ``trig_out`` active for
(``CONTROL`` bits 15:8 + 1) × 16 match cycles, from 213 ns to 54.6 µs. A new
trigger during the pulse restarts it. ``CONTROL`` bit 5 makes the pin active
low. Each trigger taken while armed increments ``TRIG_COUNT``, sets
``TRIG_LAST_SEQ``, updates the latency registers and is handed to the ring,
which keeps only the first trigger after it was armed (Record path and ring).
A trigger while disarmed is ignored entirely.

Latency monitor
^^^^^^^^^^^^^^^

For each trigger the unit computes

  latency = t_sync(m) + 23 − t_packet

in ticks, where m is the match cycle at whose closing edge the output register
takes the active level, t_sync(m) the synchronized timestamp in that cycle and
t_packet the timestamp of the completing packet. ``TRIG_LATENCY_LAST`` holds
the result and ``TRIG_LATENCY_MAX`` the largest since ``COMMAND`` bit 2.
Results above 2^32 − 1 read as 2^32 − 1.

The constant 23 is the upper bound of the lag of t_sync behind the pins at the
output register edge, rounded up to a whole tick. A sample passes four
registers (the IDDR, the capture register, the crossbar and the role register)
and reaches the decoders four probe cycles after it was taken, when the probe
counter reads its tick t. At the sample itself the counter reads t − 8. The
Gray register of the crossing launches each count one probe cycle after the
counter takes it. The first synchronizer flop takes a count once it has
arrived, within the routed delay of the timestamp crossing (doc/clocks.rst),
and keeps taking it until the next count arrives one probe period later.

.. list-table::
   :header-rows: 1

   * - Step
     - Ticks
   * - capture pipeline, 4 probe cycles
     - 8
   * - Gray register, 1 probe cycle
     - 2
   * - routed delay to the first flop, at most 12.5 ns
     - 0 to 2
   * - count held at the first flop, one probe period
     - 0 to 2
   * - second flop, Gray to binary register and output register, 3 match cycles
     - 6.4
   * - trigger output register, 1 match cycle
     - 2.13
   * - lag of t_sync at the output register edge
     - 18.53 to 22.53

The reported latency therefore exceeds the latency to the output register by
0.47 to 4.47 ticks and never reports less. In simulation the routed delay is
zero, so the excess is 2.47 to 4.47 ticks. The output buffer, about one tick,
is not included. t_sync as the merge and the trigger unit see it lags the
pins by 16.4 to 20.4 ticks, which is 8.4 to 12.4 ticks behind the probe count.

Full load and the 2 µs budget
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Full load is at most 16 packet ends in any 2 µs interval, which is 8 million
packets per second held over every interval. At full load trig_out must become
active within 2 µs of the completing packet's timestamp. Under this load fewer
than 16 packets can be ahead of the completing one in the merge, because those
that ended more than 2 µs earlier have been emitted within 1.39 µs of their
end. The budget below is for 17 packets ahead, the case of all 18 sources
ending at one tick with the completing packet merged last. That case is itself
above full load, and the budget holds with up to 22 packets ahead,
(2,000 − 800) / 53.3 = 22.5.

A packet with timestamp t becomes eligible once t_sync − 48 exceeds t, which
covers D and V (Merge margin). t_sync is even, so it may have to reach t + 50.
The merge samples t_sync in the first cycle of a round and the emitted record
leaves its output register four cycles later, so a value that arrives just
after a round has begun waits 7 match cycles. After the merge the record takes
3 match cycles in the broadcast, 8 to 14 in the engine and 3 in the trigger
unit with the output register. The engine holds a record until its next
lookup phase (0 to 3 cycles) and takes pattern k of its four in cycle k of the
update (0 to 3 cycles).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - merge margin, 48 ticks and 2 for an even t_sync
     - 312.5 ns
   * - lag of t_sync at the merge (Latency monitor)
     - 127.5 ns
   * - wait for a round and its decision, 7 match cycles
     - 93.3 ns
   * - 17 earlier packets at 4 match cycles each
     - 906.7 ns
   * - broadcast, engine and trigger unit, 20 match cycles
     - 266.7 ns
   * - total
     - 1.71 µs

In simulation the routed delay of the timestamp crossing is zero, so this case
reaches trig_out within 1.69 µs of its timestamp. When all 18 packets are in
their queues before the margin has passed, no source is empty and the packet
of source 0 is emitted at once, so only 16 rounds follow the margin.

The requirements leave about nine match cycles per packet (75 MHz / 8
million). At nine cycles a packet takes 120 ns, and the same case takes
800 ns + 17 × 120 ns = 2.84 µs, above the 2 µs limit. The trigger limit is the
external figure, so the merge is designed for 4 cycles per packet. Traffic
above full load, such as the stacked bursts of design review item R1, can
exceed 2 µs and is shown by the latency monitor.

Record path and ring
--------------------

Record path
^^^^^^^^^^^

The merged stream crosses the die from the merge to the SDRAM controller in
pipeline registers. Records still in the pipeline when a match domain reset
starts are kept in a small hold queue at its end and written when the reset
ends. At the end of the path a 512-entry record FIFO of 160 bits (record and
sequence number) crosses to the sdram domain. The merge's credit stall
(Ordered merge) keeps the FIFO from overflowing, so a burst that the ring
cannot take waits in the lane queues.

Drops
^^^^^

Records are dropped only while the sdram domain is in reset. The read side
then takes nothing, the merge's stall is lifted so matching continues, and a
record that finds the FIFO full is dropped at the write side. Each drop
increments ``RING_DROPS`` and the next record written into the FIFO has
``ring_gap`` set. The slot of a dropped record keeps its earlier contents,
whose ``lap`` differs from the lap of the records around it. A record that the
ring writer has already taken from the FIFO is written to the ring even if an
sdram reset starts, because the writer keeps its group buffer through a domain
reset.

Ring layout
^^^^^^^^^^^

The ring holds 2^21 records of 16 bytes (32 MB). A record is written at slot
seq[20:0], byte address slot × 16, so the address never depends on a counter
of the ring writer. With 1 KB rows of 64 records, byte address bits 9:1 are
the column, bits 11:10 the bank and bits 24:12 the row, so consecutive rows
fall on successive banks. A record is one 8-word burst, and word j of the
burst carries record byte 2j on DQ[7:0] and byte 2j + 1 on DQ[15:8]. The
writer groups up to four records of one aligned group of four slots. A group is
written when it is full, when a record of another group arrives, or 64 sdram
cycles after its first record if neither happens first. The writer holds two
group buffers, one being filled while the other waits for or is in its write.
Writes have priority over readout, and refresh has priority over both.

Stop mode
^^^^^^^^^

With ``CONTROL`` bit 2 set and bit 3 clear, the ring writes every record until
it has a trigger. The first trigger after the ring was armed (after the device
reset or ``COMMAND`` bit 3) sets ``RING_TRIGGER_SEQ`` to T, its sequence
number, and ``STATUS`` bit 2. With P the pretrigger depth, the ring then
writes up to and including ``RING_STOP_SEQ`` = T + 2^21 − 1 − P, then stops
and sets ``STATUS`` bit 3. The ring then holds records T − P to T + 2^21 − 1 −
P. Records after the stop are taken from the FIFO and discarded without a
count, and later triggers do not move the ring.

Up to 64 records may reach the ring writer after record T and before the
trigger does, so P is taken as min(``RING_PRETRIGGER``, 2^21 − 65), which
keeps record T − P from being overwritten by the 64th of them. The register
reads back as written.

``COMMAND`` bit 3 re-arms the ring. It clears ``STATUS`` bits 2 and 3, the
ring writes again from the next record that reaches it and waits for a new
trigger. ``RING_TRIGGER_SEQ`` and ``RING_STOP_SEQ`` keep their values until
the next trigger. With ``CONTROL`` bit 2 clear the ring writer takes records
from the FIFO and discards them.

Streaming mode
^^^^^^^^^^^^^^

With ``CONTROL`` bit 3 set the ring never stops. ``RING_HOST_READ`` is the
sequence number of the next record the host will read. Writing record n
increments ``RING_OVERWRITES`` when (n − ``RING_HOST_READ``) mod 2^32 lies in
[2^21, 2^31), which means that the record it replaces was not yet read.

Readout
^^^^^^^

``RING_READ`` reads 1 to 4095 records from a given slot upward, wrapping at
2^21. Readout never changes the ring. A record is read and written as one
burst, so a read of a slot that is being written returns either the old or the
new record, whole. The host tells records of the current lap by their ``lap``
field. A readout in progress is kept through an sdram domain reset and resumes
after it, and is cancelled only by a cable loss (Register link).

``RING_NEXT_SEQ`` is N when every record with a sequence number below N that
the ring writes has had its write burst issued and its data driven on the
SDRAM bus. A ``RING_READ`` issued after the host has read N therefore returns
each of those records, and the host can read up to N at once. Records that the
ring discards (ring disabled, past the stop, dropped before the writer) also
count as below N. The writer shows the first record of the oldest group buffer
that is not yet written, or, when both buffers are empty, one past the last
record it has taken from the record FIFO. The count never decreases and never
passes the records merged. When records stop arriving it reaches one past the
last of them within 2 µs (the 64-cycle hold, a read group and a refresh in
progress, and two group writes, 184 sdram cycles) plus the status crossing to
the match domain.

SDRAM throughput
^^^^^^^^^^^^^^^^

The following figures are assumed for a 256 Mbit, 16-bit SDR SDRAM of the -7
or -6 grade at 125 MHz (8 ns). They must be checked against the part on the
board.

.. list-table::
   :header-rows: 1

   * - Parameter (assumed)
     - Value
     - Cycles at 125 MHz
   * - tRCD, activate to read or write
     - 15 ns
     - 2
   * - tRP, precharge to activate
     - 15 ns
     - 2
   * - tWR, last write data to precharge
     - 15 ns
     - 2
   * - tRAS, activate to precharge, minimum
     - 42 ns
     - 6
   * - tRFC, refresh cycle
     - 66 ns
     - 9
   * - refresh interval (8,192 per 64 ms)
     - 7.81 µs
     - 976
   * - CAS latency
     -
     - 3

A write group of four bursts takes activate at cycle 0, writes at cycles 2,
10, 18 and 26, the last data at cycle 33, precharge at 35 and the next
activate at 37. A read group issues its reads at the same cycles, its last
data arrives at cycle 36 after the CAS latency of 3, and the next activate
follows at 37, a cycle later than the SDRAM needs, so that the data buffers of
a following write group never turn on while the last read word is on the bus
(doc/io_timing.rst). A group therefore moves 64 bytes in at most 37 cycles, 32 of
them data cycles (86.5%). The controller refreshes every 900 cycles, 76 fewer
than the interval, so that a refresh that waits behind a group of 37 cycles
still comes in time. Refresh takes 9 cycles of every 900 (1.0%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - peak, 125 MHz × 2 bytes
     - 250 MB/s
   * - efficiency, 32 / 37 × (1 − 9 / 900)
     - 85.6%
   * - usable
     - 214 MB/s
   * - records at 8 million per second
     - 128 MB/s
   * - readout, the bridge's assumed rate
     - 35 MB/s
   * - margin
     - 51 MB/s

The requirements assume 70% (175 MB/s, margin 12 MB/s). The grouped bursts
give 85.6%. With readout at 35 MB/s the ring takes 11.2 million records per
second, and without readout 13.4 million. If the bridge ran at its full
60 MB/s, 9.6 million records per second would remain, still above full load.
Groups are full under load because records arrive faster than a group is
written. A group of one record costs 13 cycles, which matters only at low
load.

Resets
------

Each domain has a device reset and a domain reset from the reset synchronizer
of that domain, generated as doc/clocks.rst (Domains and resets) gives. A
domain reset is requested by ``COMMAND`` bits 8 (probe), 9 (match) and 10
(sdram) and lasts 16 cycles of its own domain from the last request. The usb
domain has no domain reset of its own. It is held in reset by the clock-loss
detector (Register link).

The register file reads its read-write words back from a copy in block RAM,
which the device reset does not clear. The copy is therefore written with
zeros, one of its 128 words per match cycle, while the device reset is
asserted. The device reset lasts about 770 match cycles after both PLLs lock,
so the copy is clear before the first register access.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Effect on traffic
   * - probe domain
     - capture pipeline, decoders, lane wrappers
     - timestamp, queue pointers and contents, lane counters, configuration
     - packets in progress or not yet written into a queue are discarded
       without a count, decoders restart idle
   * - match domain
     - merge decision, stream and engine pipelines, partial-match slots, hit
       FIFOs, hit chain, trigger pulse, pattern build
     - sequence number, register file, counters, hit-buffer indices, active
       bank, host link, queue contents
     - see below
   * - sdram domain
     - controller command pipeline, ring writer and readout pipelines
     - ring contents, ring state and counters, the writer's group buffer, the
       readout in progress
     - records that find the record FIFO full are dropped and counted, a
       refresh is issued first after the reset
   * - usb (cable loss)
     - bridge front end, usb sides of the command, response and readout
       FIFOs
     - everything outside the usb domain
     - see Register link
   * - device
     - everything, including the SDRAM initialization and the link's sequence
       state
     -
     - the analyzer starts empty

A match domain reset does not start at once. It starts once no commit waits or
builds, no swap is pending, the register bus is idle, and neither the stream
nor the hit chain has carried a beat for 255 match cycles. That is longer than
a round of the chain, so every engine hit FIFO has emptied by then. While a
commit waits or builds or a swap is pending, the merge goes on emitting
records, because the swap marker has to pass the merge before the reset can
start. Once that work has finished, or at the request when none is
outstanding, the merge stops emitting. The register bus takes no new request
while the reset waits. Both stay stopped for 40 match cycles after the wait
ends, which covers the 16-cycle reset. No record and no hit is lost, and the
model frees every partial-match slot between the last record before the reset
and the first after it.

The host link and the match sides of its command and response FIFOs are
outside the match domain reset and take only the device reset and the cable
loss. The link runs on through the wait and the reset. A partly received
command frame is kept, a command that needs the register bus or the ring
readout waits until that port takes it again, and a response in progress is
written whole. A ``RESYNC`` is answered at once.

The wait is bounded. At most one build runs and one commit and one swap wait
when the reset is requested, so the table work takes at most two builds of
about 12,800 match cycles (170 µs) each and the passage of one marker through
the merge. The drain that follows is bounded as well, because while the hit
buffer is full the chain keeps draining into counted drops.

For a probe domain reset the testbench accepts either outcome for packets
whose completing sample lies within D of the first reset cycle, in the reset
or in the two cycles after it, and compares all others exactly. The decoders
take the reset through a local copy and a register of their own, so they
leave it two probe cycles after the domain reset ends.

No port accepts a transfer while the logic behind it is in reset. The side of
a crossing FIFO in domain reset shows full or empty, and the other side
carries on with what it already sees. A handshake whose receiving side is in
reset holds its word until the reset ends. A domain reset never flushes a
FIFO. The testbench resets each domain alone in mid-traffic and makes an
access on each of its ports in the first cycle after the reset ends.

Single-domain resets are asserted synchronously. A reset asserted
asynchronously in the middle of a clock period can reach some flip-flops of a
retained register before the clock edge and others after it. A lane queue's
write pointer stepping from 0x0FF to 0x100 could then be caught as 0x1FF, and
the queue would deliver 256 stale records. The device reset is asynchronous
because it clears every register that such a half-update could corrupt. The
usb reset on cable loss is asynchronous because its clock has stopped, and
every usb register it could corrupt is cleared by it or flushed before the
link runs again.

Register link
-------------

Sequence numbers
^^^^^^^^^^^^^^^^

The link controller in the match domain executes one command at a time, in
arrival order, from the command FIFO. A command whose sequence number is the
next expected is executed, its number becomes the last executed and the next
expected is incremented modulo 256. A command that repeats the last executed
number is answered ``REPEAT`` and not executed again: a write is not applied,
a read is read again. Any other number is answered ``SEQUENCE``. Commands
answered ``BAD_ARGUMENT`` or ``BAD_ADDRESS`` consume their number. A
``RING_READ`` is not started while the readout of a previous one is still
outstanding.

RESYNC
^^^^^^

``RESYNC`` is executed whatever its sequence number and changes no sequence
state. Its response echoes the 32-bit nonce with the next expected and last
executed numbers. After a loss of contact the host sends ``RESYNC`` with a new
nonce, discards every byte before the response that echoes it, and compares
the last executed number with the commands it has outstanding. A command shown
as executed is not sent again, and one shown as not executed is sent again
with its own number.

Cable loss
^^^^^^^^^^

The usb domain toggles a bit every 4 usb cycles. The match domain synchronizes
it with two flops and declares the bridge clock lost after 32 match cycles
(427 ns) without a change. On a loss:

1. The usb domain reset is asserted asynchronously and ``LINK_STATUS`` bits
   31:16 are incremented.
2. The command and response FIFOs are flushed on both sides. The command in
   execution completes its effect on the registers, and its response is
   discarded.
3. The outstanding SDRAM readout is cancelled and the readout FIFO is flushed
   on both sides, under a handshake with the sdram domain.
4. When all flushes are done and 8 toggles have been seen without a 32-cycle
   gap, the usb reset is released synchronously to the returning clock and
   the link accepts commands again.

No record or response from before the loss can therefore follow the echo of a
later ``RESYNC``. Capture, matching and the ring are not affected. The link
protocol, with the readout path, is checked in a Murphi model of its messages.

Throughput
^^^^^^^^^^

The bridge moves one byte per 60 MHz cycle in either direction, 60 MB/s in
all. The link controller takes a command byte every two match cycles and
writes a response entry in every match cycle while the response FIFO has room
(75 MB/s), keeping one entry free for the write still in flight. A
``READ_BLOCK`` keeps its next word request raised while the register file
answers the previous one, so the register file takes it in the cycle of the
answer. A word of the hit buffer then takes 5 match cycles (60 MB/s) and a
status register 4, so the response keeps up with the bridge. Ring records
reach the bridge from the readout FIFO, one byte per usb cycle.

The host drains hits in ``READ_BLOCK`` commands of up to 16 hits, each
followed by the ``HIT_READ_INDEX`` write that frees them and preceded by a
read of ``HIT_WRITE_INDEX``. Beside it the ring is read in chunks of 256
records, each with its ``RING_HOST_READ`` write and a read of
``RING_NEXT_SEQ``. Every exchange turns the bridge bus round twice, which
``usb_fifo_port`` does in about 5 bridge cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - bytes of a 16-hit block
     - 1,024 payload, 12 + 8 framing of ``READ_BLOCK``, 12 + 8 for the
       ``HIT_READ_INDEX`` write, 12 + 12 for the ``HIT_WRITE_INDEX`` read
     - 1,088 bytes
   * - bytes per hit
     - 1,088 / 16, and two bus turns of 5 cycles a block
     - 68.6
   * - bridge share of 35 MB/s of records
     - 4,160 bytes at the pins per 4,096 of records (``RING_READ``,
       ``RING_HOST_READ``, ``RING_NEXT_SEQ``)
     - 35.6 MB/s
   * - left for hits
     - 60 − 35.6
     - 24.4 MB/s
   * - hits the bridge can carry beside the ring
     - 24.4 MB/s / 68.6 bytes
     - 356,000 per second
   * - rated hit drain beside 35 MB/s of ring readout
     - 70% of the above
     - 250,000 per second

The 30% kept in hand covers the time in which the bus idles while the host
waits for an answer before it sends the commands that depend on it. At the
rated figure the 128-entry hit buffer holds 0.5 ms of hits, and a ring chunk
occupies the bridge for 68 µs, in which 17 hits arrive. The long scenario
``top_rate_hits_long`` checks the rated figure at full load, with at least
35 MB/s of records read, every hit equal to the model's, and
``HIT_BUFFER_DROPS`` and every ``ENGINE_HIT_DROPS`` at 0.

Pins and banks
--------------

The board places the 64 probes and the 24 parallel-port pins on the left and
bottom sides. Those sides have 65 user pins on the left (banks 7 and 6) and
13 at the bottom (bank 8), 78 against the 88 needed. Five bank 8 pins (CSSPIN
and D0 to D3) serve the quad SPI configuration flash, which leaves 8. The
package is the external figure, so the plan is:

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - Pins used
     - Use
   * - 7
     - left, upper
     - 32
     - probes 0 to 31
   * - 6
     - left, lower
     - 33
     - probes 32 to 63, ``par[23]``
   * - 8
     - bottom
     - 8
     - ``par[22:15]``
   * - 0
     - top, beside the upper-left corner
     - 18
     - ``par[14:0]``, ``trig_in``, ``trig_out``, ``osc_25m``

That places 1 + 8 + 15 = 24 parallel-port pins. ``par[22]`` on T3 is
captured in fabric (doc/interface.rst). The quad SPI flash on CSSPIN and D0 to
D3 is an assumption about the board, and the pin plan marks it. The bank 8
pins used here are user I/O only after configuration, so the bitstream must
leave the configuration ports non-persistent.

Sizes and margins
-----------------

Lane queues
^^^^^^^^^^^

A queue of 512 records absorbs a burst for as long as the excess of arrivals
over the drain fills it. The drain is the merge rate, or the ring rate when
the record FIFO stalls the merge, 11.2 million records per second with readout
running.

.. list-table::
   :header-rows: 1

   * - Burst
     - Arrivals
     - Excess over 11.2 million/s
     - Absorbed for
   * - one SPI lane, 1-bit words
     - 20 million/s
     - 8.8 million/s
     - 58 µs
   * - 16 SPI lanes, 1-bit words
     - 320 million/s
     - 309 million/s
     - 26 µs
   * - 16 UART lanes, 5 data bits
     - 45.7 million/s
     - 34.5 million/s
     - 237 µs
   * - 16 SPI lanes, 128 one-byte transfers 400 ns apart (R2)
     - 40 million/s for 51.2 µs
     - 28.8 million/s
     - held, 92 records per queue at the end

Other buffers
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Derivation
   * - record FIFO
     - 512 records
     - 64 µs of records at full load, far above the sdram reset of 128 ns
   * - engine hit FIFO
     - 16 hits
     - 16 hits drain in 16 chain rounds, 30.7 µs
   * - hit buffer
     - 128 hits
     - 8 KB, 16 hits per ``READ_BLOCK`` of 256 words
   * - ring
     - 2^21 records
     - 32 MB, 2^21 / 8 million = 0.26 s at full load

Counters and timestamps
^^^^^^^^^^^^^^^^^^^^^^^

The 48-bit timestamp wraps after 2^48 × 6.25 ns = 20.4 days, and a capture
must be restarted with the device reset before then. The 32-bit sequence
number wraps after 537 s at full load, and ``lap`` repeats after 16 laps
(2^25 records, 4.2 s). A 32-bit window reaches 26.8 s.

Device resources
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Unit
     - EBR
     - LUT estimate
   * - probe capture and lane crossbar
     - 0
     - 3,200
   * - 16 serial lanes with 512 × 144 queues
     - 64
     - 17,600
   * - LIN length tables of lanes 8 to 11
     - 1
     - in the lanes' figure
   * - parallel port and trigger input with their queues
     - 8
     - 1,200
   * - ordered merge
     - 0
     - 2,800
   * - 16 window match engines, 6 EBRs each
     - 96
     - 19,200
   * - pattern loader, descriptor RAM 512 × 180
     - 5
     - 600
   * - hit collector, trigger, 128-hit buffer
     - 4
     - 2,400
   * - SDRAM controller, record FIFO 512 × 160, readout FIFO, writer group
       buffer 64 × 16
     - 7
     - 1,800
   * - USB bridge and register bus
     - 4
     - 1,600
   * - total
     - 189 of 208 (91%)
     - 50,400 of 83,640 (60%)

The descriptor RAM holds 161 bits per step (23 of ``STEP_MATCH``, four 32-bit
words and 10 of ``PATTERN_CONTROL``) for 512 steps, packed 180 bits wide in 5
EBRs. The LUT figures are estimates, and the sizes that synthesis and packing
give are in the record of each release run under runs/.

The partial-match slot state comes to about 26,000 bits, and the two
flip-flops of a slice share clock, reset and enable, so flip-flops fill more
slices than their number suggests and are watched as closely as LUTs. Every
counter is therefore held once, and the engines keep all four slot windows in
LUT RAM rather than in flip-flops, because with the windows in flip-flops the
placement did not legalize (runs/2026-12-20-pnr2, runs/2026-12-21-timing).

Link protocol findings
^^^^^^^^^^^^^^^^^^^^^^

Two Murphi models in ``formal/murphi`` check the register link, and ``make
model`` runs them. Both check that no write is executed twice, that the host
never takes a stale response or a stale readout record as the answer to a
later command, that responses arrive in order, and that from every reachable
state the host can still finish its work. Both also check the status of each
answer that the host takes, including the answer to a repeated write.

The message model (``link_messages.m``) treats a frame as one message and a
readout as one record. It has sequence numbers modulo 4, two commands
outstanding, FIFOs of depth 2 and a bridge buffer of one frame. The number of
commands and of cable losses is not bounded, and every eighth command is a
write to an unmapped address. As in the RTL, a ``RING_READ`` waits until the
records of the previous one have been sent.

The pipeline model (``link_pipeline.m``) takes ``host_link`` one match clock
edge at a time through its framer, its states from ``FRAME`` to ``BULK_HIGH``
and its clock-loss detector. It includes the register bus, the request and
flush handshakes of ``ring_crossing``, the readout and its cancel in
``ring_readout``, and the transmitter of ``usb_fifo_port`` with the toggle
that tells ``RING_ISSUE`` when the records of a ``RING_READ`` have been sent.
The usb and sdram domains, the synchronizers and the register file may take
any number of cycles. The host sends three commands and loses the cable at most twice. Each
command is a write to a mapped or an unmapped address, a one-word
``READ_BLOCK``, or a one-record ``RING_READ`` with a count of 1 or 0. After a
``RESYNC`` the host may repeat the newest command shown as executed, to learn
its answer.

The sequence state changes when ``DECIDE`` takes a command, not when its
access ends, and a taken command always completes its register access. A loss
in the middle of a write therefore still shows the write as executed in the
``RESYNC`` echo, and its response is discarded. A repeated write is not applied
again and answers ``REPEAT`` when its first execution succeeded and its first
error status otherwise. A repeat with a bad argument is answered
``BAD_ARGUMENT`` like its first execution. ``READ_BLOCK`` takes its status
from the register map before the header, one address per match cycle, or at
once for a block inside the hit buffer or the descriptor RAM, and then reads
each word once as it sends it. Unmapped words read as 0 and make the status
``BAD_ADDRESS``. A simulation assertion in ``host_link`` compares the map with
the register file's answer for every word that a ``READ_BLOCK`` reads.

After a loss the usb reset is released when 8 toggles have been seen without a
gap and the readout flush is done. The link takes commands again 31 match
cycles later, but not while ``REGISTER_WAIT`` waits for an answer or a word of
a ``READ_BLOCK`` is being read. An access that the register file still holds
in ``REGISTER_ISSUE`` does not delay the release, and its response then
reaches the host ahead of the ``RESYNC`` echo and is discarded. On a loss,
``READ_BLOCK`` withdraws a word request that the register file has not taken,
waits for the answer to one that it has taken, and sends nothing more of the
block. The pipeline model also passes when the release does not wait for that
answer, because the rest of the block then reaches the host ahead of the echo
and is discarded, but with the wait it is never sent. A
second loss within the 31 cycles is not detected, because the quiet count
passes 32 while the link is still down. The usb domain is not reset again and
the loss is not counted in ``LINK_STATUS``. The FIFOs have just been flushed,
and the pipeline model finds no stale answer from it.

.. list-table::
   :header-rows: 1

   * - Finding
     - Rule that follows
     - Test
   * - Records of a repeated ``RING_READ`` left in the readout FIFO over a
       cable loss answer the next ``RING_READ`` after the resync.
     - The readout is cancelled and the readout FIFO is flushed on both
       sides before the usb reset is released.
     - ``tests/cases/link_readout_after_cable_loss.txt``
   * - A ``RING_READ`` that waits to send its request while the link is down
       never finishes, because the readout FIFO is full behind the stopped
       usb side.
     - ``RING_ISSUE`` returns to ``FRAME`` when the link goes down.
     - ``tests/cases/link_ring_read_during_drain.txt``
   * - An echo of an earlier ``RESYNC`` can still be in the host buffer when
       the host resyncs again.
     - The host uses a nonce that it has not used since the last echo it
       accepted.
     - ``tests/cases/link_resync_old_echo.txt``
   * - A second ``RING_READ`` request reaches the sdram side while the first
       readout still has records to read. ``ring_readout`` starts the second
       readout in place of the first, and the first response carries the
       records of the second.
     - ``RING_ISSUE`` sends no request until the usb side has sent the last
       record of the previous ``RING_READ`` or the link has gone down.
     - ``tests/cases/link_ring_read_replaces_readout.txt``
   * - The loss is detected in the cycle in which ``RING_ISSUE`` raises
       ``read_request_valid``. ``RING_ISSUE`` returns to ``FRAME`` with the
       request still raised, so the request is sent again after every
       acknowledge. The readout restarts when the flush is done, and its
       record answers the next ``RING_READ`` after the resync.
     - ``RING_ISSUE`` drops ``read_request_valid`` when it returns to
       ``FRAME`` on a loss.
     - ``tests/cases/link_ring_issue_at_loss.txt``
   * - A write whose header is not sent because of a loss leaves the stored
       first status of the command before it, so a repeat of the write
       answers with that status.
     - The first status is stored when the register access of a first
       execution ends.
     - ``tests/cases/link_repeat_after_lost_answer.txt``
   * - A repeat of a command with a bad argument keeps the status register of
       the frame before it, so after a ``RESYNC`` it is answered ``OK``.
     - A repeat with a bad argument is answered ``BAD_ARGUMENT``.
     - ``tests/cases/link_repeat_bad_argument.txt``

The seven cases run on the top-level testbench. Three of them are listed
misses in ``tests/known_misses.tsv``. ``link_readout_after_cable_loss``
expects its second command untaken at the resync, although the command is
taken at ``DECIDE``, and ``link_readout_after_cable_loss_taken`` runs the same
sequence with the answers of that rule. In ``link_repeat_after_lost_answer``
and ``link_ring_issue_at_loss`` the loss cannot be detected inside the window
they aim at, because detection follows the last bridge clock edge by 35 match
cycles.

The RTL follows every rule in the table, and ``link_pipeline.m`` models it
with one constant per rule, all set. ``make model`` runs the pipeline model,
which must pass. It must fail with each of the last three rules taken out in
turn, with the readout flush left out and with ``RING_ISSUE`` not waiting for
the records of the previous ``RING_READ``. The message model must pass, and
must fail with the readout flush left out. In the release run of c2ce756
(runs/2026-12-23-release3) the message model searched 7,301,464 states and the
pipeline model 5,435,811, both without error.

.. list-table::
   :header-rows: 1

   * - Model
     - Result
   * - message model
     - no error
   * - message model without the readout flush
     - stale readout record, as required
   * - pipeline model of the RTL, every rule set
     - no error
   * - the same without the readout flush
     - stale readout record, as required
   * - the same without the wait for the previous records
     - stale readout record, as required
   * - the same without the dropped request
     - stale readout record, as required
   * - the same without the status stored at the access
     - refused write answered as done, as required
   * - the same without ``BAD_ARGUMENT`` on a repeat
     - repeated bad ``RING_READ`` answered ``OK``, as required

Both models treat a frame as one token, so the framer's byte steps, its
recovery from partial frames and the CRC are left to simulation. The pipeline
model's host sends three commands, so its sequence numbers do not wrap, and
wrapping is checked in the message model only. The exact cycle counts of the
clock-loss detector (32 quiet cycles, 8 toggles and 31 release cycles) and the
settling of the Gray pointers after the asynchronous usb reset are not
modelled. Each of those steps may take any time, except that a readout request
sent in the same cycle as the flush reaches the sdram side before the flush
clears the readout, and the toggle of a sent ``RING_READ`` reaches the match
side before the link returns, as the synchronizers ensure. Match and sdram
domain resets, SDRAM read groups and ``READ`` are left out. ``READ`` passes through
the states of a write and then ``PAYLOAD``, which the ``RESYNC`` answer also
uses. The address check of ``READ_BLOCK`` changes no shared state and is left
out, and a ``READ_BLOCK`` has one word, so the overlap of word requests with
the bytes of earlier words is checked in simulation only.
