# Ring record readiness and hit readout beside the ring

Two faults of the release 1.0 RTL (b48a8ab) were found by reading it against
the requirements, and both are fixed by this change. Every run below used the
RTL and testbench of the change on top of commit 5be23c1, built with
`make -C tb/top`, unless a row names a variant or the unchanged RTL.

## RING_NEXT_SEQ

`RING_NEXT_SEQ` counted the records that had reached the ring writer. The
writer holds a group that is not full for up to 64 sdram cycles and then waits
for the controller, so a host that read right up to a fresh value could read a
slot whose write had not been issued. The writer now shows the first record of
the oldest group buffer not yet written, or one past the last record it took
when both buffers are empty (`rtl/ring/ring_writer.sv`). Buffers close and
drain in order, so that record is the oldest one not yet in the SDRAM, and a
buffer is done only at the precharge after its last write burst. The value
crosses to the match domain in the existing status handshake, so no crossing
was added. The rule is in doc/spec.rst (Readout). The C++ model gives the
value after the traffic has settled, where the old and the new rule agree, and
was not changed.

`top_ring_ready` (CI set) runs full load for 400 µs with every ring slot
filled with 0xFFFF words beforehand. The host polls `RING_NEXT_SEQ` and reads
the 16 newest records below each fresh value, with the next poll queued
behind the read. Every record read is compared with the model's ring. After
the traffic it also compares seven `READ_BLOCK` answers over mapped and
unmapped words with single `READ`s of the same addresses.

    follow_ready: 102 polls, 71 with a fresh value, 71 reads, 1098 records read, largest step 52
    readout_check: 1098 records read compared with the model, 0 wrong

| Build | Rule | Group hold | Result |
|---|---|---|---|
| this change | new | 64 cycles | PASS, 1,098 records, 0 wrong |
| variant | old count (`taken_seq`) | 64 cycles | PASS, 1,094 records, 0 wrong |
| variant | old count | 2,048 cycles, planted | FAIL, records 0 and 3,200 read as 0xFFFF words |
| variant | new | 2,048 cycles, planted | PASS, 1,097 records, 0 wrong |
| this change, `+tb_fault=ready_record` | new | 64 cycles | FAIL, record 1,596 differs |
| this change, `+tb_fault=ready_map` | new | 64 cycles | FAIL, the block at 0x00F8 taken for one of mapped words |

The variants are copies of the writer under `build/variants`, built with
`DUT_SOURCES` pointing at them. With the old count and the real 64-cycle hold
the scenario passes. From the register's sample to the `RING_READ` reaching
the controller takes longer than the hold and a group write, so the
simulation shows the stale read only with the planted delay. Under full load
a part group is closed by the next burst 2 µs later, so the planted hold
shows at the first and the last record.

## Hit reads beside the ring readout

`READ_BLOCK` read every word twice, once to find the header status and once
to send it, and `host_link` wrote one response entry every two match cycles.
The status now comes from the register map, one address per cycle, or at once
for a block inside the hit buffer or the descriptor RAM, and each word is read
once. The next word request stays raised while the register file answers the
previous one, and a response entry is written in every match cycle, with one
FIFO entry kept free for the write in flight. The register file starts a
hit-buffer read in its decode cycle, so a hit-buffer word takes 5 match
cycles. The Murphi pipeline model gained the `BLOCK` state.

`top_rate_hits_long` (long set) runs the full load of the rate scenarios in
streaming mode with two one-step patterns that hit 9 packets in 256. The host
reads the ring in chunks of 128 records paced to 36 MB/s and drains the hit
buffer after every exchange.

    readout_check: window 1163.5 us, ring readout 36.97 MB/s of records, 54.58 MB/s at the bridge pins, 244957 hits per second delivered in the window
    readout_check: 315 hits of the model in 1220.0 us of readout, 258197 per second
    readout_check: 25 READ_BLOCK answers of 256 bytes or more, payload at 60.0 to 60.0 MB/s
    readout_check: HIT_BUFFER_DROPS 0, ENGINE_HIT_DROPS 0 in all

The same scenario on the unchanged RTL failed: the host's drain loop never
emptied the hit buffer while the traffic ran, so no ring chunk was read
(0 records, `no record was read`), although all 315 hits were delivered.

## Before and after

`python3 run.py --set long --jobs 3` in tb/top, 6 passed. The before columns are the
same scenarios on the unchanged RTL and testbench of 5be23c1. The two rate
scenarios read no hits while they read the ring, so their hit drops do not
change.

| Figure | `top_rate_stop_long` before | after | `top_rate_streaming_long` before | after | `top_rate_hits_long` before | after |
|---|---|---|---|---|---|---|
| ring readout at the bridge pins | 35.71 MB/s | 35.72 MB/s | 35.83 MB/s | 35.84 MB/s | 0 | 36.97 MB/s |
| records written | 8.000 million/s | 7.999 million/s | 7.999 million/s | 8.003 million/s | 8.01 million/s merged | 8.01 million/s merged |
| SDRAM efficiency | 83.3% | 83.2% | 83.2% | 83.3% | | |
| hits of the model | 7,569 | 7,569 | 7,569 | 7,569 | 315 | 315 |
| hits dropped and counted | 7,441 | 7,441 | 7,441 | 7,441 | 0 | 0 |
| records read against the model | 8,949, 0 wrong | 8,949, 0 wrong | 2,816, 0 wrong | 2,816, 0 wrong | none read | 2,816, 0 wrong |
| `TRIG_LATENCY_MAX` | 243 ticks | 244 ticks | 243 ticks | 244 ticks | no trigger pattern | |

The trigger latency rose by one tick in both rate scenarios, within the 2 µs
bound. The traffic and the triggers are the same, and the configuration
commands now finish earlier, which moves the traffic against the clocks'
phases. This was not traced further.

## Other runs

| Command | Result |
|---|---|
| `make lint` | clean |
| `python3 run.py --set ci --jobs 3` in tb/top (the list of `make tb`) | 31 passed, 0 failed, 5 listed misses |
| `python3 scripts/run_units.py` (`make unit`) | 11 passed, 1 listed miss (lanes/tb_trigger), link failed |
| `python3 scripts/run_units.py link` after the fix below | passed: 341 losses, RESULT PASS, the three planted versions fail |
| `make model` | 9 min 20 s, both models pass and every planted variant fails (table in doc/spec.rst, Link protocol findings); a first run beside the CI set timed out at 300 s in the pipeline model |

The link bench failed first because it names `host_link` states by their
encoding, and the new states had been placed in the middle of the
enumeration. They were moved to its end, and the bench passed.

`top_first_cycle` fails after this change. Its match reset now starts
between records 265 and 266, both at tick 82,098, which the model cannot
separate, because the faster link answers the earlier commands of the case
sooner. Every other check of the case passes. It is listed in
tests/known_misses.tsv, and `top_first_cycle_shifted` runs the same accesses
with the match reset requested a microsecond later.

## Not checked

- Place and route was not run on this change, so the match-clock timing of
  the new `host_link` paths (the response FIFO level compare into the entry
  write, the word request) is unverified. `make synth` and `make pack` pass:
  67,751 LUT cells, 49,549 flip-flops and 184 EBRs against 67,540, 49,402 and
  184 at the release.
- The link bench has no `READ_BLOCK` case, so a cable loss inside a block is
  covered only by the one-word pipeline model.
- The pipeline model takes 152 to 199 s of its 300 s limit, and timed out
  once with the CI set running beside it.
- `make faults`, `make resets`, `make model-test`, `make script-test`,
  `make pins`, the gate-level smoke test, coverage and the four-state run were
  not run. No planted fault of faults/table.tsv lies in a changed file.
