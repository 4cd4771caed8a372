# Whole-design placement after the area work

After the units were reworked (runs/2026-12-20-area) the design packs into the
LFE5U-85F, but nextpnr-ecp5 0.11.1 does not finish placing it. Every run used
the flow of `make pnr` (`--85k --package CABGA381 --speed 8 --placer static
--ignore-rel-clk`, the committed LPF) unless noted.

| Run | Netlist | LUT cells | FF | Placer | Result |
|---|---|---|---|---|---|
| seeds 1 to 4 | 83dd702, slice-mux selects | 67,227 (80%) | 60,632 (72%) | static | global placement done in about 12 minutes, then `Strict legalising 81179 cells...` with no further output for 37 minutes; stopped |
| seed 1 | the same | 67,227 | 60,632 | HeAP | `ERROR: Unable to find legal placement for cell 'sources.lane_gen[10].serial.can.timing.other_usable_...' of type 'TRELLIS_COMB' after 10001 attempts` |
| seeds 1 to 4 | ee0cba8, selects in LUT4 only | 70,228 (83%) | 60,632 | static | `Strict legalising 90036 cells...` with no further output for about 25 minutes; stopped |
| seed 1 | the same, carry-outs not trimmed | | | static | the same after 35 minutes of legalization; stopped |
| seed 1 | ee0cba8 | 70,228 | 60,632 | HeAP, no attempt limit | no analytic iteration finished in 19 minutes; stopped |
| seed 1 | ee0cba8 | 70,228 | 60,632 | simulated annealing | initial placement stopped at `placed 107000/131891 cells` for 12 minutes; stopped |
| seed 1 | ee0cba8 with the CAN, lane, engine or register-file changes of runs/2026-12-20-area taken back, one group per run | 70,000 to 73,000 | about 60,600 | static | each stalled in strict legalization for 12 minutes or more; stopped |
| seed 1 | ee0cba8 with the source, pattern and engine-drop counters tied off at the register file | 62,109 (74%) | 51,929 (62%) | static | legalized in a few minutes and went on to refinement |

The last row is not the design, because the counters are part of the
function. It shows where the limit lies. A trial netlist of commit b7a22fb
with the same counters tied off, at 92% of the LUT cells but 64% of the
flip-flops, also legalized, and its routing was stopped after about 20 minutes of
heavy congestion.

An ECP5 slice holds two LUTs and two flip-flops, and both flip-flops must share
clock, reset, enable and reset mode. Grouping the flip-flops of the netlist by
those signals gives the slices that the flip-flops alone need:

| Netlist | Flip-flops | Slices for flip-flops | LUT cells | Slices for LUTs |
|---|---|---|---|---|
| ee0cba8 | 60,632 | 31,056 (74%) | 70,228 | 35,114 (84%) |
| counters tied off | 51,929 | 26,704 (64%) | 62,109 | 31,055 (74%) |
| trial netlist of b7a22fb | 53,615 | 27,469 (66%) | 77,078 | 38,539 (92%) |

The counter logic costs about 8,700 flip-flops and 8,100 LUT cells: each source
counter is held three times (the probe-side counter, its snapshot and the match
copy the register file reads), and each pattern's overflow counter twice (the
engine's ring and a stable copy). Holding each counter once, for example as
words in a block RAM that the register file reads, is the fix to try next.
runs/2026-12-21-counters records that fix: with every counter held once the
flip-flops need 29,184 slices and the static placer legalizes the design.

No placement finished, so there are no routed timing figures, hold figures,
crossing report, placement picture or bitstream from this design.
