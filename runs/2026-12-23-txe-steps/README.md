# TXE# input delay of 78 steps

The release run of eb347b5 (runs/2026-12-23-release) routed TXE# through the
write logic with 100 delay steps. Setup kept +0.03 and +0.27 ns on seeds 1
and 3 and missed by 0.23 and 0.00 ns on seeds 2 and 4, while hold kept +0.87
to +1.53 ns. A step is assumed to take 20 to 30 ps, so each step removed
gains 30 ps of setup and costs 20 ps of hold. Removing 22 steps moves those
full-design margins to about +0.43 to +0.93 ns of setup and +0.43 to +1.09 ns
of hold. `TXE_DELAY_TAPS` in `usb_fifo_port` is now 78.

The script of runs/2026-12-22-bridge-txe was run again on the RTL of this
change, for seeds 1 to 3 (`SEED=n sh runs/2026-12-22-bridge-txe/run.sh`,
results under build/bridge_txe). It places and routes the bridge alone on its
real pins with the flags of `make pnr`, runs `scripts/txe_routes.py` after
routing, and times the pins with `scripts/io_timing.py --txe-routes`.

    input delay of 78 steps, most     -2.34   routed netlist bridge pins alone, seed 1, DEL_VALUE 78 of usb_txe_n
    input delay of 78 steps, least    +1.56
    io_timing: 1 of 7 checks missed   (the known RXF# and data hold, -0.07)

| Seed | Longest path behind TXE#, ns | Shortest, ns | Setup, 100 steps | Setup, 78 steps | Hold, 100 steps | Hold, 78 steps |
|---|---|---|---|---|---|---|
| 1 | 3.45 (3 LUTs, usb_data[2] output register) | 1.24 | +1.45 | +2.11 | +0.66 | +0.22 |
| 2 | 3.94 (4 LUTs, queue register) | 1.40 | +1.08 | +1.74 | +0.82 | +0.38 |
| 3 | 3.87 (4 LUTs, queue register) | 1.19 | +1.14 | +1.80 | +0.61 | +0.17 |

The placement of the bridge alone is the same at both counts, because the
delay has no timing arcs, so only the delay terms moved. The figures of the
whole design at 78 steps come from its next release run. The bridge bench was
not rerun, because the delay is not simulated (`txe_level` is the pin in
simulation).
