# Size of the serial lanes before LIN

The LIN mode may add a tenth of the serial lanes' LUT cells and one block RAM.
The lanes were measured on the RTL of release 1.0 (commit b48a8ab) before any
LIN RTL, with `scripts/lane_size.sh` run on an export of that commit. The
script synthesizes `serial_lane` and `source_queue` alone with `synth_ecp5
-nowidelut`, packs each with `nextpnr-ecp5 --out-of-context --pack-only`, and
synthesizes `capture_sources` with the hierarchy kept to give the same units in
context. A CCU2C is counted as two LUT cells, as nextpnr packs it.

| Measure, b48a8ab | LUT cells | FF | EBR |
|---|---|---|---|
| serial_lane alone, synthesis | 1,431 | 969 | 0 |
| serial_lane alone, pack | 1,513 | 969 | 0 |
| source_queue alone, synthesis | 204 | 345 | 4 |
| source_queue alone, pack | 234 | 345 | 4 |
| 16 lanes with queues, synthesis (16 x alone) | 26,160 | 21,024 | 64 |
| 16 lanes with queues, pack (16 x alone) | 27,952 | 21,024 | 64 |
| 16 lanes with queues, synthesis in context | 31,552 | 27,056 | 64 |

The in-context figures are higher because a kept hierarchy stops synthesis from
removing logic across unit boundaries, for example the 48-bit timestamp outputs
of each decoder of which the lane keeps 7 bits. The flattened release netlist
does remove it, so the figures of the units alone are the baseline.

The LIN budget is therefore 2,616 LUT cells in synthesis and 2,795 after pack,
about 163 and 175 per lane, counting every unit that LIN adds to the capture
block, and one block RAM. For scale, the whole packed design of release 1.0 had
67,540 LUT cells (81%) and 49,402 flip-flops (59%) (runs/2026-12-21-release).

`lane_size_b48a8ab.txt` is the script's output. The measurement after LIN uses
the same script and goes beside this table in the LIN run record.
