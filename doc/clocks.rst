saltation-pa clocks and resets
==============================

Clocks
------

Two PLLs run from the 25 MHz oscillator on ``osc_25m``. The bridge clock
``usb_clk`` comes from the board and stops when the cable is unplugged. All
domains are treated as asynchronous to each other, including match and sdram,
which share a VCO.

.. list-table::
   :header-rows: 1

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - Feedback
     - VCO
     - Output
     - Divider
     - Frequency
     - Clock
   * - A
     - 5
     - 16
     - CLKOP
     - 640 MHz
     - CLKOP
     - 8
     - 80 MHz
     - ``clk_probe``
   * - B
     - 1
     - 3
     - CLKOP
     - 750 MHz
     - CLKOP
     - 10
     - 75 MHz
     - ``clk_match``
   * - B
     -
     -
     -
     -
     - CLKOS
     - 6
     - 125 MHz
     - ``clk_sdram``
   * - B
     -
     -
     -
     -
     - CLKOS2
     - 6
     - 125 MHz
     - ``clk_sdram_forward``

PLL A compares at 5 MHz and PLL B at 25 MHz. ``clk_sdram_forward`` drives
only the output DDR register of ``sdram_clk``, which sends it inverted. It
follows ``clk_sdram`` by ``SDRAM_CLOCK_PHASE`` steps of one VCO period
(1.33 ns), so the SDRAM clock rises 4 ns plus that delay after the edge of
``clk_sdram`` that launches a command. ``clk_sdram`` also captures the read
data, four periods after the read command leaves. ``SDRAM_CLOCK_PHASE`` is 0,
which the pin timing budget (doc/io_timing.rst, SDRAM) chooses because it
leaves the largest least margin over the command and read capture windows.
The usb clock enters on a primary clock pin (PCLKT1_0) and the oscillator on
PCLKT0_0.

One path inside the probe domain is timed over half a cycle. ``par[22]`` is
captured in fabric (doc/interface.rst), and its falling-edge flip-flop hands
the sample to a rising-edge register at the next rising edge, 6.25 ns later.
nextpnr times this path from the falling edge, and it must not be relaxed to a
whole cycle. A simulation assertion in ``fabric_capture`` checks at every
falling edge that the pair equals that of an IDDRX1F, the pin at one rising
edge and at the falling edge after it.

Domains and resets
------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Logic
     - Domain reset
   * - probe
     - 80 MHz
     - capture, crossbar, decoders, queue write sides, timestamp
     - ``COMMAND`` bit 8
   * - match
     - 75 MHz
     - queue read sides, merge, engines, pattern loader, hit collector,
       trigger, register file, link controller
     - ``COMMAND`` bit 9, started once the stream has drained
   * - sdram
     - 125 MHz
     - SDRAM controller, ring writer, readout
     - ``COMMAND`` bit 10
   * - usb
     - 60 MHz
     - bridge front end, response CRC
     - cable loss, asserted asynchronously

Every domain has a device reset, asserted asynchronously and released on its
own clock. It is held until both PLLs lock and for 257 oscillator cycles after
(two of them in the lock synchronizers), and is asserted again when either PLL
loses lock. A domain reset is asserted and released on its own clock for
exactly 16 cycles. A request from the match domain crosses as a toggle and is
stretched to 16 cycles in the target domain. What each reset clears and keeps,
and the host link's place outside the match domain reset, are given in the
specification, Resets.

The probe and match device resets leave their synchronizers through a DCCA
buffer onto two of the global lines, which reach the reset inputs of every
slice. They each reach thousands of flip-flops, so the fabric routing is kept
for data. The other clocks take six global lines, so eight are in use.

Crossings
---------

Every crossing uses the primitives in ``rtl/common``: ``async_fifo`` (Gray
pointers), ``word_handshake`` (a word held stable from request toggle to
acknowledge) or ``sync_bit`` (two flops on a quasi-static bit). The routed
bounds are:

- Gray pointer and Gray count buses: the routed skew between bits must stay
  below the shorter of the two clock periods, because the faster side can
  change a second bit within one period of the slower side. For the timestamp
  the maximum delay has the same bound, because the latency monitor counts
  on it.
- Handshake words: the maximum delay of the held word must stay below two
  periods of the receiving clock, the time the request toggle spends in the
  two synchronizer flops.
- Two-flop bits: the maximum delay must stay below one period of the
  receiving clock.

Place and route times every path inside a domain and none between domains
(``--ignore-rel-clk``). Match and sdram share the VCO of PLL B, but no
crossing relies on their phase, so their paths are bounded like the others.
The routed crossing report of each place and route
(``scripts/crossing_report.py``) gives the routed delay and skew of every
crossing bus and fails on any bus above its bound.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Kind
     - Width
     - Bound
     - Routed
   * - lane and source queues, 18
     - probe
     - match
     - ``async_fifo``, 512 deep
     - 144 data, 10 pointer
     - pointer skew 12.5 ns
     - from the routed crossing report
   * - timestamp
     - probe
     - match
     - Gray-coded cycle count, two flops, Gray to binary register
     - 47
     - skew and delay 12.5 ns
     - from the routed crossing report
   * - source configuration
     - match
     - probe
     - toggle request and acknowledge, ``sync_bit`` each way, held word read
       as quasi-static
     - 1 request, 40 held word (32 data, read flag, 5 source, 2 index)
     - word delay 12.5 ns
     - from the routed crossing report
   * - lane counters and LIN length-table reads
     - probe
     - match
     - requested on the source configuration handshake, snapshot sampled by
       the register file after the acknowledge
     - 32 snapshot
     - word delay 13.3 ns
     - from the routed crossing report
   * - domain reset requests
     - match
     - probe, sdram
     - toggle, ``sync_bit``, stretched to 16 cycles
     - 1 each
     - 12.5 ns, 8 ns
     - from the routed crossing report
   * - sdram reset state
     - sdram
     - match
     - ``sync_bit``
     - 1
     - 13.3 ns
     - from the routed crossing report
   * - record FIFO
     - match
     - sdram
     - ``async_fifo``, 512 deep
     - 160 data, 10 pointer
     - pointer skew 8 ns
     - from the routed crossing report
   * - ring configuration and commands
     - match
     - sdram
     - ``word_handshake``
     - 32 data and a register tag (enable, mode, pretrigger depth, host read
       index, re-arm, trigger sequence number)
     - word delay 16 ns
     - from the routed crossing report
   * - ring status and counters
     - sdram
     - match
     - ``word_handshake``
     - 32 data and a register tag (next, trigger and stop sequence numbers,
       overwrites, status bits, readout done)
     - word delay 26.7 ns
     - from the routed crossing report
   * - readout request
     - match
     - sdram
     - ``word_handshake``
     - 21 first slot, 12 count
     - word delay 16 ns
     - from the routed crossing report
   * - readout FIFO
     - sdram
     - usb
     - ``async_fifo``, 512 deep
     - 32 data, 10 pointer
     - pointer skew 8 ns
     - from the routed crossing report
   * - command FIFO
     - usb
     - match
     - ``async_fifo``, 512 deep
     - 8, one received byte
     - pointer skew 13.3 ns
     - from the routed crossing report
   * - response FIFO
     - match
     - usb
     - ``async_fifo``, 1024 deep
     - 10, a byte with a mark for the frame end or a record count
     - pointer skew 13.3 ns
     - from the routed crossing report
   * - clock-loss toggle
     - usb
     - match
     - ``sync_bit``
     - 1
     - 13.3 ns
     - from the routed crossing report
   * - ring records sent
     - usb
     - match
     - ``sync_bit`` on a toggle per finished ``RING_READ`` payload
     - 1
     - 13.3 ns
     - from the routed crossing report
   * - usb reset
     - match
     - usb
     - asynchronous assertion, release through ``reset_sync``
     - 1
     - none, asynchronous
     - from the routed crossing report
   * - readout cancel and flush
     - match
     - sdram
     - ``word_handshake`` with acknowledge
     - 1
     - word delay 16 ns
     - from the routed crossing report
   * - flush done
     - sdram
     - match
     - ``word_handshake``
     - 1
     - word delay 26.7 ns
     - from the routed crossing report
   * - PLL lock bits into ``STATUS``
     - PLL A, PLL B
     - match
     - ``sync_bit`` in the register file
     - 2
     - 13.3 ns
     - not reported, because LOCK is not a clocked start point
   * - PLL lock bits into the power-on count
     - PLL A, PLL B
     - oscillator
     - ``sync_bit``, and a loss of PLL A's lock clears the count asynchronously
     - 2
     - 40 ns
     - not reported, because LOCK is not a clocked start point
   * - device reset
     - oscillator
     - all domains
     - asynchronous assertion, release through ``reset_sync``
     - 1
     - none, asynchronous
     - from the routed crossing report
   * - trigger output
     - match
     - ``trig_out`` pin
     - output register, no crossing
     - 1
     - counted in the trigger budget (specification, Trigger)
     - from the routed crossing report

Both words of the source transfer are held outside the domain that takes
them. The register file's strobe (``config_write`` for a configuration word,
``counter_request`` for a counter) loads one held word in the match domain,
and the probe side decodes it when the request arrives. A configuration word
is loaded into the addressed source's register one probe cycle later, and a
counter into the shared snapshot register two cycles later, together with the
acknowledge. A LIN length-table write or read uses the same held word with
source number 31 and the entry address in data bits 15:6; the write goes into
the tables' block RAM in the probe domain and the read returns through the
snapshot like a counter. The register file sends nothing further while ``config_busy`` is
set, from the strobe until the acknowledge has passed its synchronizer, so the
held word stands from one match cycle before the request until after the load.
A counter read is answered from the snapshot two match cycles after the
acknowledge has passed its synchronizer, and the snapshot changes only on the
next counter request, which the register file sends after that answer. The
word delay bounds above keep the routed delays inside these margins. The lane
testbench asserts that the held word does not change from the request until
the probe side has loaded it, and that the snapshot has not changed when the
register file is told to take it.

The usb sides of the command, response and readout FIFOs are cleared by the
usb reset itself. Their match and sdram sides are cleared by the flush under
the cable-loss handshake (specification, Register link). The trigger input and
the probes are registered on both edges of ``clk_probe`` in the I/O cells and
need no crossing.
