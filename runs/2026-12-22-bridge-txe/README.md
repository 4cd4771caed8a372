# TXE# through the write logic, bridge placed alone

With TXE# taken by its i/o cell register, the write logic learned the outcome
of a write one cycle after the edge that decided it. A one-cycle TXE# pulse,
which the FT232H datasheet allows, then let a byte be taken while the one
before it was refused, or sent twice. Writing only every second cycle avoids
that but gives 30 MB/s, below the 35 MB/s of ring readout.

TXE# now has no input register. The pad feeds the input delay of its i/o cell
(`DELAYG`, `USER_DEFINED`, 100 steps), and the delayed level goes through the
write logic to the WR# and data output registers in the i/o cells and to the
fabric registers of the queue and the CRC. A refused byte is loaded again for
the next edge, and WR# stays low in consecutive cycles while TXE# is low.

## Timing

`run.sh` builds `usb_fifo_port` on the real bridge pins with the stand-in top
of runs/2026-12-22-bridge, places and routes it with the flags of `make pnr`,
and runs `scripts/txe_routes.py` inside nextpnr after routing, because the
report has no arrival for nets behind the input delay. `scripts/io_timing.py
--txe-routes` then times every register input behind TXE#.

    Info: IOLOGIC component bridge.txe_delay connected to PIO Bel X83/Y0/PIOB
    Info: IOLOGIC component bridge.wr_register connected to PIO Bel X85/Y0/PIOB
    word: IOLOGICB.DELAY.DEL_VALUE 1100100

| Seed | usb_clk fmax, MHz | TXE# longest path, ns | shortest, ns | TXE# setup | TXE# hold |
|---|---|---|---|---|---|
| 1 | 253.81 | 3.45 (3 LUTs, usb_data[2] output register) | 1.24 | +1.45 | +0.66 |
| 2 | 255.75 | 3.94 (4 LUTs, queue register) | 1.40 | +1.08 | +0.82 |
| 3 | 228.83 | 3.87 (4 LUTs, queue register) | 1.19 | +1.14 | +0.61 |

A first seed with 40 steps gave +3.25 setup and −0.54 hold, so the count was
raised to 100. The other bridge margins are those of runs/2026-12-22-bridge
(RXF# and data setup +3.29, hold −0.07, outputs +1.89 / +4.96), and the
script still exits with "2 of 7 checks missed" on seed 1 at 40 steps and
"1 of 7 checks missed" at 100 steps for that known RXF# and data hold. Every
strobe and data output stays an `OREG` in its i/o cell with a LUT ahead.

| Bridge alone, seed 1 | TXE# registered, one write in two cycles | TXE# through the logic |
|---|---|---|
| TRELLIS_FF / TRELLIS_COMB | 137 / 230 | 136 / 240 |
| writes with TXE# low | 30 MB/s | 60 MB/s |

## Simulation

Bridge bench, seed 1 (seeds 2 and 3 alike):

    writes refused by a one-cycle TXE# pulse 2642, with a write in the next cycle 2564
    bytes 1038 in 1040 cycles with TXE# low, 59.9 MB/s at 60 MHz
    RESULT PASS, 0 errors
    pass bridge bench fails without the retry: FAIL at 208325: byte 0 of the frame is 54, expected a0
    pass bridge bench fails with TXE# a cycle late: FAIL at 208325: byte 0 of the frame is 54, expected a0

The same bench fails on the port with the registered TXE# and the replay
("byte 0 of the frame is 54, expected a0") and on the port that writes once
in two cycles ("1038 bytes took 2075 cycles with TXE# low").

## Not run

The whole design was not placed and routed, so the TXE# paths among the rest
of the logic, which will be longer, are not measured, and `make pnr` does not
yet pass `--post-route scripts/txe_routes.py`. nextpnr gives one route delay
for both corners, so the hold budget counts the routing at its slow figure.
