#include <memory>
#include <vector>

#include "Vtrigger_unit.h"
#include "verilated.h"
#include "bits.h"

static const int ENGINES = 16;
static const uint64_t SYNC_LAG = 23;
static const int TAG_BITS = 3;
static const unsigned TAG_MASK = (1u << TAG_BITS) - 1;

// cycle model of the pin, the counters and the latency registers
struct Model {
  struct Packet {
    uint32_t seq = 0;
    uint64_t timestamp = 0;
  };
  struct Trigger {
    bool valid = false;
    uint32_t seq = 0;
    uint64_t timestamp = 0;
  };
  Packet recent[1 << TAG_BITS];
  bool gathered_valid = false;
  unsigned gathered_tag = 0;
  Trigger tree;
  unsigned remaining = 0;
  bool active = false, last_known = false;
  uint32_t count = 0, last_seq = 0, latency_last = 0, latency_max = 0;
  bool latency_due = false, latency_new = false;
  uint64_t edge_time = 0, packet_time = 0;
  bool ring_valid = false;
  uint32_t ring_seq = 0;

  void step(const bool* valid, const unsigned* tag, bool tap_valid, const Packet& tap, uint64_t ts_sync,
            uint32_t control, bool clear, bool reset) {
    bool arm = control >> 4 & 1;
    bool fire = tree.valid && arm && !(last_known && tree.seq == last_seq);

    if (clear) latency_max = 0;
    else if (latency_new && latency_last > latency_max) latency_max = latency_last;
    latency_new = latency_due && !reset;
    if (latency_due && !reset) {
      int64_t full = int64_t(edge_time) - int64_t(packet_time);
      latency_last = full < 0 ? 0 : full > 0xFFFFFFFFll ? 0xFFFFFFFFu : uint32_t(full);
    }
    latency_due = fire && !reset;
    if (fire) {
      edge_time = (ts_sync + SYNC_LAG) & 0xFFFFFFFFFFFFull;
      packet_time = tree.timestamp;
    }
    ring_valid = fire && !reset;
    if (fire) ring_seq = tree.seq;
    if (fire && !reset) {
      count++;
      last_seq = tree.seq;
      last_known = true;
    }
    if (reset || !arm) {
      remaining = 0;
      active = false;
    } else {
      bool next = fire || remaining != 0;
      if (fire) remaining = ((control >> 8 & 0xFF) << 4) | 0xF;
      else if (remaining) remaining--;
      active = next;
    }

    // the table is read before this cycle's tap write lands
    const Packet& entry = recent[gathered_tag];
    tree = {gathered_valid && !reset, entry.seq, entry.timestamp};
    bool any = false;
    unsigned gathered = 0;
    for (int e = 0; e < ENGINES; e++)
      if (valid[e]) any = true, gathered |= tag[e];
    gathered_valid = any && !reset;
    gathered_tag = gathered;
    if (tap_valid) recent[tap.seq & TAG_MASK] = tap;
  }
};

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  auto context = std::make_unique<VerilatedContext>();
  auto top = std::make_unique<Vtrigger_unit>(context.get());
  Model model;
  Random rnd(3);

  uint64_t cycle = 0, ts_sync = 1000;
  uint32_t control = 0;
  bool reset_now = false;
  unsigned pulses_seen = 0, max_pulse = 0, run = 0, mismatches = 0;
  std::vector<unsigned> pulse_lengths;

  bool valid[ENGINES];
  unsigned tag[ENGINES];
  bool tap_valid = false;
  Model::Packet tap;
  uint32_t last_broadcast = 0xFFFFFFFFu;

  auto clock = [&](bool clear) {
    top->engine_trigger_valid = 0;
    top->engine_trigger_tag = 0;
    for (int e = 0; e < ENGINES; e++)
      if (valid[e]) {
        top->engine_trigger_valid |= 1u << e;
        top->engine_trigger_tag |= uint64_t(tag[e]) << (TAG_BITS * e);
      }
    top->tap_valid = tap_valid;
    top->tap_seq = tap.seq;
    top->tap_timestamp = tap.timestamp;
    top->ts_sync = ts_sync;
    top->control = control;
    top->latency_clear = clear;
    top->domain_reset = reset_now;
    top->clk = 1;
    top->eval();
    model.step(valid, tag, tap_valid, tap, ts_sync, control, clear, reset_now);
    cycle++;
    ts_sync += 2;  // close enough to 80 / 75 for a fixed test
    top->clk = 0;
    top->eval();

    bool pin_active = top->trig_out != ((control >> 5) & 1);
    bool want = model.active;
    if (pin_active != want || top->trig_active != want) {
      if (++mismatches <= 10)
        std::printf("FAIL cycle %llu: pin active %d, model %d\n", (unsigned long long)cycle,
                    pin_active, want);
      failures++;
    }
    if (top->ring_trigger_valid != model.ring_valid ||
        (model.ring_valid && top->ring_trigger_seq != model.ring_seq)) {
      failures++;
      if (++mismatches <= 10) std::printf("FAIL cycle %llu: ring handoff\n", (unsigned long long)cycle);
    }
    if (pin_active) run++;
    else if (run) {
      pulse_lengths.push_back(run);
      max_pulse = std::max(max_pulse, run);
      pulses_seen++;
      run = 0;
    }
    for (int e = 0; e < ENGINES; e++) valid[e] = false;
    tap_valid = false;
  };

  auto idle = [&](int n) {
    for (int i = 0; i < n; i++) clock(false);
  };
  auto broadcast = [&](uint32_t s, uint64_t ts) {
    tap_valid = true;
    tap = {s, ts & 0xFFFFFFFFFFFFull};
    last_broadcast = s;
  };
  // the packet is broadcast in the cycle of its first completion
  auto fire_one = [&](int engine, uint32_t s, uint64_t ts) {
    if (s != last_broadcast) broadcast(s, ts);
    valid[engine] = true;
    tag[engine] = s & TAG_MASK;
  };

  for (int e = 0; e < ENGINES; e++) valid[e] = false, tag[e] = 0;
  top->device_reset = 1;
  reset_now = true;
  idle(4);
  top->device_reset = 0;
  reset_now = false;
  idle(4);

  // disarmed: nothing happens
  fire_one(2, 10, ts_sync - 100);
  idle(40);
  CHECK(top->trig_count == 0 && pulses_seen == 0, "a disarmed trigger acted");

  // single pulses of 16 and 64 cycles, active high then active low
  control = (1u << 4);
  idle(2);
  fire_one(5, 11, ts_sync - 300);
  idle(40);
  control = (1u << 4) | (3u << 8) | (1u << 5);
  idle(4);
  fire_one(9, 12, ts_sync - 500);
  idle(100);
  CHECK(pulse_lengths.size() >= 2 && pulse_lengths[0] == 16 && pulse_lengths[1] == 64,
        "pulse lengths %u and %u, expected 16 and 64",
        pulse_lengths.size() > 0 ? pulse_lengths[0] : 0, pulse_lengths.size() > 1 ? pulse_lengths[1] : 0);

  // restart: a second trigger 30 cycles into a 64-cycle pulse gives 30 + 64
  control = (1u << 4) | (3u << 8);
  idle(4);
  fire_one(0, 13, ts_sync - 200);
  idle(30);
  fire_one(15, 14, ts_sync - 200);
  idle(120);
  CHECK(pulse_lengths.size() >= 3 && pulse_lengths[2] == 94, "restarted pulse %u cycles, expected 94",
        pulse_lengths.size() > 2 ? pulse_lengths[2] : 0);

  // one packet completing patterns in several engines and cycles is one trigger
  uint32_t before = top->trig_count;
  for (int e = 0; e < ENGINES; e += 3) fire_one(e, 15, ts_sync - 90);
  clock(false);
  fire_one(7, 15, ts_sync - 92);
  clock(false);
  fire_one(8, 15, ts_sync - 94);
  idle(100);
  CHECK(top->trig_count == before + 1, "one packet counted %u times", top->trig_count - before);
  CHECK(top->trig_last_seq == 15, "TRIG_LAST_SEQ %u", top->trig_last_seq);

  // latency: ts_sync at the output register plus the lag, less the packet time
  uint64_t packet = ts_sync - 1234;
  fire_one(4, 16, packet);
  clock(false);
  clock(false);
  uint64_t at_fire = ts_sync;
  idle(6);
  CHECK(top->trig_latency_last == at_fire + SYNC_LAG - packet, "TRIG_LATENCY_LAST %u, expected %llu",
        top->trig_latency_last, (unsigned long long)(at_fire + SYNC_LAG - packet));
  uint32_t big = top->trig_latency_last;
  fire_one(4, 17, ts_sync - 50);
  idle(8);
  CHECK(top->trig_latency_max == big && top->trig_latency_last < big, "TRIG_LATENCY_MAX %u, LAST %u",
        top->trig_latency_max, top->trig_latency_last);
  clock(true);
  idle(3);
  CHECK(top->trig_latency_max == 0, "latency maximum not cleared");
  fire_one(4, 18, ts_sync - 60);
  idle(8);
  CHECK(top->trig_latency_max == top->trig_latency_last && top->trig_latency_max != 0,
        "maximum after a clear %u", top->trig_latency_max);

  // a match domain reset in mid-pulse ends it and keeps the counters
  uint32_t count_before = top->trig_count;
  fire_one(1, 19, ts_sync - 60);
  idle(10);
  reset_now = true;
  idle(16);
  reset_now = false;
  CHECK(top->trig_count == count_before + 1, "reset changed TRIG_COUNT");
  fire_one(1, 20, ts_sync - 60);  // first cycle after the reset
  idle(100);
  CHECK(top->trig_count == count_before + 2, "trigger in the first cycle after a reset lost");

  // random traffic against the model: a packet every four cycles or more, and
  // completions that name one of the last five packets by its tag
  control = (1u << 4) | (255u << 8);
  uint32_t next_packet = 100;
  std::vector<Model::Packet> sent;
  unsigned since_packet = 0, recovered = 0;
  for (int i = 0; i < 200000; i++) {
    if (i == 100000) control = (1u << 4) | (rnd.below(256) << 8);
    if (++since_packet >= 4 && rnd.below(3) == 0) {
      broadcast(next_packet, ts_sync - 40 - rnd.below(4000));
      sent.push_back(tap);
      next_packet++;
      since_packet = 0;
    }
    if (sent.size() > 1 && rnd.below(i < 100000 ? 6000 : 300) == 0) {
      const Model::Packet& p = sent[sent.size() - 2 - rnd.below(std::min<size_t>(sent.size() - 1, 4))];
      int n = 1 + rnd.below(3);
      for (int k = 0; k < n; k++) {
        int e = rnd.below(ENGINES);
        valid[e] = true;
        tag[e] = p.seq & TAG_MASK;
      }
      uint32_t want_seq = p.seq;
      uint64_t want_time = p.timestamp;
      clock(rnd.below(30000) == 0);
      clock(false);
      if (model.tree.valid) {
        recovered++;
        if (model.tree.seq != want_seq || model.tree.timestamp != want_time) {
          failures++;
          if (++mismatches <= 10)
            std::printf("FAIL cycle %llu: tag %u recovered seq %u, expected %u\n", (unsigned long long)cycle,
                        want_seq & TAG_MASK, model.tree.seq, want_seq);
        }
      }
      continue;
    }
    if (rnd.below(20000) == 0) control ^= 1u << 5;
    clock(rnd.below(30000) == 0);
  }
  idle(5000);

  CHECK(top->trig_count == model.count, "TRIG_COUNT %u, model %u", top->trig_count, model.count);
  CHECK(top->trig_last_seq == model.last_seq, "TRIG_LAST_SEQ %u, model %u", top->trig_last_seq,
        model.last_seq);
  CHECK(top->trig_latency_last == model.latency_last && top->trig_latency_max == model.latency_max,
        "latency %u/%u, model %u/%u", top->trig_latency_last, top->trig_latency_max,
        model.latency_last, model.latency_max);
  bool full_length = false;
  for (unsigned p : pulse_lengths) full_length |= p == 4096;
  CHECK(full_length, "no isolated pulse of 4096 cycles");
  CHECK(recovered > 100, "only %u completions recovered from the table", recovered);

  std::printf("cycles %llu, triggers %u, pulses %u, longest pulse %u, latency last %u max %u\n",
              (unsigned long long)cycle, top->trig_count, pulses_seen, max_pulse,
              top->trig_latency_last, top->trig_latency_max);
  std::printf("%s\n", failures ? "RESULT FAIL" : "RESULT PASS");
  top->final();
  return failures ? 1 : 0;
}
