# Release run of 822f8f6

`make release` ran in a fresh clone of commit 822f8f6 with an empty build
folder, from 22:25 UTC. The commit holds the mends of the register map, the
PLL lock synchronizers, the latency monitor, the swap, the match reset beside
a swap, the bridge write with one-cycle TXE# pulses and the CAN FD idle after
an error frame, and the release target that runs every release stage.

| Stage | Result | Time |
|---|---|---|
| synthesis and block RAM floorplan | passed | 939 s |
| reference model | passed | 9 s |
| Murphi models | passed: 7,301,464 and 5,435,811 states, no error | 238 s |
| four-state run | passed: 77,424 samples over 415.5 µs, 0 unknown control values, trig_out 0.671 µs after the trigger input | 604 s |
| long scenarios | 6 of 6 passed | 646 s |
| line coverage | 94.1% (1,846 of 1,961), 48 passed and 5 listed misses | 2,821 s |
| gate-level smoke test | top_basic PASS on the release netlist, 239 records and 53 of 53 hits | 2,249 s |
| reset check | 7 passed | 8 s |
| PLL lock check | 13 passed | 6 s |
| place and route, seeds 1 to 4 | see below | |

Packed: 77,016 of 83,640 LUT cells (92%), 55,312 flip-flops (66%), 1,419
RAMW, 185 of 208 DP16KD, 2 EHXPLLL. After placement nextpnr estimated 43.6 MHz
for the probe clock, 53.2 MHz for the match clock and 53.2 MHz for the SDRAM
clock on seed 1, about as low as on 1d5951a (runs/2026-12-22-release).

The long scenarios on this RTL (top_r1_full_load_long, top_rate_*_long):

    rate: 8000 packets, offered 8.02 and merged 8.01 million per second over 998.8 us
    triggers: model 137, pin activations 137, worst pin latency 1.554 us, TRIG_LATENCY_MAX 252 ticks
    rates: ring readout at the bridge pins 35.71 MB/s of records, 36.05 MB/s with frame overhead
    rates: SDRAM data cycles 87104 of 104637 busy cycles, efficiency 83.2%, bus utilisation 66.1%
    readout_check: window 1163.4 us, ring readout 36.97 MB/s of records, 244971 hits per second

Place and route took about 38 minutes to place each seed with the static
placer, and router1 then went as slowly as on 1d5951a. At 23:53 UTC, when
this record was written, the arcs still to route were:

| Seed | routing time, s | arcs left | arcs resolved a second over the last 7 minutes |
|---|---|---|---|
| 1 | 2,021 | 259,533 | 18 |
| 2 | 1,551 | 284,963 | 24 |
| 3 | 1,966 | 284,465 | 10 |
| 4 | 1,331 | 268,436 | 22 |

At those rates every seed needs three to eight more hours, past the 4-hour
limit of the recipe, so no seed of this run is expected to route, and the run
gives no clock, hold, crossing, bitstream or pin-timing figure. The router
lines quoted are in excerpts.txt. placement_seed1.png is the placement of
seed 1, made again by `make place SEED=1` on the same netlist and seed, whose
placer ended at the same step with the same wirelength (911,663) as the
release seed; placement_seed1.txt gives its colours.

The cause is the area, as in runs/2026-12-22-router2: 92% of the LUT cells
against 81% at release 1.0, where each seed routed in 98 to 103 minutes.
The next step is a design that takes the LIN area out of the lanes, not a
router setting.
