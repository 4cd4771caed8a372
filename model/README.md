# saltation-pa reference model

The model is the bit-exact reference that the testbenches check the RTL against. It takes the pin levels of the 64 probes, the parallel port and the trigger input at every 6.25 ns tick, together with timed register writes, and produces the records accepted by each lane queue, the merged stream, the hits, the triggers, the counters and the ring contents, as doc/spec.rst defines them. One library holds the model. A Verilator testbench links it, and a command-line tool drives it from a text stimulus for the unit tests.

## Building

`make -C model` builds `build/model/saltation_model` and `build/model/libsaltation_model.a` with plain `g++ -std=c++17 -O2`. Set `BUILD=` to put them elsewhere. A testbench includes `model/include/saltation_model.hpp` and links the library. Each call is described in the header.

## Command-line tool

`saltation_model STIMULUS OUTDIR` reads the stimulus, runs it and writes the result files into OUTDIR, which is created if needed. The stimulus has one event per line. Blank lines and everything after `#` are ignored. Ticks are decimal and must not decrease from one line to the next, and all other numbers are as shown.

| Line | Meaning |
|---|---|
| `w <tick> <addr hex> <data hex>` | register write taking effect at tick |
| `p <tick> <pin 0..63> <0\|1>` | probe pin level from tick on |
| `q <tick> <hex, 24 bits>` | parallel port value from tick on |
| `t <tick> <0\|1>` | trigger input level from tick on |
| `drop <source> <index>` | the index-th decoded packet of source (from 0) finds its queue full |
| `ringdrop <seq>` | record seq is lost on the way to the ring |
| `queuerule` | lane queue drops follow the queue rule below |
| `qpop <source> <maybe> <sure>` | one pop of the source's queue, which writes from probe cycle maybe on may see and writes from cycle sure on must see |
| `qwrite <source> <index> <cycle> <0\|1>` | the index-th decoded packet of source is written in probe cycle cycle, and the RTL dropped it (1) or not (0) |
| `end <tick>` | last tick, which is processed; required, and must be the last line |

Every pin is 0 before an event sets it. Events of one tick are applied in file order before that tick is sampled. Drop lines and `queuerule` apply wherever they stand, and `qpop` and `qwrite` at their place in the file. A malformed line stops the run with its line number and exit status 2. Other failures give exit status 1.

| File | Line |
|---|---|
| `packets.txt` | `<source> <record>` for every accepted packet, by source and then in arrival order, `lap` 0 |
| `merged.txt` | `<seq> <record>` in merged order, with `lap` set |
| `hits.txt` | `<pattern> <steps> <seq> <ts0> ...` in stream order, and by pattern within one packet |
| `triggers.txt` | `<seq> <timestamp>` for every trigger driven on the pin |
| `counters.txt` | `<NAME> <value>` with the register names of doc/interface.rst, in decimal |
| `ring.txt` | `<slot> <record>` for every slot written, by slot |
| `queue_rule.txt` | with `queuerule`, `<source> <writes> <drops> <open> <against> <unreported>` for every source with a write or a decoded packet: writes reported, packets dropped, writes whose outcome the pops left open, reported outcomes against the rule, decoded packets whose write was never reported |

Records are 32 hex digits with bit 127 first. Sequence numbers have 8 digits, timestamps 12 and slots 6, all in lower case.

## Timing of inputs

A register write acts at its tick on the probe side. Its match-side effects (`CONTROL` bits 1 to 4, re-arm, match reset, `RING_PRETRIGGER`, `RING_HOST_READ`) are placed in the merged stream before every packet with a timestamp at or above the tick. A `COMMAND` swap places a marker with the write's tick as its timestamp, so the testbench passes the `SWAP_TIME` that the RTL reports. Descriptor writes and commits act in call order, and a swap activates the last commit made before it. Configuration writes should carry the tick of the probe cycle in which they took effect in the RTL, and a probe domain reset the tick at which it started.

A write to a LIN length table (0x2000 + 64n + i) also acts at its tick on the probe side, restarts no lane, and reaches every frame whose identifier's stop-bit sample is at or after that tick. A write within 24 probe cycles after that sample gives the frame the old entry in the model, while the interface lets the RTL give either, so a testbench keeps its table writes out of that window. The tables read back through `read_register` and keep their contents through every reset.

Through the library, a probe-side input must not be earlier than `next_tick()`. Match-side writes and swaps may arrive late by up to the merge horizon (65,536 ticks unless set), by which the stream lags the samples until `finish()`.

## Approximations

The queue rule replaces the first approximation below with the RTL's rule, given the RTL's timing. A decoded packet waits until its queue write is reported. It is dropped when the records that its source's queue accepted before it, less the pops that its write cycle sees, number 512. A pop is seen for certain from its `sure` cycle and possibly from its `maybe` cycle, the window of the synchronizer between the merge and the write side. Where the window leaves the count at 511 or 512, the reported outcome is taken. Elsewhere the rule decides, and a reported outcome that differs is counted. Packets leave in write order, so a packet whose write is never reported holds back the later packets of its source.

Three results depend on RTL timing that the model does not have:

- Lane queue overflow. Without `drop` input for a source, the model assumes that the merge takes one record every 4 match cycles at 75 MHz, no earlier than 48 ticks after its timestamp, in timestamp order. A packet is dropped when 512 earlier packets of its source are still waiting at its own timestamp. The record FIFO stall and swap markers are left out. Once `drop` input is given for a source, only the named packets of that source are dropped.
- Ring drops are taken only from `ringdrop` input.
- Hits are all produced. Engine hit FIFO drops, hit buffer drops and the hit buffer indices are not modelled, and the testbench subtracts the counted drops.

Of the packets that a decoder loses before its queue (specification, Lane queues), only the I2C decoder's are modelled. Its two output slots follow the specification's rule, so a lost STOP is counted in `LANE_OVERFLOWS` and the next packet has `lane_overflow` set, as in the RTL. The SPI decoder's word and frame-end slots and the trigger input's changes after a cycle with two are not modelled, so a run that loses such packets differs from the RTL.

A probe domain reset holds every decoder for 36 ticks from the given tick, the 16 cycles of the reset and the two cycles in which the decoders' own reset registers follow it, and the decoders restart idle after it.
