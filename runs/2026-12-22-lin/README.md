# LIN mode: size against its budget, and the lanes' timing

LIN is mode 5 of the serial lanes (doc/spec.rst, LIN). Each lane has a
`lin_frame` block beside its UART decoder, whose sampler was extended to LIN
periods and to sampling between characters, and the 16 length tables share
one block RAM (`lin_length_table`). The budget is a tenth of the lanes' LUT
cells and one block RAM (runs/2026-12-22-lin-baseline).

## Size

`scripts/lane_size.sh` was run on four trees. "Without LIN" is commit
dc6ab5c with the CAN FD timing change of runs/2026-12-22-can-timing, that is
everything that changed in the lanes since the baseline except LIN (the I2C
loss count and the CAN FD pipelining). Each unit is synthesized and packed
alone, and the lanes with queues are 16 of each plus the table.

| Tree | serial_lane, synthesis | serial_lane, pack | FF | 16 lanes with queues and table, synthesis | the same, pack | EBR |
|---|---|---|---|---|---|---|
| baseline, b48a8ab | 1,431 | 1,513 | 969 | 26,160 | 27,952 | 64 |
| without LIN | 1,483 | 1,581 | 995 | 26,992 | 29,040 | 64 |
| first LIN design, b569a8a (runs/2026-12-21-lin-lanes) | 1,938 | 2,056 | 1,299 | 34,416 | 36,784 | 65 |
| second LIN design, 1d5951a | 1,970 | 2,096 | 1,325 | 34,928 | 37,426 | 65 |

The first design has the I2C change but not the CAN FD change, the second
has both. LIN therefore adds 487 LUT cells to a lane in synthesis and 515
after pack, and 7,936 and 8,386 to the 16 lanes with the table (144 of them
in the table), against a budget of 2,616 and 2,795. It misses the budget by
5,320 LUT cells in synthesis, three times the limit. The block RAM limit is
met (one more EBR).

The cost lies where the review of the plan (L5) expected less. The sync
byte's timing with the interval tolerance takes about 100 LUT cells a lane,
because every 20-bit value needs a compare or a reload mux of about one cell
a bit. The UART sampler needs a 26-bit period select between the configured
and the measured period and logic to take whole cycles out of its phase at
every sample between characters. LIN is a fifth input of the lane's packet
merge, which costs a LUT a bit on the 29 bits where four decoders already
contribute. The frame states, the ten byte slots with their enables, the
checksum, the count limits and the outcome and tail records make up the
rest.

The second design (runs/2026-12-22-lin-lean) replaced the four sync counters
by three, with one signed distance counter and a sign test per bound, and
saved 20 LUT cells a lane. A design that fits would keep in each lane only
the sampler's character and edge events and the record register, and move
the frame states, checksum, count limits and sync arithmetic into one engine
shared by the 16 lanes beside the table RAM. LIN characters are at least 64
ticks apart, so one engine can serve every lane between its samples, and
each outcome can be prepared for both values of the deciding sample so that
the lane still emits it within 12 cycles. That third design was not built.

## Timing of the lanes alone

`tb/unit/lanes/timing.sh` (capture_sources out of context, probe clock at
107 MHz, match clock at 100 MHz):

| RTL | probe, seed 1 | probe, seed 2 | match, seed 1 | match, seed 2 |
|---|---|---|---|---|
| b48a8ab (runs/2026-12-21-lanes) | 98.61 | 97.59 | 125.2 | 131.9 |
| first LIN design, b569a8a | 102.33 | 92.41 | 108.2 | 117.7 |
| 1d5951a | 103.23 | 97.30 | 130.07 | 143.68 |

On 1d5951a the worst probe path of seed 1 runs from a CAN FD bit timing's
line sample to its count, 9.69 ns of which 7.85 ns is routing, with a 3.86 ns
net across the die that out-of-context placement of the lane makes.
On seed 2 the worst path is the UART sampler's own loop through its start
decision, from `uart.open` of lane 11 back to itself, 10.28 ns of which 8.52
ns is routing.

    seed 1: Max frequency for clock 'clk_probe': 103.23 MHz (FAIL at 107.01 MHz)
    posedge clk_probe -> posedge clk_probe: 9.69 ns, routing 7.85 ns, 19 steps
      from lane_gen[3].serial.can.timing.line_even_TRELLIS_FF_Q
      to   lane_gen[3].serial.can.timing.count_TRELLIS_FF_Q
    seed 2: Max frequency for clock 'clk_probe': 97.30 MHz (FAIL at 107.01 MHz)
    posedge clk_probe -> posedge clk_probe: 10.28 ns, routing 8.52 ns, 15 steps
      from lane_gen[11].serial.uart.open_TRELLIS_FF_Q
      to   lane_gen[11].serial.uart.open_TRELLIS_FF_Q

The lanes still miss 107 MHz out of context, by 3.5% on seed 1 and 9.1% on seed 2. The CAN FD
bit timing loop was pipelined (runs/2026-12-22-can-timing); the UART start
decision into the lane's shared counter, which LIN made longer, was not.

## Whole design

The packed design of release 2.0 has 77,040 LUT cells (92%) and 55,301
flip-flops (66%), against 67,540 (81%) and 49,402 (59%) at release 1.0. The
place-and-route figures are in runs/2026-12-22-release.

## What was not run

The third design above was not built. The first design's out-of-context runs
were on b569a8a and the last on 1d5951a, so they were not run side by side.
