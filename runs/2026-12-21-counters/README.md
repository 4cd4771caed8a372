# Counters held once

The whole design packed but did not legalize (runs/2026-12-20-pnr2). Its
flip-flops alone needed 31,056 slices, because the two flip-flops of a slice
share clock, reset, enable and reset mode. The pattern overflow counters and the
source counters were each held twice. Every engine kept its four counters in
its slot state ring and a stable copy on its output port (2,048 flip-flops in
all), and every source crossing copied the three probe-domain counters into
match-domain registers (1,728 flip-flops). The register file read all of these
through selects of 64 and 57 words.

Both copies are gone. An engine now shows the ring stage that holds the
incremented counter (`overflow_tap`) and the pattern in it, and the register
file waits until the wanted pattern is there, which takes at most 4 match
cycles. A read of a source counter waits for the next handshake transfer of
that counter and samples the probe-domain snapshot in the cycle in which the
transfer arrives, the edge at which the old copy was taken, so the crossing
bound does not change. The read then takes up to 25 match cycles more.

Figures from `make synth`, `nextpnr-ecp5 --pack-only` and the slice count of the
flip-flop groups:

| Netlist | TRELLIS_COMB | TRELLIS_FF | Slices for flip-flops |
|---|---|---|---|
| before | 70,228 | 60,632 | 31,056 |
| after | 67,616 | 56,890 | 29,184 |

register_file out of context at 100 MHz (`--out-of-context --placer static`):

| Netlist | LUT cells | FF | Fmax by seed 1, 2, 3 (MHz) |
|---|---|---|---|
| before (runs/2026-12-20-units) | 6,465 | 2,514 | 102.2 / 98.4 / 96.2 |
| after | 2,542 | 2,507 | 118.1 / 112.8 / 111.7 |

Passed: `make lint`, the engine, merge and lane unit suites (tb_trigger is a
known miss), `make tb` (24 passed, 4 known misses) and the four-state run
(`xcheck: PASS`). The top-level testbench reads every source counter and all 64
pattern overflow counters and compares them with the model.

The new netlist was placed with the flow of `make pnr` on seed 1 (two
threads). Global placement took about 10 minutes, and `Strict legalising 83648
cells...` finished within 10 minutes with `HPWL after legalise: 1236091`,
where the old netlist made no progress in 25 minutes or more. The run was
stopped in simulated annealing refinement, so routing, timing and the routed
crossing report were not reached. Hold out of context was not checked.

The release run (`make release`, seeds 1 to 4 side by side, commit f1e0d81)
was then started on the same netlist. Strict legalization finished on all four
seeds, seed 1 last after about 20 minutes, and all four were in simulated
annealing refinement 25 minutes after the start, when this record was
written. No seed had reached routing, so there are still no routed Fmax,
hold, crossing or utilization figures from the real pins.

nextpnr's estimates after placement, before routing, were far below the
clocks on every seed, so the routed run will not meet timing without further
work. The worst paths are not known until routing ends.

| Seed | probe (80 MHz) | match (75 MHz) | sdram (125 MHz) | usb (60 MHz) |
|---|---|---|---|---|
| 1 | 49.2 | 47.5 | 123.5 | 61.3 |
| 2 | 43.9 | 45.5 | 98.0 | 57.7 |
| 3 | 47.8 | 46.5 | 109.8 | 68.0 |
| 4 | 52.8 | 39.6 | 111.5 | 52.0 |
