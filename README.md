# saltation-pa

saltation-pa is the FPGA image of a 16-lane embedded-bus analyzer on an
LFE5U-85F, speed grade 8, in the CABGA381 package. It decodes SPI, UART, I2C and
CAN FD on 16 serial lanes and bus cycles on a 24-bit parallel port, merges the
packets into one stream ordered by end timestamp, searches it for 64 host-loaded
patterns of up to eight steps, drives a trigger pin, and keeps a 32 MB ring of
16-byte packet records in SDRAM, read out through a 60 MHz synchronous USB FIFO
bridge.

| Document | Content |
|---|---|
| doc/spec.rst | behaviour: decoders, merge, matching, trigger, ring, resets, link |
| doc/interface.rst | pins, register map, record and hit formats, link frames, concurrent requests |
| doc/clocks.rst | PLLs, clock domains, resets and clock crossings |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/floorplan.rst | intended placement of the units |
| doc/io_timing.rst | pin timing budgets of the SDRAM, bridge, probe, parallel-port and trigger interfaces, with the source of every figure |
| runs/ | records of the synthesis, place-and-route and verification runs |

## Layout

| Folder | Content |
|---|---|
| rtl/ | the design; rtl/sources.f lists the files in compile order |
| constraints/ | the pin and bank plan (bank_plan.tsv) and the LPF that scripts/pinplan.py writes from it |
| model/ | the bit-exact reference model in C++ and its unit tests (model/tests) |
| formal/murphi/ | Murphi models of the register link |
| tb/unit/ | unit testbenches, one folder per unit |
| tb/top/ | the self-checking top-level testbench against the reference model |
| tb/sim/ | simulation models of the ECP5 cells and of the SDRAM |
| tests/cases/ | test inputs written by the project; tests/known_misses.tsv lists the tests that fail, with the reason |
| faults/ | the planted-fault table drawn by scripts/faults.py |

## Build and test

The tools are those of the development machine: Yosys with `read_slang`,
nextpnr-ecp5 and ecppack with the Trellis database, Verilator 5, Icarus
Verilog, g++ and Python 3; pytest is installed by `.ci/run`. The test command,
which `.ci/run` calls, is

    make -j4 --output-sync=target ci

| Target | What it does |
|---|---|
| `make ci` | everything below except the Murphi models and place and route |
| `make lint` | Verilator lint of the whole RTL |
| `make refmodel` | builds the reference model into build/model |
| `make model-test` | the model's unit tests (pytest) |
| `make script-test` | the checks written for this project (crossing bounds, release summary, resets, pins, block RAM floorplan, failing endpoints, pin timing) against good and bad inputs |
| `make pins` | checks every top-level port against the pin and bank plan and against the pin plan frozen at commit 33ded39 (constraints/frozen_pin_plan.tsv) |
| `make unit` | the unit testbenches (scripts/run_units.py) |
| `make tb` | the CI set of top-level scenarios |
| `make synth` | Yosys synthesis of the whole design for the LFE5U-85F |
| `make pack` | nextpnr-ecp5 packing of the synthesized design on the real pins |
| `make faults` | plants each fault of faults/table.tsv in a copy of the tree and checks that its test catches it |
| `make model` | the Murphi models of the register link (needs the rumur package), outside CI |
| `make place SEED=n` | placement alone with nextpnr's estimates, a placement picture and the rough path listing of scripts/placed_paths.py, outside CI |
| `make pnr SEED=n` | full place and route with seed n, the bitstream, the crossing report, the failing endpoints (scripts/failing_endpoints.py) and a placement picture, outside CI |
| `make io-timing SEED=n` | the pin timing budgets of routed seed n (scripts/io_timing.py) into build/pnr/seedn/io_timing.rst; fails on a missed check or a report that lacks a figure; outside CI |
| `make release` | synthesis, then place and route with seeds 1 to 4 side by side and scripts/pnr_summary.py, which passes when seed 1 and one other seed meet every clock with no hold violation and every crossing within its bound; outside CI, 139 minutes from a clean checkout of b48a8ab |
| `make -C tb/top long` | the long top-level scenarios, outside CI |

`build/` holds every generated file and is never committed. A stage is redone
when the content of its inputs changes.

## Status

Release 1.0 is the RTL and build files of commit b48a8ab: `make release` from
a clean clone of b48a8ab passed, with every clock met on all four seeds and
no hold violation (runs/2026-12-21-release). Later commits change
documents, run records and scripts/io_timing.py with its tests, and the
bridge port, whose inputs are now taken in their i/o cells behind the input
delay (runs/2026-12-22-bridge); that change has been synthesized and packed
but not placed and routed in the whole design. The figures below come from
the release RTL and the runs recorded in runs/, unless a row names another
commit or run. The design is complete at full size, verified in simulation
and on the synthesized netlist, and places and routes on the real pins of the
LFE5U-85F-8. One interface budget is not met, the hold of the bridge inputs
(Open, Known issues).

### Met

| Item | Evidence |
|---|---|
| Pin and bank plan, every port on the site and with the I/O standard of the plan frozen at commit 33ded39, in its planned bank, on a tile whose I/O logic ecppack can configure or captured in fabric | `make pins`; a pin moved within its bank or to another bank fails it, and so does an I/O register on T3 (script tests) |
| Reference model against its 119 unit tests, with CAN FD CRCs and stuff counts worked by hand | `make model-test` |
| Murphi models of the link messages and of the command pipeline of rtl/top/host_link.sv | `make model` on the change of runs/2026-12-22-readout, 7,301,464 and 5,435,811 states, no error; the planted variants fail |
| Unit testbenches of every unit, the SPI bench with a decoder model of its own and 16 cases above the rated rate, the host_link bench with the cable loss in every cycle of the two link windows, the bridge bench with TXE# raised in the cycle of every byte of a response and of a ring readout | `make unit`, 13 passed and one listed miss |
| Top-level CI set against the reference model: 28 scenarios including R2, R3, R4, R5, R7, R8, R9, R10, S1, S2 and F1, with stalls, errors, domain resets and an access in the first cycle after each, lane-queue overflow on four lanes predicted by the model's queue rule, stop mode at three pretrigger depths with re-arm, streaming overwrites, cable loss and drifting clocks, and 8 link protocol cases; every source and pattern counter is read over the link and compared | `make tb`, 31 passed and 5 listed misses on the change of runs/2026-12-22-readout |
| Full load in simulation: 8.01 million packets per second for 1 ms with at most 16 packet ends in any 2 µs, trigger at the pin within 1.547 µs, TRIG_LATENCY_MAX 243 ticks (1.52 µs) | `make -C tb/top long` (top_r1_full_load_long) |
| Full load with concurrent ring readout through the bridge, in stop mode and in streaming mode: 8.000 and 7.999 million records per second written (128.0 MB/s), 35.71 and 35.83 MB/s of records read at the bridge pins, SDRAM efficiency 83.3% and 83.2% (70% required), record FIFO peak 13, no record drop or lane overflow, 8,949 and 2,816 records read equal to the model, trigger at the pin within 1.548 µs | `make -C tb/top long` (top_rate_stop_long, top_rate_streaming_long; runs/2026-12-21-rates) |
| `RING_NEXT_SEQ` as the readable count: at full load a host that reads the 16 newest records below each fresh value reads every one of them written (1,098 records equal to the model); with the old count and a planted 2,048-cycle group hold the same scenario reads unwritten slots | `make tb` (top_ring_ready) on the change of runs/2026-12-22-readout |
| Hits beside the ring readout: at full load with 36.97 MB/s of ring records read in streaming mode, 258,000 hits per second drained with none dropped and every hit equal to the model, hit blocks sent at 60.0 MB/s at the bridge pins | `make -C tb/top long` (top_rate_hits_long) on the change of runs/2026-12-22-readout |
| Smoke test on the synthesized netlist: top_basic with all its checks | `make -C tb/top gate` on the netlist of the release run: 239 records and 53 of 53 hits compared, PASS |
| RTL line coverage of the CI and long sets, 95.1% (1,745 of 1,834 lines) | the steps of `make -C tb/top coverage`, run five scenarios at a time: 35 passed and 4 listed misses |
| Four-state Icarus run of the top level: no unknown control output in 40 µs after the device reset | `make -C tb/top icarus` |
| No single-domain reset reaches an asynchronous flip-flop reset | `make resets`, 7 passed |
| Whole-design synthesis and packing on the real pins: 67,540 of 83,640 LUT cells (81%), 49,402 flip-flops (59%), 184 of 208 EBRs, 2 of 4 PLLs, 145 I/O | `make synth`, `make pack`; runs/2026-12-21-release |
| Place and route on the real pins: probe 92.5 to 98.0 MHz (80), match 90.1 to 95.1 MHz (75), sdram 150.7 to 181.7 MHz (125), usb 122.7 to 125.1 MHz (60) on seeds 1 to 4, committed seed 1 at 98.0, 93.5, 160.7 and 125.1 MHz; no hold violation, earliest arrival at a register 0.41 ns against hold requirements of at most 0.32 ns; 679 routed crossing paths within their bounds on each seed; four bitstreams written, `par[22]` on T3 | `make release` in a fresh clone of b48a8ab, 139 min 0 s, exit 0 (runs/2026-12-21-release) |
| Timing budget of every external interface, each figure marked routed, from the -8 timing database or assumed: SDRAM command setup and hold +1.65 and +2.35 ns, read capture +0.94 and +1.73 ns at `SDRAM_CLOCK_PHASE` 0, data buffers on 1.58 ns ahead of the first write word; bridge outputs setup and hold +1.89 and +4.96 ns from I/O cell registers, bridge input setup +5.08 ns, TXE# setup +2.63 ns; probes, parallel port and trigger input within the sample; trigger output 11.9 ns, a total of 1.512 µs against 2 µs | doc/io_timing.rst, tables from `scripts/io_timing.py` on seed 1 of the release run |
| Planted faults, two in the constraints and three in the RTL, each caught | `make faults` |
| The crossing, release, reset, pin, floorplan, failing-endpoint and pin-timing checks fail on bad inputs | `make script-test`, 46 cases |
| CI from a fresh clone in 16 min 22 s | `.ci/run` at commit 054767d, every stage passing (faults 5 of 5 caught); at b48a8ab 18 min 6 s beside the four seeds of the release |
| Units alone at a third above their clocks | runs/2026-12-20-units, runs/2026-12-20-area, runs/2026-12-21-timing, runs/2026-12-21-merge; capture_sources is short of it (Known issues) |

### Open

| Item | State |
|---|---|
| Hold of the bridge inputs (RXF#, TXE#, data) | missed by 0.07 ns at the assumed shortest input delay step (Known issues); `make io-timing` fails |
| Four listed misses of the top-level set and one of the unit benches | see Known issues |

### Known issues

- The bridge inputs miss hold in their budget by 0.07 ns (doc/io_timing.rst,
  USB bridge). The FT232H may change RXF#, TXE# and its data right after its
  clock edge, and the device takes them a clock network later, which the
  budget assumes to be 0.6 to 2.1 ns. RXF#, TXE# and the data are now taken by
  the registers in their i/o cells behind the input delay at its largest
  setting, 127 steps, so the margin no longer depends on the placement, no
  LUT lies before the first register and the hold of TXE# is checked. Neither
  nextpnr nor the Trellis database gives the delay of a step, and the budget
  assumes 20 to 30 ps: hold misses at 20 ps and meets with 0.57 ns at the
  nominal 25 ps, and setup keeps 3.29 ns (runs/2026-12-22-bridge, the bridge
  placed and routed alone). The earlier fabric capture missed by 0.03, 0.23
  and 0.15 ns on three of the four release seeds. A measured delay step or
  clock network delay, or a clock compensated by a PLL, is needed to close
  it. The new capture has not been through a full place and route.
- The bridge write logic sees TXE# one cycle late and sends a refused byte
  again, which loses or repeats no byte only while the bridge keeps TXE# high
  for at least two cycles once it rises. The FT232H datasheet states no such
  minimum; the bridge unit bench fails with one-cycle pulses.
- `top_first_cycle` is a listed miss since the link answers a byte per match
  cycle: its match reset now starts between two records of one tick, which
  the model cannot separate (runs/2026-12-22-readout).
  `top_first_cycle_shifted` runs the same accesses a microsecond later.
- The `RING_NEXT_SEQ` rule and the `READ_BLOCK` pipeline of
  runs/2026-12-22-readout were verified in simulation and in the Murphi model,
  and synthesize and pack (67,751 LUT cells, 49,549 flip-flops, 184 EBRs).
  Place and route was not run on them.
- The clock network delay, the trace lengths, the level translators' skew and
  the SDRAM figures (a -7 grade part) in doc/io_timing.rst are assumptions,
  marked there, and no board measurement backs them.
- The probe clock now has 1.69 to 2.30 ns of slack and the match clock 2.23
  to 2.82 ns (runs/2026-12-21-release), against 0.11 to 0.61 and 0.93 to
  1.65 ns before the lane and merge registers. The worst probe path lies
  inside a lane, from its SPI and UART state into the lane's shared counter,
  and the worst match path runs from a queue's read-side reset copy into the
  merge's bound compare. The LIN mode will be added to the same lanes.
- The block RAMs are fixed to planned sites (doc/floorplan.rst); without that
  floorplan the design did not route in over an hour on any seed
  (runs/2026-12-21-router). router2 still turns back up at about 6,000
  overused wires with the floorplan, so `make pnr` uses router1, which takes
  35 to 70 minutes a seed.
- nextpnr 0.11 reports hold (min-delay) violations but no worst hold slack.
  The runs record "no hold violation" and, as a bound, the earliest arrival
  at a register of each clock (0.41 ns on every seed of the release against hold requirements of at
  most 0.32 ns); clock arrival times were not read.
- capture_sources alone, out of context, reaches 97.6 and 98.6 MHz on the
  probe clock against the 107 MHz aimed at (runs/2026-12-21-lanes). Its worst
  paths are now inside the lanes, in the CAN bit-timing loop and the UART
  decoder. With the LIN mode it reaches 102.3 and 92.4 MHz on seeds 1 and 2,
  both limited by the UART decoder's start decision into the shared counter
  (runs/2026-12-21-lin-lanes).
- The merge's worst path alone is now its phase-1 compare stage (8.3 to 8.5
  ns out of context), and the queue heads still cross the die straight into
  the phase-0 comparators, the likely next limit of the match clock.
- nextpnr's estimates after placement differ from the routed figures (run 3
  of runs/2026-12-21-pnr: match 57.2 to 60.0 MHz and probe 63.3 to 69.7 MHz
  estimated, 80.6 to 85.6 and 80.7 to 86.0 MHz routed), so `make place` alone
  does not tell whether a change meets timing.
- A read of a source counter travels to the probe domain on the
  configuration transfer and is answered up to 25 match cycles after a plain
  read, and a read of PATTERN_OVERFLOW up to 4 cycles later. The shared
  snapshot into the register file and the held configuration word into the
  lanes are checked as routed crossing paths.
- A configuration write waits while the previous one is in transfer, so two
  back to back are answered 7 match cycles apart (unit bench figure). No
  top-level scenario writes configuration back to back, so that stall is
  covered by tb_capture only.
- A register write takes two match cycles more than the first register file
  did, and a read one more. COMMAND writes keep their old timing, because two
  reset scenarios moved when they were delayed: the top-level testbench
  excuses packets near a probe reset only in the stream comparison, not in
  the ring, hits and sequence numbers, so a change of register-bus timing can
  expose that gap again.
- The Gray pointer decode and the full and fetch logic of async_fifo are 6 to
  9 LUT levels, and the ring crossing's configuration priority compares 7 to
  8.
- The parallel-port decoder reaches the 12-cycle decoder bound exactly, with
  a strobe filter of 15 and a bus cycle dated to an odd tick, and so do the
  I2C decoder at its filter cap of 19 and the trigger input at its cap of 20.
- With a glitch filter of 0, the I2C decoder loses a STOP that follows a byte
  or bus error and a STOP in the previous probe cycle, which needs SDA to
  change on three consecutive ticks with SCL high. The loss is counted and
  flagged (specification, Sources and rates), and the bit-exact model applies
  the same rule. tb_i2c and the model tests cover it, and no top-level
  scenario does.
- A word that the SPI decoder loses above its rated bit rate is counted and
  flagged, but still counts in its frame's `SPI_END` word count
  (specification, SPI). The bit-exact model does not model the decoder's
  word and frame-end slots, so it cannot reproduce these losses; only the
  SPI bench checks them.
- The lanes and the engines are above the sizes aimed at in
  runs/2026-12-20-area. A serial lane's packet register and the queue's
  two-step counters added 1,520 flip-flops.
- The LIN mode adds 507 LUT cells to a serial lane in synthesis (543 after
  pack) and 8,256 to the 16 lanes with their length tables, against its limit
  of a tenth of the lanes, about 2,600. The sync-byte timing of auto-baud is
  its largest part (runs/2026-12-21-lin-lanes).
- The trigger unit finds the completing packet by a 3-bit tag in a table of
  the last eight packets that the merge emitted. That holds while a trigger
  leaves the engines within 18 match cycles of the merge output and the merge
  emits at most every 4 cycles; only a simulation assertion checks it.
- The engines read their slot windows from LUT RAM without a read register,
  and match_engine alone reaches 123.7 to 131.1 MHz against 100.
- A lane queue's word reaches the merge through a fabric output register: the
  queue visibility is 5 match cycles, 79.2 ns of the 100 ns that the merge
  margin allows (specification, Queue visibility).
- The merge's credit check passes its bench even if the credit were
  conservative only in the rounds after a stall, and the one-hot assertion on
  the merge winner is skipped while keys are unknown (queues never written in
  the four-state run).
- Slice-mux selects (PFUMX, L6MUX21) would save about 3,000 LUT cells. With
  them, and the counters still held more than once, the placer did not
  legalize either; they have not been tried since.
- top_r3_sdram_reset_gap fails and is a listed miss: a single 16-cycle sdram
  reset drops no record at the top level. top_r3_sdram_reset_drops sends
  fifteen sdram resets back to back beside a ring readout, which keeps the
  record FIFO full, and 30 consecutive records are dropped; RING_DROPS, the
  ring_gap of the one record after them and the lap of the 30 slots not
  written are checked by ring readout. Only one ring_gap record is exercised,
  because the drops form one run.
- lanes/tb_trigger fails and is a listed miss: four trigger-input level
  changes in two probe cycles, above the input's rated edge rate, lose two
  packets, which are counted as overflows. The bench also has two changes in
  one cycle with one edge direction disabled.
- link_readout_after_cable_loss fails and is a listed miss: it expects the
  second command to be untaken at the resync, but the rule that the sequence
  state changes at DECIDE takes it. link_readout_after_cable_loss_taken runs
  the same sequence with the answers of that rule and passes.
- link_repeat_after_lost_answer and link_ring_issue_at_loss fail and are
  listed misses: the loss is detected 35 match cycles after the last bridge
  clock edge, so the windows they aim at (DECIDE to the end of the access,
  the cycle of the readout request) cannot be reached from the pins. The
  host_link bench (tb/unit/link) forces the loss into every cycle of both
  windows and passes, and the Murphi pipeline model covers both rules. That
  bench models ring_crossing, ring_readout and the bridge side rather than
  simulating them, and has neither READ_BLOCK nor a second loss.
- A second cable loss within the 31 cycles in which the link returns is not
  detected or counted. The Murphi model shows no stale answer from it.
- A register access still waiting for the bus when the cable is lost can send
  its answer ahead of the RESYNC echo; the host discards it.
- The link's framer clears a partly received command frame on a match reset,
  so that command is lost and the host recovers by its time-out and RESYNC.
- The Murphi models treat a frame as one token, so byte framing, the CRC and
  Gray-pointer settling after the asynchronous usb reset are left to
  simulation; the pipeline model has three commands and no sequence wrap.
- The model decides lane-queue drops by the queue-full rule only when the
  testbench gives it the RTL's queue writes and merge pops (`queue_rule`,
  top_lane_overflow). A write in the one probe cycle in which a pop may or may
  not have passed the write side's synchronizer takes the RTL's outcome, which
  is left unchecked (43 of 3,510 writes in top_lane_overflow). An SPI or
  trigger-input packet lost in a decoder before its queue is not modelled and
  fails such a run. Other scenarios run without overflows.
- A match reset waits for the stream and the hit chain to drain, which took
  up to about 35 µs in the R5 scenario.
- top_first_cycle makes an access in the first cycle after each domain reset
  ends, but not every port takes it then. The ring writer takes the record
  FIFO head in the ninth sdram cycle, the bridge port drives usb_oe_n low at
  the end of the second usb cycle, because its FIFO room is registered a
  cycle late, and the merge and the register file stay held until 40 match
  cycles after the match reset request. A UART start bit first sampled in the
  first probe cycle is missed, because the decoders leave the reset two
  cycles after the domain, as the specification states.
- The trigger path from the merge through the engines takes up to 21 match
  cycles (280 ns) against the 240 ns budgeted, and the pin and translator add
  about 12 ns (doc/io_timing.rst). At full load the pin still follows within
  1.547 µs in simulation; the stacked case above full load reaches
  2.222 µs, as the monitor is meant to show.
- The host reads the hit buffer at about 16 MB/s, because READ_BLOCK reads
  every word twice (once for the header status) and host_link emits one byte
  every two match cycles. While the host reads the ring at 35 MB/s it drains
  no hits, so in top_rate_stop_long and top_rate_streaming_long 98% of the
  hits are dropped and counted, and only 128 are compared by content.
- A CI run holds far fewer than the 2^21 records of the ring, so the ring
  never wraps at the top level: the lower end of a stop-mode ring (T − P) is
  seen only where it falls after the stop (P = 2^21 − 65), and overwrites are
  reached through `RING_HOST_READ` rather than a real lap.
- Coverage is lowest in trigger_input.sv (74%), parallel_decoder.sv (71%),
  trigger_unit.sv (83%) and i2c_decoder.sv (84%), because no top-level
  scenario uses double trigger-input edges, I2C bus errors, Hs codes and
  10-bit addresses; the unit benches cover those.
- The register file's read-back copy in block RAM is cleared while the device
  reset is asserted, which relies on that reset lasting at least 128 match
  cycles (it lasts about 765).
- The pin plan assumes a quad SPI configuration flash, which leaves bank 8
  pins R1, T1, U1, V1, T2, U2, R3 and T3 free for the parallel port. T3's
  tile has no I/O logic bits, so `par[22]` is captured there by fabric
  flip-flops on both probe edges. Nothing keeps those two flip-flops near the
  pin; the routed pad-to-flip-flop delay is 5.62 ns on the release seed.
  The fabric capture matches the simulation model of IDDRX1F, whose latency
  in silicon was not checked. `make pins` finds a fabric-marked port that
  reaches an I/O cell only where the port net reaches a cell directly after
  flattening, and it rejects any `syn_useioff` in the RTL.
- The gate-level smoke test builds against the netlist after its fix-ups
  (unread carry-outs disconnected, the constant address bits of shallow LUT
  RAMs tied to used ones); the dangling carry-outs are written unconnected for
  Verilator. The link cases cannot run at gate level, because six optional
  taps are gone from the netlist.
- Two separate make invocations that both need the synthesis stage race on
  its input hash; one stops with an error and can be run again.
- router2's iterations depend on its thread count (runs/2026-12-21-timing).
  `make pnr` uses router1. `make place` and `make pnr` of one seed place
  identically.
- The pnr recipe still goes on when scripts/crossing_report.py fails, so that
  the report is kept; scripts/pnr_summary.py then finds no result line in
  crossings.tsv and fails the seed.
- `make tb` runs four scenarios at once, which the top-level Makefile fixes.
- The duplicate checker lists the test designs of runs/2026-12-21-pins beside
  rtl/lane/probe_front.sv, because they repeat its fabric capture.
