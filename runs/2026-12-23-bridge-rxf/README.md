# Bridge alone: RXF# and data through the input delay into fabric flip-flops

Commit 372c27e. `usb_fifo_port` on the real bridge pins, synthesized, placed
and routed with the flags of `make pnr` (static placer, router1), the routed
delays behind the input delays written by `scripts/txe_routes.py`, the
bitstream packed, and the bridge budgets of `scripts/io_timing.py --only usb`.
The command, for seeds 1, 2 and 3 side by side:

    SEED=n sh runs/2026-12-22-bridge-txe/run.sh

The run writes build/bridge_txe/seedn/. excerpts.txt holds the margins and the
per-pin table of each seed and the clock lines of nextpnr.log.

## Change

RXF# and the eight data inputs pass the input delay of their i/o cell at 127
steps, as before, but are then taken by fabric flip-flops instead of the
register in the i/o cell. The route from the delay to the flip-flop is added to
the delay. The nets are timed from the route file, as for TXE#.

## Results

| Seed | RXF# and data setup, ns | RXF# and data hold, ns | TXE# setup, ns | TXE# hold, ns | usb clock, MHz |
|---|---|---|---|---|---|
| 1 | +3.28 | +0.74 | +2.03 | +0.79 | 255.95 |
| 2 | +3.16 | +0.71 | +1.94 | +0.57 | 247.77 |
| 3 | +3.24 | +0.71 | +1.53 | +0.66 | 242.19 |

Each figure is the worst pin. The routes from the delay to the nine
flip-flops are 0.778 to 0.932 ns on seed 1, 0.753 to 1.052 ns on seed 2 and
0.747 to 0.972 ns on seed 3.
Before the change, the i/o cell register missed hold by 0.07 ns at the
assumed shortest delay step on every seed of the release run of eb347b5
(runs/2026-12-23-release).

Every other bridge check was met on all three seeds (RD#, WR#, OE# and data
setup +1.89 ns, hold +4.96 ns; data enable +16.86 to +17.01 ns).

## Not covered

- The whole design, where other logic competes for the sites and wires near
  the bridge pins, was not part of this run.
- nextpnr gives one route delay for both corners, so the hold margin takes the
  route at its one figure. The delay step (20 to 30 ps) and the clock network
  (0.6 to 2.1 ns) are the assumptions of doc/io_timing.rst, not measurements.
