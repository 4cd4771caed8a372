# Bridge inputs behind the i/o cell input delay

The bridge inputs of release 1.0 were taken by fabric flip-flops, and their
hold depended on the routed pad-to-flip-flop delay against a clock network of
0.6 to 2.1 ns: −0.03, −0.23, +0.02 and −0.15 ns on the four release seeds.
`usb_txe_n` went through LUTs into the write decision, so nextpnr reported no
shortest path for it and its hold could not be checked.

RXF#, TXE# and the eight data inputs are now taken by the input register of
their own i/o cell (`IFS1P3BX`, `IFS1P3DX`) behind the cell's input delay
(`DELAYG`, `USER_DEFINED`, 127 steps, the largest setting). TXE# is therefore
seen one cycle late, and `usb_fifo_port` keeps every byte until the registered
TXE# shows it taken and sends a refused byte again. This needs the bridge to
hold TXE# high for at least two cycles once raised, which the FT232H datasheet
does not state.

## What the tools do with the delay

`delay_probe.sh` places `delay_probe.sv` (ten bridge inputs, each through a
delay into an i/o cell register) on the real pins of
constraints/saltation_pa.lpf with nextpnr-ecp5 0.11.1 and packs it with
ecppack:

    user_127: yosys 0, nextpnr 0, ecppack 0, DEL_VALUE [ 10 1111111]
    user_110: yosys 0, nextpnr 0, ecppack 0, DEL_VALUE [ 10 1101110]
    delayf_127: yosys 0, nextpnr 0, ecppack 0, DEL_VALUE [ 10 1111111]
    zerohold: yosys 0, nextpnr 0, ecppack 0, DEL_VALUE [ 10 0000000]
    user_128: yosys 0, nextpnr 0, ecppack 0, DEL_VALUE [ 10 0000000]
    string_value: yosys 0, nextpnr 0, ecppack 0, DEL_VALUE [ 10 0000000]
    bad_mode: yosys 0, nextpnr 125, ecppack 1, DEL_VALUE []
    ERROR: Unsupported DEL_MODE 'SCLK_ZEROHOLDX'
    ERROR: Packing design failed.

The Trellis tiles of the top side (PICT0, PICT1) hold a 7-bit
`DELAY.DEL_VALUE` and `DELAY.WAIT_FOR_EDGE` for each i/o logic, and no
`DEL_MODE`. nextpnr turns `DEL_MODE` into a step count, but a numeric
`DEL_VALUE` overrides it, and the synthesis here always passes one, so
`SCLK_ZEROHOLD` alone gives 0 steps. With `DEL_VALUE` taken out of the
synthesized netlist by hand, nextpnr wrote 59 steps (`0111011`) for
`SCLK_ZEROHOLD`, which at 20 to 30 ps would miss hold by about 1.4 ns in the
budget below. A `DEL_VALUE` of 128 and the string `"DELAY80"` also give 0
steps, with no message. An unknown mode is the only error. The timing database has no delay cell, and nextpnr gives the wire from
the delay to the register a fixed 0.60 ns, the same at every setting. The
delay of a step is therefore an assumption: 25 ps with 20 % either way. The
ECP5 and ECP5-5G Family Data Sheet was not at hand to check it.

The first `delay_probe` attempt passed the mode as `-G` to read_slang, which
failed with `<command-line>:1:1: error: use of undeclared identifier
'USER_DEFINED'`; the script now writes the parameters into a macro.

## Bridge placed and routed alone

`run.sh` builds `bridge_pins_top.sv`, which holds `usb_fifo_port` on the real
bridge pins with its fifos replaced by an LFSR, with the flags of `make pnr`
(seed 1, router1), packs the bitstream and runs `scripts/io_timing.py --only
usb` on the result:

    Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 175.25 MHz (PASS at 60.00 MHz)
    io_timing: 2 of 7 checks missed

All ten inputs have `DELAY.DEL_VALUE` 127, mode `IREG_OREG`, and their pads
feed their i/o logic alone. The data pins hold the input and the output
register in one i/o logic. Seeds 2 and 3 (178.83 and 175.87 MHz) give the
same input margins, because no placed route lies in them, and a data enable
margin of +17.23 and +16.64 ns against +16.97 ns on seed 1.

| Check (ns) | release seeds 1 to 4, b48a8ab | bridge alone, seed 1 |
|---|---|---|
| RXF# and data setup | +5.08 (seed 1) | +3.29 |
| RXF# and data hold | −0.03, −0.23, +0.02, −0.15 | −0.07 (+0.57 at 25 ps a step) |
| TXE# setup | +2.63 (seed 1) | +3.29 |
| TXE# hold | not checkable, −2.38 as a bound | −0.07 (+0.57 at 25 ps a step) |
| RD#, WR#, OE# and data setup / hold | +1.89 / +4.96 | +1.89 / +4.96 |

The hold margin is now fixed by the delay and no longer by the placement, but
it still misses at the shortest assumed step. No step count does better,
because 127 is the largest. A measured step or clock network delay, or a
clock compensated by a PLL, is needed to close it.

## Simulation

The bridge bench (`tb/unit/bridge/run.sh`) raises TXE# in the cycle that
writes each byte of a response frame and of a ring readout, alone and with
host traffic that makes RXF# rise and fall around reads. With three seeds it
passes, for example seed 1:

    cases 102, bytes to host 2886, writes refused 1540, TXE# raised at a write 102
    bytes from host 622, RXF# high under RD# 322, RXF# falling in a write phase 151
    RESULT PASS, 0 errors
    pass bridge bench fails without the replay: FAIL at 241657: byte 0 of the frame is 1a, expected a0
    pass bridge bench fails with one-cycle TXE# pulses: FAIL at 11107889: byte 16 of the frame is 58, expected 06

The top-level testbench's bridge model now keeps TXE# high for two cycles at
least, as the FT232H model of the bench does.

The whole design synthesizes and packs on the real pins with the new capture
(`make synth pack`, 13 min 35 s): 49,422 flip-flops, 36 of 141 SIOLOGIC, and
the ten bridge inputs get their i/o logic (`IOLOGIC component
bridge.txe_delay connected to PIO Bel X83/Y0/PIOB`). `make lint`, `make unit`
(13 passed, one listed miss), the CI set of tb/top run three at a time (30
passed, 4 listed misses), `make script-test` (46 passed), `make pins`, the
four-state Icarus run (`xcheck: PASS`) and `make -C tb/top gate` on the new
netlist (top_basic, 328 s, with a pass-through `DELAYG` model added to
tb/top/gate_cells.sv) pass.

## Not run

The full design was not placed and routed with the new capture (about 100
minutes a seed), so `make io-timing` has no new run, and the tables of
doc/io_timing.rst still show the release run. No bench measurement of the
delay step or of the clock network was made. The long top-level scenarios,
among them the two that read the ring at 35 MB/s through the bridge, were not
repeated with the new write logic.
