# router2 on the design with LIN

router1 had not converged on the LIN design after more than 4,000 s of
routing on any of four seeds (runs/2026-12-22-release), so router2 was tried
before the next release run, to see whether a different router changes the
outcome at this fill. The netlist was that of commit e570e96 (the RTL of
1d5951a) with the block RAM floorplan, placed with the static placer as in
`make pnr`, then routed with `--router router2 --threads 2` on seeds 5 and 6.
Placement took about 40 minutes on each.

After placement nextpnr estimated 50 to 52 MHz for the probe clock, 59 to 62
MHz for the match clock and 58 MHz for the SDRAM clock. router2 took about six
minutes an iteration, and the overused wires fell from about 145,000 to about
100,000 in three iterations and then stayed there:

| Iteration | seed 5, overused wires | seed 6, overused wires |
|---|---|---|
| 1 | 145,728 | 143,165 |
| 2 | 114,874 | 111,236 |
| 3 | 104,013 | 98,857 |
| 4 | 104,302 | 97,780 |

Both runs were stopped after the fourth iteration. Neither router converges
on this design at 92% of the LUT cells (77,040 of 83,640 after packing), so
the router is not the lever. The area is: release 1.0 routed at 81% in 98 to
103 minutes a seed. excerpts.txt has the lines quoted.
