# Gate-level smoke test

The netlist was the one that `make synth` writes for the RTL of commit f1e0d81,
whose synthesis inputs are unchanged at 7d176ba (inputs.sha d5b0e07f). The model
was built with `make -C tb/top gate JOBS=6` and ran `top_basic`.

## Cause

The first configuration write stopped the run at 215.463 µs with "configuration
write at a tick already processed". The tick that the testbench read from
`sources.front.timestamp` wrapped to zero every 256 ticks (1.6 µs), while the
RTL run read 32,818 at the same edge. In the synthesized netlist that name is
kept on bits 1 to 7 and 47 of the counter only. The registers of bits 8 to 46
carry generated names (`sources.queue_gen[6].queue.fifo.wr_data_LUT4_Z_2_B_TRELLIS_FF_Q`
is bit 9), and the named wires of those bits have no driver and no load, so
Verilator read them as zero. The counter itself is intact. Its bits feed the
lanes and the Gray register of the timestamp crossing. Every other required
tap is driven on all of its bits.

## Fix

The testbench now takes the tick from `sources.time_crossing.count_gray`,
which keeps its name on all 47 bits and holds the probe cycle of the previous
edge, together with `clocks.probe_device_reset`. A tick that does not advance by
two per probe edge fails the run. The RTL run was checked against the old tap
at every probe edge of the CI set before that tap was removed, with no
difference. The gate build now generates its Verilator configuration with
`tb/top/gate_taps.py`, which stops when a required tap is missing from the
netlist or has an undriven bit. On the old tap table it reports

    gate_taps: required tap sources.front.timestamp has 39 undriven bits, the lowest 8

and on the new one it leaves out seven optional taps, for example

    gate_taps: optional tap records.hold_head has 1 undriven bits, the lowest 59, left out

The netlist run now ends with

    ring: 239 slots compared, 0 records dropped on the way
    PASS top_basic.txt at 1491.942 us, 0 failures

and its summary lines (stream, rate, load, hits, triggers, ring) equal those of
the RTL run.

| Run | Before | After |
|---|---|---|
| `make -C tb/top gate`, top_basic | aborted at 215.463 µs, in `configure` | passed, 1,491.942 µs simulated |
| merged stream and ring | not reached | 239 records compared |
| hits | not reached | model 53, delivered 53, all by content |
| triggers | not reached | model 30, TRIG_LATENCY_MAX 127 ticks |
| run time of top_basic on the netlist | 36 s to the abort | 209 s |
| `make -C tb/top ci` on the RTL | 24 passed, 4 listed misses | 24 passed, 4 listed misses |

## Not checked

Only `top_basic` was run on the netlist. The link cases cannot run there,
because `sdram_ready`, `link.link_down`, `ring.core.fifo_full`,
`link.register_valid` and `link.read_request_valid` are gone from it. Ring
drops are not recorded at gate level either, because `records.ring_drops` is
gone and `records.hold_head` has an undriven bit, which `top_basic` does not
need. Why synthesis leaves the name on dead wires was not traced to a pass.

## Netlist of commit 886ab7a

The smoke test was run again on the netlist of commit 886ab7a (synthesis
inputs ed5c5593), whose fix-ups also tie the constant address bits of the
shallow LUT RAMs to used address bits. It passed:

    stream: 239 records compared, 0 excused near probe resets
    hits: model 53, delivered 53 (100.0% compared by content), counted drops 0 (hit buffer 0, engines 0)
    PASS top_basic.txt at 1510.857 us, 0 failures
