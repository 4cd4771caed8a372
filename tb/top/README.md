# Top-level testbench

The testbench runs the real `saltation_top` in Verilator with `--timing`, so the
PLL models of `tb/sim/ecp5_primitives.sv` make the probe, match and SDRAM clocks.
The oscillator and the bridge clock are driven from C++, each with its own offset
that wanders sinusoidally during a run. The SDRAM pins go to
`tb/sim/sdram_model.sv`, whose timing checks stay active.

Bus generators produce pin waveforms on a 1 ns grid. The DUT samples them on both
edges of its probe clock, and the testbench reads back what the capture stage
passed on (the role, parallel-port and trigger outputs of the probe front, which
are aligned with its timestamp) and feeds exactly those samples to the bit-exact
model at their ticks. Configuration writes reach the model at the tick at which
the probe domain took them, swaps at the `SWAP_TIME` that the DUT reports, and a
probe reset at the tick at which it started.

The host side models an FT232H-style 245 synchronous FIFO and a link driver that
speaks the frames of doc/interface.rst. Once the bridge raises TXE# for a full
buffer it keeps it high for two cycles at least, and `bridge_pulses` adds
pulses of exactly one cycle, the shortest that the FT232H datasheet allows. It pipelines commands, times out 40 us
after the last byte it received, and recovers with `RESYNC` (a new nonce every
time) after a timeout, a `SEQUENCE` answer or a cable loss, sending again whatever
did not run. The host takes 0.6 bytes per bridge cycle on average (36 MB/s) unless a
scenario sets `host_rate`, and a byte every cycle during the closing readback of
`check` in scenarios that do not set it.

While a scenario waits, the host reads `HIT_WRITE_INDEX` every 4 us and drains
whatever is pending as pipelined `READ_BLOCK` commands of up to 256 words, each
followed by the `HIT_READ_INDEX` write that frees its entries. `host_link`
reads each word once and sends a hit-buffer word every five match cycles
(specification, Throughput), so a block of 16 hits takes about 17 us at the bridge.
Scenarios that are not about hit drops
load sparse random patterns, so that nearly every hit is compared by content. `top_r5_match_reset_hits`, `top_r7_engine_full_rate`,
`top_r8_error_storm` and `top_stalls` keep dense patterns, because their hits
are meant to overrun the chain or the hit buffer and be counted.

## Building and running

| Command | Result |
|---|---|
| `make -C tb/top` | builds `build/tb/obj/Vtb_top` from `rtl/sources.f` |
| `make -C tb/top ci` | runs every `tests/cases/top_*.txt` without `_long` in its name and every `tests/cases/link_*.txt` |
| `make -C tb/top long` | runs the `_long` scenarios, the full-rate runs of a release |
| `make -C tb/top coverage` | builds with `--coverage-line`, runs every scenario and reports the line coverage of each file of `rtl/sources.f` and in total against 90% |
| `make -C tb/top icarus` | four-state Icarus run (xcheck_tb.sv) past the SDRAM initialization with link commands, a trigger and a ring readout through the pins; it fails when a watched control output is ever unknown after the device reset or never changes |
| `make -C tb/top gate` | builds `build/tb/obj_gate/Vtb_top` from the netlist of `make synth` and runs `top_basic` on it |
| `make -C tb/top trace` | builds `build/tb/obj_trace/Vtb_top`, which writes a VCD of a window of the run with `+trace=FILE +trace_from_us=A +trace_to_us=B` |
| `build/tb/obj/Vtb_top tests/cases/top_basic.txt` | one scenario, its log on standard output |

`run.py` prints one line per scenario and closes with `N passed, M failed`. It
exits non-zero when any scenario failed. `--jobs N` runs N scenarios at once. A scenario passes only when its last line
reads `PASS`, so a crash or a time-out counts as a failure. Plusargs after the
scenario are passed on, for example `+tb_fault=model_skew`, `lost_hit`,
`hit_time`, `ring_bit` or `counter`, each of which plants a testbench fault that one check
must catch, `trig_pin` and `reset_tick` for the trigger and match-reset checks,
`ring_stop` and `ring_overwrite` for `ring_check`, `queue_pop` and
`overflow_flag` for the queue rule, `ring_drop` for the ring drops and
`first_cycle` for the accesses after a reset, `lin_table` for the length-table read-back and
`table_window` for the placement of length-table writes.
With `TB_DEBUG` set in the environment the log also lists every link command and
response, the model's triggers and the undelivered hits.

## Internal signals

`signals.cpp` holds the only table of hierarchical names. The Makefile makes those
variables public through a generated Verilator configuration file, and the
testbench looks them up through VPI at start. A required name that is missing
fails the run. `capture_edges` in the same file is the number of probe clock edges
between a pin and the role outputs, which only the trigger latency at the pin uses.

The tick of the role outputs is taken from the registered Gray count of the
timestamp crossing (`count_gray` in `timestamp_sync`), which holds the probe cycle
of the previous edge. The tick is zero during the device reset and at the edge
that releases it, and otherwise twice that count plus two. A tick that does not
advance by exactly two at each probe edge fails the run.

## Gate level

`make gate` runs `top_basic` with all its checks on the netlist of `make synth`.
The netlist is written with `write_verilog -noattr` and simulated with the ECP5
cells of Yosys (`cells_sim.v`) and the clock, IDDR and ODDR models of
`tb/sim/ecp5_primitives.sv`. The Yosys library declares `DP16KD` without a body,
so `gate_cells.sv` models it for the configurations that `synth_ecp5` uses (9
and 18 bits on both ports, and 36 bits written on port A and read on port B,
without output registers) and stops the run if an instance has initial
contents. Names below the top level are single escaped identifiers in the
flattened netlist (`\sources.front.role_even`), and the testbench looks the
taps up in that form when it is built with `TB_GATE`.

A name in the netlist need not stay on the register it named. Synthesis leaves
`sources.front.timestamp` on bits 1 to 7 and 47 of the counter only. Its other
bits are registers with generated names, while the named wires of those bits are
undriven and read as zero. This is why the tick comes from the crossing's Gray
count, which keeps its name on every bit. The build checks each tap against the
netlist with `gate_taps.py` before Verilator runs. A required tap that is
missing or has an undriven bit stops the build, and an optional tap with either
fault is left out, so the testbench treats it as absent. The link cases and
the record of ring drops need optional taps that synthesis does not keep, so
they are not run at gate level. On the netlist of f1e0d81
(runs/2026-12-21-gate) `gate_taps.py` left out `records.hold_head` (bit 59
undriven) and six taps whose names were gone.

In the release run of eb347b5 (runs/2026-12-23-release) the gate stage,
building the model and running `top_basic` on it, took 1,877 s.

## Checks

| Check | Rule |
|---|---|
| merged stream | every beat at the merge output against the model's merged stream, sequence numbers included; near a probe reset, records whose tick lies within 32 ticks before its start to 64 after may differ and the rest is compared without sequence numbers. The model places a match reset by tick, so a reset that falls between two records of one tick fails the run |
| generators | each source's packet and error count in the model equals what its generator meant to send |
| ring | `RING_READ` of every slot (or both ends, a random sample and the slots around drops when the ring holds more than `ring_full` records) against the model's ring; a dropped record's slot must not show the current lap |
| hits | hit buffer entries, drained during the run, as a multiset against the model's hits; undelivered hits equal `HIT_BUFFER_DROPS` plus the sum of `ENGINE_HIT_DROPS`, and never fewer than each engine's own count |
| counters | source, pattern, swap, trigger and ring registers against the model |
| trigger | at most one activation of `trig_out` per model trigger, and for each trigger either a rising edge of the pin within `latency_us` of its packet or a pulse that is active then and ends at least a full pulse length after the packet; `TRIG_LATENCY_MAX` within the same limit. When the pin has exactly one rising edge per trigger, the k-th edge is paired with the k-th trigger and that latency must also be within the limit, because the search for the first edge after a packet can credit a trigger with the edge of an earlier one. A match reset stops the merge from its request (or, when a commit or swap is outstanding, from the marker's merge) to its end, so triggers whose packet lies in that span, or up to `latency_us` before it, are not timed and the maximum is not held to the limit in such a run |
| assertions | no assertion inside the RTL fired and the SDRAM model counted no error |
| bridge | the DUT never strobes `usb_rd_n` without `usb_oe_n` and never writes while the bridge drives the bus |
| rate and load | the merged rate over the span of the traffic is at least `min_rate_mpps`, and no 2 us window (320 ticks) holds more than `max_ends_2us` packet ends, so that a full-load case cannot drift above full load |
| ring readout under load | with `readout` and `rates`, the records written, the readout at the bridge pins, the SDRAM efficiency, the record FIFO fill and the losses against their bounds, and every record read against the model (Ring readout under load) |
| ring rules (`ring_check`) | `STATUS` bits 2 and 3, `RING_TRIGGER_SEQ`, `RING_STOP_SEQ`, `RING_OVERWRITES`, `RING_DROPS` and `RING_PRETRIGGER` against both the specification's rules and the model, and `RING_READ` of the slots around T − P, T, the stop, the first record of the arming and the next record, each holding its record or, where the rules leave it unwritten, the `ring_fill` pattern |
| queue rule | with `queue_rule`, every queue write outcome agrees with the model's queue-full rule where the rule decides it, every decoded packet has a write, at least `min_lanes` sources drop `min_drops` packets or more, each source merges exactly its accepted packets in write order, and `lane_overflow` is set on exactly the accepted packets that follow a drop |
| first cycle | each `first_cycle` access is placed as described below and has the outcome given there |
| LIN length tables | every entry of each LIN lane read back with `READ_BLOCK` against the model, every table write seen at the block RAM in the order sent, and none within 24 probe cycles after the identifier's stop-bit sample of a header of its lane and ID (LIN below) |

## Scenario files

A scenario is a list of lines, `#` starts a comment. Lines that set things up
(`seed`, `clocks`, `lane`, `source`, `traffic`) may stand anywhere, and the others
run in order.

| Line | Meaning |
|---|---|
| `seed N` | random seed of the generators and patterns |
| `clocks probe_ppm= match_ppm= osc_ppm= osc_swing= usb_ppm= usb_swing= swing_period_us=` | clock offsets in ppm; the swing is the amplitude of the wander |
| `limit_us N` | simulated time after which the scenario fails |
| `lane N spi\|uart\|i2c\|can\|lin ...` | lane configuration; roles default to probes 4N to 4N+3 (`pins=a,b,c,d`) |
| `source par ...`, `source trigin ...` | parallel port and trigger input |
| `traffic SOURCE ...` | what the source sends once `start` runs, with injected errors |
| `lin_table N ids=a,b length= [enhanced=] [value=] [at_frame=K] [after_us=] [mid_frame=1]` | LIN length-table entries of lane N, written by `configure`, or with `at_frame` during capture `after_us` (20) after frame K of the lane has been sent, or with `mid_frame` that long after its identifier, so that frame K keeps the old entry and later frames take the new one |
| `control ...`, `pretrigger N` | `CONTROL` bits and `RING_PRETRIGGER` |
| `patterns random\|every_packet\|one_step\|clear`, `pattern P`, `step P S` | the pattern table held by the host; `random` takes `steps=`, `window_us=`, `trigger=` (share of trigger patterns), `any_type=` (0.6), `masked=` (share of steps that compare field bits, 0.5) and `mask_bits=` (1-3) |
| `wait_lock`, `configure`, `load [only=]`, `commit`, `wait_idle`, `swap` | bring-up, register writes, descriptor loading and table changes |
| `commands commit swap ... [wait=0] [answer_us=]`, `resolve_swap` | `COMMAND` writes sent back to back, each named (`commit`, `swap`, `commit_swap`) or given as a value (`0x203`); with `answer_us` a `READ` of `SWAP_COUNT` sent behind them must be answered within that time of the first write, and after a miss a `RESYNC` shows whether the link answers at all |
| `match_reset_after_swap` | a match domain reset began after the last `commands` line, once the swap marker of that line had merged |
| `readback ADDR WRITTEN EXPECTED` | a register write and a read that must return `EXPECTED`; the lines that follow a failing `readback` still run |
| `latency_monitor value= [cycles=6] [gap_us=10] [min_ticks=0.3] [max_ticks=4.5]` | single parallel-port bus cycles carrying `value`, `gap_us` apart with a random phase, each of which must complete a trigger pattern (Latency monitor below) |
| `hits_on value= [mask=] [count=] [min=]` | after `check`: every delivered hit completes on a record whose `field` equals `value` under `mask`, with exactly `count` or at least `min` hits; it runs after a failing `check` too |
| `bridge_pulses rate= [strict=1]` | from now on the bridge raises TXE# for exactly one cycle with chance `rate` at each cycle in which it would be low; with `strict` the first CRC mismatch, byte outside a response frame or `RESYNC` fails the run at once |
| `link_clean [min_pulses=]` | no CRC mismatch, byte outside a response frame or `RESYNC` in the whole run, and at least `min_pulses` one-cycle TXE# pulses |
| `match_reset_read delay_us=A..B step_ns= [answer_us=20]`, `match_reset_cable down_us= stop_us=A..B step_ns= [echo_us=100] [need_intake=] [need_response=]` | rounds sent frame by frame without the driver's recovery (`scenario_link_reset.cpp`), each after three parallel-port cycles have merged: `WRITE COMMAND` = 0x200, then a `READ` of ID `delay` after its answer, or the bridge clock stopped `stop` after the answer for `down` and a `RESYNC` when it returns, then a `READ`. Every answer must come whole with a good CRC within `answer_us` (the echo within `echo_us`), the ID must read right and the `RESYNC` must show each command executed. A failure names the round and its delay or stop, and the line fails unless the end of the 255-cycle wait or the reset fell while the `RESYNC` bytes were taken in `need_intake` rounds and while its echo was written in `need_response`; `+tb_fault=link_reset_crc` and `link_reset_value` must fail `match_reset_read` |
| `start [after_us=]`, `wait_us N [drain=0]`, `wait_traffic [quiet_us=]` | traffic and waiting, with the hit buffer drained as described above unless `drain=0` |
| `reset probe\|match\|sdram [reads=] [ring_reads=]` | a domain reset with reads sent back to back across its end; it fails unless generators run or records still merge |
| `cable_loss after_bytes= down_us=`, `ring_read`, `host_stall us=`, `host_rate bytes_per_cycle=` | link disturbances |
| `queue_rule [min_lanes=] [min_drops=]` | the model decides lane queue drops by the queue-full rule (below); before any packet is merged |
| `reset_burst sdram count= [readout=]` | a `RING_READ` of `readout` records from slot 0, then `count` sdram resets, one `COMMAND` write each, all sent back to back |
| `first_cycle probe\|match\|sdram\|usb` | a domain reset with an access in the first cycle after it ends (below); probe takes `lane=`, `value=` and `offset=`, usb `after_bytes=` and `down_us=` |
| `sdram_fill slots= value=` | old ring contents written into the SDRAM model |
| `expect ADDR min= max=` | a register read against bounds |
| `poll ADDR [min=] [within_us=] [every_us=]` | reads a register until it reaches `min` (default 1), and fails if it does not within the time |
| `check [quiet_us=] [ring_full=] [latency_us=] [hits_min=] [min_rate_mpps=] [max_ends_2us=]` | every check above |
| `check_retransmitted` | for a CAN `traffic` line with `retransmit=R0,R1,...`, frame k is first cut after its RTR bit by six dominant bits and sent again after Rk ticks of recessive line; every retransmitted frame must be read back from the ring as its `CAN_DATA`, `CAN_REMOTE` or `CAN_FD_DATA` record (identifier, DLC, flags and first data bytes), right behind the `CAN_ERROR` record of the cut attempt. The model can lose such a frame in the same way as the RTL, so the stream comparison alone would pass |
| `readout stop\|streaming [chunk=] [per_round=] [tail_limit_us=]` | the host reads the ring from now until the traffic ends, as in Ring readout under load below |
| `rates [min_readout_mbps=] [min_write_mpps=] [min_efficiency=] [max_fifo_fill=] [min_window_us=] [warmup_us=] [latency_us=]` | the rate checks of the readout, after `check` |
| `ring_fill slots= value=` | every 16-bit word of the first `slots` ring slots set to `value`, so that an unwritten slot can be told |
| `ring_pretrigger N`, `ring_rearm` | a `RING_PRETRIGGER` write, or `COMMAND` bit 3 followed by a poll until `STATUS` bits 2 and 3 clear, each in a quiet gap |
| `ring_host_read offset= laps=` | `RING_HOST_READ` set in a quiet gap to the next sequence number plus `offset` plus `laps` × 2^21 |
| `ring_follow us= every_us=` | the host polls `RING_NEXT_SEQ`, reads the records up to the previous poll's value with `RING_READ` and then writes `RING_HOST_READ` |
| `follow_ready [records=] [tail_us=]` | until the traffic ends, the host polls `RING_NEXT_SEQ` and reads the `records` (16) newest records below each fresh value at once, with the next poll queued behind the read (`scenario_ready.cpp`) |
| `readout_hits [chunk=] [mbps=] [warmup_us=]` | until the traffic ends, streaming readout of `chunk` (256) records at a time paced to `mbps` (36) from the start of the line, each chunk followed by its `RING_HOST_READ` write, with the hit buffer drained after every exchange |
| `readout_check [map=1] [min_readout_mbps=] [min_hits_per_s=] [min_window_us=]` | after `check`: every record read by the two lines above against the model's ring; with `map=1`, seven `READ_BLOCK` answers over mapped and unmapped words against single `READ`s of the same words (status, and 0 for an unmapped word); after `readout_hits` also the record bytes at the bridge pins over the window from `warmup_us` (20) after the first records to the end of the traffic, the model's hits per second over the readout (`min_hits_per_s`), and `HIT_BUFFER_DROPS` and every `ENGINE_HIT_DROPS` read as 0 |
| `ring_check [triggered=] [stopped=] [overwrites=]` | the ring rules above in a quiet gap, and the values the scenario means to reach |

## Latency monitor

`latency_monitor` checks `TRIG_LATENCY_LAST` against the pins. For each bus
cycle it waits for the active edge of `trig_out`, reads `TRIG_COUNT`,
`TRIG_LAST_SEQ` and `TRIG_LATENCY_LAST`, and takes the completing record from
the merged stream by its sequence number. The real latency runs from the
capture edge of that record's tick (the probe edge `capture_edges` before the
role outputs show it, plus half a probe period for an odd tick) to the edge of
`trig_out`, which has no output buffer delay in simulation. By the
specification (Latency monitor) the register exceeds it by 2.47 to 4.47 ticks
in simulation, and every trigger outside `min_ticks` to `max_ticks` fails. `TRIG_COUNT` must step by one per
cycle, and the run fails when a cycle makes no trigger within 5 us.

## Ring readout under load

`readout` and `rates` (`scenario_rate.cpp`) run the ring readout at the
bridge's assumed rate while the traffic loads the SDRAM, as in
`top_rate_stop_long` and `top_rate_streaming_long`. The host sends rounds of
`per_round` `RING_READ` commands (2 by default) of `chunk` records (256),
aligned to groups of four slots and below the `RING_NEXT_SEQ` it read at the
end of the previous round, so it never asks for a record that has not reached
the ring writer. In streaming mode each `RING_READ` is followed by a
`RING_HOST_READ` write, which the model also takes. In stop mode each round also
reads `STATUS`, `RING_TRIGGER_SEQ` and `RING_STOP_SEQ`, the host reads no
further than the stop, and after the traffic it reads on, taking a byte every
bridge cycle, until it has every record from 0 to `RING_STOP_SEQ`.

Every 5 us the testbench samples the write and read commands and the busy
cycles counted by the SDRAM model at its pins, and the bytes that crossed the
bridge data pins, which it splits by response frame into `RING_READ` payload
and everything else. `rates` measures over a window that starts `warmup_us`
(20) after both the writes and the readout have begun and ends at the last
sample before the writes stop or the traffic ends, and fails when that window
is shorter than `min_window_us`.

| Figure | Definition | Bound |
|---|---|---|
| records written | write bursts at the SDRAM pins per second, 16 bytes each | `min_write_mpps` (7.9 million) |
| ring readout | `RING_READ` payload bytes at the bridge data pins per second; the total with frame headers, CRCs and register answers is printed beside it | `min_readout_mbps` (35) |
| SDRAM efficiency | data cycles (8 per read or write burst) over busy cycles, in which a bank is open, a precharge or refresh has not run its tRP or tRFC, or burst data is still due; the bus utilisation (data cycles over all cycles) is printed beside it | `min_efficiency` (70%) |
| record FIFO fill | the largest write-side level of the record FIFO, sampled every match cycle | `max_fifo_fill` (64) |
| losses | `RING_DROPS`, the sum of `LANE_OVERFLOWS` and `MERGE_STALLS` | 0 |
| trigger | `TRIG_LATENCY_MAX` | `latency_us` (2) |
| records | every record read during the run against the model's ring | all equal |
| stop mode | `STATUS` triggered and stopped, `RING_TRIGGER_SEQ` and `RING_STOP_SEQ` as in the model, every record from 0 to the stop read | |

The controller takes a waiting request in the cycle in which it is free, so a
cycle in which a request waits without a command running is one of the tRP or
tRFC cycles that the model already counts as busy. The busy count at the pins
is therefore the count of cycles with a request waiting or a command running.
The host can read no faster than records are written, so a run with fewer
than 35 MB/s of records also fails the readout bound.

The plusargs `+tb_fault=rate_fifo`, `rate_busy`, `rate_drop`, `rate_overflow`,
`rate_record`, `rate_unframed`, `rate_host_read` and `rate_stop` plant a fault
in one figure each, and may be given together separated by commas.

## Lane queue overflow

With `queue_rule` the model holds every decoded packet until the testbench
reports its queue write. The testbench reads the sources' `write` vector and
their packet and overflow counters at every probe edge. A counter steps a fixed
number of cycles after its write, which gives the write's outcome. Each merged
record is a pop of its source's queue. The write side takes the pop into its
first synchronizer flop at the next probe edge j, and in simulation a write
registered at edge j + 3 sees it. In the device the flop can resolve one edge
later, so the model is told that writes from edge j + 3 may see the pop and
writes from edge j + 4 must. A write finds its queue full when the records
accepted before it, less the pops it sees, number 512.

Where every pop falls outside that one-cycle window, the model decides the
outcome itself, and a different outcome in the RTL is counted against the rule
and fails the run. Where a pop falls inside it, the queue holds 511 or 512
records depending on the synchronizer, and the model takes the RTL's outcome.
Which of the two outcomes occurs is the only thing left unchecked, and the run
prints how many writes were decided this way. Counters, flags, order and the
absence of duplicates are compared in every case. A counter step without a
write, such as a packet lost in the decoder, fails the run, because the rule
cannot place it.

## First cycle after a reset

Each `first_cycle` line requests one reset and follows its release through the
taps. The access and its expected outcome are these.

| Domain | Access in the first cycle | Outcome checked |
|---|---|---|
| probe | a UART start bit whose first low sample is the first sample of the first probe cycle after `probe_domain_reset` ends (`offset=0`), or of the cycle `offset` cycles later; the pin is driven from the edge at which the reset is seen, which lasts exactly 16 cycles | the decoders leave the reset two cycles after the domain, so the character is decoded only with `offset=2` or more; with `offset=0` the decoder frames on a later falling edge; the stream equals the model's |
| match | the lane queue heads that the merge samples for its first decision, in the first cycle after its reset copy ends | the merge is in phase 0 and every queue that held a record offers its head; the stream equals the model's |
| sdram | the record FIFO head, offered in the first cycle after the read side's reset copy ends | the head is offered in that cycle; the cycle in which the ring writer takes it is printed, and its ring slot equals the model's |
| usb | the host's `RESYNC` bytes, waiting in the bridge when `usb_device_reset` ends after a cable loss | a byte is waiting in the first cycle; the cycles of `usb_oe_n` and `usb_rd_n` are printed, and the `RESYNC` and the ID reads around the loss are answered |

The model holds the decoders for 36 ticks from the tick at which the probe
domain reset is seen, the reset's 16 cycles and the two cycles of the decoders'
own reset registers. A ring drop reaches the model when the testbench sees
`RING_DROPS` step, because a record behind the merge horizon is final.

## Link cases

The `tests/cases/link_*.txt` cases drive the register link frame by frame. A
case is run this way when it has a `host`, `bridge` or `cable` line, and a line
that is not in the table below fails the run. The testbench waits until the
SDRAM is ready and the link is up (`sdram_ready`, `link_down` of `host_link`)
without sending a command, so the first frame of the case is the first after
the device reset. Every ring slot that a `RING_READ` of the case names is
filled beforehand with a record whose words tell its slot, and `slot=` compares
each record of a response with the contents of its own slot.

| Line | Testbench action |
|---|---|
| `host send seq= op= [addr=] [data=] [slot=] [count=] [nonce=]` | one command frame into the bridge; `RING_READ` puts `count` in the address and `slot` in the data, `RESYNC` puts `nonce` in the data |
| `host hold_rx on\|off` | received bytes stay in the host buffer unread; `expect` fails while it is on |
| `host discard until_nonce=N` | drops every byte received before the `RESYNC` response that echoes N (200 us at most) and keeps that response |
| `expect response op= status= [seq=] [nonce=] [expected=] [last=] [data=] [records=] [slot=]` | the next response, which must start at the first byte the host holds and whose CRC must match (400 us at most); every field given is compared, and the payload length must match the opcode and status |
| `bridge tx_hold on\|off` | the bridge takes no byte from the device (`usb_txe_n` high) |
| `wait idle` | every command byte taken, the bridge buffer empty and no byte sent for 5 us |
| `wait readout records=N`, `wait readout fifo_full=1` | the readout FIFO holds 4N words, or is full |
| `cable unplug us=T` | the bridge clock stops, the bridge loses its buffered bytes and the host keeps what it had received |
| `cable plug` | T after the unplug the clock starts again, and the host waits until `link_down` clears (200 us at most) |
| `cable unplug us=T sweep_ns=A..B step_ns=S align=SIGNAL` | the rest of the case runs once per offset, as below |

A sweep forks the simulation where it stands, so the bring-up runs once. One
child runs on without a loss and finds the first rising edge of `SIGNAL`
(`register_valid` or `read_request_valid` of `host_link`) and the match period.
Each offset then runs in a child of its own, in which the loss is detected
(`link_down` set) that many ns after that edge, rounded to match cycles. The
detector sets `link_down` 35 match cycles after the synchronized alive toggle
last changed, so the bridge clock's last rising edge that toggles it is
delayed by less than four bridge cycles to the middle of the match cycle 35
before the wanted one, and the clock stops after it. An offset fails when any
line after it fails, and also when the loss comes before `SIGNAL` rises,
because the case then never reaches the state that the offset was meant to
hit. The sweep fails when any offset fails.

## Ring scenarios

The ring lines run in quiet gaps between bursts of traffic: each waits until
nothing has merged for 15 us and `RING_NEXT_SEQ` equals the number of merged
records, then finishes the model up to that point. A line fails when records
merge while it runs, because the first record of an arming or the record
from which a new `RING_HOST_READ` applies would then not be known. The slot
rules assume a single lap of the ring and fail when the run passes 2^21
records.

With T the first model trigger after the arming and P the smaller of
`RING_PRETRIGGER` and 2^21 − 65, a record n of an arming in stop mode is
written when n ≤ T + 2^21 − 1 − P, and every record is written in streaming
mode. In streaming mode a record n counts as an overwrite when (n − the
`RING_HOST_READ` in force) mod 2^32 lies in [2^21, 2^31). A CI run holds far
fewer than 2^21 records, so the lower end of a stop-mode ring (T − P) is only
seen where it falls after the stop, which P = 2^21 − 65 gives, and an
overwrite is reached only through the read index. `ring_host_read` therefore
places the index a lap behind (`laps=-1`), which counts records from
`offset` on, or 2^31 ahead (`laps=1024`), which counts records before
`offset` only.

`ring_follow` reads only up to the `RING_NEXT_SEQ` of its previous poll. The
records read are compared with the model at the next `ring_check`.
`top_ring_ready` instead reads right up to each fresh value at full load, with
every ring slot filled with 0xFFFF words beforehand, so a record read before
its write completes fails `readout_check`. `+tb_fault=ready_record` changes
one record read and `+tb_fault=ready_map` takes the words of one block for mapped, and each must fail it.

| Scenario | Content |
|---|---|
| `top_ring_stop_rearm` | four armings in stop mode with one trigger-input edge each: P = 2^21 − 65 (the ring stops 64 records after T and discards the rest of the burst), P = 0, P = 150, and a `RING_PRETRIGGER` of 2^21 − 1 taken as 2^21 − 65; a re-arm after each, and a read index a lap behind that counts nothing in stop mode |
| `top_ring_streaming` | streaming mode with P = 2^21 − 65 and a trigger, which does not stop the ring; the host follows the ring, then falls a lap behind (200 overwrites of a 240-record burst), then holds an index 2^31 ahead (40 more), then catches up and reads every record |

## LIN

A LIN lane is set with `lane N lin bps= [period=] [threshold=11] [auto_baud=] [tolerance=] [inverted=]`,
where `period` gives `LANE_TIMING0` in 1/256 ticks in place of the rate. Its traffic line sends `frames`
frames whose IDs cycle through `ids`, each a 13-bit break (`break_bits`), a one-bit delimiter, the sync
byte, the protected identifier and, after `response_space_bits` (1), as many response bytes as the
lane's length table holds for the ID at that moment, with the checksum of the kind the table gives (IDs
60 and 61 classic). `master` sets the master's rate as a fraction off `TIMING0`, `slave` the slave's
off the master's, `space_bits` the space between bytes and `gap_bits` (4) the idle line after a frame.
`data_id` and `data` fix the first response bytes of one ID. Faults are given by frame index:
`bad_parity`, `bad_checksum`, `no_response`, `cut=K,B` (B bytes, then the line stays idle past the
response limit), `break_in=K,B` (B bytes, then the next break after `break_delay_bits`, 1) and
`wake_us=K,L` (a dominant pulse of L us ahead of frame K, then 32 periods of idle line). The generator
counts the packets and errors that each frame must give, so that the generator check holds the model to
them, and counts none on a lane without LIN. The testbench fails at time 0 when the RTL's LIN lanes
(`saltation_pkg::LIN_LANES`) differ from the model's (`saltation::LIN_LANES`).

A length-table write travels on the transfer of configuration words and is taken from the `table_write`
strobe of the DUT, so the model gets it at the probe cycle in which the block RAM is written. A frame
takes either entry when a write of its lane and ID lands within 24 probe cycles of its identifier's
stop-bit sample (doc/interface.rst), so `at_frame` writes are sent hundreds of microseconds from any
header at LIN rates, and the check fails any write that lands in that window.

| Scenario | Content |
|---|---|
| `top_lin_mixed` | the four LIN lanes at 19.2 and 20 kb/s (auto-baud with the master 2% fast, inverted line) beside SPI, I2C and CAN FD traffic that keeps within full load, at up to 15 packet ends in 2 us with the LIN packets; length-table writes during capture, an entry of 9 taken as 8, ID 60 with the enhanced bit, wrong parity and checksum, a break in a response, a cut response and a header without response; LIN traffic on lanes 12 and 13 in mode 5, which have no LIN and must stay silent |
| `top_lin_wake` | LIN lanes 8 and 9 with a 12-bit break threshold, a table write that sets a length of 0 in mid-frame, a slow slave with space between bytes, a short wake-up pulse and one long enough to be a break, beside the same traffic |
| `top_lin_lanes` | `LANE_CONFIG` read back after mode 5 on LIN lanes (5) and on other lanes (0, probe fields kept), and other modes read back as written |
| `top_lin_trigger` | a one-step trigger pattern on the ID and first two response bytes of `LIN_FRAME` on three lanes and a two-step trigger pattern from a LIN frame to the next CAN FD frame, beside the same kind of traffic, each trigger timed at the pin against 2 us |

The other buses leave room for two LIN packet ends in any 2 us, because a frame and its `LIN_TAIL`, or a
cut frame and the break that cut it, end at one tick. At 19.2 and 20 kb/s a frame lasts 2 to 7 ms, a
long time to simulate, so each lane sends two to four frames.

