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
| `make script-test` | the place-and-route checks (crossing bounds, release summary) against good and bad reports |
| `make pins` | checks every top-level port against the pin and bank plan |
| `make unit` | the unit testbenches (scripts/run_units.py) |
| `make tb` | the CI set of top-level scenarios |
| `make synth` | Yosys synthesis of the whole design for the LFE5U-85F |
| `make pack` | nextpnr-ecp5 packing of the synthesized design on the real pins |
| `make faults` | plants each fault of faults/table.tsv in a copy of the tree and checks that its test catches it |
| `make model` | the Murphi models of the register link (needs the rumur package), outside CI |
| `make place SEED=n` | placement alone with nextpnr's estimates, a placement picture and the rough path listing of scripts/placed_paths.py, outside CI |
| `make pnr SEED=n` | full place and route with seed n, the bitstream, the crossing report and a placement picture, outside CI |
| `make release` | place and route with seeds 1 to 4 side by side, outside CI |
| `make -C tb/top long` | the long top-level scenarios, outside CI |

`build/` holds every generated file and is never committed. A stage is redone
when the content of its inputs changes.

## Status

The figures below come from the RTL of commit f1e0d81 and the runs recorded in
runs/, unless a row names another commit. The design is complete at full size,
verified in simulation, packs into the device at 80% of its LUT cells and 68%
of its flip-flops, and now legalizes in placement. No routed run has finished
yet, so no clock is met on the real pins.

### Met

| Item | Evidence |
|---|---|
| Pin and bank plan, every port with a site and LVCMOS33 in its planned bank | `make pins`; a pin moved to another bank fails it |
| Reference model against its 113 unit tests, with CAN FD CRCs and stuff counts worked by hand | `make model-test` |
| Murphi models of the link messages and of the command pipeline of rtl/top/host_link.sv, every rule of the link in the RTL | `make model`, 7.3 M and 5.7 M states; the planted variants fail |
| Unit testbenches of every unit, the SPI bench with a decoder model of its own | `make unit`, 11 passed and one listed miss |
| Top-level CI set against the reference model: 20 scenarios including R2, R4, R5, R7, R8, R9, R10, S1 and S2, with stalls, errors, domain resets, cable loss and drifting clocks, and 8 link protocol cases; every source and pattern counter is read over the link and compared | `make tb`, 24 passed and 4 listed misses |
| No single-domain reset reaches an asynchronous flip-flop reset | `make resets` |
| Whole-design synthesis and packing on the real pins: 67,616 of 83,640 LUT cells (80%), 56,890 flip-flops (68%), 184 of 208 EBRs | `make synth`, `make pack`; runs/2026-12-20-area, runs/2026-12-21-counters |
| Strict legalization of the placement, which stalled while the counters were held more than once | `make release`, runs/2026-12-21-counters |
| Planted faults, two in the constraints and three in the RTL, each caught | `make faults` |
| CI from a fresh clone in 9 min 37 s | `.ci/run` at commit 2255647 |
| Units alone at a third above their clocks, host_link and register_file included | runs/2026-12-20-units, runs/2026-12-20-area |
| Full load in simulation: 8.01 million packets per second for 1 ms with at most 16 packet ends in any 2 µs, trigger at the pin within 1.567 µs, TRIG_LATENCY_MAX 246 ticks (1.54 µs) | `make -C tb/top long` (top_r1_full_load_long), in the coverage run |
| RTL line coverage of the CI and long sets, 92.8% (1,705 of 1,837 lines) | `make -C tb/top coverage` |
| Four-state Icarus run of the top level: no unknown control output in 40 µs after the device reset (7,401 samples) | `make -C tb/top icarus` |

### Open

| Item | State |
|---|---|
| Place and route of the whole design, every clock met on the real pins, hold, routed crossings, bitstream | the release run of four seeds on commit f1e0d81 legalized and was in annealing refinement when this status was written; no routed figure yet |
| Gate-level smoke test | the netlist model now compiles (about 15 minutes), but top_basic stops at once because the testbench hands the model a configuration write at a tick it has already processed |
| Release from a clean checkout | not possible until the design places and routes |

### Known issues

- No routed run of the whole design exists yet. Placement stalled in
  legalization while the flip-flops needed 31,056 slices (runs/2026-12-20-pnr2);
  with every counter held once they need 29,184 and it legalizes
  (runs/2026-12-21-counters). nextpnr's estimates after placement were far
  below the clocks on all four seeds (probe 44 to 53, match 40 to 48, sdram
  98 to 124, usb 52 to 68 MHz against 80, 75, 125 and 60), so timing closure
  on the real pins is still ahead.
- A read of a source counter now waits for that counter's next snapshot
  transfer, up to about 25 match cycles, and a read of PATTERN_OVERFLOW up to
  4. The routed delay of the 18:1 snapshot select into the register file has
  not been checked against its one-period bound.
- The lanes, engines, trigger unit and register file are above the sizes
  aimed at in runs/2026-12-20-area, though the design now fits.
- Slice-mux selects (PFUMX, L6MUX21) would save about 3,000 LUT cells. With
  them, and the counters still held more than once, the placer did not
  legalize either; they have not been tried since the counters were cut.
- capture_sources meets 107 MHz alone by 2 to 7 MHz, the merge 100 MHz by 7
  to 10 MHz.
- top_r3_sdram_reset_gap fails and is a listed miss: a 16-cycle sdram reset
  cannot drop a record at the top level. The drop, ring_gap and lap path is
  covered by the merge and ring unit benches with longer resets.
- lanes/tb_trigger fails and is a listed miss: four trigger-input level
  changes in two probe cycles, above the input's rated edge rate, lose two
  packets, which are counted as overflows. The bench never has the first of
  two changes in one cycle disabled and the second enabled; a wrong version
  of that path passed it.
- link_readout_after_cable_loss fails and is a listed miss: it expects the
  second command to be untaken at the resync, but the rule that the sequence
  state changes at DECIDE takes it. link_readout_after_cable_loss_taken runs
  the same sequence with the answers of that rule and passes.
- link_repeat_after_lost_answer and link_ring_issue_at_loss fail and are
  listed misses: the loss is detected 35 match cycles after the last bridge
  clock edge, so the windows they aim at (DECIDE to the end of the access,
  the cycle of the readout request) cannot be reached from the pins. The
  Murphi pipeline model covers both rules; no top-level test does.
- Above the rated bit rate the SPI decoder can lose a word or a frame end
  without a count (specification, SPI).
- The I2C and trigger-input filters allow up to 255 ticks, but a filter above
  about 24 ticks delays the packet beyond the decoder bound D of 16 probe
  cycles, and the latency assertion fires. The specification does not yet cap
  the filters.
- A second cable loss within the 31 cycles in which the link returns is not
  detected or counted. The Murphi model shows no stale answer from it.
- A register access still waiting for the bus when the cable is lost can send
  its answer ahead of the RESYNC echo; the host discards it.
- The Murphi models treat a frame as one token, so byte framing, the CRC and
  Gray-pointer settling after the asynchronous usb reset are left to
  simulation; the pipeline model has three commands and no sequence wrap.
- The model approximates lane-queue overflow unless told which packets the
  RTL dropped; the top-level testbench runs without overflows.
- A match reset waits for the stream and the hit chain to drain, which took
  up to about 35 µs in the R5 scenario.
- "An access in the first cycle after a reset ends" is tested exactly in the
  unit benches and only approximated by back-to-back accesses at the top
  level.
- The trigger path from the merge through the engines takes up to 21 match
  cycles (280 ns) against the 240 ns budgeted. At full load the pin still
  follows within 1.567 µs in simulation; the stacked case above full load
  reaches 2.229 µs, as the monitor is meant to show.
- The host reads the hit buffer at about 16 MB/s, because READ_BLOCK reads
  every word twice (once for the header status) and host_link emits one byte
  every two match cycles. Ring readout does not pass through this path.
- Coverage is lowest in ring_crossing.sv (73%), trigger_input.sv (71%),
  parallel_decoder.sv (77%) and i2c_decoder.sv (78%), because no top-level
  scenario uses the ring's streaming mode or pre-trigger depth, double
  trigger-input edges, or I2C bus errors, Hs codes and 10-bit addresses; the
  unit benches cover those.
- The register file's read-back copy in block RAM is cleared while the device
  reset is asserted, which relies on that reset lasting at least 128 match
  cycles (it lasts about 765).
- The pin plan assumes a quad SPI configuration flash, which leaves bank 8
  pins R1, T1, U1, V1, T2, U2, R3 and T3 free for the parallel port. The SDRAM
  timing figures are assumed for a -7 grade part.
- The gate-level smoke test builds against the carry-trimmed netlist; the
  dangling carry-outs are written unconnected for Verilator.
