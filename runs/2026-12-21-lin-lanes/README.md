# LIN lanes: size and lane timing

The LIN layer (mode 5) was added to the serial lanes: the UART decoder's
sampler goes on sampling between characters and keeps its break candidate
open up to the threshold, `lin_frame` in `serial_lane.sv` holds the frame
state, the period count, the sync timing, the checksum and the byte slots, and
`lin_length_table` in `source_config.sv` holds the 16 length tables in one
block RAM with a read port that visits the lanes in turn.

## Size

Measured with `sh scripts/lane_size.sh` (the capture block with its
hierarchy kept, one lane and one queue alone, packed out of context) before
the change (commit 59aec10) and after it. The final lane and table figures
come from the same yosys and nextpnr commands run on the final RTL alone.

| Measure | Before | After | Added |
|---|---|---|---|
| one serial_lane alone, synthesis (LUT cells) | 1,431 | 1,938 | 507 |
| one serial_lane alone, pack (TRELLIS_COMB) | 1,513 | 2,056 | 543 |
| one serial_lane alone, flip-flops | 969 | 1,299 | 330 |
| lin_length_table, synthesis (LUT cells, FF, EBR) | | 144, 52, 1 | |
| 16 lanes with queues and tables, synthesis | 26,160 | 34,416 | 8,256 |
| 16 lanes with queues and tables, pack | 27,952 | 36,784 | 8,832 |
| block RAMs | 64 | 65 | 1 |

The limit is a tenth of the lanes, about 2,600 LUT cells, so the LIN mode
is 3.2 times over it and is listed as not met. In the capture block with
the hierarchy kept, `lin_frame` alone takes 363 LUT cells a lane (219 LUT4
and 72 CCU2C). About 61 of its CCU2C are the sync timing's four 20-bit
counters and two 20-bit compares. The rest of the growth is the UART
decoder's LIN sampling and period selection and the fifth input of the
lane's packet merge. `make synth` and `make pack` of the whole design pass
with 75,783 of 83,640 LUT cells (90%, 81% before), 54,739 flip-flops and 185
EBRs, and `place_block_rams.py` fixes the table to row 70, site 16.

## Timing

`tb/unit/lanes/timing.sh` with the probe clock at 107 MHz and the match
clock at 100 MHz.

| RTL | probe, seed 1 (MHz) | probe, seed 2 (MHz) | match, seeds 1 / 2 (MHz) |
|---|---|---|---|
| before (runs/2026-12-21-lanes) | 98.61 | 97.59 | 125.2 / 131.9 |
| LIN, first version | 89.76 | 99.33 | 120.5 / 130.5 |
| LIN, final | 102.33 | 92.41 | 108.2 / 117.7 |

The first version decided a LIN outcome and loaded the record registers in
the same cycle, and its worst paths were inside `lin_frame`:

    seed 1   11.14 ns, routing 8.77 ns
      from lane_gen[14].serial.lin.got_byte_TRELLIS_FF_Q_3
      to   lane_gen[14].serial.lin.packet_tick_TRELLIS_FF_Q_2 (CE)
    seed 2   10.07 ns, routing 7.69 ns
      from lane_gen[12].serial.lin.got_byte_TRELLIS_FF_Q_5
      to   lane_gen[12].serial.lin.interval_TRELLIS_FF_Q_6 (CE)

The outcome is now registered before the record (one more cycle, records
leave 2 to 4 cycles after their sample), and the sync counters start from
the state alone. The worst probe path of both seeds is then the UART
decoder into the shared counter again, longer than before because the
LIN character end (`open`, `break_done`) sits in the start decision of an
odd-tick edge that follows an even-tick sample:

    seed 1    9.77 ns, routing 7.04 ns
      from lane_gen[10].serial.uart.accumulator_TRELLIS_FF_Q_18
      to   lane_gen[10].serial.shared_count_TRELLIS_FF_Q_18
    seed 2   10.82 ns, routing 7.73 ns
      from lane_gen[10].serial.uart.bit_index_TRELLIS_FF_Q_2
      to   lane_gen[10].serial.shared_count_TRELLIS_FF_Q_17

The configuration decode of the UART decoder is registered and its match
compares the shared counter register instead of its incremented value, but
the start decision itself is not yet pipelined, so that path group is not
closed. The match clock's worst paths are in the timestamp crossing and
the parallel-port queue, outside the lanes; they moved with placement.

The report JSON holds only the worst path of each clock pair, so the
second-worst groups were not read.
