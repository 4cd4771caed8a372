# Release runs of e3b178c and c2ce756

Two `make release` runs, each in a fresh clone with an empty build folder, on
one machine of 15 cores:

- e3b178c (the RTL of 000cc40: the host link outside the match domain reset,
  the ring writer's read address registered beside its group buffer, TXE#
  behind 78 delay steps), from 11:42 UTC;
- c2ce756, which also registers the word read from the group buffer beside
  the buffer and starts the controller's `write_index` two cycles ahead of its
  burst, from 12:12 UTC.

Neither release is met. Every stage other than place and route passed in
both. No seed of either routed within the limit of the release target.

## Place and route

`make release` stops nextpnr after `PNR_TIMEOUT`, which was 4 h. On c2ce756
the limit stopped all four seeds at 16:29:46 UTC, after about 2,340 s of
packing and placement and 11,900 to 12,250 s of router1, with 969, 5,028,
41,123 and 25,125 arcs still to route on seeds 1 to 4 (excerpts.txt, the
last router line of each log, exit status 124). There is no routed netlist,
timing report, crossing report, pin timing or bitstream of this run. The
target now allows 5 h.

The seeds of e3b178c routed more slowly. At 15:15 UTC, after about 10,100 to
10,400 s of routing and 2,300 s before their limit, they still had 38,000 to
89,500 arcs to route and had cleared about 8 arcs a second over the previous
half hour, so none could finish in time. Their nextpnr processes were stopped
then (exit status 143 in release_summary_e3b178c.txt), to leave the machine
to the seeds of c2ce756.

nextpnr's estimates after placement (the one report before routing), in MHz:

| Run | Seed | HPWL after legalise | probe (80) | match (75) | sdram (125) | usb (60) |
|---|---|---|---|---|---|---|
| e3b178c | 1 | 735,880 | 64.10 | 72.01 | 149.32 | 120.03 |
| e3b178c | 2 | 726,718 | 61.89 | 72.94 | 82.26 | 126.12 |
| e3b178c | 3 | 759,721 | 81.10 | 71.37 | 66.35 | 101.07 |
| e3b178c | 4 | 727,068 | 65.40 | 70.47 | 133.32 | 116.13 |
| c2ce756 | 1 | 758,296 | 75.86 | 69.53 | 86.21 | 108.26 |
| c2ce756 | 2 | 747,868 | 69.04 | 73.31 | 81.84 | 112.88 |
| c2ce756 | 3 | 757,015 | 62.30 | 76.04 | 82.68 | 116.97 |
| c2ce756 | 4 | 738,373 | 68.09 | 72.99 | 89.07 | 119.57 |

These estimates run well below the routed figures for the probe and match
clocks (at eb347b5 they estimated about 70 MHz where routing gave 96 to 106),
so they judge nothing on their own.

`make place SEED=1` on the netlist of c2ce756 (the same HPWL as release seed
1, so the same placement) lists the worst SDRAM paths: all ten go from
`read_address` through the LUT RAM of `group_words` and its read mux into
`read_word`, 8.03 to 10.70 ns estimated against 8 ns. The placer put
`read_address`, `read_word` and `write_data` beside the SDRAM pins (x = 117
to 124) and the 16 LUT RAM blocks of the buffer at x = 64 to 113, so the new
register moved to the pins instead of staying beside the buffer. The ring
alone, out of context, routes at 171.64 and 201.05 MHz on seeds 1 and 2 with
this writer (tb/unit/ring/timing.sh), where its worst path is the writer's
record decision, not the buffer.

An experiment kept the writer's cells in a region beside the pins: region.py,
given to nextpnr-ecp5 with `--pre-place` on the netlist of c2ce756 (seed 1,
the flags of `make place`), constrains the 996 cells whose names hold
`.core.writer.` to x = 96 to 125, y = 10 to 70. The static placer's strict
legalization of all cells started at 13:57 UTC and had written nothing more
at 15:31, when the run was stopped. Region constraints on this writer were
not made to work.

## Other stages

| Stage | e3b178c | c2ce756 |
|---|---|---|
| synthesis and block RAM floorplan | pass, 609 s | pass, 1,054 s: 44,779 LUT4, 8,166 CCU2C, 52,101 FF, 1,404 LUT RAM blocks, 185 DP16KD |
| Murphi models | pass, 172 s | pass, 295 s: 7,301,464 and 5,435,811 states, no error; the planted variants fail |
| long scenarios | 6 of 6, 409 s | 6 of 6, 618 s |
| line coverage | pass, 52 passed and 5 listed misses, 2,948 s | pass, 94.1% (1,843 of 1,958), 52 passed and 5 listed misses, 3,519 s |
| gate-level smoke test | pass, 2,496 s | pass, 2,600 s: 239 records and 53 of 53 hits compared |
| four-state run | pass, 326 s | pass, 514 s: 77,424 samples over 415.5 µs |
| reset and PLL lock checks | pass | pass |

The long scenarios of c2ce756 gave the figures of the earlier runs: 8.004 and
8.003 million records per second written, 35.71 and 35.83 MB/s of records read
at the bridge pins, SDRAM efficiency 83.2%, record FIFO peak 13, trigger at the
pin within 1.554 µs at full load, TRIG_LATENCY_MAX 252 ticks, 2.215 µs above
full load (357 ticks), and 36.97 MB/s beside 244,971 hits per second.

`.ci/run` on fresh clones: c2ce756 failed its faults stage only, because the
write-index change moved the line of planted fault 5; af22fec moves the fault
and passed every stage in 954 s.

## Files

release_summary.txt and pnr_summary.txt are the summaries of the c2ce756 run,
release_summary_e3b178c.txt that of the e3b178c run. excerpts.txt holds the
lines quoted above. placement_seed1.png is the placement of seed 1 of
c2ce756 from `make place` (placement_seed1.txt gives its colours); no seed was
routed. region.py is the experiment's script and runs on the netlist of
c2ce756.
