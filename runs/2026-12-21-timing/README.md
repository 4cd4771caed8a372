# Timing changes and the placement after them

The placement of commit f1e0d81 (runs/2026-12-21-route) was analysed path by
path with `scripts/placed_paths.py`, and the causes it showed were fixed in
the RTL: a registered copy of each domain reset per unit, the register
file's writes from registered one-hot enables, the engines' LUT RAM reads
registered a cycle early, the timestamp copied once per four lanes, the
counter increments registered beside the lane, the parallel-port decoder in
registered stages, and the ring writer, controller and bridge pipelined. The
commits give the figures of each unit alone.

These changes added about 4,150 flip-flops (61,045 in all), and the
flip-flops then needed 31,233 slices, above the 31,056 at which legalization
had stalled before. An intermediate netlist with 59,523 flip-flops did not
legalize within 30 minutes. The engines therefore keep all four slot windows
in LUT RAM instead of two in a flip-flop ring, which brought the flip-flops to
54,613 and their slices to 28,017. Placement now reaches its
annealing refinement about 8 minutes after the start.

Netlist of commit 886ab7a (synthesis inputs ed5c5593), `make synth`,
`make pack`:

| Resource | f1e0d81 | 886ab7a |
|---|---|---|
| LUT cells (TRELLIS_COMB) | 67,616 (80%) | 68,799 (82%) |
| flip-flops | 56,890 (68%) | 54,613 (65%) |
| slices for the flip-flops | 29,184 | 28,017 |
| LUT RAM write ports (TRELLIS_RAMW) | 847 | 1,391 |
| EBR | 184 | 184 |

`make place SEED=1` and `SEED=2` on the real pins, nextpnr's estimates after
placement (MHz):

| Seed | Commit | probe (80) | match (75) | sdram (125) | usb (60) | HPWL after legalization |
|---|---|---|---|---|---|---|
| 1 | f1e0d81 | 49.2 | 47.5 | 123.5 | 61.3 | 1,236,091 |
| 1 | 886ab7a | 78.0 | 54.1 | 98.1 | 64.9 | 992,645 |
| 2 | f1e0d81 | 43.9 | 45.5 | 98.0 | 57.7 | 1,215,986 |
| 2 | 886ab7a | 67.0 | 52.7 | 126.6 | 72.5 | 972,146 |

The probe and usb clocks moved close to or above their targets and the
sdram clock depends on the seed. The match clock is still about 30% short.
The rough path listing (paths_seed1.txt, paths_seed2.txt) no longer shows the
reset, register file and engine paths among the worst. What is left in the
match domain is the merge: a queue's read-side reset copy into
`pair_right_wins`, and `high_before_low` into the stream register and the
queue fetch enables, with merge cells placed across a band from column 20 to
column 100 (placement_seed1.png, the merge in blue). In the probe domain the
worst are the queue write pointers into the block RAM address and the CAN bit
timing. The listing's delay model reads shorter than nextpnr's estimate (its
worst match path is 15.3 ns where nextpnr's 54.1 MHz means 18.5 ns), so it
ranks paths but does not replace nextpnr's figure.

The placement picture shows the lanes (red) over the left half and the top
rows and the engines (green) over the right half, and the register file's
lane registers (yellow) scattered beside the lanes that read them.

## Checks on this commit

`make tb` 24 passed and 4 listed misses; `make unit`, `make faults` (5 of 5)
and `make resets` in CI; the engine bench PASS; the four-state Icarus run
`xcheck: PASS`; the gate-level smoke test PASS on this netlist
(runs/2026-12-21-gate); line coverage 93.5% (1,741 of 1,863); the long full
load set 8.01 million packets per second with the pin within 1.547 us and
TRIG_LATENCY_MAX 243 ticks.

## Routing

router2 (4 threads, `--router2-heatmap`) on the saved placements of
`make place`, and `make pnr SEED=2` (the same placement, with the same HPWL
and estimates, then router2 with 3 threads), overused wires by iteration:

| Run | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|
| seed 1, saved placement | 126,836 | 92,985 | 78,011 | 74,135 | 74,972 | 78,549 | |
| seed 2, saved placement | 122,886 | 88,284 | 72,720 | 67,159 | 66,900 | 68,814 | 71,796 |
| seed 2, `make pnr` | 126,213 | 92,173 | 77,667 | 72,483 | 72,757 | | |
| seed 2, f1e0d81 (runs/2026-12-21-route) | 133,722 | 102,009 | 89,666 | 87,865 | 91,026 | 95,941 | |

The floor is about a quarter lower than before, and router2 still turns back
up after its fourth or fifth iteration, so the runs were stopped and no route
finished. In the heatmap of iteration 5 of seed 2, the lanes' own nets take
16% of the shared-wire count, the queue heads 5.0%, the queues 4.6%, the
engine trigger timestamps into the trigger unit 4.1%, the probe crossbar
4.3%, the table write bus to the engines 3.5% and the lane configuration 2.2%.
The long wires (H06) and the double wires (V02, H02) are the most shared
types.

HeAP (`--placer heap`, seed 1, and seed 2 with `--placer-heap-beta 0.8`)
still stops in legalization on this netlist, although the flip-flops need
fewer slices than before:

    ERROR: Unable to find legal placement for cell 'sources.lane_gen[11].serial.i2c.bytes_done_TRELLIS_FF_Q_14' of type 'TRELLIS_FF' after 10001 attempts

## Not checked

Hold, the routed crossings and the bitstream depend on a finished route.
Seeds 3 and 4 were not placed on this commit.
