saltation-pa interface
======================

This manual gives what the host and the board see of saltation-pa: the pins, the
register map, the record and hit formats and the link frames. The behaviour
behind them is in the specification (doc/spec.rst).

Top-level ports
---------------

Every pin is LVCMOS33. Sites are fixed by ``constraints/saltation_pa.lpf``,
which ``scripts/pinplan.py`` writes from ``constraints/bank_plan.tsv`` and the
Trellis database. ``scripts/check_pins.py`` checks the three against each other.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bank
     - Description
   * - ``osc_25m``
     - in
     - 0 (B11, PCLKT0_0)
     - 25 MHz oscillator, reference of both PLLs
   * - ``probe[31:0]``
     - in
     - 7
     - probes of lanes 0 to 7, registered on both edges of the probe clock
   * - ``probe[63:32]``
     - in
     - 6
     - probes of lanes 8 to 15
   * - ``par[14:0]``
     - in
     - 0
     - parallel port
   * - ``par[22:15]``
     - in
     - 8
     - parallel port, on pins shared with the configuration flash (see below)
   * - ``par[23]``
     - in
     - 6
     - parallel port
   * - ``trig_in``
     - in
     - 0
     - trigger input, registered on both edges of the probe clock
   * - ``trig_out``
     - out
     - 0
     - trigger output, 12 mA
   * - ``usb_clk``
     - in
     - 1 (B12, PCLKT1_0)
     - 60 MHz bridge clock, stops when the cable is unplugged
   * - ``usb_data[7:0]``
     - inout
     - 1
     - bridge data
   * - ``usb_rxf_n``
     - in
     - 1
     - bridge has a byte for the FPGA
   * - ``usb_txe_n``
     - in
     - 1
     - bridge can take a byte from the FPGA
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``
     - out
     - 1
     - bridge read strobe, write strobe, data output enable
   * - ``usb_siwu_n``
     - out
     - 1
     - send immediate, held high
   * - ``sdram_clk``
     - out
     - 2
     - 125 MHz SDRAM clock, forwarded through an output DDR register
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - 2
     - SDRAM command
   * - ``sdram_ba[1:0]``, ``sdram_a[12:0]``, ``sdram_dqm[1:0]``
     - out
     - 2
     - SDRAM bank, address and byte masks
   * - ``sdram_dq[15:0]``
     - inout
     - 3
     - SDRAM data

Bank 8 pins R1, T1, U1 and V1 are the D7 to D4 pins of an eight-bit
configuration flash, and T2, U2, R3 and T3 are the slave SPI select, CS1N,
DOUT and WRITEN pins. The board is assumed to use a quad SPI flash on CSSPIN
and D0 to D3 (R2, W2, V2, Y2, W1), which the plan leaves unused, so the eight
parallel-port pins are free once configuration ends. This is an assumption
about the board and is marked as such in the pin plan.

The sites and I/O standards are those of the first pin plan, which
``constraints/frozen_pin_plan.tsv`` keeps, and ``make pins`` fails any port
that differs from it, is missing or is extra.

``par[22]`` is placed on T3, whose I/O tile (SPICB0) has no I/O logic in the
Trellis database, so the pin is captured in fabric flip-flops instead of an
input DDR register. The bank plan marks it with the capture ``fabric``, and
``make pins`` fails a port on such a tile without that mark, and a port with
that mark which reaches an I/O logic cell in the RTL. The rising-edge and
falling-edge samples reach the parallel-port decoder in the same cycle, order
and latency as those of the other 23 pins. The cost is the routed delay from
the pad to those flip-flops, which is longer than the pad-to-register delay of
the other parallel-port pins (3.56 and 3.71 ns in the routed test design of
runs/2026-12-21-pins, built on ee49a02). The parallel-port timing budget
(doc/io_timing.rst) carries this skew.

Packet record
-------------

A record is 128 bits, sent and stored as 16 bytes, least significant byte
first. The same layout is used in the lane queues, the merged stream, the ring
and the readout.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 47:0
     - ``timestamp``
     - tick (6.25 ns) of the sample that completed the packet
   * - 52:48
     - ``source``
     - 0 to 15 serial lanes, 16 parallel port, 17 trigger input, 18 swap marker
   * - 56:53
     - ``type``
     - packet type, per mode (spec, Decoders)
   * - 57
     - ``decode_error``
     - the decoder found an error in this packet
   * - 58
     - ``lane_overflow``
     - this source dropped at least one packet since its previous accepted packet
   * - 59
     - ``ring_gap``
     - at least one record was dropped before this one on the way to the ring
   * - 63:60
     - ``lap``
     - bits 24:21 of the sequence number; 0 in the lane queues
   * - 95:64
     - ``field``
     - the 32-bit value that pattern steps compare
   * - 127:96
     - ``aux``
     - auxiliary data, per mode

The merged stream numbers every record with a 32-bit sequence number, starting
at 0 after the device reset. Bits 20:0 are the ring slot and bits 24:21 are the
record's ``lap``.

Hit record
----------

A hit record is 64 bytes, 16 little-endian words, read through the hit window
of the register map.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 5:0
     - pattern number
   * - 0
     - 11:8
     - number of steps, 1 to 8
   * - 0
     - 19:16
     - engine number
   * - 1
     - 31:0
     - sequence number of the completing packet
   * - 2
     - 31:0
     - hit index, the value of ``HIT_WRITE_INDEX`` when the hit was written
   * - 3
     - 31:0
     - 0
   * - 4 to 15
     -
     - step timestamps, 48 bits each, step 0 in bytes 16 to 21, step k in
       bytes 16 + 6k to 21 + 6k, little-endian; steps past the pattern's last are 0

Register map
------------

Registers are 32-bit words at 16-bit word addresses in the match domain.
Reserved bits read as 0 and writes to them are ignored. A write to a read-only
or unmapped address is refused with status ``BAD_ADDRESS`` and changes nothing.
A read of a write-only or unmapped address returns 0 with status
``BAD_ADDRESS``. Every counter is 32 bits, wraps, and is cleared only by the
device reset, so the host takes differences.

Global registers
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x53415041
     - "SAPA"
   * - 0x0001
     - ``VERSION``
     - RO
     - 0x00020000
     - major in 31:16, minor in 15:0
   * - 0x0002
     - ``CONTROL``
     - RW
     - 0
     - bit 0 capture enable (clear: every decoder is held idle, so nothing is
       queued or counted), bit 1 match enable (clear: the engines see swap
       markers only), bit 2 ring enable, bit 3 ring streaming mode, bit 4
       trigger arm, bit 5 trigger output active low, bits 15:8 trigger pulse
       length (value + 1) × 16 match cycles
   * - 0x0003
     - ``STATUS``
     - RO
     - 0
     - bit 0 table build busy, bit 1 swap pending, bit 2 ring triggered, bit 3
       ring stopped, bit 4 trigger output asserted, bit 5 SDRAM ready, bit 8
       probe PLL locked, bit 9 match and SDRAM PLL locked
   * - 0x0004
     - ``COMMAND``
     - WO
     -
     - write 1 to act: bit 0 commit, bit 1 swap, bit 2 clear the latency
       maximum, bit 3 re-arm the ring, bit 8 probe domain reset, bit 9 match
       domain reset, bit 10 SDRAM domain reset
   * - 0x0005
     - ``TIME_LO``
     - RO
     - 0
     - synchronized timestamp bits 31:0; a read latches bits 47:32 into ``TIME_HI``
   * - 0x0006
     - ``TIME_HI``
     - RO
     - 0
     - latched timestamp bits 47:32
   * - 0x0007
     - ``SWAP_TIME_LO``
     - RO
     - 0
     - timestamp of the last swap marker, bits 31:0
   * - 0x0008
     - ``SWAP_TIME_HI``
     - RO
     - 0
     - bits 47:32 of the same
   * - 0x0009
     - ``SWAP_COUNT``
     - RO
     - 0
     - swap markers merged
   * - 0x000A
     - ``MERGE_STALLS``
     - RO
     - 0
     - match cycles in which the merge held a head back for lack of record FIFO room
   * - 0x000B
     - ``LINK_STATUS``
     - RO
     - 0x0000FF00
     - bits 7:0 next expected sequence number, bits 15:8 last executed
       sequence number, bits 31:16 cable losses detected (a clock that has
       not run since the device reset is not counted)

Ring registers
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0010
     - ``RING_PRETRIGGER``
     - RW
     - 0
     - bits 20:0, records before the trigger record that stop mode keeps
   * - 0x0011
     - ``RING_NEXT_SEQ``
     - RO
     - 0
     - sequence number below which every record can be read (spec, Readout)
   * - 0x0012
     - ``RING_TRIGGER_SEQ``
     - RO
     - 0
     - sequence number of the record that completed the ring's trigger
   * - 0x0013
     - ``RING_STOP_SEQ``
     - RO
     - 0
     - sequence number of the last record that stop mode writes
   * - 0x0014
     - ``RING_DROPS``
     - RO
     - 0
     - records dropped on the way to the ring
   * - 0x0015
     - ``RING_OVERWRITES``
     - RO
     - 0
     - streaming mode, records written over a record that the host had not read
   * - 0x0016
     - ``RING_HOST_READ``
     - RW
     - 0
     - streaming mode, sequence number of the next record the host will read

Trigger registers
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0018
     - ``TRIG_LATENCY_LAST``
     - RO
     - 0
     - ticks from the completing packet's timestamp to the trigger pin, last trigger
   * - 0x0019
     - ``TRIG_LATENCY_MAX``
     - RO
     - 0
     - largest ``TRIG_LATENCY_LAST`` since the last clear
   * - 0x001A
     - ``TRIG_COUNT``
     - RO
     - 0
     - triggers driven on the pin
   * - 0x001B
     - ``TRIG_LAST_SEQ``
     - RO
     - 0
     - sequence number of the packet that completed the last trigger

Hit registers
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0020
     - ``HIT_WRITE_INDEX``
     - RO
     - 0
     - hits written into the hit buffer; entry n is at buffer slot n mod 128
   * - 0x0021
     - ``HIT_READ_INDEX``
     - RW
     - 0
     - the host's read index; entries from it up to ``HIT_WRITE_INDEX`` are
       pending, and the buffer is full when 128 are pending
   * - 0x0022
     - ``HIT_BUFFER_DROPS``
     - RO
     - 0
     - hits that found the hit buffer full
   * - 0x0030 to 0x003F
     - ``ENGINE_HIT_DROPS[e]``
     - RO
     - 0
     - hits that found engine e's hit FIFO full
   * - 0x0040 to 0x007F
     - ``PATTERN_OVERFLOW[p]``
     - RO
     - 0
     - partial matches of pattern p lost for lack of a slot (spec, Matching)
   * - 0x0800 to 0x0FFF
     - ``HIT_BUFFER``
     - RO
     - 0
     - hit buffer slot s word w at 0x0800 + 16s + w

Source registers
^^^^^^^^^^^^^^^^

Lane n (0 to 15) has eight words at 0x0080 + 8n. The meaning of ``TIMING0``,
``TIMING1`` and ``OPTIONS`` depends on the mode and is given in the
specification's Decoders chapter. Bits that the lane's mode does not use are
kept, read back as written and ignored by the decoder. A write to a lane's
configuration restarts the lane's decoder with the new word and discards a
packet in progress (spec, Configuration changes).

LIN is built into lanes 8 to 11 only. A write of mode 5 to any other lane is
stored as mode 0, so the lane is off and ``LANE_CONFIG`` reads back 0 in bits
2:0 with the probe fields as written. A host finds the LIN lanes by writing
mode 5 and reading it back.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0
     - ``LANE_CONFIG``
     - RW
     - 0
     - bits 2:0 mode (0 off, 1 SPI, 2 UART, 3 I2C, 4 CAN FD, 5 LIN on lanes 8 to
       11), bits 13:8 probe of role 0, 19:14 role 1, 25:20 role 2, 31:26 role 3
   * - 1
     - ``LANE_TIMING0``
     - RW
     - 0
     - per mode
   * - 2
     - ``LANE_TIMING1``
     - RW
     - 0
     - per mode
   * - 3
     - ``LANE_OPTIONS``
     - RW
     - 0
     - per mode
   * - 4
     - ``LANE_PACKETS``
     - RO
     - 0
     - packets accepted by the lane queue
   * - 5
     - ``LANE_OVERFLOWS``
     - RO
     - 0
     - packets dropped at a full lane queue or lost in the decoder (spec, Lane
       queues)
   * - 6
     - ``LANE_ERRORS``
     - RO
     - 0
     - accepted packets with ``decode_error`` set

The parallel port has the same layout at 0x0100: ``PAR_CONFIG``,
``PAR_ADDRESS``, ``PAR_DATA``, ``PAR_FILTER``, then the three counters. The
trigger input has it at 0x0108: ``TRIGIN_CONFIG`` at offset 0 and the three
counters at offsets 4 to 6. Their fields are in the Decoders chapter.

A source word keeps every bit that any mode defines, whatever the lane's mode,
so the timing and option words can be written while the lane is in mode 0
(spec, Configuration changes). The defined bits are these, and the others are
reserved.

.. list-table::
   :header-rows: 1

   * - Register
     - Defined bits
   * - ``LANE_TIMING0``, ``LANE_TIMING1``
     - 31:0
   * - ``LANE_OPTIONS``
     - 9:0
   * - ``PAR_CONFIG``
     - 13:0
   * - ``PAR_ADDRESS``, ``PAR_DATA``
     - 9:0
   * - ``PAR_FILTER``
     - 3:0
   * - ``TRIGIN_CONFIG``
     - 11:4, 1:0

Two filter fields are capped (spec, Decoder latency). A larger value acts as
the cap and reads back as the cap, and the word's other defined bits read back
as written.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Cap
     - Read back
   * - ``LANE_OPTIONS``
     - 7:0, I2C glitch filter
     - 19
     - min(written, 19) while ``LANE_CONFIG`` of the lane holds mode 3 (I2C),
       as written in any other mode
   * - ``TRIGIN_CONFIG``
     - 11:4, input filter
     - 20
     - min(written, 20)

A write of 255 to ``LANE_OPTIONS`` bits 7:0 of an I2C lane therefore reads
back as 19, and a write of 0xFF0 to ``TRIGIN_CONFIG`` reads back as 0x140.

LIN length tables
^^^^^^^^^^^^^^^^^

A lane in LIN mode takes the response length of each frame from its length
table, because the bus does not carry it. Lane n's entry for ID i (0 to 63) is
at 0x2000 + 64n + i. The 16 tables are held in one block RAM in the probe
domain, and the LIN lanes read it through one shared port. The tables of the
lanes without LIN are kept and read back like the others, and no decoder reads
them.

.. list-table::
   :header-rows: 1

   * - Bits
     - Access
     - After configuration
     - Meaning
   * - 3:0
     - RW
     - 0
     - response length N, 0 to 8; 9 to 15 act as 8 and read back as written
   * - 4
     - RW
     - 0
     - checksum kind, 0 classic, 1 enhanced (IDs 60 and 61 are always classic)

A write is carried to the probe domain on the transfer that carries
configuration words and waits behind them in the same way (spec, Configuration
changes), but it does not restart the lane's decoder. It takes effect in the
probe cycle in which the block RAM is written. A lane reads its entry once per
frame, between the identifier's stop-bit sample and 24 probe cycles later, and
keeps it to the end of the frame, so a write during a frame changes only later
frames of that ID. A read is answered like a counter read (Source registers),
from the block RAM in the probe domain. The tables are 0 after configuration
and are kept through every reset, the device reset included.

Pattern descriptors
^^^^^^^^^^^^^^^^^^^

The descriptor RAM is read and written at 0x1000 + 64p + 8s + w for pattern p
(0 to 63), step s (0 to 7) and word w. Writes change only the RAM. A commit
builds the shadow tables from it and a swap makes them active (spec, Matching).

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Description
   * - 0
     - ``STEP_MATCH``
     - bits 17:0 source set, one bit per source 0 to 17; bits 21:18 packet
       type; bit 22 any type
   * - 1
     - ``STEP_VALUE``
     - value compared with the packet's ``field``
   * - 2
     - ``STEP_MASK``
     - bits of ``field`` that are compared, 1 to compare
   * - 3
     - ``STEP_WINDOW_MIN``
     - earliest delay from the previous step, in ticks; ignored for step 0
   * - 4
     - ``STEP_WINDOW_MAX``
     - latest delay from the previous step, in ticks; ignored for step 0
   * - 5
     - ``PATTERN_CONTROL``
     - step 0 only: bits 2:0 number of steps minus 1, bit 8 pattern enable,
       bit 9 trigger enable; in steps 1 to 7 it is stored and unused
   * - 6, 7
     -
     - reserved, read as 0

Host link
---------

The bridge carries a byte stream in each direction. The host sends fixed
12-byte command frames and the device answers each executed or repeated command
with one response frame. CRC-16 is the CCITT polynomial 0x1021 with initial
value 0xFFFF, no reflection and no final XOR, computed over the bytes before it
and sent high byte first.

Command frame
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - 0xA5
   * - 1
     - sequence number
   * - 2
     - opcode
   * - 3
     - 0
   * - 4, 5
     - address, little-endian
   * - 6 to 9
     - data, little-endian
   * - 10, 11
     - CRC-16 of bytes 0 to 9

The receiver looks at the last 12 bytes received after every byte. A frame is
taken when byte 0 is 0xA5, byte 3 is 0 and the CRC matches, and the 12 bytes
are then consumed. Anything else is skipped a byte at a time and never
answered.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Arguments
     - Response payload
   * - 0x01
     - ``WRITE``
     - address, data
     - none
   * - 0x02
     - ``READ``
     - address
     - 4 bytes, the register
   * - 0x03
     - ``READ_BLOCK``
     - first address, data word count 1 to 256; any other value is
       ``BAD_ARGUMENT``
     - 4 bytes a word, addresses ascending, each word read once
   * - 0x04
     - ``RING_READ``
     - data bits 20:0 first ring slot, bits 31:21 ignored, address word count
       of records 1 to 4095
     - 16 bytes a record, slots ascending and wrapping
   * - 0x05
     - ``RESYNC``
     - data: 32-bit nonce; the sequence number is not checked
     - nonce (4 bytes), next expected sequence number, last executed sequence
       number, two bytes of 0

Response frame
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - 0x5A
   * - 1
     - sequence number of the command
   * - 2
     - opcode of the command
   * - 3
     - status
   * - 4, 5
     - payload length in bytes, little-endian
   * - 6 to 5 + n
     - payload
   * - 6 + n, 7 + n
     - CRC-16 of bytes 0 to 5 + n

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - ``OK``
     - executed
   * - 1
     - ``REPEAT``
     - the last executed sequence number again; a write is not applied again,
       a read is read again
   * - 2
     - ``SEQUENCE``
     - neither the expected nor the last sequence number; not executed, the
       payload is one byte, the expected number
   * - 3
     - ``BAD_ARGUMENT``
     - unknown opcode or a count out of range; not executed, the sequence
       number is consumed
   * - 4
     - ``BAD_ADDRESS``
     - write to a read-only or unmapped address, or read of a write-only or
       unmapped address (for ``READ_BLOCK``, any word of the block), which
       returns 0; the sequence number is consumed

After the device reset the next expected sequence number is 0 and no command
counts as executed, so ``LINK_STATUS`` shows 0xFF as the last executed number
and a command numbered 0xFF is answered ``SEQUENCE`` until one has run.
The link's sequence state is cleared only by the device reset.

Concurrent requests
-------------------

Where two requests can meet on one address or resource, the outcome is as
below. "Order is free" means that either order can occur and both are
correct.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - host write to the configuration of a lane that is decoding
     - the decoder restarts idle when the word reaches the probe domain, and
       the packet in progress is discarded without a count (spec,
       Configuration changes)
   * - host write to a LIN length-table entry while its lane decodes a frame
     - the decoder is not restarted; the frame keeps the entry it read at its
       identifier, and a write inside the window in which the lane reads its
       entry (LIN length tables) gives the frame either the old or the new
       entry (order is free)
   * - ``LANE_CONFIG`` written from LIN to UART mode, or back, in mid-frame
     - the decoder restarts idle in the new mode, and the frame in progress is
       discarded without a count, like any configuration write
   * - two configuration writes to one lane
     - applied in the order written, each restarting the decoder
   * - commit while a build runs or a swap is pending
     - the commit waits, with ``STATUS`` bit 0 set (spec, Commit and swap)
   * - swap while a build runs or a commit waits
     - the swap waits for the build, with ``STATUS`` bit 1 set
   * - a second waiting commit or swap
     - the ``COMMAND`` write holds the register bus until it can be queued
   * - descriptor RAM write during a build
     - held until the build finishes, because the build reads the RAM as it
       goes; a read is answered at once
   * - ``COMMAND`` with several bits set
     - commit before swap; bits 2 and 3 act at once; a match reset starts
       after the commit and swap of the same write have finished
   * - domain reset requested while one of the same domain runs or waits
     - merged with it: the reset lasts until 16 cycles of its domain after
       the later request; requests for different domains are independent
   * - match domain reset requested while a commit waits or builds or a swap
       is pending
     - the reset waits until the build has finished and the swap marker has
       passed the merge, which goes on emitting records until then; the
       register bus takes no new request during the wait (spec, Resets)
   * - link command or response in progress when a match domain reset starts
     - the link runs on: a partly received frame is kept, a command that needs
       the register bus or the ring readout waits until that port takes it
       again, a response in progress is written whole, and a ``RESYNC`` is
       answered at once (spec, Resets)
   * - readout of a ring slot that is being written
     - the old or the new record, whole; a record that the ring writes
       below a ``RING_NEXT_SEQ`` value that the host has read is returned
       new until a later lap overwrites its slot
   * - ``RING_HOST_READ`` written in stop mode
     - stored and read back, ignored by the ring
   * - two hits on one packet in one engine
     - both delivered unless dropped and counted, in pattern order
   * - two hits on one packet in different engines
     - both delivered unless dropped and counted, order is free
   * - trigger while the ring is triggered or stopped
     - the pin is driven and the trigger counted; the ring ignores it until
       re-armed
   * - trigger and ring re-arm at the same time
     - order is free; a trigger after the re-arm reaches the ring pins it
   * - ``CONTROL`` arm bit changed as a trigger arrives
     - order is free
   * - host write of ``HIT_READ_INDEX`` as the collector writes a hit
     - order is free; a hit that sees 128 pending is dropped and counted in
       ``HIT_BUFFER_DROPS``
   * - ``HIT_READ_INDEX`` written with a value W where
       (``HIT_WRITE_INDEX`` − W) mod 2^32 is above 128
     - the register takes ``HIT_WRITE_INDEX`` (clamped), status ``OK``
   * - read of a hit-buffer entry that is not pending
     - any contents, possibly a hit being written
   * - register read of a counter while it changes
     - the old or the new value, whole
   * - ``TIME_LO`` then ``TIME_HI`` across a carry out of bit 31
     - consistent, because reading ``TIME_LO`` latches bits 47:32 of the same
       value; ``TIME_HI`` read alone returns the value latched by the last
       ``TIME_LO`` read
   * - ``SWAP_TIME_LO`` and ``SWAP_TIME_HI`` across a swap
     - may mix two markers; the host reads ``SWAP_COUNT`` before and after
       and reads again if it changed
   * - command in execution when the cable is lost
     - the command completes on the registers and its response is discarded;
       ``RESYNC`` shows whether it ran
