# Release runs of 534bd5f and 372c27e

Two `make release` runs, each in a fresh clone with an empty build folder, side
by side on one machine of 15 cores, from 18:37 UTC (534bd5f, the ring writer's
group buffer in a block RAM beside the DQ pins) and 18:49 UTC (372c27e, which
also takes RXF# and the bridge data through the input delay into fabric
flip-flops).

Every clock is met on every routed seed of both, with no hold violation and
every crossing within its bound, so `scripts/pnr_summary.py` passes both. The
pin timing fails on every seed, so neither release is met.

## Place and route

The block RAM for the group buffer fixed the SDRAM clock. Before it, the
placement estimate for the SDRAM clock was 81.8 to 89.1 MHz at c2ce756
(runs/2026-12-23-release3). Now it is 139 to 165 MHz, and the routed figure is
165 to 176 MHz against 125. Routing also became faster. router1 took
5,200 to 10,430 s a seed, where c2ce756 had not finished after 11,900 s.

| Run | Seed | router1, s | probe (80) | match (75) | sdram (125) | usb (60) | hold violations | crossings |
|---|---|---|---|---|---|---|---|---|
| 534bd5f | 1 | 7,308 | 97.6 | 92.1 | 170.4 | 127.0 | 0 | 722 passed |
| 534bd5f | 2 | 7,182 | 101.6 | 95.2 | 171.2 | 123.3 | 0 | 722 passed |
| 534bd5f | 3 | 8,180 | 92.6 | 91.7 | 164.4 | 125.3 | 0 | 722 passed |
| 534bd5f | 4 | 6,944 | 97.4 | 95.4 | 176.3 | 124.2 | 0 | 722 passed |
| 372c27e | 1 | 5,891 | 98.8 | 96.1 | 166.0 | 121.3 | 0 | 733 passed |
| 372c27e | 2 | 5,952 | 98.9 | 86.8 | 174.3 | 122.8 | 0 | 733 passed |
| 372c27e | 3 | 10,432 | 99.6 | 92.5 | 170.6 | 123.5 | 0 | 733 passed |
| 372c27e | 4 | 5,203 | 98.2 | 83.1 | 165.0 | 122.4 | 0 | 733 passed |

All frequencies are in MHz. Both netlists pack to 85% of the LUT cells (71,523
and 71,537), 52,075 and 52,084 flip-flops, and 186 of 208 EBRs
(pnr_summary_*.txt). The excerpts are in excerpts_*.txt.

## Pin timing

| Run | Seed | RXF# and data hold | TXE# setup | TXE# hold | SDRAM data buffers on before the first word |
|---|---|---|---|---|---|
| 534bd5f | 1 | −0.07 | −0.30 | +1.57 | +0.35 |
| 534bd5f | 2 | −0.07 | −0.92 | +1.67 | +0.98 |
| 534bd5f | 3 | −0.07 | −0.76 | +1.43 | +0.55 |
| 534bd5f | 4 | −0.07 | −0.05 | +1.01 | +1.44 |
| 372c27e | 1 | +1.33 | −0.62 | +1.78 | +0.86 |
| 372c27e | 2 | +1.81 | −0.86 | +2.02 | +1.48 |
| 372c27e | 3 | +2.01 | −0.79 | +1.84 | +1.34 |
| 372c27e | 4 | +1.07 | +0.04 | +1.53 | −0.15 |

Margins are in ns. Every other check of `scripts/io_timing.py` is met on
these seeds.

- RXF# and the data now meet hold, with routes of about 1 to 2 ns from the
  delay to their flip-flops, and setup keeps +1.48 to +1.98 ns.
- TXE# misses setup on six of the eight seeds. The worst path on seeds 1
  and 2 of 372c27e runs through 5 LUTs into `queue_head`, at 6.30 and
  6.54 ns. Hold keeps +1.01 to +2.02 ns, much more than the +0.57 to +0.79 ns
  of the bridge routed alone, so the 78 delay steps no longer balance the two
  margins. 9e68276 prepares TXE#'s decisions for both of its levels and cuts
  the delay to 63 steps. That is a later run.
- On seed 4 of 372c27e the SDRAM data buffers turn on 0.15 ns too late. The
  enable register reaches the 16 DQ buffers in 8.16 ns, where seeds 1 and 2
  take 7.15 and 6.54 ns.

## Other stages

Both runs passed every other stage: synthesis (445 and 421 s), the Murphi
models, the 6 long scenarios, line coverage (94.1%, 1,843 of 1,958 lines, on
372c27e), the gate-level smoke test, the four-state run, and the reset and
lock checks (release_summary_*.txt).
