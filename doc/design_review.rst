saltation-pa design review
==========================

The plan was reviewed by working concrete cases through it. Each fault below
was shown with a failing case, and the plan now carries its fix. The last
column names the tests and runs that cover each case, with their result on
the RTL of release 1.0 (commit b48a8ab) unless the row names another commit.
S1 to S4 come from a second review of the plan, and F1 to F4 from a reading
of the routed design against the requirements before the release.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Sixteen UART lanes at 20 Mb/s each send three back-to-back bytes every
       6 µs, aligned. The third group waits behind the first two and lane
       15's last byte drives the trigger pin 2.10 µs after its last bit.
     - high
     - Full load is defined as at most 16 packet ends in any 2 µs, the budget
       holds with up to 22 packets ahead, and the trigger unit reports each
       latency and the maximum.
     - top-level cases top_r1_full_load_long (8.01 million packets per
       second, at most 16 ends in any 2 µs, 1.547 µs at the pin),
       top_rate_stop_long and top_rate_streaming_long (the same load with
       35 MB/s of ring readout, 1.548 µs at the pin) and top_r1_stacked_long
       (2.222 µs, shown by the monitor), long set, pass
   * - R2
     - Sixteen SPI lanes send 128 one-byte transfers each, 400 ns apart. The
       merge outruns the SDRAM and about 340 records overflow the record FIFO
       at a quarter of full load.
     - high
     - The merge stalls on a credit count of record FIFO room, so bursts wait
       in the lane queues. Records are dropped only during an sdram reset.
     - top-level case top_r2_spi_burst and the merge bench burst test, both
       pass
   * - R3
     - A dropped record leaves the slot with the record of an earlier lap,
       and readout by index returns it as the new one.
     - high
     - The slot comes from the record's sequence number and the record
       carries the lap, bits 24:21.
     - merge bench sdram_reset and ring bench domain_reset (drops counted,
       ring_gap on the next record), pass; top-level case
       top_r3_sdram_reset_drops (15 sdram resets beside a readout drop 30
       records, lap and ring_gap read back), passes;
       top_r3_sdram_reset_gap is a listed miss, because a single 16-cycle
       sdram reset dropped no record at the top level
   * - R4
     - A match reset with 400 packets in each queue flushed every queue and
       lost up to 9,216 accepted packets without a count.
     - high
     - A domain reset never flushes a crossing FIFO, the merge pops only on
       emit, and only the usb link FIFOs are flushed.
     - top-level cases top_r4_probe_reset, top_r4_match_reset,
       top_r4_sdram_reset and top_first_cycle (an access in the first cycle
       after each domain reset), and the merge bench match_reset test, pass
   * - R5
     - With every hit read (both indices at 57), a match reset set the write
       index to 0, so the host saw 71 pending hits and read them again. The
       sequence number restarted too.
     - high
     - Sequence number, indices, counters, the timestamp and the register
       file are cleared by the device reset only.
     - top-level case top_r5_match_reset_hits and the collector bench reset
       test, pass
   * - R6
     - A readout FIFO pointer skew of 8.5 ns passed a bound taken from the
       16.7 ns usb period, while the 125 MHz side steps every 8 ns.
     - medium
     - The skew of each Gray bus is bounded by the shorter of its two
       periods.
     - routed crossing report (scripts/crossing_report.py) of the release
       place and route: 679 crossing paths within their bounds on each of seeds 1 to 4
       (runs/2026-12-21-release), pass
   * - R7
     - One pattern cycle needed four 64-bit window reads and a 48-bit
       timestamp write, more than the engine's EBR ports give.
     - medium
     - Slots latch their earliest and latest tick, so one window read per
       cycle suffices, and each engine has six EBRs.
     - out-of-context engine build (6 EBRs, 2,677 flip-flops) and the engine
       bench full-rate test, pass; top-level case top_r7_engine_full_rate,
       pass
   * - R8
     - Four one-step patterns in one engine hit on every packet of an error
       storm and lost hits without a count. Four eight-step patterns
       completing on one packet had their step timestamps overwritten.
     - high
     - A 16-entry hit FIFO with a drop counter per engine, rows of step
       timestamps passed through a free list, and hits compared as model
       hits less counted drops.
     - engine bench storm test, model tests
       test_r8_error_storm_four_hits_per_packet and
       test_r8_four_eight_step_patterns_complete_together, top-level case
       top_r8_error_storm, pass
   * - R9
     - A lane 2 write and a lane 7 read end 62.5 ns apart while a swap
       arrives, and whether they hit depends on the crossing phase.
     - high
     - The swap takes the synchronized timestamp and is merged as a source
       18 marker, whose time is reported to the model.
     - model test test_r9_swap_marker_placement and top-level cases
       top_r9_swap_drift_seed1 to seed3, pass
   * - R10
     - A write every 10 µs fills the slots, and an acknowledge 45 µs after a
       later write makes no hit because the later starts were dropped.
     - medium
     - A start on full slots replaces the oldest slot waiting for step 1
       when that step's window minimum is 0.
     - model test test_r10_replacement_keeps_newest_starts, engine bench
       replacement test and top-level case top_r10_replacement, pass
   * - S1
     - A cable loss during a ``RING_READ`` left records in the readout FIFO
       and an SDRAM read outstanding, which could follow the ``RESYNC`` echo
       and be stored by the host under a new index.
     - high
     - The cable-loss handshake cancels the readout and flushes the readout
       FIFO on both sides before the link runs again.
     - Murphi models link_messages and link_pipeline (the variant without the
       flush fails), top-level cases link_readout_after_cable_loss_taken and
       top_s1_cable_loss_ring_read, pass. The case
       link_readout_after_cable_loss expects the second command untaken at
       the resync and is a listed miss.
   * - S2
     - A swap right after a commit activated a half-built table, and a commit
       during a long-pending swap overwrote the bank the marker was to
       activate.
     - high
     - Commit and swap are interlocked, with ``STATUS`` bits 0 and 1.
     - engine bench tests for a commit during a pending swap and a swap right
       after a commit, top-level case top_s2_commit_swap, pass
   * - S3
     - An asynchronous single-domain reset could catch a retained pointer or
       counter in mid-update, for example a queue pointer 0x0FF to 0x100 as
       0x1FF.
     - high
     - Single-domain resets are asserted synchronously. Only the device reset
       and the usb reset on cable loss are asynchronous.
     - scripts/check_resets.py (make resets) on the synthesized netlist:
       only the device resets, the usb reset and the PLL lock drive an
       asynchronous flip-flop reset, pass; it fails when a domain reset is
       made asynchronous
   * - S4
     - A1 to A5 then B1 to B5 on a two-step pattern with a 0 to 100 µs window
       give four hits and no overflow, so a completion is lost silently.
     - medium
     - Every replacement of a live slot counts as an overflow, like a
       dropped start.
     - model test test_s4_replacement_is_counted and the engine bench
       replacement test (overflow 1), pass
   * - F1
     - An I2C lane with a glitch filter (``LANE_OPTIONS``) of 255 ticks, or the
       trigger input with a filter of 255, writes its packet about 130 probe
       cycles after the packet's timestamp, past the decoder bound D of 16
       that the merge's safe time assumes, so a later packet of another lane
       is emitted first.
     - high
     - The I2C filter is capped at 19 ticks and the trigger-input filter at
       20, where the worst decoder latency is exactly 12 cycles; a larger
       write reads back as the cap (spec, Decoder latency).
     - lane benches tb_i2c and tb_latency at the caps and at 255 (12 cycles),
       model tests of both caps, top-level case top_filters_max (255 read
       back as the caps, I2C and trigger input against traffic on other
       lanes, stream equal to the model), pass
   * - F2
     - SPI frames of one or two short words with chip select toggling within
       a few ticks, above the rated bit rate, end packets faster than the
       decoder's word and frame-end slots drain, and a word or ``SPI_END`` was
       lost without a count.
     - medium
     - A lost word or frame end counts in ``LANE_OVERFLOWS`` and flags the
       lane's next packet, like a drop at a full queue.
     - SPI bench, 16 cases above the rated rate (79 losses, each counted and
       flagged on the next packet), pass
   * - F3
     - ``par[22]`` had been moved from its frozen pin T3 to D10, because T3's
       tile (SPICB0) has no I/O logic bits and ecppack could not configure
       its input DDR register. The board is built, so that image could not
       be used.
     - high
     - ``par[22]`` is back on T3 and captured by fabric flip-flops on both
       probe edges; ``make pins`` compares every port with the plan frozen
       at commit 33ded39.
     - make pins and its script tests (a moved pin and an I/O register on
       T3 fail), the routed test design of runs/2026-12-21-pins, the
       release bitstreams with ``par[22]`` on T3 (runs/2026-12-21-release, 5.62 ns from pad to flip-flop on seed 1), and the gate-level
       top_basic, whose strobe is ``par[22]``, pass
   * - F4
     - The probe clock met 80 MHz by 0.11 to 0.88 ns (CAN FD error and count
       logic into the queue drop flag) and the match clock by 0.9 ns (record
       credit through the emit decision to the enables of 18 queue output
       registers, with no register between), which leaves no room for the
       LIN mode that must close on the same pins.
     - medium
     - A serial lane registers its packet before the queue, the queue's
       counters take two register steps, and the merge registers its
       decision and credit before the emit.
     - out-of-context runs before and after (runs/2026-12-21-lanes,
       runs/2026-12-21-merge) and the release place and route: slack on seeds 1 to 4 went from 0.11 to 0.61 ns to 1.69 to 2.30
       ns on the probe clock and from 0.93 to 1.65 ns to 2.23 to 2.82 ns
       on the match clock, pass

LIN mode
--------

The plan of the LIN mode was reviewed in the same way before any LIN RTL was
written. The results in the last column are on the RTL of commit 1d5951a.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - At 2,400 b/s the period in 1/256 ticks is 17,066,667 and at 1 kb/s
       40,960,000, beyond the 24 bits of ``LANE_TIMING0``, and an 11-period
       break at 1 kb/s (1,760,000 ticks) overflows a 20-bit count.
     - high
     - The LIN period is held in 1/64 ticks in bits 25:2 (1 kb/s is
       10,240,000), auto-baud takes 64 times the cycles from the first to the
       fifth sync edge in 1/256 ticks, and the sampler takes the whole cycles
       out of its phase at every sample, so its widths stay bounded at any
       LIN rate.
     - LIN lane bench (tb_lin) at 1 kb/s, 2,400 b/s, 19.2 kb/s and 20 kb/s with and without auto-baud, model tests test_lin_l1_*, lin_diff cases frame_1000_eight_bytes, auto_baud_650 and auto_baud_600, pass
   * - L2
     - A slave sends 2 of the 4 bytes that the table gives its ID and the bus
       stays idle, so the cut-short packet was never emitted. A break dated
       at its first character's stop sample is known only 1.5 periods later,
       12,000 ticks at 20 kb/s against a merge margin of 48.
     - high
     - Every LIN packet is dated where its outcome becomes known: a break at
       its T-th dominant sample, an unfinished response at the response limit
       of the period count.
     - tb_lin cases of 2 of 4 bytes left idle and of a break cutting a response short, with every lane write within 13 cycles of its sample; lin_diff byte_at_response_limit; top_lin_mixed (responses cut by a break and left idle, merged stream equal to the model, decoder bound asserted at every queue write), pass
   * - L3
     - An event-triggered frame that no slave answers, followed by the next
       break, was reported as cut short with ``decode_error``, and a table
       entry of 0 would lose the response of a slave that does answer.
     - high
     - A header with no response byte before the next break or the response
       limit is ``LIN_NO_RESPONSE`` without ``decode_error``.
     - tb_lin event-triggered frame answered and silent (at the next break and at the limit) and an unanswered ID 61 header, model tests test_lin_l3_* with LANE_ERRORS 0, top_lin_mixed (no-response frames), pass
   * - L4
     - A 1 ms wake-up pulse at 19.2 kb/s lasts 19 periods, so the lane waited
       for a sync byte and read the master's break 100 ms later as a sync
       error on a legal bus.
     - high
     - A break or pulse that no falling edge follows within 29 periods is
       ``LIN_WAKE_UP`` without ``decode_error``, and the next falling edge
       starts a new break.
     - tb_lin and model tests test_lin_l4_*: pulses of 250 µs and 5 ms at 19.2 kb/s and 2,400 b/s, each followed by a frame; lin_diff wake_up_after_break, pass
   * - L5
     - A 64 x 5-bit table per lane in LUT RAM takes about 47 LUT cells a lane,
       and with the rest of the LIN logic the mode came to about 180 LUT
       cells a lane against about 160 for a tenth of a lane.
     - high
     - All 16 tables are in one block RAM, read through one lookup port that
       the lanes share at their identifier byte.
     - scripts/lane_size.sh before (runs/2026-12-22-lin-baseline) and after (runs/2026-12-22-lin): the one block RAM is met, the LUT budget is not, about 470 LUT cells a lane against about 163 (README, Known issues)
   * - L6
     - A configuration write restarts the decoder, so updating one table
       entry during capture discarded the frame in progress without a count.
     - medium
     - Table writes restart nothing, and a frame keeps the entry it read at
       its identifier.
     - tb_lin mid-frame table write (the frame keeps its entry, no restart), model test test_lin_l6_*, top_lin_mixed (three writes during capture, two in a frame's own response), pass
   * - L7
     - A sync byte received as 0x54 has falling edges at bits 0, 4, 6 and 8,
       so the fifth edge is the identifier's start bit and the period came
       out at least 25% long, giving a parity error or a wrong ID.
     - medium
     - With auto-baud, intervals 2 to 4 between the sync byte's falling edges
       must be within a programmable fraction of the first, or the header
       ends with ``LIN_SYNC_ERR``.
     - tb_lin and model test test_lin_l7_* (0x54 with auto-baud), lin_diff auto_baud_sync_0x54, 0x45 and 0xd5 and auto_baud_tolerance_0 to 3, pass
   * - L8
     - A LIN line idles at battery voltage, which the 3.3 V probes cannot
       take.
     - low
     - Role 0 is the RXD output of the board's LIN transceiver.
     - none beyond doc/interface.rst and the specification's LIN section

LIN on four lanes
-----------------

With LIN in all 16 lanes the design packs to 92% of the LUT cells and does not
route, so LIN is built into lanes 8 to 11 only. That change was reviewed in
the same way before its place and route. The results in the last column are on
the RTL of commit eb347b5.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - Four LIN lanes at about 551 LUT cells each, table included, come to
       2,206 against the budget of 2,795, but each LIN lane is still about
       three times its share. Calling the budget met would ease the target.
     - high
     - The LIN budget stays listed as missed with the best figure of the
       16-lane design, and four LIN lanes are listed as a limitation of the
       release.
     - README, Known issues
   * - N2
     - Counting the two LUT sites that each LUT RAM write port blocks, the
       plan fills 88% of the LUT sites against 84% at release 1.0, and
       routing time grew much faster than fill before. 85% after packing is
       not shown to route.
     - high
     - Place and route of four seeds before the release is declared.
     - release run of eb347b5 (runs/2026-12-23-release): all four seeds
       route in 7,900 to 10,279 s, and the SDRAM clock misses on every seed
       at the ring writer's LUT RAM, which the placer put in the middle of
       the die; release run of c2ce756 (runs/2026-12-23-release3): no seed
       finished routing within 4 h; release runs of 534bd5f and 372c27e
       (runs/2026-12-23-release4), with the group buffer in a block RAM
       beside the pins: all eight seeds route in 5,203 to 10,432 s with every
       clock met; met for routing, pin timing open
   * - N3
     - The host writes mode 5 to lane 3. ``LANE_CONFIG`` reads back 5, the
       counters stay 0 and patterns on lane 3 never hit, which looks like an
       idle bus, and nothing tells the host which lanes decode LIN.
     - high
     - A write of mode 5 to a lane without LIN is stored as mode 0, so
       ``LANE_CONFIG`` reads back 0 in bits 2:0 there. ``VERSION`` reads
       2.0.
     - top_lin_lanes (fails on the RTL before the change), pass
   * - N4
     - The lane mask is typed into the RTL package and the model. If the RTL
       alone became 0x8F00, no scenario with LIN traffic on lane 15 would
       notice.
     - low
     - The model keeps its one copy in saltation_model.hpp, and the top-level
       testbench fails at time 0 when the RTL's mask differs from it.
     - every top-level scenario; with the model's mask planted as 0x0F01
       top_basic fails at 0 µs, pass
   * - N5
     - Lanes 12 and 13 of top_lin_mixed carried the only top-level cases of a
       12-bit break threshold, wake-up pulses and a slow slave, and would
       pass silent.
     - medium
     - Those cases move to lanes 8 and 9 in top_lin_wake. Lanes 12 and 13 keep
       LIN traffic in mode 5 and must stay silent.
     - top_lin_wake and top_lin_mixed (which fails on the RTL before the
       change), pass
   * - N6
     - tb_lin builds every lane with LIN, which is not the image, and no bench
       runs the lane built without LIN.
     - medium
     - tb_lin_image runs the same cases with the image's mask, the cases on
       other lanes reduced to their UART records and silence.
     - tb_lin_image, pass
   * - N7
     - The UART sampler's start decision, which LIN lengthened, was the worst
       path of the lanes alone (97.30 MHz against 107 on seed 2), and lanes
       8 to 11 keep it.
     - low
     - none before the routed figures
     - lanes alone 108.94 and 106.77 MHz (runs/2026-12-23-lin-lanes); in the
       release run the probe clock meets 80 MHz at 95.9 to 106.3 MHz
   * - N8
     - The estimate of 70,800 LUT cells assumes that a lane built without LIN
       loses all 515 of its LIN cells.
     - low
     - Measured.
     - make pack on eb347b5: 71,645 LUT cells (85.7%), 51,952 flip-flops
