# Router choice, calibration netlists and a smaller design

router2 never finished on the whole design (runs/2026-12-21-route,
runs/2026-12-21-timing). To tell whether the fill of the device alone was the
cause, two calibration netlists were made from commit 3ad1146 with fewer lanes
and engines, and placed and routed with the same flags. The patches that made
them are variant_a.patch and variant_b.patch: serial lanes from 12 (a) or 8
(b) on write no packets, so synthesis removes their decoders and crossbar
selects while their queues stay, and engines from the same number on are
replaced by a pass-through of the hit chain. They are not designs and were
only placed and routed.

| Netlist | LUT cells | FF | EBR | router2, overused wires by iteration | router1 |
|---|---|---|---|---|---|
| whole design, 886ab7a, seed 2 | 68,799 (82%) | 54,613 | 184 | 126,213, 92,173, 77,667, 72,483, 72,757 (runs/2026-12-21-timing) | 100,000 of 326,098 arcs after 1,302 s on f1e0d81 (runs/2026-12-21-route) |
| a: 12 lanes, 12 engines, seed 1 | 54,031 (64%) | 43,559 | 144 | 81,479 to 15,048 at iteration 12, then 15,786, 16,218, 17,275; stopped | 27,504 of 267,082 arcs left after 4,279 s, still falling |
| b: 8 lanes, 8 engines, seed 1 | 38,940 (46%) | 32,502 | 104 | 53,011 to 570 at iteration 37, then rising to 2,910 at iteration 69; stopped | routed in 754 s |

router2 fails even at 46% of the LUT cells, while router1 routes that netlist
in 13 minutes. So router2, not the fill alone, stopped the earlier runs, and
`make pnr` now uses router1, nextpnr-ecp5's default. Routed figures of b, for
scale only: probe 110.7 MHz, match 74.0 MHz, sdram 123.3 MHz, usb 128.7 MHz.

Where router2 is left with overused wires, it is around the block RAM rows.
The device has its 208 EBRs in four rows (y 22, 46, 70 and 82), and the design
fills 184 of them, the row at y 46 completely with lane queues and engine
memories. In b the last overused wires lay at x 32 to 64 and y 32 to 56, on
the lanes' own nets (43%), the queues (15%), the queue heads (12%) and the
lane write records (8%). In a and in the whole design the rows y 42 to 48 and
y 65 to 75 carry about 1.5 times the average overuse.

HeAP placed b legally but worse for routing: router2 reached 16,826 overused
wires at iteration 8 against 4,219 on the static placement. On the whole
design HeAP no longer stops in legalization at once, but it spent 36 minutes
in its first analytical iteration and was stopped.

## Device resets on the global network

With the two device resets of 886ab7a moved behind DCCA buffers in the
netlist, seed 2 gave 124,711, 91,407, 76,675, 71,510 and 72,704 overused
wires in router2's first five iterations, about 1% below the run without
them. nextpnr routed the two buffers on global lines 6 and 7, which reach the
slices' reset inputs. The change went into the RTL (commit 602245f), because
it takes 12,873 loads off the fabric routing at no cost in logic.

## Smaller design

| Change | Commit | LUT cells | FF |
|---|---|---|---|
| before | 886ab7a | 68,799 | 54,613 |
| engines send a 3-bit trigger tag, the trigger unit keeps the last eight packets | f8fd706 | 68,099 | 50,216 |
| CAN bit timing and decoder trimmed | 24ce393 | not synthesized alone; included in the last row | |
| source configuration held once, on the probe side, with one transfer for all sources | 24de462 | 68,367 alone | 52,014 alone |
| all of the above, `make pack` on 16ee97c (synthesis inputs 5789914b) | 16ee97c | 67,085 (80%) | 47,505 (56%) |

The checks on 16ee97c: `make lint` clean, `make unit` 11 passed and one
listed miss, `make tb` 24 passed and 4 listed misses, `make -C tb/top icarus`
PASS, `make resets` 7 passed (and fails on a netlist with the match domain
reset behind the buffer), `make faults` 5 of 5, and the gate-level smoke test
`make -C tb/top gate JOBS=4` PASS on this netlist (239 records, 53 of 53 hits,
30 model triggers).

## Place and route of 16ee97c

`make release PNR_TIMEOUT=180m`, router1, seeds 1 to 4 side by side.
Estimates after placement (MHz):

| Seed | HPWL after legalization | probe (80) | match (75) | sdram (125) | usb (60) |
|---|---|---|---|---|---|
| 1 | 926,385 | 69.6 | 57.6 | 93.5 | 105.0 |
| 2 | 879,902 | 65.9 | 56.6 | 121.0 | 115.5 |
| 3 | 871,874 | 79.6 | 62.6 | 81.2 | 82.9 |
| 4 | 858,231 | 76.6 | 55.8 | 114.7 | 120.0 |

None of the four finished. After 3,700 to 3,960 s of routing router1 still
had 184,287, 149,454, 176,208 and 97,594 of about 317,000 arcs left on seeds 1
to 4, when the machine they ran on was shut down and every run stopped.
placement_seed4.png, placement_seed4.txt and paths_seed4.txt are from a
placement of seed 4 of this netlist with the same flags (`make place SEED=4`).

On that placement the static placer had spread the block RAMs of a unit over
a median of about 70 tiles. With every block RAM fixed to a planned site
(commit 6e18fdf, doc/floorplan.rst), the wirelength of seed 4 after
legalization fell from 858,231 to 595,432. The place and route of the design
with that floorplan is recorded in runs/2026-12-21-pnr.

## router2 with the block RAM floorplan

Seed 1 of 6e18fdf (RTL of 85cd1fa, block RAMs fixed) was also routed with
router2 and three threads, outside make, side by side with the runs of
runs/2026-12-21-pnr. Overused wires by iteration: 94,890, 59,483, 39,432,
27,143, 20,270, 16,002, 13,049, 11,277, 9,891, 8,805, 8,066, 7,565, 7,087,
6,826, 6,658, 6,457, 6,175, then a least of 5,949 at iteration 18, and rising
again to 10,930 at iteration 28, where it was stopped. The floorplan cut
router2's overuse by about twelve times against 886ab7a, but router2 still
turns back up before it converges, so `make pnr` stays with router1.

## Not checked

Region constraints were not tried. The calibration netlists were not
simulated, and their routed figures say nothing about the design's timing.
