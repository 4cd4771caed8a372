# Area reduction of the units

The whole design of commit b7a22fb needed 85,148 LUT cells against the
device's 83,640 and could not be placed (runs/2026-12-20-pnr1). Every unit was
reworked for area without a change of behaviour, each alone in its own build,
and then merged. Figures are nextpnr's TRELLIS_COMB count out of context
(`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static
--out-of-context`) unless marked Yosys (LUT4 plus two per CCU2C), and the
Fmax figures are routed, one per seed.

| Unit | Target | LUT cells before | LUT cells after | FF after | Fmax after, MHz |
|---|---|---|---|---|---|
| ordered_merge | 100 MHz | 6,426 | 3,192 | 565 | 109.1 / 107.2 / 110.5 |
| serial_lane (SPI, UART, I2C and glue) | 107 MHz | 2,035 | 1,614 | 1,007 | 128.5 / 126.0 / 125.6 |
| can_fd_decoder with bit timing, per lane | 107 MHz | 725 (Yosys) | 668 (Yosys) | | in serial_lane |
| probe_front, slice-mux selects | 107 MHz | 5,431 | 4,407 | 581 | 213.3 / 213.8 / 208.9 |
| capture_sources, probe clock | 107 MHz | 44,407 | 42,266 | 25,028 | 111.8 / 110.4 / 113.7 |
| match_engine | 100 MHz | 1,396 | 1,322 | 1,634 | 128.1 / 131.8 / 130.1 |
| trigger_unit | 100 MHz | 1,562 | 1,235 | 435 | 169.7 / 164.4 / 163.9 |
| pattern_loader | 100 MHz | 903 | 794 | 731 | 122.1 / 115.9 / 116.1 |
| hit_collector | 100 MHz | 492 | 426 | 261 | 139.6 / 134.6 / 133.9 |
| register_file, slice-mux selects | 100 MHz | 6,465 | 3,099 | 2,473 | 130.1 / 127.5 / 123.0 |
| host_link | 100 MHz | 788 | 694 | 398 | 163.7 / 164.9 / 175.2 |

The merge became a pipelined tree of pairwise compares over 49-bit keys that
carries only the winner's index, so the record is selected once. The lane's
decoders drive zeros when idle and are merged by OR, SPI writes lsb-first bits
in place, and I2C filters by counting cycles. Engines keep each slot's latest
tick and window span instead of two ticks. The register file reads its
read-write words back from a block-RAM copy and its read-only words through a
dense index. host_link updates the CRC of its frame window at each byte, which
lifted it from 79 to 81 MHz to above 160 MHz. Each change was checked against
the unit's testbench and the top-level CI set.

Two flow changes apply to the whole design. Yosys leaves the carry-out of many
CCU2C chains connected to an unread net, and nextpnr gives each one a feed-out
of two LUT cells, so scripts/trim_carry_out.py disconnects them after
synthesis (685 of 7,640 chains, about 1,390 cells). The probe and register
selects were first built from slice muxes (PFUMX and L6MUX21), which saved
about 3,000 cells, but with them the placer did not legalize the design
(runs/2026-12-20-pnr2), so they were taken out again.

| Whole design, pack | Commit | LUT cells | FF | EBR |
|---|---|---|---|---|
| before | b7a22fb | 85,148 (101%) | 62,317 | 183 |
| units reworked, slice-mux selects | 83dd702 | 67,227 (80%) | 60,632 | 184 |
| selects in LUT4 only | ee0cba8 | 70,228 (83%) | 60,632 | 184 |
| counters held once (runs/2026-12-21-counters) | f1e0d81 | 67,616 (80%) | 56,890 | 184 |

Not met: the lane targets of 750 cells for SPI, UART and I2C (804 to 826
reached) and 500 for CAN FD (668), the engine's 1,150 (1,322), the trigger's
700 (1,235) and the register file's 2,500 (3,099). The remaining size of each
is mostly storage and wide compares that the function needs. Hold was not
analysed out of context.
