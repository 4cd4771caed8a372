saltation-pa pin timing
=======================

Every external interface of saltation-pa is timed at its pins by a budget. A
budget follows one path from the clock edge that launches a signal to the edge
that takes it, adds up the delays and requirements along the path as signed
terms, and gives the margin as their sum. A margin below zero is a missed
check.

nextpnr-ecp5 times paths between registers inside the device. Its detailed
report gives the routed arrival time at a pad from the register that drives it,
and at a register from the pad that feeds it, but it reports neither the pad
buffers, nor the registers in the i/o cells, nor the clock networks. Each term
therefore comes from one of three sources, named in its row:

- routed, the arrival time in the detailed report (``report.json`` written with
  ``--detailed-timing-report``) or the connections in the routed netlist
  (``routed.json``) of a named place-and-route run,
- database, the Trellis timing database for speed grade 8
  (``cells.json`` of ``ECP5/timing/speed_8``), naming the cell and the arc,
- assumed, a part datasheet, the specification, or a device or board
  assumption, each listed once in the table of assumed figures.

``scripts/io_timing.py`` builds every budget from a routed seed, and
``make io-timing SEED=n`` runs it on ``build/pnr/seedn`` and writes
``io_timing.rst`` beside the seed's report. The tables below are copied from
that output. The script fails when the report lacks a section, when an entry
cannot be parsed, when a pin is not found, and when a margin is negative.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Register
     - Clock
   * - SDRAM
     - command, address, DQM, write data
     - output DDR register in the i/o cell (``ODDRX1F``, both inputs equal)
     - ``clk_sdram``
   * - SDRAM
     - ``sdram_clk``
     - ``ODDRX1F`` sending 0 then 1, so the clock leaves inverted
     - ``clk_sdram_forward``
   * - SDRAM
     - read data
     - ``IDDRX1F`` in the i/o cell, rising-edge sample
     - ``clk_sdram``
   * - SDRAM
     - data output enable
     - fabric registers, on one period before the first word
     - ``clk_sdram``
   * - USB bridge
     - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, data out
     - output registers in the i/o cells (``OFS1P3BX``, ``OFS1P3DX``)
     - ``usb_clk``
   * - USB bridge
     - ``usb_rxf_n``, data in
     - fabric flip-flops behind the input delay (``DELAYG``, 127 steps)
     - ``usb_clk``
   * - USB bridge
     - ``usb_txe_n``
     - no input register, the input delay (``DELAYG``, 63 steps) feeds the
       write logic ahead of the strobe and data registers
     - ``usb_clk``
   * - USB bridge
     - data output enable
     - fabric register, two periods ahead of the first strobe
     - ``usb_clk``
   * - probes, parallel port, trigger input
     - 89 inputs
     - ``IDDRX1F`` in the i/o cell, both edges (``par[22]`` on T3 on two
       fabric flip-flops)
     - ``clk_probe``
   * - trigger output
     - ``trig_out``
     - fabric register
     - ``clk_match``

The database has one output figure for LVCMOS33, with no drive strength or
slew rate. The outputs use 8 mA and fast slew (``trig_out`` 12 mA), and the
budgets take the database figure for them.

Figures nextpnr does not report
-------------------------------

The clock network delay from a clock buffer to a register is in neither the
nextpnr report nor the Trellis database. It cancels where the launching and
the capturing register hang on one network, as in every SDRAM check, and it
matters where an edge from the board is compared with a register of the device,
as in every bridge check. The budgets take it as 0.6 to 2.1 ns, a device
assumption that a bench measurement or the vendor's timing model should
replace.

Neither the nextpnr report nor the Trellis database has a figure for the
input delay of an i/o cell. nextpnr writes its step count (``DEL_VALUE``) into
the routed netlist, which the script reads, and the delay of a step is a
device assumption of 25 ps with 20 % either way. The figure has not been
checked against the ECP5 and ECP5-5G Family Data Sheet, and a bench
measurement or the vendor's timing model should replace it, as for the clock
network.

Assumed figures
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - ns
     - Source
   * - t1
     - 16.67
     - FT232H Single Channel Hi-Speed USB to Multipurpose UART/FIFO IC Datasheet, section 4.4, Table 4.1 (FT245 Synchronous FIFO Interface Signal Timings)
   * - t4, t5, t11 most
     - 9.00
     - FT232H Single Channel Hi-Speed USB to Multipurpose UART/FIFO IC Datasheet, section 4.4, Table 4.1 (FT245 Synchronous FIFO Interface Signal Timings)
   * - t4, t5, t11 least
     - 0.00
     - FT232H Single Channel Hi-Speed USB to Multipurpose UART/FIFO IC Datasheet, section 4.4, Table 4.1 (FT245 Synchronous FIFO Interface Signal Timings)
   * - t7, t9, t12, t14
     - 7.50
     - FT232H Single Channel Hi-Speed USB to Multipurpose UART/FIFO IC Datasheet, section 4.4, Table 4.1 (FT245 Synchronous FIFO Interface Signal Timings)
   * - t8, t10, t13, t15
     - 0.00
     - FT232H Single Channel Hi-Speed USB to Multipurpose UART/FIFO IC Datasheet, section 4.4, Table 4.1 (FT245 Synchronous FIFO Interface Signal Timings)
   * - tAC at CL 3
     - 5.40
     - AS4C16M16SA 256Mb SDRAM datasheet, Table 16 (Electrical Characteristics and Recommended A.C. Operating Conditions), -7 column
   * - tOH
     - 2.50
     - AS4C16M16SA 256Mb SDRAM datasheet, Table 16 (Electrical Characteristics and Recommended A.C. Operating Conditions), -7 column
   * - tIS
     - 1.50
     - AS4C16M16SA 256Mb SDRAM datasheet, Table 16 (Electrical Characteristics and Recommended A.C. Operating Conditions), -7 column
   * - tIH
     - 0.80
     - AS4C16M16SA 256Mb SDRAM datasheet, Table 16 (Electrical Characteristics and Recommended A.C. Operating Conditions), -7 column
   * - tHZ
     - 5.40
     - AS4C16M16SA 256Mb SDRAM datasheet, Table 16 (Electrical Characteristics and Recommended A.C. Operating Conditions), -7 column
   * - clock network, least
     - 0.60
     - device assumption, no figure in the nextpnr report or the Trellis database
   * - clock network, most
     - 2.10
     - device assumption, no figure in the nextpnr report or the Trellis database
   * - input delay step, least
     - 0.020
     - device assumption, 25 ps a step with 20 % either way, no figure in the nextpnr report or the Trellis database
   * - input delay step, most
     - 0.030
     - device assumption, 25 ps a step with 20 % either way, no figure in the nextpnr report or the Trellis database
   * - two PLL outputs into one bank
     - 0.30
     - device assumption, no figure in the nextpnr report or the Trellis database
   * - PLL phase error and jitter
     - 0.15
     - device assumption, no figure in the nextpnr report or the Trellis database
   * - output skew of one bank
     - 0.20
     - device assumption, no figure in the nextpnr report or the Trellis database
   * - clock skew over the left and bottom i/o cells
     - 0.30
     - device assumption, no figure in the nextpnr report or the Trellis database
   * - bridge trace, least
     - 0.30
     - board assumption
   * - bridge trace, most
     - 0.50
     - board assumption
   * - SDRAM trace, least
     - 0.20
     - board assumption
   * - SDRAM trace, most
     - 0.50
     - board assumption
   * - matched traces of one bus
     - 0.20
     - board assumption
   * - translator skew over channels and parts
     - 1.50
     - board assumption
   * - translator rise against fall
     - 1.00
     - board assumption
   * - translator propagation, most
     - 5.00
     - board assumption
   * - trigger output trace
     - 0.50
     - board assumption
   * - SCLK half period at 20 Mb/s
     - 25.00
     - specification, Sources and rates
   * - SCLK duty cycle 45 to 55 %
     - 2.50
     - board assumption
   * - phase segment 2 at 8 Mb/s, 70 % sample point
     - 37.50
     - specification, CAN FD
   * - parallel bus stable 20 ns each side of the strobe
     - 20.00
     - board assumption

SDRAM
-----

The SDRAM clock is ``clk_sdram_forward`` sent through an output DDR register
with 0 on its first data input and 1 on its second, so it leaves inverted. The
forwarded clock follows ``clk_sdram`` by ``SDRAM_CLOCK_PHASE`` steps of
1.33 ns (the VCO period of PLL B), and so the SDRAM clock rises
4 + 1.33 × ``SDRAM_CLOCK_PHASE`` ns, modulo 8 ns, after the edge of
``clk_sdram`` that launches a command. The same pair of cells (``ODDRX1F`` and
the LVCMOS33 output buffer) drives the clock and every command pin, so their
delays cancel, and so do the clock networks up to the skew of two PLL outputs.

Read data is taken by ``clk_sdram`` in the i/o cells. With CAS latency 3, the
word that the SDRAM drives after its clock edge n + 2 is taken by the fourth
edge of ``clk_sdram`` after the edge that launched the read, which the
controller's read latency expects. The read window therefore runs from the
forwarded clock out, through the SDRAM access time and back, and its
requirement is independent of the clock network, again up to the skew of the
two PLL outputs. From the SDRAM clock edge that launches a word to the input
register the round trip takes at most 2.94 ns out, 0.5 ns of trace, the
5.4 ns access time, 0.5 ns back and 0.97 ns of pad buffer, 10.3 ns in all, and
at least 6.4 ns with the 2.5 ns output hold.

The phase is chosen from the margins of the four window checks over every
phase. Only phases 0 and 5 meet all four with the fourth capture edge.

.. list-table::
   :header-rows: 1

   * - ``SDRAM_CLOCK_PHASE``
     - Clock edge after launch, ns
     - Command setup
     - Command hold
     - Read setup
     - Read hold
     - Least
   * - 0
     - 4.00
     - +1.65
     - +2.35
     - +0.94
     - +1.73
     - +0.94
   * - 1
     - 5.33
     - +2.98
     - +1.02
     - -0.39
     - +3.07
     - -0.39
   * - 2
     - 6.67
     - +4.32
     - -0.32
     - -1.73
     - +4.40
     - -1.73
   * - 3
     - 0.00
     - -2.35
     - +6.35
     - +4.94
     - -2.27
     - -2.35
   * - 4
     - 1.33
     - -1.02
     - +5.02
     - +3.61
     - -0.93
     - -1.02
   * - 5
     - 2.67
     - +0.32
     - +3.68
     - +2.27
     - +0.40
     - +0.32

Phase 0 gives the largest least margin, 0.94 ns, and is the value in
``rtl/top/clock_reset.sv``. Phase 5 also meets all four checks, but with
0.32 ns of command setup. With phase 0 the clock may move 0.94 ns late (read
setup) or 1.65 ns early (command setup) beyond the 0.15 ns of PLL phase error
already counted. The testbench's SDRAM model, with 4.5 ns from the launching
edge to its pins and 1.0 ns back, reads and writes correctly at phase 0.

``rtl/ring/sdram_phy.sv`` turns the data buffers on from the controller's
enable register, one period before the first word of a write, and off with
the last. An enable launched with the first word would come too late, because
its route to the pad buffers and their turn-on of up to 2.54 ns take longer
than the 4 ns from the launching edge to the SDRAM clock edge that takes that
word. Simulation cannot show such a fault, because the testbench delays every
SDRAM input alike, so only the budget below checks it. A write group that
opens at the earliest activate after a read group would turn the buffers on
while the SDRAM still drives its last read word (up to tHZ after the edge that
ends it), so the controller issues the precharge after a read group one cycle
later (``READ_TO_PRECHARGE``). A read group takes 37 cycles, the length that
the specification's efficiency counts. A simulation assertion in
``sdram_phy`` checks that the enable never rises within 13 cycles of a read
command.

Budgets of run ``release seed 1 (b48a8ab)``:

.. list-table::
   :header-rows: 1

   * - Term
     - ns
     - Source
   * - *SDRAM command, address, DQM and write data setup*
     -
     -
   * - forwarded clock edge after the launching edge, SDRAM_CLOCK_PHASE 0
     - +4.00
     - routed netlist release seed 1 (b48a8ab), half a period plus the PLL phase steps
   * - SDRAM input setup
     - -1.50
     - assumed, tIS
   * - two clock networks
     - -0.30
     - assumed, two PLL outputs into one bank
   * - PLL phase
     - -0.15
     - assumed, PLL phase error and jitter
   * - clock pin against signal pin
     - -0.20
     - assumed, output skew of one bank
   * - clock trace against signal trace
     - -0.20
     - assumed, matched traces of one bus
   * - margin
     - +1.65
     -
   * - *SDRAM command, address, DQM and write data hold*
     -
     -
   * - next launching edge less the forwarded edge
     - +4.00
     - routed netlist release seed 1 (b48a8ab)
   * - SDRAM input hold
     - -0.80
     - assumed, tIH
   * - two clock networks
     - -0.30
     - assumed, two PLL outputs into one bank
   * - PLL phase
     - -0.15
     - assumed, PLL phase error and jitter
   * - clock pin against signal pin
     - -0.20
     - assumed, output skew of one bank
   * - clock trace against signal trace
     - -0.20
     - assumed, matched traces of one bus
   * - margin
     - +2.35
     -
   * - *SDRAM read capture setup (clk edge 4 after the read)*
     -
     -
   * - capture edge less the SDRAM edge that launches the word
     - +12.00
     - CAS latency 3, forwarded clock edge as above
   * - forwarded clock register to pad, most
     - -2.94
     - database, IOLOGIC:MODE=ODDRX1F CLK to IOLDO and PIO:IOTYPE=LVCMOS33 PADDO to PAD
   * - clock trace to the SDRAM
     - -0.50
     - assumed, SDRAM trace, most
   * - SDRAM access time
     - -5.40
     - assumed, tAC at CL 3
   * - data trace to the FPGA
     - -0.50
     - assumed, SDRAM trace, most
   * - pad input buffer, most
     - -0.97
     - database, PIO:IOTYPE=LVCMOS33 PAD to PADDI
   * - input register setup
     - -0.30
     - database, IOLOGIC:MODE=IDDRX1F DI setup
   * - two clock networks
     - -0.30
     - assumed, two PLL outputs into one bank
   * - PLL phase
     - -0.15
     - assumed, PLL phase error and jitter
   * - margin
     - +0.94
     -
   * - *SDRAM read capture hold*
     -
     -
   * - SDRAM edge that ends the word less the capture edge
     - -4.00
     - CAS latency 3, forwarded clock edge as above
   * - forwarded clock register to pad, least
     - +2.56
     - database, IOLOGIC:MODE=ODDRX1F CLK to IOLDO and PIO:IOTYPE=LVCMOS33 PADDO to PAD
   * - clock trace to the SDRAM
     - +0.20
     - assumed, SDRAM trace, least
   * - SDRAM output hold
     - +2.50
     - assumed, tOH
   * - data trace to the FPGA
     - +0.20
     - assumed, SDRAM trace, least
   * - pad input buffer, least
     - +0.92
     - database, PIO:IOTYPE=LVCMOS33 PAD to PADDI
   * - input register hold
     - -0.20
     - database, IOLOGIC:MODE=IDDRX1F DI hold
   * - two clock networks
     - -0.30
     - assumed, two PLL outputs into one bank
   * - PLL phase
     - -0.15
     - assumed, PLL phase error and jitter
   * - margin
     - +1.73
     -
   * - *SDRAM data buffers on before the first write word*
     -
     -
   * - enable leads the first word by 1 period
     - +8.00
     - routed netlist release seed 1 (b48a8ab), enable logic of the dq buffers
   * - word register to pad, least
     - +2.56
     - database, IOLOGIC:MODE=ODDRX1F CLK to IOLDO and PIO:IOTYPE=LVCMOS33 PADDO to PAD
   * - register clock to enable, most
     - -6.43
     - routed release seed 1 (b48a8ab)
   * - enable to pad, most
     - -2.54
     - database, PIO:IOTYPE=LVCMOS33 PADDT to PAD
   * - margin
     - +1.58
     -
   * - *SDRAM read to write turnaround (last read word to data buffers on)*
     -
     -
   * - write enable edge after the SDRAM edge that ends the last read word
     - +12.00
     - rtl/ring/sdram_controller.sv, READ_TO_PRECHARGE
   * - register clock to enable, least
     - +3.47
     - routed release seed 1 (b48a8ab)
   * - enable to pad, least
     - +2.11
     - database, PIO:IOTYPE=LVCMOS33 PADDT to PAD
   * - forwarded clock register to pad, most
     - -2.94
     - database, IOLOGIC:MODE=ODDRX1F CLK to IOLDO and PIO:IOTYPE=LVCMOS33 PADDO to PAD
   * - clock trace to the SDRAM
     - -0.50
     - assumed, SDRAM trace, most
   * - SDRAM output off
     - -5.40
     - assumed, tHZ
   * - data trace to the FPGA
     - -0.50
     - assumed, SDRAM trace, most
   * - two clock networks
     - -0.30
     - assumed, two PLL outputs into one bank
   * - margin
     - +7.94
     -

USB bridge
----------

The bridge drives ``usb_clk`` and changes RXF#, TXE# and its data 0 to 9 ns
after each rising edge, and it takes RD#, WR#, OE# and data at the next rising
edge with 7.5 ns of setup and no hold (FT232H Single Channel Hi-Speed USB to
Multipurpose UART/FIFO IC Datasheet, section 4.4, Table 4.1). The clock
reaches the registers through its pad buffer and the primary clock network,
which is the term that these budgets cannot take from a run.

The strobes and the data leave from output registers in their i/o cells,
which take 1.02 ns from the clock to the pad buffer (``IOLOGIC:MODE=OREG`` in
the database), because the route from a fabric register to the pad would come
out of the setup margin that the clock network leaves. Fabric copies of the
three strobes and the data feed the logic, because an i/o cell register drives
only its pad. The strobes have an asynchronous preset, so they go high when the
cable is lost.

The data output enable stays a fabric path, timed over two periods. It changes
only at an edge that leaves WR# and OE# high, so the bridge neither samples
the bus nor drives it at the edge after the change, and a simulation assertion
in ``usb_fifo_port`` checks this in every scenario. The turnaround from a read
to a write leaves the bridge one period from OE# going high to the FPGA's
drivers turning on. The datasheet gives no turn-off time for the bridge's
drivers, so that period is a board assumption.

RXF# and the data pass the input delay of their own i/o cell, set to its
largest value, 127 steps, and are taken on the rising edge by fabric
flip-flops, with no LUT between the delay and the flip-flop. The delay and the
route from it together must cover the clock network and the flip-flop's hold,
and leave the setup. These are the bounds of TXE# below, with the ``SLOGICB``
M0 and DI0 checks of the flip-flop: the delay at its least plus the shortest
route must reach 2.58 ns, and the delay at its most plus the longest route and
the setup must stay within 8.02 ns. 127 steps give 2.54 to 3.81 ns at the
assumed step, so the route must lie between 0.04 and 4.21 ns. The route delays
come from ``scripts/txe_routes.py`` and are timed by ``scripts/io_timing.py``
as for TXE#, so a LUT on one of these paths would be timed with its database
delay.

Two captures were used before and missed hold. The register in the i/o cell
behind the 127-step delay, with no routing between them, needs 2.61 ns of
delay and gets 2.54 ns at the shortest step, a miss of 0.07 ns; no setting does
better, because the delay has seven bits (release run of eb347b5,
runs/2026-12-23-release). A fabric flip-flop without the delay meets hold only
while its route from the pad stays above 2.53 ns, which the placement does not
ensure (−0.03 ns on seed 1 of b48a8ab). A register in the i/o cell without the
delay misses hold by 2.56 ns, and a falling-edge register misses setup by
1.41 ns.

The bridge alone on its real pins (``runs/2026-12-23-bridge-rxf``, commit
372c27e, flags of ``make pnr``) gives these margins for RXF# and the data, the
worst pin of each seed.

.. list-table::
   :header-rows: 1

   * - Seed
     - Setup, ns
     - Hold, ns
   * - 1
     - +3.28
     - +0.74
   * - 2
     - +3.16
     - +0.71
   * - 3
     - +3.24
     - +0.71

nextpnr gives one route delay for both corners, so the hold margin counts the
route at the same figure as setup, as for TXE#.

nextpnr silently turns a ``DEL_VALUE`` of 128 or more into its low seven bits.
It also ignores ``DEL_MODE`` whenever a numeric ``DEL_VALUE`` is present, and
the synthesis here passes one even at its default, so ``SCLK_ZEROHOLD`` alone
gives no delay at all. The RTL therefore sets ``USER_DEFINED`` with an explicit
step count and checks its range at elaboration, and the script reads the count
back from the routed netlist.

The FT232H takes a byte at a rising edge where WR# and TXE# are both low, and
it gives TXE# no minimum high time. TXE# therefore decides, at the edge where it
holds, what the WR# and data output registers load: the next byte if the byte
on the bus was taken, the same byte again if it was refused. WR# stays low in
consecutive cycles while TXE# stays low, so the device writes one byte a cycle
(60 MB/s). A refused byte stays in the data register and is sent again, after
a read if one comes first. TXE# has no input register. Its pad feeds the input
delay of its i/o cell alone, and the delayed level goes through the write
logic to the strobe and data registers in the i/o cells and to the fabric
registers of the queue and the CRC. nextpnr packs the strobe and data
registers into the i/o cells with the fabric LUT ahead of each. The write
logic prepares each decision (take a byte, send a byte, pop the queue, the
next queue head) for both levels of TXE# from registers only, and TXE#
selects between them in the last LUT, which leaves three LUTs on its longest
path. Kept nets stop synthesis from folding TXE# back into the cones.

The path starts at the bridge's clock edge and ends at the next edge of the
same clock, so the TXE# delay must satisfy both bounds below, with the terms
of the other inputs and the database setup and hold of the register at the end
of the path.

.. list-table::
   :header-rows: 1

   * - Bound
     - Requirement
   * - hold
     - input delay, least, plus the shortest path to a register of at least
       2.58 ns (clock network 2.10, trace skew 0.20, ``SLOGICB`` DI hold 0.23,
       pad buffer spread 0.05 from ``PIO:IOTYPE=LVCMOS33`` PAD to PADDI)
   * - setup
     - input delay, most, plus the longest path and the register's setup of
       at most 8.02 ns (16.67 period, less 9.00 TXE# delay, 0.20 trace skew and
       0.05 pad buffer spread, plus the clock network's 0.60)

63 steps give 1.26 to 1.89 ns, so the shortest routed path must be at least
1.32 ns and the longest at most 6.13 ns. The count comes from the whole
design at 372c27e, where 78 steps left hold +1.53 to +2.02 ns and setup down
to −0.86 ns (runs/2026-12-23-release4); it moves 0.45 ns from hold to setup. The routed delays of the nets
behind the input delay are missing from the nextpnr report, because the delay
has no timing arcs. ``scripts/txe_routes.py`` runs inside nextpnr after
routing (``--post-route``) and writes the route delay of every net from the
delay of TXE#, RXF# and each data pin through the LUTs to the registers.
``scripts/io_timing.py`` takes that file with ``--txe-routes``, adds the
database arcs of the LUTs, and times the least and most arrival at every
register input. It fails when an input reaches anything but a LUT or a
register, when its pad feeds anything besides its input delay, when the
routes of a delayed pin are missing, and when the file is missing.

The bridge alone on its real pins (``runs/2026-12-23-bridge-txe63``, commit
9e68276, flags of ``make pnr``) gives these margins.

.. list-table::
   :header-rows: 1

   * - Seed
     - TXE# setup, ns
     - TXE# hold, ns
   * - 1
     - +2.25
     - +0.41
   * - 2
     - +2.84
     - +0.53
   * - 3
     - +2.39
     - +0.28

nextpnr gives one route delay for both corners, so the hold margin counts the
routing at the same figure as setup and only the LUTs at their fastest. The
whole design routes the write logic among other logic, which lengthens the
longest path, and its run must pass ``--post-route scripts/txe_routes.py`` to
nextpnr and ``--txe-routes`` to the script.

A simulation assertion in ``usb_fifo_port`` checks that every byte loaded for
the bus moves at the pins exactly once before the next is loaded. The bridge
unit bench (``tb/unit/bridge``) raises TXE# for one to five cycles in the
cycle of every byte of a response and of a ring readout, and streams frames
led by a 64-record readout under one-cycle pulses at random (about one cycle
in twenty), under back-to-back and alternating pulses and under long high
periods. It checks that every byte arrives exactly once and in order, and that
a 64-record readout with TXE# low takes one cycle a byte, less a few cycles
where the frame's sources change.

Budgets of run ``release seed 1 (b48a8ab)``:

.. list-table::
   :header-rows: 1

   * - Term
     - ns
     - Source
   * - *Bridge input setup (RXF#, data)*
     -
     -
   * - clock period
     - +16.67
     - assumed, t1
   * - bridge clock to RXF# and data, most
     - -9.00
     - assumed, t4, t5, t11 most
   * - pad to capture flip-flop, most
     - -2.99
     - routed release seed 1 (b48a8ab)
   * - flip-flop setup
     - -0.00
     - database, SLOGICB M0 setup
   * - clock network, least
     - +0.60
     - assumed, clock network, least
   * - data trace longer than clock trace
     - -0.20
     - assumed, matched traces of one bus
   * - margin
     - +5.08
     -
   * - *Bridge input hold (RXF#, data)*
     -
     -
   * - bridge clock to RXF# and data, least
     - +0.00
     - assumed, t4, t5, t11 least
   * - pad to capture flip-flop, least
     - +2.51
     - routed release seed 1 (b48a8ab)
   * - flip-flop hold
     - -0.23
     - database, SLOGICB M0 and DI0 hold
   * - clock network, most
     - -2.10
     - assumed, clock network, most
   * - clock trace longer than data trace
     - -0.20
     - assumed, matched traces of one bus
   * - margin
     - -0.03
     -
   * - *Bridge TXE# setup (worst input path, from usb_txe_n)*
     -
     -
   * - clock period
     - +16.67
     - assumed, t1
   * - bridge clock to TXE#, most
     - -9.00
     - assumed, t4, t5, t11 most
   * - pad to register through the write decision
     - -5.44
     - routed release seed 1 (b48a8ab)
   * - flip-flop setup
     - -0.00
     - database, SLOGICB M0 setup
   * - clock network, least
     - +0.60
     - assumed, clock network, least
   * - data trace longer than clock trace
     - -0.20
     - assumed, matched traces of one bus
   * - margin
     - +2.63
     -
   * - *Bridge TXE# hold (no routed shortest path, bound without routing)*
     -
     -
   * - bridge clock to TXE#, least
     - +0.00
     - assumed, t4, t5, t11 least
   * - one LUT, no routing
     - +0.15
     - database, SLOGICB A0 to F0, least
   * - flip-flop hold
     - -0.23
     - database, SLOGICB M0 and DI0 hold
   * - clock network, most
     - -2.10
     - assumed, clock network, most
   * - clock trace longer than data trace
     - -0.20
     - assumed, matched traces of one bus
   * - margin
     - -2.38
     -
   * - *Bridge RD#, WR#, OE# and data setup (oreg registers)*
     -
     -
   * - clock period
     - +16.67
     - assumed, t1
   * - bridge setup
     - -7.50
     - assumed, t7, t9, t12, t14
   * - clock network, most
     - -2.10
     - assumed, clock network, most
   * - pad input buffer of the clock, most
     - -0.97
     - database, PIO:IOTYPE=LVCMOS33 PAD to PADDI
   * - register clock to pad, most
     - -3.21
     - database, IOLOGIC:MODE=OREG CLK to IOLDO and PIO:IOTYPE=LVCMOS33 PADDO to PAD
   * - clock trace to the FPGA
     - -0.50
     - assumed, bridge trace, most
   * - signal trace to the bridge
     - -0.50
     - assumed, bridge trace, most
   * - margin
     - +1.89
     -
   * - *Bridge RD#, WR#, OE# and data hold*
     -
     -
   * - clock network, least
     - +0.60
     - assumed, clock network, least
   * - pad input buffer of the clock, least
     - +0.92
     - database, PIO:IOTYPE=LVCMOS33 PAD to PADDI
   * - register clock to pad, least
     - +2.84
     - database, IOLOGIC:MODE=OREG CLK to IOLDO and PIO:IOTYPE=LVCMOS33 PADDO to PAD
   * - clock trace to the FPGA
     - +0.30
     - assumed, bridge trace, least
   * - signal trace to the bridge
     - +0.30
     - assumed, bridge trace, least
   * - bridge hold
     - -0.00
     - assumed, t8, t10, t13, t15
   * - margin
     - +4.96
     -
   * - *Bridge data enable before the first write strobe (two periods)*
     -
     -
   * - two clock periods
     - +33.33
     - assumed, t1
   * - bridge data setup
     - -7.50
     - assumed, t7, t9, t12, t14
   * - clock network, most
     - -2.10
     - assumed, clock network, most
   * - pad input buffer of the clock, most
     - -0.97
     - database, PIO:IOTYPE=LVCMOS33 PAD to PADDI
   * - register clock to enable, most
     - -3.29
     - routed release seed 1 (b48a8ab)
   * - enable to pad
     - -2.54
     - database, PIO:IOTYPE=LVCMOS33 PADDT to PAD
   * - clock trace to the FPGA
     - -0.50
     - assumed, bridge trace, most
   * - data trace to the bridge
     - -0.50
     - assumed, bridge trace, most
   * - margin
     - +15.93
     -

Probes, parallel port and trigger input
---------------------------------------

Every probe, parallel-port pin and the trigger input but ``par[22]`` is
captured by an input DDR register in its own i/o cell, on both edges of
``clk_probe``, so no routing lies between pad and capture and the routed
spread of a bus is zero. What
remains is the skew of the capture clock over the left and bottom i/o cells,
the level translators and the traces, and the aperture of the input register.
The decoders see only the 6.25 ns samples, so each budget also counts the tick
by which an edge can be seen late.

- SPI takes MOSI and MISO from the sample of the tick at which the SCLK edge
  is first seen, so data must stay stable for a tick plus the skew after the
  sampling edge. The budget assumes data changing on the opposite SCLK edge,
  as the SPI modes define.
- CAN FD counts ticks from the edge, so the sample point moves by the tick at
  which the edge is seen and by the rounding of the sample point to a tick, and
  the translator's rise to fall difference moves it further. The budget is the
  margin left in phase segment 2 at the data rate.
- The parallel port dates a bus cycle to the first sample of the strobe's new
  level and takes address and data from that sample. The strobe filter delays
  only the decision, so it adds no requirement.

``par[22]`` is captured by fabric flip-flops (doc/interface.rst, Top-level
ports), so its routed pad to flip-flop delay is part of the parallel spread.
The script takes it from the report.

Budgets of run ``release seed 1 (b48a8ab)``:

.. list-table::
   :header-rows: 1

   * - Term
     - ns
     - Source
   * - *SPI data against SCLK, one lane's pins, 20 Mb/s*
     -
     -
   * - data held after the sampling SCLK edge
     - +25.00
     - assumed, SCLK half period at 20 Mb/s
   * - SCLK duty cycle
     - -2.50
     - assumed, SCLK duty cycle 45 to 55 %
   * - sample tick, the edge is seen up to one tick late
     - -6.25
     - specification, Sampling and time
   * - routed pad to capture spread over the 64 probes
     - +0.00
     - routed release seed 1 (b48a8ab), every probe in its i/o cell
   * - capture clock skew
     - -0.30
     - assumed, clock skew over the left and bottom i/o cells
   * - translator skew
     - -1.50
     - assumed, translator skew over channels and parts
   * - translator rise to fall
     - -1.00
     - assumed, translator rise against fall
   * - probe traces
     - -0.20
     - assumed, matched traces of one bus
   * - input register setup plus hold
     - -0.50
     - database, IOLOGIC:MODE=IDDRX1F DI setup plus hold
   * - margin
     - +12.75
     -
   * - *CAN FD sample point, data phase at 8 Mb/s*
     -
     -
   * - phase segment 2
     - +37.50
     - assumed, phase segment 2 at 8 Mb/s, 70 % sample point
   * - edge seen up to one tick late
     - -6.25
     - specification, Sampling and time
   * - sample point rounded to a tick
     - -6.25
     - specification, CAN FD
   * - translator rise to fall
     - -1.00
     - assumed, translator rise against fall
   * - input register setup plus hold
     - -0.50
     - database, IOLOGIC:MODE=IDDRX1F DI setup plus hold
   * - margin
     - +23.50
     -
   * - *Parallel port address and data setup against the strobe*
     -
     -
   * - bus setup at the connector
     - +20.00
     - assumed, parallel bus stable 20 ns each side of the strobe
   * - pad to capture spread over the 24 pins
     - -5.62
     - routed release seed 1 (b48a8ab), par[22] pad to fabric flip-flop, most
   * - capture clock skew
     - -0.30
     - assumed, clock skew over the left and bottom i/o cells
   * - translator skew
     - -1.50
     - assumed, translator skew over channels and parts
   * - parallel traces
     - -0.20
     - assumed, matched traces of one bus
   * - input register setup plus hold
     - -0.50
     - database, IOLOGIC:MODE=IDDRX1F DI setup plus hold
   * - margin
     - +11.88
     -
   * - *Parallel port address and data hold against the strobe*
     -
     -
   * - bus hold at the connector
     - +20.00
     - assumed, parallel bus stable 20 ns each side of the strobe
   * - sample tick, the strobe is seen up to one tick late
     - -6.25
     - specification, Parallel port
   * - pad to capture spread over the 24 pins
     - -5.62
     - routed release seed 1 (b48a8ab), par[22] pad to fabric flip-flop, most
   * - capture clock skew
     - -0.30
     - assumed, clock skew over the left and bottom i/o cells
   * - translator skew
     - -1.50
     - assumed, translator skew over channels and parts
   * - parallel traces
     - -0.20
     - assumed, matched traces of one bus
   * - input register setup plus hold
     - -0.50
     - database, IOLOGIC:MODE=IDDRX1F DI setup plus hold
   * - margin
     - +5.63
     -

Trigger output
--------------

The trigger pin leaves from a fabric register in the match domain. Its delay
from that register's clock to the connector is a line of the 2 µs trigger
budget in the specification (Trigger), which ends at the output register.

Budgets of run ``release seed 1 (b48a8ab)``:

.. list-table::
   :header-rows: 1

   * - Term
     - ns
     - Source
   * - *Trigger output, register clock to the connector*
     -
     -
   * - register clock to pad, most
     - +6.44
     - routed release seed 1 (b48a8ab) to the pad, database PIO:IOTYPE=LVCMOS33 PADDO to PAD
   * - trace to the translator
     - +0.50
     - assumed, trigger output trace
   * - translator propagation
     - +5.00
     - assumed, translator propagation, most
   * - delay
     - +11.94
     -

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget
   * - capture to the output register, the specification's total
     - 1.707 µs
   * - output register clock to the connector
     - 11.9 ns
   * - total
     - 1.719 µs

In simulation, where the pin follows the output register without delay, the
full-load case ``top_r1_full_load_long`` reached ``trig_out`` within
1.554 µs in the release run of c2ce756 (runs/2026-12-23-release3, long
scenarios), so it reaches the connector within
1.566 µs, against the limit of 2 µs.

Runs
----

The budgets headed ``release seed 1 (b48a8ab)`` come from seed 1 of ``make
release`` in a clean clone of commit b48a8ab (runs/2026-12-21-release). At
that commit RXF# and the bridge data were taken by fabric flip-flops, and
TXE# went from its pad to the write logic without the input delay. The bridge
input and TXE# rows of those budgets are therefore not those of the present
bridge, whose bounds and margins are given under USB bridge, and their TXE#
hold is a bound without routing. The script reads the SDRAM clock phase and the data enable logic from
each run's routed netlist, so every run is judged against its own design. The
table sets those margins beside run 3 seed 1 of runs/2026-12-21-pnr
(ffe210e).

.. list-table::
   :header-rows: 1

   * - Check
     - ffe210e, ns
     - b48a8ab, ns
   * - SDRAM command, address, DQM and write data setup
     - +0.32
     - +1.65
   * - SDRAM command, address, DQM and write data hold
     - +3.68
     - +2.35
   * - SDRAM read capture setup (clk edge 4 after the read)
     - +2.27
     - +0.94
   * - SDRAM read capture hold
     - +0.40
     - +1.73
   * - SDRAM data buffers on before the first write word
     - -5.20
     - +1.58
   * - SDRAM read to write turnaround (last read word to data buffers on)
     - +9.08
     - +7.94
   * - Bridge input setup (RXF#, data)
     - +5.31
     - +5.08
   * - Bridge input hold (RXF#, data)
     - -0.05
     - -0.03
   * - Bridge TXE# setup (worst input path, from usb_txe_n)
     - +1.82
     - +2.63
   * - Bridge TXE# hold (no routed shortest path, bound without routing)
     - -2.38
     - -2.38
   * - Bridge RD#, WR#, OE# and data setup (oreg registers)
     - +0.18
     - +1.89
   * - Bridge RD#, WR#, OE# and data hold
     - +5.78
     - +4.96
   * - Bridge data enable before the first write strobe (two periods)
     - +15.59
     - +15.93
   * - SPI data against SCLK, one lane's pins, 20 Mb/s
     - +12.75
     - +12.75
   * - CAN FD sample point, data phase at 8 Mb/s
     - +23.50
     - +23.50
   * - Parallel port address and data setup against the strobe
     - +14.50
     - +11.88
   * - Parallel port address and data hold against the strobe
     - +8.25
     - +5.63

The runs below were made for commit 0bf5228, which chose
``SDRAM_CLOCK_PHASE`` 0 and added the early data enable and the two
assertions. Each assertion was seen to fail on the fault named.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ring unit bench, ``phase`` target, board delays of 3.5 and 5.5 ns
     - phases 0 and 5 read correctly, phases 1 to 4 do not
   * - ring unit bench, ``read_while_write``, with ``READ_TO_PRECHARGE`` at 8
     - the assertion fails, "dq enable 12 cycles after a read"
   * - top-level ``top_basic`` with ``data_oe`` raised together with OE#
     - the assertion fails, "data_oe changed with wr_n 1 oe_n 0"

Not run: any bench measurement of the clock network delay, which would
replace the largest assumption.
