# LIN frame engine shared by the lanes

The third LIN design moves the work that can wait a bit period out of
`lin_frame` into `lin_engine`, one unit beside the length-table block RAM that
replaces `lin_length_table`. A lane asks the engine twice per character at most
and once per sample at most: at the last data bit of the identifier (parity),
at the last data bit of each response byte (running checksum, and the
comparison with 0xFF for the checksum byte), and at the identifier's stop-bit
sample (length table). The engine keeps each lane's protected identifier and
running checksum in LUT RAM and answers with the verdict, the response length
and the response limit, so the lane no longer holds the checksum adder, the
parity tree, the length clamp, the ID 60 and 61 test or the limit table. The
answer of a byte comes back before that byte's stop-bit sample, which is 32
probe cycles later at the shortest supported period, and a simulation
assertion in `lin_frame` fails if it does not.

The lanes take turns on the request port, one a cycle. On its turn a lane
presents its request in registers that are held at zero on the other 15
cycles, so the port is an OR of the lanes rather than a 16-way multiplexer
(136 LUT4 for 11 bits without wide LUTs). A host read of a table entry takes
the block RAM's read port for one cycle, and the turn steps back so that the
lane whose request it displaced presents it again two cycles later. The worst
answer therefore comes 23 cycles after the request, and the table entry is
read within 22 probe cycles of the identifier's stop-bit sample, inside the 24
that doc/interface.rst states. A version with a second read port for the host
took a second block RAM and was dropped.

## Size

`sh scripts/lane_size.sh` on this tree (`lane_size_engine.txt`) against the
second design (runs/2026-12-22-lin, 1d5951a) and the tree without LIN.

| Measure | without LIN | 1d5951a | this design |
|---|---|---|---|
| serial_lane alone, synthesis | 1,483 | 1,970 | 1,974 |
| serial_lane alone, pack | 1,581 | 2,096 | 2,096 |
| shared LIN unit, synthesis | | 144 (table) | 158 (engine) |
| 16 lanes with queues and shared unit, synthesis | 26,992 | 34,928 | 35,006 |
| the same, pack | 29,040 | 37,426 | 37,454 |
| 16 lanes with queues and shared unit, in context | | 42,300 | 41,880 |
| EBR | 64 | 65 | 65 |

`lin_frame` synthesized alone goes from 267 LUT4 and 51 CCU2C to 260 LUT4 and
46 CCU2C (369 to 352 LUT cells), but the lane as a whole does not shrink
beyond the run-to-run spread of synthesis, and the engine costs 14 LUT cells
more than the table did. LIN still adds 8,014 LUT cells in synthesis to the
lanes without LIN, against the budget of 2,616. The budget is missed for the
third time.

## Why the rest stays in the lanes

An attribution of the LUTs of `lin_frame` alone by the registers they feed
puts about 120 LUT cells in the sync timing (`total`, `margin`, `distance`,
the tolerance compare and the measured period), about 30 in the outcome type,
20 in the byte position, 19 in the limit register, 15 in the period count and
24 in the slot shift for `LIN_TAIL`. Each of these decides an outcome at a
sample or edge that must reach the queue within 12 probe cycles. Sixteen lanes
can sample, or see a sync edge, in the same cycle, so one engine that takes
one lane a cycle cannot decide all of them in time. The period count cannot
be prepared a sample ahead either, because a falling edge right after a
sample starts a character whose sample 0 comes 16 cycles later, and a glitch
inside a timed sync byte can close an interval a few cycles after the one
before. A design that fits must therefore prepare each lane's outcome for
both values of its next sample, and time the sync intervals against windows
that the engine computes in advance with a cheap per-lane trigger. That design
was not built.

## Checks

| Check | Result |
|---|---|
| `make lint` | pass |
| `make -C tb/unit/lin_diff JOBS=2 run` | 27 directed passed, random 12 frames (whole lane) and 24 frames (decoders stubbed) with no session differing, worst write 6 cycles after its sample |
| `TESTS=tb_lin JOBS=2 sh tb/unit/lanes/run.sh` | 49 cases pass on all 16 lanes, worst write 6 cycles after its sample |
| tb/unit/lanes tb_capture (with both fault variants), tb_latency (normal and slowed), tb_queue, tb_spi, tb_parallel | pass |
| tb/unit/lanes tb_trigger | fails as listed in tests/known_misses.tsv (one-tick pulses back to back) |
| `make -C tb/unit/uart run`, `make -C tb/unit/can run` | 58 and 98 checks, none failed |
| tb/unit/lanes tb_i2c, tb_four_state | pass |
| top_lin_mixed, top_lin_trigger | pass (322 s and 239 s) |

No check was added that fails on the second design, because the
behaviour is unchanged. The new assertion fires only if an engine answer is
late, which no run showed.

## Timing of the lanes alone

`tb/unit/lanes/timing.sh 1` (capture_sources out of context, probe clock at
107 MHz) misses by more than the second design did on the same seed (103.23
MHz). The worst path runs from the engine's answer, through the length-zero
test that synthesis placed once beside the engine, across the die to the
synchronous clear of lane 12's byte slots, with 4.4 ns in one net:

    Max frequency for clock 'clk_match': 135.92 MHz (PASS at 100.00 MHz)
    Max frequency for clock 'clk_probe': 92.84 MHz (FAIL at 107.01 MHz)
    10.77 ns, 1.58 ns logic, 9.19 ns routing
      from lin_tables.answer_length_TRELLIS_FF_Q
      to   lane_gen[12].serial.lin.slots_TRELLIS_FF_Q_56 (LSR)

The answer reaches all 16 lanes from one place, so each lane must register
it before use. That register was not added, and seed 2 was not run.

## Outcome

The design saves nothing and loses lane timing, so it was not taken into the
image. `lin_engine.patch` holds its RTL and bench changes against commit
e570e96 (`git apply` there). The LIN size budget has now been missed by three
designs, and the best figure stays that of the second design
(runs/2026-12-22-lin). The UART sampler's start decision was not pipelined.
