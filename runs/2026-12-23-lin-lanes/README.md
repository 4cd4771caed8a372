# LIN in four lanes

With LIN in all 16 lanes the design packed to 92% of the LUT cells and neither
router converged (runs/2026-12-22-release2). LIN is now built into lanes 8 to
11 only (`LIN_LANES` in rtl/saltation_pkg.sv, commit eb347b5). A lane built
without LIN leaves out `lin_frame`, and its UART sampler gets constant LIN
inputs, so synthesis removes the sampler's LIN period select and its sampling
between characters as well.

## Size of the whole design

Each row is `make synth` and `make pack` on the whole design. The rows of
eb347b5 differ only in `LIN_LANES`. The first of them was run on the tree of
eb347b5 before `VERSION` was raised to 2.0, which changes one constant.

| Design | synthesis LUT cells (LUT4 + 2 x CCU2C) | flip-flops | pack TRELLIS_COMB | of 83,640 |
|---|---|---|---|---|
| release 1.0, b48a8ab (runs/2026-12-21-release) | | | 67,540 | 80.7% |
| LIN in 16 lanes, 822f8f6 (runs/2026-12-22-release2) | 66,228 | 55,332 | 77,016 | 92.1% |
| LIN in lanes 8 to 11, eb347b5 | 61,053 | 51,972 | 71,645 | 85.7% |
| no LIN (`LIN_LANES` = 0), eb347b5 | 59,444 | 50,836 | 69,976 | 83.7% |

Four LIN lanes add 1,609 LUT cells in synthesis and 1,669 after packing to the
whole design, the length-table block RAM and its port included. Sixteen added
7,040 after packing. Without any LIN the design is still 2,436 LUT cells above
release 1.0, from the mends and the lane changes since then.

Every design also holds 1,419 LUT RAM blocks (1,328 of them the engines' slot
windows), and each blocks the two LUT sites of its write-port slice, which the
TRELLIS_COMB count leaves out. Counted with them the four-lane design fills
89% of the LUT sites, against 84% at release 1.0 and 95% with LIN in 16 lanes.

## Area mapping, not taken

An area-oriented ABC script in place of `abc9` (`dch -f; if -K 4 -a; mfs2 -a`,
twice) saved 4% of the LUT4 cells of a serial lane alone, but only 672 LUT cells
(1.1%) on the whole design of eb347b5 (43,919 LUT4 and 8,231 CCU2C). It was
not taken, because it trades logic depth for area on the probe clock, which
release 1.0 met by 0.9% on its worst seed.

## The lanes alone

`tb/unit/lanes/timing.sh` (capture_sources out of context, probe clock at 107
MHz, match clock at 100 MHz) on eb347b5:

| Seed | probe (MHz) | match (MHz) |
|---|---|---|
| 1 | 108.94 | 116.50 |
| 2 | 106.77 | 124.77 |

On seed 1 the worst probe path runs from the CAN FD bit timing count of lane
11 through its sample-point compare chain. Seed 2 misses the 107 MHz aimed at
by 0.2%, against 97.30 MHz with LIN in 16 lanes.

## Checks

| Check | Result |
|---|---|
| `make lint` | pass |
| `make model-test` | 209 passed; test_lin_mode_on_a_lane_without_lin fails on the model of 0386daf |
| tb_lin (every lane built with LIN) | 49 cases pass |
| tb_lin_image (lanes 8 to 11 with LIN) | RESULT PASS: lanes 8 to 11 decode their cases, lane 12 gives the 7 UART records of its mode changes, and the other 11 lanes give no record |
| top_lin_mixed | pass on 1ed99c0; on the RTL of 0386daf it fails, because lanes 12 and 13 decode LIN (61,025 records against 61,008) |
| top_lin_lanes | pass; on the RTL of 0386daf four read-backs give 5 instead of 0 |
| top_lin_wake, top_lin_trigger, top_basic, top_reserved_bits | pass |
| top_basic with the model's mask planted as 0x0F01 | fails at 0 µs: "the RTL builds LIN into lanes 3840 (mask), the model into 3841" |
| `.ci/run` from a fresh clone of 1ed99c0 | exit 0; top level 44 passed and 5 listed misses, unit 19 passed and 1 listed miss, faults 6 of 6 caught |
