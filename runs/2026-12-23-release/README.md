# Release run of eb347b5

`make release` ran in a fresh clone of commit eb347b5 (LIN in lanes 8 to 11,
runs/2026-12-23-lin-lanes) with an empty build folder, from 01:06 to 04:39
UTC. Every seed routed, and the release is not met: the SDRAM clock misses
125 MHz on all four seeds by one path in the ring writer, and the pin timing
misses the known RXF# hold on every seed and TXE# setup on two.

| Stage | Result | Time |
|---|---|---|
| synthesis and block RAM floorplan | passed: 44,844 LUT4, 8,170 CCU2C, 51,972 FF, 1,419 LUT RAM blocks, 185 DP16KD | 797 s |
| reference model, Murphi models | passed: 7,301,464 and 5,435,811 states, no error | 238 s |
| four-state run | passed: 77,424 samples over 415.5 µs, no unknown control value | 544 s |
| long scenarios | 6 of 6 passed | 612 s |
| line coverage | stage passed (94.1%, 1,845 of 1,960), but top_lin_mixed failed in it; see below | 2,820 s |
| gate-level smoke test | top_basic PASS on the release netlist | 1,877 s |
| reset and PLL lock checks | passed | 6 s, 5 s |
| place and route, seeds 1 to 4 | all routed and packed; every seed misses the SDRAM clock | 9,624 to 11,959 s |
| pin timing, seeds 1 to 4 | failed: 1 or 2 of 17 checks missed on each seed | about 10 s each |
| seed summary (scripts/pnr_summary.py) | failed: committed seed 1 not met, 0 of 3 other seeds met | 7 s |

Packed: 71,780 of 83,640 LUT cells (85.8%), 51,952 flip-flops, 1,419 RAMW,
185 of 208 DP16KD, 2 EHXPLLL. The HPWL after legalization was 784,540 to
804,999, against about 586,000 at release 1.0, because legalization moved the
cells of the denser placement by about 340,000 against 157,000 then. Router1
took 7,900 to 10,279 s a seed, two to three times as long as at release 1.0.

| Seed | router1 s | probe (80) | match (75) | sdram (125) | usb (60) | hold violations | crossings | bitstream |
|---|---|---|---|---|---|---|---|---|
| 1 | 8,671 | 106.3 | 98.8 | 122.1 | 128.5 | 0 | 715 passed | written |
| 2 | 9,615 | 100.4 | 96.7 | 111.3 | 122.0 | 0 | 715 passed | written |
| 3 | 10,279 | 95.9 | 98.6 | 115.5 | 125.4 | 0 | 715 passed | written |
| 4 | 7,900 | 100.1 | 96.7 | 106.7 | 123.7 | 0 | 715 passed | written |

The probe and match clocks have more slack than at release 1.0 (80.7 to 86.0
and 80.6 to 85.6 MHz), and every crossing is within its bound. The earliest
arrival at a register is 0.41 ns on the probe clock (hold requirements of at
most 0.32 ns), as before.

## The SDRAM clock

On every seed the failing endpoints (1, 7, 4 and 13 of 4,104) lie in the ring
writer: the asynchronous read of its group buffer `group_words` (LUT RAM) into
`write_data`, addressed by the controller's `write_index`, and on seed 4 also
the enables of `closed_count`. On seed 4 the buffer was placed at x = 50,
while the controller sits at x = 121 and `write_data` at x = 123, so the path
has 8.44 ns of routing in 9.37 ns. LUT RAM needs a whole slice pair with the
write-port slice free, and at this fill the placer found such sites for it only
in the middle of the die. At release 1.0 the same logic met 156.6 to 177.7 MHz.

Either keeping the ring writer's cells in a region beside the SDRAM pins, or a
register on the read address or read data of `group_words`, is the next
change. The second changes the writer's timing against the controller and
needs its bench again. Neither was built or run.

## Pin timing

scripts/io_timing.py on each routed seed. RXF# and data hold misses by 0.07 ns
at the assumed shortest delay step, as on the bridge routed alone
(runs/2026-12-22-bridge). TXE#, which reaches the write logic through 100
delay steps and four LUTs without a register, keeps setup +0.03 and +0.27 ns
on seeds 1 and 3 and misses by 0.23 and 0.00 ns on seeds 2 and 4. Its hold
keeps +0.87 to +1.53 ns, so fewer delay steps would move the margin to setup,
at 20 to 30 ps a step (assumed). That was not run either.

## Stages of the testbench on 1ed99c0

The clone of eb347b5 still held a testbench that counted LIN packets on lanes
without LIN, so top_lin_mixed failed inside the coverage stage, and the stage
passed because the coverage target did not look at the scenarios' result
(fixed in 975fa1f). The RTL of 1ed99c0 is that of eb347b5. On a fresh clone of
1ed99c0 the stages other than place and route passed (release_summary.txt of
that run is in the table below): long 6 of 6 (8.01 million packets per
second, pin within 1.554 µs, TRIG_LATENCY_MAX 252 ticks, 35.71 MB/s of ring
readout at 83.2% SDRAM efficiency, 36.97 MB/s beside 244,971 hits per second),
coverage 94.1% (1,845 of 1,960) with 50 passed and 5 listed misses, gate-level
top_basic PASS (239 records, 53 of 53 hits), four-state run PASS, Murphi
models, reset and lock checks passed.

| Stage on 1ed99c0 | Time, s | Result |
|---|---|---|
| synth | 620 | pass |
| refmodel | 7 | pass |
| lock-sync | 4 | pass |
| resets | 4 | pass |
| long | 541 | pass |
| coverage | 2,483 | pass |
| gate | 1,545 | pass |
| icarus | 327 | pass |
| model | 241 | pass |

## Files

release_summary.txt and pnr_summary.txt are the summaries of the eb347b5 run,
excerpts.txt holds report lines of seeds 1 and 4, and placement_seed1.png is
the routed placement of the committed seed (placement_seed1.txt gives its
colours). Seeds 5 and 6 of the same netlist were started outside the release target,
in a clone of eb347b5 with the release's synthesis copied in. At 04:43 UTC,
after about 3,700 and 3,400 s of routing, router1 still had 74,436 and 81,035
arcs to route, and they were not waited for.
