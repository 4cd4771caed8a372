# Release run of 9e68276, seed 1

`make release` in a fresh clone of 9e68276 (TXE#'s decisions prepared for both
of its levels, 63 delay steps), from 21:23 UTC. This record was written at
23:55 UTC, once seed 1 had finished. Seeds 2 to 4 were still routing then, with
17,044, 40,374 and 26,893 arcs left (other_seeds_at_record.txt). Their results
are not recorded, and the release summary was not written.

Every stage other than place and route and pin timing had passed by then:
synthesis, the Murphi models, the long scenarios, line coverage, the
gate-level run, the four-state run, and the reset and lock checks (exit
status 0 in the release log).

## Seed 1

router1 took 7,550 s. Every clock is met, with no hold violation and 719
crossing paths within their bounds (pnr_summary_seed1.txt).

| Clock | Target, MHz | 372c27e seed 1, MHz | 9e68276 seed 1, MHz |
|---|---|---|---|
| probe | 80 | 98.8 | 89.7 |
| match | 75 | 96.1 | 95.7 |
| sdram | 125 | 166.0 | 160.7 |
| usb | 60 | 121.3 | 116.8 |

The pin timing misses one check, TXE# setup, by 0.22 ns. It missed by 0.62 ns
at 372c27e.

| Check | 372c27e seed 1, ns | 9e68276 seed 1, ns |
|---|---|---|
| TXE# setup | −0.62 | −0.22 |
| TXE# hold | +1.78 | +1.62 |
| RXF# and data setup | +1.62 | +1.87 |
| RXF# and data hold | +1.33 | +0.86 |
| SDRAM data buffers on before the first write word | +0.86 | +0.87 |

The worst TXE# path now ends at the clock enable of `queue_next`, through 4
LUTs, at 6.34 ns. That enable still depends on the pop
(`push && !(queue_count == 0 || (queue_count == 1 && pop))`), and it was not
prepared for both TXE# levels the way the queue head is. The shortest path,
to `owed`'s register, is 2.94 ns, so hold keeps +1.62 ns even at 63 steps.
Preparing the `queue_next` enable for both levels of the pop, like the head,
would take it to the last LUT. That change was not made.
