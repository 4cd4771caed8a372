# LIN sync timing with one up/down counter

The first LIN design timed the auto-baud sync byte with four 20-bit counters
(`interval`, `total`, `low`, `high`) and checked every later interval with two
20-bit magnitude compares. Removing the whole sync datapath from a copy of
`serial_lane` saved 60 CCU2C and 17 LUT4 (137 LUT cells), so it was the
largest single block of `lin_frame`.

`lin_frame` now keeps `total` and replaces the other three counters with
`margin` and `distance`. Over the first interval I1, `margin` counts the
wraps of the tolerance divider, ending at floor(I1 / 2^(n + 2)), and
`distance` counts up exactly as `high` did, to I1 + margin. From the first
edge on, `distance` counts down and is reloaded at each edge with the value
it had one cycle after the first edge (`distance_start`). An interval is in
tolerance when `distance` is between 0 and twice the margin at its closing
edge, which is one sign bit and one compare against a flip-flop value. The
wrap detector reads `total`, which equals the first interval's count until
the first edge. The lane's ports and the period that the UART decoder
receives are unchanged.

## Size

`sh scripts/lane_size.sh`, and the same synthesis and pack commands on
`serial_lane` alone for the first design at cda7184.

| Measure | First design (cda7184) | This change | Difference |
|---|---|---|---|
| serial_lane alone, synthesis (LUT cells) | 1,979 (1,555 LUT4, 212 CCU2C) | 1,959 (1,577 LUT4, 191 CCU2C) | -20 |
| serial_lane alone, pack (TRELLIS_COMB) | 2,113 | 2,085 | -28 |
| serial_lane alone, flip-flops | 1,325 | 1,325 | 0 |
| 16 lanes with queues and table, synthesis | 35,072 | 34,752 | -320 |
| 16 lanes with queues and table, pack | 37,698 | 37,250 | -448 |

The 16-lane rows are 16 times a lane and a queue alone plus the table, as
`lane_size.py` adds them. The in-context synthesis of this change gives
2,380 LUT cells for lane 0 and 41,906 for the 16 lanes with queues and the
table. It was not run on the first design at cda7184.

The reload of `distance` costs one LUT4 a bit (21), which takes back half of
the 42 cells that the carry chains lost. LIN therefore still adds about 470
LUT cells a lane in synthesis against a budget of about 163.

## Checks

The new `lin_frame` was compared cycle by cycle with the first design's in a
scratch bench that drives both with the same random events (starts, falling
edges around a nominal interval at each tolerance's bound, samples, breaks,
characters, table answers): 1,000 sessions, 20 million cycles, 429 sync
bytes measured and 8,069 sync errors at an edge, no output differing. The
bench reports differences from the first session when the margin compare is
made strict.

`tb_lin` (the lane bench of the LIN bench work, not yet on main) gives the
same output on both designs, ticks included: 39 cases pass and 10 fail. The LIN
differential testbench gives the same results on both: directed 15 passed,
3 listed misses and 6 cases listed as design faults that pass, and both
random runs passing. A longer random run of the stubbed build (600 frames,
seed 2001, 2.3 billion probe cycles) passes on both with the same output.

`make lint` passes. `make unit` gives 16 passed, 0 failed and the known miss
of `lanes/tb_trigger`. `make tb` gives 30 passed, 5 known misses and one
failure, `top_ring_ready`, in which the link's `register_readable`
assertion disagrees with the register file at 0x2000 to 0x200F:

    %Error: host_link.sv:592: Assertion failed in TOP.tb_top.dut.link:
      register_readable(2000) disagrees with the register file
    FAIL 2659.845 us: line 55: READ_BLOCK of 32 words at 8176 answered 4, its words read alone give 0

The address map in `host_link.sv` has no entry for the length-table window
that the register file answers since the first LIN design, so the failure
does not depend on the lanes. The scenario was not rerun on cda7184 to
confirm this.

## Timing

`tb/unit/lanes/timing.sh` on seeds 1 and 2.

| RTL | probe, seed 1 (MHz) | probe, seed 2 (MHz) | match, seeds 1 / 2 (MHz) |
|---|---|---|---|
| first design (b569a8a, runs/2026-12-21-lin-lanes) | 102.33 | 92.41 | 108.2 / 117.7 |
| this change | 108.15 | 88.51 | 129.13 / 142.37 |

The first design was also placed and routed at cda7184 on both seeds beside
this change, but neither run had finished routing at the end of the session,
so the first row is the older record and includes neither the CAN FD timing
change of cda7184 nor the same placement.

Seed 1 meets 107 MHz, and its worst probe path is in the CAN FD bit timing
of lane 5 (9.25 ns). Seed 2 misses it on the start decision of lane 15's
UART decoder, with 6.8 ns of its 11.30 ns in two long wires to and from
the `open` flip-flop, which was placed far from its logic:

    seed 2   11.30 ns, routing 9.18 ns
      from lane_gen[15].serial.uart.open_TRELLIS_FF_Q
      to   lane_gen[15].serial.uart.open_TRELLIS_FF_Q (LSR)
      through the character end shared with lin.stop_high, start_odd_tick and start

The sync datapath is not on either worst path.

## Not done

The start decision of the UART decoder was not pipelined, so the path from
the decoder's character-end logic into the shared counter is unchanged. The
fifth input of the packet merge and the UART gating were not changed. With
the gating removed on a copy, synthesis saves one LUT4, because the gate
folds into the merge's OR tree. The cost lies in the fifth input itself.
