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
speaks the frames of doc/interface.rst. It pipelines commands, times out 40 us
after the last byte it received, and recovers with `RESYNC` (a new nonce every
time) after a timeout, a `SEQUENCE` answer or a cable loss, sending again whatever
did not run. The host takes 0.6 bytes per bridge cycle on average (36 MB/s) unless a
scenario sets `host_rate`, and a byte every cycle during the closing readback of
`check` in scenarios that do not set it.

While a scenario waits, the host reads `HIT_WRITE_INDEX` every 4 us and drains
whatever is pending as pipelined `READ_BLOCK` commands of up to 256 words, each
followed by the `HIT_READ_INDEX` write that frees its entries. The link returns
one such block about every 66 us (about 16 MB/s), because `host_link` reads
every word twice, once for the header status and once as it sends it, and
spends several match cycles on each word and each byte. The host can therefore
take about 250,000 hits per second. Scenarios that are not about hit drops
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
| `make -C tb/top icarus` | four-state Icarus run that watches the control outputs after the device reset |
| `make -C tb/top gate` | builds `build/tb/obj_gate/Vtb_top` from the netlist of `make synth` and runs `top_basic` on it |
| `make -C tb/top trace` | builds `build/tb/obj_trace/Vtb_top`, which writes a VCD of a window of the run with `+trace=FILE +trace_from_us=A +trace_to_us=B` |
| `build/tb/obj/Vtb_top tests/cases/top_basic.txt` | one scenario, its log on standard output |

`run.py` prints one line per scenario and closes with `N passed, M failed`. It
exits non-zero when any scenario failed. `--jobs N` runs N scenarios at once. A scenario passes only when its last line
reads `PASS`, so a crash or a time-out counts as a failure. Plusargs after the
scenario are passed on, for example `+tb_fault=model_skew`, `lost_hit`,
`hit_time`, `ring_bit` or `counter`, each of which plants a testbench fault that one check
must catch, and `trig_pin` and `reset_tick` for the trigger and match-reset checks.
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
fault is left out, so the testbench treats it as absent. With the current
netlist that leaves out `records.hold_head` (bit 59 undriven) and the six
optional taps whose names are gone, so the link cases and the record of ring
drops cannot run at gate level.

The model takes about 17 minutes to build with `JOBS=6`, and `top_basic` about
3.5 minutes to run on it.

## Checks

| Check | Rule |
|---|---|
| merged stream | every beat at the merge output against the model's merged stream, sequence numbers included; near a probe reset, records whose tick lies within 32 ticks before its start to 64 after may differ and the rest is compared without sequence numbers. The model places a match reset by tick, so a reset that falls between two records of one tick fails the run |
| generators | each source's packet and error count in the model equals what its generator meant to send |
| ring | `RING_READ` of every slot (or both ends, a random sample and the slots around drops when the ring holds more than `ring_full` records) against the model's ring; a dropped record's slot must not show the current lap |
| hits | hit buffer entries, drained during the run, as a multiset against the model's hits; undelivered hits equal `HIT_BUFFER_DROPS` plus the sum of `ENGINE_HIT_DROPS`, and never fewer than each engine's own count |
| counters | source, pattern, swap, trigger and ring registers against the model |
| trigger | at most one activation of `trig_out` per model trigger, and for each trigger either a rising edge of the pin within `latency_us` of its packet or a pulse that is active then and ends at least a full pulse length after the packet; `TRIG_LATENCY_MAX` within the same limit. When the pin has exactly one rising edge per trigger, the k-th edge is paired with the k-th trigger and that latency must also be within the limit, because the search for the first edge after a packet can credit a trigger with the edge of an earlier one. A match reset stops the merge from its request to its end, so triggers whose packet lies in that span, or up to `latency_us` before it, are not timed and the maximum is not held to the limit in such a run |
| assertions | no assertion inside the RTL fired and the SDRAM model counted no error |
| bridge | the DUT never strobes `usb_rd_n` without `usb_oe_n` and never writes while the bridge drives the bus |
| rate and load | the merged rate over the span of the traffic is at least `min_rate_mpps`, and no 2 us window (320 ticks) holds more than `max_ends_2us` packet ends, so that a full-load case cannot drift above full load |

## Scenario files

A scenario is a list of lines, `#` starts a comment. Lines that set things up
(`seed`, `clocks`, `lane`, `source`, `traffic`) may stand anywhere, and the others
run in order.

| Line | Meaning |
|---|---|
| `seed N` | random seed of the generators and patterns |
| `clocks probe_ppm= match_ppm= osc_ppm= osc_swing= usb_ppm= usb_swing= swing_period_us=` | clock offsets in ppm; the swing is the amplitude of the wander |
| `limit_us N` | simulated time after which the scenario fails |
| `lane N spi\|uart\|i2c\|can ...` | lane configuration; roles default to probes 4N to 4N+3 (`pins=a,b,c,d`) |
| `source par ...`, `source trigin ...` | parallel port and trigger input |
| `traffic SOURCE ...` | what the source sends once `start` runs, with injected errors |
| `control ...`, `pretrigger N` | `CONTROL` bits and `RING_PRETRIGGER` |
| `patterns random\|every_packet\|one_step\|clear`, `pattern P`, `step P S` | the pattern table held by the host; `random` takes `steps=`, `window_us=`, `trigger=` (share of trigger patterns), `any_type=` (0.6), `masked=` (share of steps that compare field bits, 0.5) and `mask_bits=` (1-3) |
| `wait_lock`, `configure`, `load [only=]`, `commit`, `wait_idle`, `swap` | bring-up, register writes, descriptor loading and table changes |
| `commands commit swap ... [wait=0]`, `resolve_swap` | `COMMAND` writes sent back to back |
| `start [after_us=]`, `wait_us N [drain=0]`, `wait_traffic [quiet_us=]` | traffic and waiting, with the hit buffer drained as described above unless `drain=0` |
| `reset probe\|match\|sdram [reads=] [ring_reads=]` | a domain reset with reads sent back to back across its end; it fails unless generators run or records still merge |
| `cable_loss after_bytes= down_us=`, `ring_read`, `host_stall us=`, `host_rate bytes_per_cycle=` | link disturbances |
| `sdram_fill slots= value=` | old ring contents written into the SDRAM model |
| `expect ADDR min= max=` | a register read against bounds |
| `poll ADDR [min=] [within_us=] [every_us=]` | reads a register until it reaches `min` (default 1), and fails if it does not within the time |
| `check [quiet_us=] [ring_full=] [latency_us=] [hits_min=] [min_rate_mpps=] [max_ends_2us=]` | every check above |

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

