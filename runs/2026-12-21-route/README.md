# First routing attempts of the whole design

The netlist of commit f1e0d81 (synthesis inputs d5b0e07f, 67,616 LUT cells and
56,890 flip-flops after packing) was placed with nextpnr-ecp5 0.11.1 on the
real pins, `--placer static --ignore-rel-clk`, and routed with router2 and
router1. No run finished routing. router2 stopped converging after its third
or fourth iteration on every seed, and router1 had 295,681 of 326,098 arcs
still to route after 22 minutes, at a falling rate. So there is no routed Fmax, hold figure,
routed crossing report or bitstream from this commit.

## Runs

| Run | Placement | Router | Result |
|---|---|---|---|
| seed 1 | static, 36 min | router2, 3 threads | overused wires 136,373, 111,075, 101,879, 102,071, 106,448 in iterations 1 to 5; stopped |
| seed 2 | static, 36 min | router2, 3 threads | 133,722, 102,009, 89,666, 87,865, 91,026, 95,941 in iterations 1 to 6; stopped |
| seed 4 | static | router2 with `--tmg-ripup` | 131,786, 102,622, 91,980, 90,057, 92,433, 97,288 in iterations 1 to 6; stopped |
| seed 3 | static, `--no-route` | router1 on the saved placement | 100,000 of 326,098 arcs after 1,302 s, the last 1,000 taking 110 s; stopped |
| seed 3 | saved placement | router2 `--router2-alt-weights` | 97,659 then 103,016 overused wires; stopped |
| seeds 1, 2 | HeAP, `--placer-heap-cell-placement-timeout 1000` | none | `ERROR: Unable to find legal placement for cell 'engines[15].engine...' of type 'TRELLIS_FF' after 10001 attempts` |

router2 iterations took 4 to 10 minutes. `--parallel-refine` was given to the
static placer too, but it has no effect there: seed 2 placed to the same
wirelength (840,760 after 51 refinement iterations) with and without it.

Post-placement estimates, the only timing figures of these runs:

| Seed | probe (80 MHz) | match (75 MHz) | sdram (125 MHz) | usb (60 MHz) |
|---|---|---|---|---|
| 1 | 49.2 | 47.5 | 123.5 | 61.3 |
| 2 | 43.9 | 45.5 | 98.0 | 57.7 |
| 3 | 47.8 | 46.5 | 109.8 | 68.0 |
| 4 | 52.8 | 39.6 | 111.5 | 52.0 |

## Cause of the routing failure

The placement fills 39,901 of the 41,820 slices (95.4%). The static placer
spreads cells to a fixed density, so every tile is in use. router2's
congestion heatmap of seed 3 (first iteration, `--router2-heatmap`) shows the
shortage on the long wires as much as on the local ones:

| Wire type | Used | Shared by two or more nets |
|---|---|---|
| untyped (tile inputs and local wires) | 430,691 | 40,640 |
| V02 | 105,057 | 26,441 |
| H06 | 49,722 | 20,872 |
| V06 | 52,318 | 17,129 |
| H02 | 91,742 | 13,800 |

By net, the serial lanes' own nets take 21% of the shared-wire count (the CAN
FD decoders 7.7%, 609 LUT cells and 470 flip-flops in each lane), the engines'
nets about 25%, and the buses between units most of the rest: the 18 queue
heads into the merge (5.1%), the 128 probe signals into the lane crossbar
(4.9%), the lane configuration (2.4%), the engine trigger timestamps (1.9%),
the table write bus of the loader (2.6%) and the overflow taps (1.7%). The
single largest net was the constant 0 driver, with about 6,400 loads from one LUT at
X122/Y36, most of them the upper address bits of shallow LUT RAMs. The device
and domain resets followed.

The design is about a third above the 50,000 LUTs the requirements size the
device for, and the lanes alone hold 23,000 LUT cells against the 17,600 of
the architecture's budget. Routing will need a smaller design, most of all
smaller lanes, more than any router setting.

## Cause of the timing estimates

`scripts/placed_paths.py` estimated the register-to-register paths of seed 3's
placement (excerpt in paths_seed3.txt). Of 1,894 failing match endpoints,
about 1,450 were the clock enables of the lane configuration registers, whose
write enable was decoded in the register file from the address and the busy
flags of the configuration crossings and travelled up to 60 columns. 223 ran
from the single match reset flip-flop into the engines and 151 through an
engine's LUT RAM read into its compare chains. Of 904 failing probe
endpoints, 697 began at the single probe reset flip-flop, 94 at the timestamp
counter, and 62 went through the parallel-port decoder's qualification logic.

## Fixes that followed

- the netlist fix-up ties the constant address bits of shallow LUT RAMs to
  used address bits, which takes 5,670 loads off the constant driver
- every unit takes its own registered copy of its domain reset
- the register file writes from registered enables
- the engine reads its windows and control words a cycle early into registers
- the ring, record path and bridge are pipelined

The next placement with these changes is in runs/2026-12-21-timing.

## Not checked

Hold, the routed crossing report and the bitstream were not reached. The
heatmap was taken from the first router2 iteration only.
