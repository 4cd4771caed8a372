# Bridge alone: TXE# decisions prepared for both levels, 63 delay steps

Commit 9e68276, `usb_fifo_port` alone on the real bridge pins with the flags of
`make pnr`, seeds 1 to 3 side by side (`SEED=n sh
runs/2026-12-22-bridge-txe/run.sh`). excerpts.txt holds the bridge margins,
the worst TXE# paths and the clock line of each seed.

In the whole design at 372c27e, TXE# reached the transmit queue head through
5 LUTs and missed setup by 0.62 and 0.86 ns on seeds 1 and 2, while hold kept
+1.53 to +2.02 ns (runs/2026-12-23-release4). The write logic now prepares
take, send and pop for TXE# low and for TXE# high from registers only, and
prepares the queue head with and without a pop. TXE# selects in the last LUT,
and kept nets hold the split through synthesis. The delay goes from 78 to
63 steps, which moves 0.45 ns from hold to setup.

| Seed | TXE# setup, 78 steps, ns | TXE# setup, 63 steps, ns | TXE# hold, 63 steps, ns | longest TXE# path |
|---|---|---|---|---|
| 1 | +1.80 | +2.25 | +0.41 | 3 LUTs to `usb_data[6]` |
| 2 | +2.39 | +2.84 | +0.53 | 3 LUTs to `usb_data[0]` |
| 3 | +1.94 | +2.39 | +0.28 | 3 LUTs to `usb_data[1]` |

The 78-step column is the same netlist with the old count, routed just
before. Its longest path was 3 LUTs too, where 372c27e alone had 4. RXF# and
data keep +0.71 to +0.73 ns of hold and +3.08 to +3.30 ns of setup, and every
other bridge check is met.

Whether 63 steps balance the margins in the whole design is not known from
this run. The shortest TXE# path here is 1.60 to 1.85 ns, and about 1 ns
longer in the whole design at 372c27e.
