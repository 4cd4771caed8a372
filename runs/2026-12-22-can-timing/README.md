# CAN FD bit timing loop

The serial lanes are timed alone with `tb/unit/lanes/timing.sh`, which places
and routes `capture_sources` out of context with the probe clock at 107 MHz
(9.35 ns). On the release RTL (b48a8ab, whose `rtl/` equals that of 5be23c1)
49 of the 64 probe endpoints that missed 9.35 ns on seed 1, and the worst of
them, were in the CAN FD bit timing of lane 14.
The bit counter of `can_bit_timing` feeds back into itself through the sample
decision in one cycle: the counter is compared with the sample point (a
12-bit equality, three LUT levels), the resync and sample terms are formed,
the rate switch follows from the sample, and the result either selects the
next count or loads the phase register `active` (76 flip-flops) through its
clock enable. In the synthesized lanes these paths had 9 to 11 LUT levels
(LUT4 cells on the longest path, a carry chain counted once), and routing was
8.1 of the 10.1 ns.

## Change

The counter is still updated once per cycle from the same sums, and every
decision is taken in the same cycle as before, so the decoder's packets,
timestamps and latency are unchanged. The logic in front of the loop was
restructured instead:

- The comparisons of the count with the sample point, the point less one and
  the jump width are carry chains (`count < point`, `point < count`,
  `count < point - 1`, `count < width`), each one LUT level, instead of
  equality tests and zero tests of a sum. The wrap of `count + 2 - width` at
  the two top counts is kept as an explicit term.
- The sample and rate-switch terms are written for the two counts at which a
  sample can fall, where the count's zero test is a constant of the phase.
  `active` holds three new flags for this (sample point 0 and 1, width 0) and
  the width itself.
- The jump target is formed for an edge on either tick and chosen last by
  the resync terms.
- The bus integration test `quiet > integration` is a chain instead of an
  equality.
- In `can_fd_decoder` the field state is one-hot, and the end-of-field flag
  is a register kept beside the field counter instead of its zero test.

Simulation assertions (not synthesized) check every cycle that the split
sample decision equals the full one and that the end-of-field flag equals the
count's zero test.

## Results

Out-of-context runs of `capture_sources` on the same nextpnr-ecp5 command as
`tb/unit/lanes/timing.sh`, with `--detailed-timing-report` added in a copy of
the script so that every endpoint's arrival is listed. Figures from the
nextpnr logs and from `utilization.txt` of the synthesis.

| Run | probe, seed 1 (MHz) | probe, seed 2 (MHz) | probe, seed 3 (MHz) | match, seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|---|
| before (5be23c1) | 98.61 | 97.59 | 97.64 | 125.16 / 131.94 / 126.45 |
| after | 98.01 | 91.89 | 101.34 | 131.22 / 117.59 / 131.32 |

| Run | probe endpoints above 9.35 ns, seeds 1 / 2 / 3 | of them CAN | worst CAN arrival, seeds 1 / 2 / 3 (ns) |
|---|---|---|---|
| before | 64 / 13 / 28 | 49 / 1 / 0 | 10.14 / 9.39 / 9.03 |
| after | 50 / 126 / 3 | 0 / 0 / 0 | 9.25 / 9.29 / 8.98 |

| Netlist | LUT4 | CCU2C | LUT cells (TRELLIS_COMB) | flip-flops |
|---|---|---|---|---|
| before | 27,975 | 3,191 | 36,183 | 25,234 |
| after | 27,815 | 3,591 | 37,079 | 25,602 |

The change costs 896 LUT cells (2.5%) and 368 flip-flops, 56 cells and 23
flip-flops a lane. The decoder alone (`synth_ecp5 -nowidelut`) goes from 539
LUT4, 66 CCU2C and 476 flip-flops to 522, 91 and 499.

Worst probe path before, seed 1 (`scripts/critical_paths.py`):

    10.14 ns, routing 8.13 ns, 21 steps
      from lane_gen[14].serial.can.timing.count_TRELLIS_FF_Q_3
      to   lane_gen[14].serial.can.timing.active_TRELLIS_FF_Q_38 (CE)
      ... at_point_LUT4_Z, last_bit_LUT4_A, sample_odd_LUT4_Z, swap_LUT4_Z,
      then 1.55 ns of routing to the clock enables of active

Worst CAN endpoints before, with LUT levels in the synthesized netlist:

    seed 1  10.14  lane_gen[14] timing.active CE       9 levels from timing.count
    seed 1   9.65  lane_gen[14] timing.count DI       10 levels from timing.count
    seed 1   9.51  lane_gen[14] timing.bus DI         11 levels from timing.count
    seed 2   9.39  lane_gen[10] timing.count DI       11 levels from timing.count

After the change:

    seed 1   9.25  lane_gen[10] timing.count DI        8 levels from timing.count
    seed 1   8.88  lane_gen[10] timing.active CE       7 levels
    seed 2   9.29  lane_gen[3]  timing.count DI        8 levels from timing.count
    seed 2   9.21  lane_gen[5]  timing.bus DI          9 levels from timing.line_last

The worst probe paths after the change are all outside the CAN decoder: the
UART decoder into the lane's shared counter (`uart.is_last`,
`uart.start_odd_tick`, `shared_clear`, 13 to 14 levels) in lanes 10 and 11,
and on seed 2 a queue. On seed 3 only three endpoints of lane 11's shared
counter remain above 9.35 ns (9.87 ns). `worst_paths.txt` lists the 40 worst
endpoints of each run with their LUT levels.

## Checks run

- CAN bench: `make -C tb/unit/can run` 98 checks, `long` 850 checks, all
  pass, with the branch counts of the bit timing equal to those before.
  `python3 scripts/run_units.py can` passes, and `fail-demo` still fails on
  its wrong expectation.
- `make lint` passes. Lane benches `tb_capture`, `tb_latency` and the Icarus
  `tb_four_state` pass.
- Top-level CI set: the testbench was built as `make tb` builds it and
  `tb/top/run.py --set ci --jobs 1` was run (`make tb` uses `--jobs 4`): 30
  passed, 0 failed, 4 known misses, both before and after the last edit,
  which only removed a condition from the simulation check of the samples.
- Bounded equivalence of the decoder with the release RTL: a miter of both
  `can_fd_decoder` versions with free line samples and shared count, timing
  settings taken once during reset, and every port compared each cycle, run
  with SymbiYosys (smtbmc, yices) in BMC mode. Steps 0 to 32 pass (33 cycles
  from power-up, the first three in reset). Step 33 was undecided after 25
  minutes when the one-hour limit stopped the run, so it is not a pass. The
  same miter fails at step 25 on a planted error in `lengthen_even`, and a
  cover run reached an error packet at step 27. The miter is kept in the
  build folder, not in the repository.

## What failed or was not run

The probe clock still misses 107 MHz on every seed (98.0, 91.9 and 101.3
MHz after). Seed 2 fell from 97.59 to 91.89 MHz through the UART and
shared-counter paths of lanes 10 and 11, which this change does not touch.
The netlist differs in every lane, so each seed gives a different placement,
and this run does not separate that from any effect of the larger lanes. The
CAN endpoints meet 9.35 ns on all three seeds, but on seeds 1 and 2 with only
0.06 to 0.10 ns to spare on the counter loop, and the bus state path is next
at 9.21 ns. The 896 LUT cells are 2.5% of `capture_sources`, to be weighed
against the LIN mode's allowance of a tenth of the lanes' cells. No frozen
lane baseline was found in the repository to compare them with.

The bounded proof covers few cycles, which with small periods reaches an
error packet but not a whole frame with a rate switch. It compares the RTL,
so the one-hot recoding of the field state, which synthesis applies, is not
covered by it. The invariants that the split terms use (`point_minus_1` is
the sample point less one, and a phase in use has its sample point below its
period) hold because timing settings change only with the decoder in reset,
and the proof assumes the same. The whole design was not placed and routed,
and hold was not checked out of context.
