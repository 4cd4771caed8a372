# Release 2.0 place and route, not finished

`make release` was started at 00:41 UTC on a clean clone of commit 1d5951a,
which holds the LIN mode, the bridge capture behind the input delay, the
readable `RING_NEXT_SEQ`, the single-read `READ_BLOCK`, the counted I2C loss
and the pipelined CAN FD bit timing. Synthesis and packing passed: 77,040 of
83,640 LUT cells (92%), 55,301 flip-flops (66%) and 185 EBRs, every EBR on its
planned site. All four seeds placed. `excerpts.txt` holds nextpnr's estimates
after placement and the router's progress at 02:10 and 02:43 UTC.

Routing is far slower than at release 1.0. There, router1 finished seed 1 in
5,914 s (runs/2026-12-21-release). Here every seed rips up about a quarter of
the arcs it routes, the batch time per thousand arcs has grown from 4 to
about 16 s, and after 2,400 to 3,000 s of routing 255,000 to 280,000 of the
358,000 arcs remain. At the 15 arcs a second resolved in the last
twenty minutes, the recipe's 4-hour limit will end each seed before it
routes. The estimates after placement are also lower than release 1.0's (probe
40 to 60 MHz, match 56 to 59 MHz, sdram 51 to 64 MHz; run 3 of
runs/2026-12-21-pnr estimated 63 to 70 MHz for the probe and 57 to 60 MHz for
the match clock and routed at 80.7 to 86.0 and 80.6 to 85.6 MHz), and the
sdram estimate fell most, although the ring alone out of
context still reaches 168.07 MHz against 167 (tb/unit/ring/timing.sh on
1d5951a), so it was not traced to one path.

By 02:43 the seeds had routed for 4,350 to 4,920 s and 238,784 to 270,460
arcs remained, resolved at 5 to 10 a second, so none will route within the
limit.

The cause is the fill: the LIN mode adds 8,386 LUT cells after pack, three
times its budget (runs/2026-12-22-lin), and took the design from 81% to 92% of
the LUT cells. Two more runs with router2 were started on seeds 5 and 6 of the
same netlist, because router2 converges much faster when it converges at all;
at release 1.0 it turned back up at about 6,000 overused wires. Here its first
three iterations left 145,728, 114,874 and 104,013 overused wires on seed 5
and 143,165, 111,236 and 98,857 on seed 6, far above that point, and they were
still running when this record was written.

The fix is a LIN design within its budget, which also brings the fill back to
about 83%, rather than router settings. Until then there is no routed seed, so
no clock, hold, crossing, bitstream or pin-timing figure exists for the RTL
of release 2.0, and release 1.0 (b48a8ab) stays the released image.

## What was not run

`make io-timing`, the crossing report and the placement picture need a
routed seed. The netlist of commit 7abf272 was compared with this run's with
`cmp` and is identical.
