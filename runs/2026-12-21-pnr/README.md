# Place and route of the whole design

Every run here places and routes the whole design on the real pins of the
LFE5U-85F-8 in CABGA381 with the Makefile's flags: `nextpnr-ecp5 --85k
--package CABGA381 --speed 8 --placer static --router router1
--ignore-rel-clk`, after `synth_ecp5 -nowidelut` and the block RAM floorplan
of doc/floorplan.rst. nextpnr-ecp5 is 0.11.1, ecppack is Project Trellis
1.4-12-ge821bcb. Six seeds ran side by side in each run, as
`make -k -j 6 PNR_TIMEOUT=150m build/pnr/seed{1..6}/report.json` (the release
target runs seeds 1 to 4 with the same recipe); seed 1 is the committed seed.

Clock targets: probe 80 MHz, match 75 MHz, sdram 125 MHz, usb 60 MHz (the
bridge clock), osc 25 MHz. nextpnr's timing analysis also checks hold
(min-delay) on every path and prints the violations only when there are any;
it prints no worst hold slack, so none is given here.

## Run 1: commit 6e18fdf (RTL of 85cd1fa), first routed design

Synthesis inputs as in commit 85cd1fa. After packing: 66,738 of 83,640 LUT
cells (79%), 45,585 flip-flops (54%), 1,411 of 10,455 RAMW, 184 of 208 DP16KD,
2 of 4 EHXPLLL, 8 DCCA, 145 I/O cells, 104 IOLOGIC and 24 SIOLOGIC.

| Seed | HPWL after legalization | Router1 s | probe (80) | match (75) | sdram (125) | usb (60) | hold violations | crossings |
|---|---|---|---|---|---|---|---|---|
| 1 | 542,133 | 2,400 | 87.7 | 68.8 | 108.4 | 123.3 | 0 | 724 passed, 0 failed |
| 2 | 546,021 | 2,177 | 84.2 | 70.4 | 113.2 | 124.3 | 0 | 724 passed, 0 failed |
| 3 | 546,364 | 2,536 | 85.4 | 68.6 | 112.5 | 121.3 | 0 | 724 passed, 0 failed |
| 4 | 548,662 | 2,178 | 84.5 | 68.8 | 112.9 | 121.7 | 0 | 724 passed, 0 failed |
| 5 | 547,144 | 2,019 | 83.5 | 70.1 | 113.1 | 128.7 | 0 | 724 passed, 0 failed |
| 6 | 546,496 | 2,071 | 82.2 | 71.4 | 108.9 | 121.6 | 0 | 724 passed, 0 failed |

Each seed took about 59 minutes in all. This is the first run in which the
whole design routed: the block RAM floorplan cut the wirelength after
legalization from 858,231 to 542,133 to 548,662, and router1 finished in 34 to
42 minutes where it had not finished in over an hour before
(runs/2026-12-21-router). The probe and usb clocks are met on every seed; the
match clock misses by 3.6 to 6.4 MHz and the sdram clock by 11.8 to 16.6 MHz.
The crossing check (scripts/crossing_report.py) was run on the reports by
hand, because the recipe stopped before it.

Two causes, one per failing clock, on every seed:

- match: the path begins at a lane queue's DP16KD output (4.10 to 4.26 ns
  from clock to output without the output register), crosses to the merge's
  compare tree in the middle of the die and ends at `merge.quad_first`,
  14.2 to 14.6 ns against 13.33.
- sdram: the path begins at the record FIFO's DP16KD output and ends at
  `ring.core.writer.at_stop` or `discard`, 8.8 to 9.2 ns against 8.0.

ecppack then stopped on every seed: `no word named
'IOLOGICA.DELAY.DEL_VALUE'`. The word belongs to the input DDR register of
`par[22]` on pin T3, whose tile (MIB_R95C18, type SPICB0) has no I/O logic
configuration in the Trellis database. No bitstream was written.

Fixes: `par[22]` moved to D10 in bank 0 and `make pins` fails a port on such a
tile (commit 3044b5d); the lane queues and the record FIFO hand out their
word from a fabric register (commit ffe210e).

## Run 2: commit 3044b5d (RTL of 85cd1fa, par[22] on D10)

The same netlist with the corrected pin plan. Every seed routed and ecppack
wrote a bitstream (1.81 MB compressed) for each. The routers ran about 40%
longer than in run 1, because run 3 shared the machine with them.

| Seed | HPWL after legalization | Router1 s | probe (80) | match (75) | sdram (125) | usb (60) | hold violations | crossings | bitstream |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 546,827 | 3,191 | 88.7 | 71.0 | 106.3 | 126.1 | 0 | 724 passed, 0 failed | written |
| 2 | 553,935 | 2,843 | 81.0 | 70.4 | 107.3 | 130.6 | 0 | 724 passed, 0 failed | written |
| 3 | 546,077 | 2,773 | 89.0 | 69.4 | 116.1 | 119.6 | 0 | 724 passed, 0 failed | written |
| 4 | 543,628 | 2,686 | 84.8 | 69.3 | 109.9 | 124.8 | 0 | 724 passed, 0 failed | written |
| 5 | 550,032 | 2,947 | 84.0 | 68.1 | 108.5 | 128.2 | 0 | 724 passed, 0 failed | written |
| 6 | 544,976 | 2,858 | 86.5 | 68.1 | 106.6 | 122.2 | 0 | 724 passed, 0 failed | written |

`python3 scripts/pnr_summary.py build/pnr`: release NOT met, because match and
sdram miss on every seed, with the same two paths as in run 1 (14.1 to 14.7
ns and 8.6 to 9.4 ns). run2_excerpts.txt has the Fmax lines and both
critical paths of seed 1; run2_placement_seed1.png is its placement, one
colour per top-level unit as listed in run2_placement_seed1.txt (lane sources
on the left beside the probe pins, engines in the middle, register file, ring
and bridge on the right).

## Run 3: commit ffe210e, lane queues and record FIFO with a fabric output register

Packed: 66,646 LUT cells (79%), 47,841 flip-flops (57%), 1,411 RAMW, 184
DP16KD, 2 EHXPLLL, 8 DCCA, 145 I/O cells, 104 IOLOGIC and 24 SIOLOGIC. The
units changed were timed alone first, out of context at about a third above
their clocks: source_queue 192.3 and 194.9 MHz read side (target 100) and
209.9 and 194.2 MHz write side (107), seeds 1 and 2 with the HeAP placer,
because the static placer had not legalized this 234-cell design after 3,800
iterations; record_path 194.9 and 189.5 MHz sdram side (167) and 232.9 and
223.0 MHz match side (100) with the static placer.

| Seed | HPWL after legalization | Router1 s | probe (80) | match (75) | sdram (125) | usb (60) | hold violations | crossings | nextpnr exit |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 585,994 | 4,043 | 81.5 | 80.6 | 177.7 | 125.5 | 0 | 732 passed, 0 failed | 0 |
| 2 | 589,625 | 4,214 | 84.1 | 82.3 | 167.9 | 125.8 | 0 | 732 passed, 0 failed | 0 |
| 3 | 590,602 | 4,157 | 80.7 | 85.6 | 156.7 | 126.5 | 0 | 732 passed, 0 failed | 0 |
| 4 | 575,810 | 3,630 | 84.1 | 82.8 | 172.7 | 118.8 | 0 | 732 passed, 0 failed | 0 |
| 5 | 587,860 | 4,085 | 83.5 | 81.8 | 156.6 | 124.9 | 0 | 732 passed, 0 failed | 0 |
| 6 | 584,922 | 4,181 | 86.0 | 81.6 | 162.4 | 126.6 | 0 | 732 passed, 0 failed | 0 |

Every clock is met on every seed, with no hold violation and every routed
clock-crossing path within its bound, and ecppack wrote each bitstream.
`python3 scripts/pnr_summary.py` on this run (seeds 2 and 5 were still
routing when it was first run, and the table above was read from their
reports afterwards): release met. The routers took 60 to 70 minutes here
because twelve runs shared the 15 cores for most of the time.

Margins on seed 1: probe 0.23 ns (81.5 MHz against 80), match 0.93 ns, sdram
2.37 ns, usb 8.70 ns. The probe clock is the tightest on every seed
(0.11 to 0.88 ns): its worst paths run from a CAN FD decoder's error and
count logic into the drop flag of its lane queue, 10.3 ns of the 12.3 ns
being routing across the lane's area. The worst match path now begins at the
record path's credit, passes the merge's emit decision and ends at the
clock enables of a lane queue's output register on the far side of the die
(12.41 ns on seed 1, 10.9 ns of it routing). run3_excerpts.txt has the Fmax
lines, the utilization, both paths and the failing-endpoint listing of
seed 1; run3_placement_seed1.png is its placement (key in
run3_placement_seed1.txt).

Hold: nextpnr's hold check reported no violation on any seed. It prints no
slack when there is none, so scripts/failing_endpoints.py (as committed with
this record) prints the earliest arrival at an endpoint of each clock from the
same reports: 0.41 ns in the probe and match domains (block RAM address
inputs of lane queues), 0.63 to 0.64 ns in sdram, 0.41 to 0.64 ns in usb,
on all six seeds. The -8 timing database asks at most 0.32 ns of hold at any
slice or block RAM input, so the hold slack is at least 0.09 ns wherever the
clock reaches both registers at the same time; the clock arrival times
themselves were not read.

The pnr recipe of this run was that of ffe210e, before make pnr wrote
failing_endpoints.txt; the listings were made by hand with
scripts/failing_endpoints.py on the reports.

## Release from a clean checkout: commit 59b904a

A fresh clone of 59b904a (RTL of ffe210e), with build/ linked to an empty
folder, ran `make release`: synthesis, the block RAM floorplan, and seeds 1 to
4 side by side with the recipe of 59b904a, which also writes
failing_endpoints.txt. It took 102 min 45 s and exited 0. The synthesized
netlist is byte for byte the one of run 3, every seed placed to the same
wirelength, and the four bitstreams are identical to those of run 3's seeds 1
to 4, so the figures are those of the table above (seed 1: probe 81.5, match
80.6, sdram 177.7, usb 125.5 MHz; SHA-256 of seed 1's bitstream a5a85d2e...).
Router1 took 3,629 to 4,280 s a seed. release_summary.txt is the output of
the summary step: release met, the committed seed 1 and the 3 other seeds
meeting every clock, with no hold violation and 732 crossings within their
bounds.

## Not checked

- The timing of the pins (SDRAM and bridge interfaces): nextpnr times only
  register-to-register paths inside the device, and the LPF sets no input or
  output delays.
- Clock arrival times at registers, for a hold slack figure.
- No bitstream was loaded into a device.
