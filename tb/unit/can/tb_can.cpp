#include <verilated.h>
#include "Vcan_fd_decoder.h"
#include "Vcan_fd_decoder___024root.h"

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <random>
#include <string>
#include <vector>

namespace {

enum PacketType { CAN_DATA = 0, CAN_REMOTE = 1, CAN_FD_DATA = 2, CAN_ERROR = 3 };
enum ErrorCode { ERR_STUFF = 1, ERR_FORM = 2, ERR_CRC = 3, ERR_STUFF_COUNT = 4 };

struct Timing {
  int period, point, sjw;
  uint32_t word() const { return uint32_t(period) | uint32_t(point) << 12 | uint32_t(sjw) << 24; }
};

struct Packet {
  int type = 0;
  int error = 0;
  uint32_t field = 0;
  uint32_t aux = 0;
  uint64_t timestamp = 0;
  uint64_t cycle = 0;
};

// crc
uint32_t crc_bits(const std::vector<int>& bits, int width, uint32_t poly, uint32_t init) {
  const uint32_t top = 1u << (width - 1);
  const uint32_t mask = (1u << width) - 1;
  uint32_t reg = init;
  for (int b : bits) {
    bool feedback = ((reg & top) != 0) != (b != 0);
    reg = (reg << 1) & mask;
    if (feedback) reg ^= poly & mask;
  }
  return reg;
}

std::vector<int> bytes_to_bits(const char* text) {
  std::vector<int> bits;
  for (const char* c = text; *c; ++c)
    for (int i = 7; i >= 0; --i) bits.push_back((*c >> i) & 1);
  return bits;
}

int fd_bytes(int dlc) {
  static const int table[16] = {0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 20, 24, 32, 48, 64};
  return table[dlc & 15];
}

// frame generator
enum Fault { NONE, STUFF, FIXED_STUFF, CRC, STUFF_COUNT, FORM_CRC_DELIM, FORM_ACK_DELIM, FORM_EOF };

struct FrameSpec {
  bool ide = false, fdf = false, rtr = false, brs = false, esi = false;
  uint32_t id = 0;
  int dlc = 0;
  std::vector<uint8_t> data;
  bool ack = true;
  Fault fault = NONE;
  int fault_arg = 0;
};

enum Rate { NOMINAL, DATA, BRS_BIT, DELIM_BIT };

struct Built {
  std::vector<int> bits;
  std::vector<Rate> rate;
  int brs_index = -1, crc_delim_index = -1, ack_delim_index = -1, eof_last = -1;
  int error_index = -1;
  bool valid = true;
  std::vector<Packet> expected;
};

uint32_t id_bits_before(const std::vector<int>& seq, const std::vector<int>& map, bool ide, int raw_limit) {
  uint32_t id = 0;
  auto take = [&](int j) { if (map[j] < raw_limit) id = (id << 1) | uint32_t(seq[j]); };
  for (int j = 1; j <= 11; ++j) take(j);
  if (ide)
    for (int j = 14; j <= 31; ++j) take(j);
  return id;
}

Built build_frame(const FrameSpec& f) {
  Built out;
  std::vector<int> seq;
  auto push = [&](uint32_t v, int n) { for (int i = n - 1; i >= 0; --i) seq.push_back(int((v >> i) & 1)); };

  seq.push_back(0);
  int brs_seq = -1;
  uint32_t rtr_bit = f.fdf ? 0 : (f.rtr ? 1 : 0);
  if (!f.ide) {
    push(f.id & 0x7FF, 11);
    push(rtr_bit, 1);
    push(0, 1);
  } else {
    push((f.id >> 18) & 0x7FF, 11);
    push(1, 1);
    push(1, 1);
    push(f.id & 0x3FFFF, 18);
    push(rtr_bit, 1);
  }
  push(f.fdf ? 1 : 0, 1);
  if (f.fdf) {
    push(0, 1);
    brs_seq = int(seq.size());
    push(f.brs ? 1 : 0, 1);
    push(f.esi ? 1 : 0, 1);
  } else if (f.ide) {
    push(0, 1);
  }
  push(uint32_t(f.dlc), 4);
  int bytes = f.fdf ? fd_bytes(f.dlc) : (f.rtr ? 0 : std::min(f.dlc, 8));
  for (int i = 0; i < bytes; ++i) push(i < int(f.data.size()) ? f.data[i] : 0, 8);

  // classic frames carry their CRC inside the stuffed region
  uint32_t crc_value = 0;
  int crc_width = 15;
  if (!f.fdf) {
    crc_value = crc_bits(seq, 15, 0x4599, 0);
    if (f.fault == CRC) crc_value ^= 1u << (f.fault_arg % 15);
    push(crc_value, 15);
  }

  // dynamic stuffing
  std::vector<int> map(seq.size());
  std::vector<int> stuff_positions;
  int last = -1, run = 0;
  for (size_t j = 0; j < seq.size(); ++j) {
    if (run == 5) {
      stuff_positions.push_back(int(out.bits.size()));
      out.bits.push_back(1 - last);
      last = 1 - last;
      run = 1;
    }
    map[j] = int(out.bits.size());
    out.bits.push_back(seq[j]);
    if (seq[j] == last) ++run; else { last = seq[j]; run = 1; }
  }
  if (!f.fdf && run == 5) {
    stuff_positions.push_back(int(out.bits.size()));
    out.bits.push_back(1 - last);
  }
  const int stuff_count = int(stuff_positions.size());

  std::vector<int> fixed_positions;
  int count_last = -1;
  if (f.fdf) {
    crc_width = bytes > 16 ? 21 : 17;
    int sc = stuff_count & 7;
    int gray = sc ^ (sc >> 1);
    int parity = ((gray >> 2) ^ (gray >> 1) ^ gray) & 1;
    std::vector<int> tail = {(gray >> 2) & 1, (gray >> 1) & 1, gray & 1, parity};
    if (f.fault == STUFF_COUNT) tail[f.fault_arg % 4] ^= 1;
    std::vector<int> covered = out.bits;
    covered.insert(covered.end(), tail.begin(), tail.end());
    crc_value = crc_width == 17 ? crc_bits(covered, 17, 0x1685B, 0x10000) : crc_bits(covered, 21, 0x102899, 0x100000);
    if (f.fault == CRC) crc_value ^= 1u << (f.fault_arg % crc_width);
    for (int i = crc_width - 1; i >= 0; --i) tail.push_back(int((crc_value >> i) & 1));
    fixed_positions.push_back(int(out.bits.size()));
    out.bits.push_back(1 - out.bits.back());
    for (size_t i = 0; i < tail.size(); ++i) {
      out.bits.push_back(tail[i]);
      if (i == 3) count_last = int(out.bits.size()) - 1;
      if ((i + 1) % 4 == 0 && i + 1 < tail.size()) {
        fixed_positions.push_back(int(out.bits.size()));
        out.bits.push_back(1 - tail[i]);
      }
    }
  }

  out.crc_delim_index = int(out.bits.size());
  out.bits.push_back(f.fault == FORM_CRC_DELIM ? 0 : 1);
  out.bits.push_back(f.ack ? 0 : 1);
  out.ack_delim_index = int(out.bits.size());
  out.bits.push_back(f.fault == FORM_ACK_DELIM ? 0 : 1);
  for (int i = 0; i < 7; ++i) out.bits.push_back(f.fault == FORM_EOF && f.fault_arg == i ? 0 : 1);
  out.eof_last = int(out.bits.size()) - 1;

  // bit rates
  out.rate.assign(out.bits.size(), NOMINAL);
  if (f.fdf && f.brs) {
    out.brs_index = map[brs_seq];
    out.rate[out.brs_index] = BRS_BIT;
    for (int i = out.brs_index + 1; i < out.crc_delim_index; ++i) out.rate[i] = DATA;
    out.rate[out.crc_delim_index] = DELIM_BIT;
  }

  // faults in the bit stream itself
  int error_code = 0;
  if (f.fault == STUFF) {
    if (f.fault_arg >= stuff_count) { out.valid = false; return out; }
    int at = stuff_positions[f.fault_arg];
    out.bits[at] = out.bits[at - 1];
    out.error_index = at;
    error_code = ERR_STUFF;
  } else if (f.fault == FIXED_STUFF) {
    int at = fixed_positions[f.fault_arg % int(fixed_positions.size())];
    out.bits[at] = out.bits[at - 1];
    out.error_index = at;
    error_code = ERR_STUFF;
  } else if (f.fault == STUFF_COUNT) {
    out.error_index = count_last;
    error_code = ERR_STUFF_COUNT;
  } else if (f.fault == CRC) {
    out.error_index = out.ack_delim_index;
    error_code = ERR_CRC;
  } else if (f.fault == FORM_CRC_DELIM) {
    out.error_index = out.crc_delim_index;
    error_code = ERR_FORM;
  } else if (f.fault == FORM_ACK_DELIM) {
    out.error_index = out.ack_delim_index;
    error_code = ERR_FORM;
  } else if (f.fault == FORM_EOF) {
    out.error_index = out.ack_delim_index + 1 + f.fault_arg;
    error_code = ERR_FORM;
  }

  // expected packets, timestamps filled in from the receiver model
  uint32_t aux_data = 0;
  for (int i = 0; i < 3 && i < bytes; ++i) aux_data |= uint32_t(i < int(f.data.size()) ? f.data[i] : 0) << (8 + 8 * i);
  if (f.fault == NONE || f.fault == FORM_EOF) {
    Packet p;
    p.type = f.fdf ? CAN_FD_DATA : (f.rtr ? CAN_REMOTE : CAN_DATA);
    p.error = f.ack ? 0 : 1;
    uint32_t id = f.ide ? (f.id & 0x1FFFFFFF) : (f.id & 0x7FF);
    p.field = id | (f.ide ? 1u << 29 : 0) | (f.fdf ? 1u << 30 : 0) | (rtr_bit << 31);
    p.aux = uint32_t(f.dlc & 15) | (f.fdf && f.brs ? 1u << 4 : 0) | (f.fdf && f.esi ? 1u << 5 : 0) |
            (f.ack ? 1u << 6 : 0) | aux_data;
    p.timestamp = uint64_t(out.ack_delim_index);
    out.expected.push_back(p);
  }
  if (error_code) {
    Packet p;
    p.type = CAN_ERROR;
    p.error = 1;
    p.field = uint32_t(std::min(out.error_index + 1, 65535)) << 16 | uint32_t(error_code);
    p.aux = id_bits_before(seq, map, f.ide, out.error_index);
    p.timestamp = uint64_t(out.error_index);
    out.expected.push_back(p);
  }
  return out;
}

// testbench state
struct Transmission {
  Built frame;
  double start;
  double clock_error;
  int64_t sof_tick;
};

struct Bench {
  Timing nominal{160, 128, 16};
  Timing data{20, 14, 4};
  Timing tx_data{0, 0, 0};
  std::vector<uint8_t> wave;
  std::vector<Transmission> sent;
  std::vector<std::pair<int64_t, int64_t>> resets{{0, 8}};
  std::vector<int64_t> glitches;

  void ensure(size_t ticks) { if (wave.size() < ticks) wave.resize(ticks, 1); }

  // transmitter clock runs (1 + clock_error) slower than the receiver's
  int64_t send(const Built& frame, double start, double clock_error) {
    const Timing& data = tx_data.period ? tx_data : this->data;
    double t = start;
    int64_t first = int64_t(std::ceil(start));
    for (size_t i = 0; i < frame.bits.size(); ++i) {
      double length = 0;
      switch (frame.rate[i]) {
        case NOMINAL:   length = nominal.period; break;
        case DATA:      length = data.period; break;
        case BRS_BIT:   length = nominal.point + data.period - data.point; break;
        case DELIM_BIT: length = data.point + nominal.period - nominal.point; break;
      }
      double end = t + length * (1.0 + clock_error);
      ensure(size_t(std::ceil(end)) + 4);
      for (int64_t n = int64_t(std::ceil(t)); double(n) < end; ++n) wave[size_t(n)] = uint8_t(frame.bits[i]);
      t = end;
    }
    sent.push_back({frame, start, clock_error, first});
    return int64_t(std::ceil(t));
  }
};

// receiver reference, one tick at a time, written from the bit-timing rules
struct Sample {
  int64_t tick;
  int value;
  bool first;
};

struct Model {
  std::vector<Sample> samples;
  std::vector<Packet> expected;
  std::vector<std::string> problems;
};

Model run_model(const Bench& bench, int64_t start_tick, int64_t end_tick) {
  Model m;
  enum { WAIT, IDLE, FRAME } state = WAIT;
  int64_t run = 0;
  int prev = 0;
  int count = 0;
  bool data_phase = false, synced = false, first = false;
  int last_bit = 1;
  int index = 0;
  const Transmission* current = nullptr;
  size_t reset_at = 0;

  for (int64_t t = start_tick; t < end_tick; ++t) {
    while (reset_at < bench.resets.size() && bench.resets[reset_at].second <= t) {
      if (bench.resets[reset_at].second == t) {
        state = WAIT;
        run = 0;
        prev = t > 0 && t - 1 < int64_t(bench.wave.size()) ? bench.wave[size_t(t - 1)] : 1;
      }
      ++reset_at;
    }
    if (reset_at < bench.resets.size() && bench.resets[reset_at].first <= t) {
      continue;
    }
    int s = t < int64_t(bench.wave.size()) ? bench.wave[size_t(t)] : 1;
    const Timing& tm = data_phase ? bench.data : bench.nominal;

    if (state == FRAME) {
      // one jump per bit, and a jump that ends the bit on this tick starts a new one
      if (count == 0) synced = false;
      if (prev == 1 && s == 0 && !synced && last_bit == 1) {
        synced = true;
        if (count == 0) {
        } else if (count <= tm.point) {
          count -= std::min(count, tm.sjw);
        } else {
          count += std::min(tm.period - count, tm.sjw);
          if (count == tm.period) {
            count = 0;
            synced = false;
          }
        }
      }
      if (count == tm.point) {
        last_bit = s;
        if (first && s == 1) {
          state = IDLE;
        } else if (!current) {
          m.problems.push_back("dominant SOF sample at tick " + std::to_string(t) + " with no frame sent there");
          state = WAIT;
        } else {
          m.samples.push_back({t, s, first});
          first = false;
          const Built& fr = current->frame;
          if (index < int(fr.bits.size()) && fr.bits[size_t(index)] != s)
            m.problems.push_back("model sampled bit " + std::to_string(index) + " wrong at tick " + std::to_string(t));
          for (const Packet& p : fr.expected)
            if (int(p.timestamp) == index) {
              Packet q = p;
              q.timestamp = uint64_t(t);
              m.expected.push_back(q);
            }
          bool data_usable = bench.data.period > 0 && bench.data.point < bench.data.period;
          if (index == fr.brs_index && !data_phase && s == 1 && data_usable) {
            data_phase = true;
            count = bench.data.point;
          } else if (index == fr.crc_delim_index && data_phase) {
            data_phase = false;
            count = bench.nominal.point;
          }
          if (index == fr.error_index) state = WAIT;
          else if (index == fr.eof_last) state = IDLE;
          ++index;
        }
      }
      const Timing& now = data_phase ? bench.data : bench.nominal;
      if (state == FRAME && ++count == now.period) count = 0;
    } else if (s == 0 && prev == 1 && (state == IDLE || run >= 10 * int64_t(bench.nominal.period)) &&
               bench.nominal.period > 0 && bench.nominal.point < bench.nominal.period) {
      current = nullptr;
      for (const Transmission& tr : bench.sent)
        if (tr.sof_tick == t) current = &tr;
      state = FRAME;
      data_phase = false;
      synced = true;
      last_bit = 0;
      first = true;
      index = 0;
      count = 1;
    }
    run = s ? run + 1 : 0;
    prev = s;
  }
  return m;
}

// how often each branch of the two-tick timing logic was taken, over all runs
struct Coverage {
  const char* name;
  uint64_t hits;
};
Coverage coverage[] = {
    {"resync even, lengthen", 0},       {"resync even, shorten", 0},      {"resync even, shorten to bit end", 0},
    {"resync even, shorten to P-1", 0}, {"resync even, shorten to P-2", 0}, {"resync odd, lengthen", 0},
    {"resync odd, edge at count 0", 0}, {"resync odd, shorten", 0},       {"resync odd, shorten to bit end", 0},
    {"rate switch on even tick", 0},    {"rate switch, edge on odd tick", 0}, {"rate switch on odd tick", 0},
    {"sample on even tick", 0},         {"sample on odd tick", 0},        {"SOF on even tick", 0},
    {"SOF on odd tick", 0},             {"recessive SOF sample", 0},
};

template <typename Root>
void cover(Root* root) {
#define SIG(name) (root->can_fd_decoder__DOT__timing__DOT__##name)
  bool lengthen_even = SIG(below_point) || SIG(at_point);
  bool lengthen_odd = SIG(below_point) || SIG(at_last);
  bool wrap_two = SIG(wrap_two), wrap_any = SIG(wrap_any), wrapped_one = SIG(shorten_wrapped) & 1;
  bool resync_even = SIG(resync_even), resync_odd = SIG(resync_odd) && !SIG(switch_at_even);
  coverage[0].hits += resync_even && lengthen_even;
  coverage[1].hits += resync_even && !lengthen_even && !wrap_any;
  coverage[2].hits += resync_even && !lengthen_even && wrap_two;
  coverage[3].hits += resync_even && !lengthen_even && wrap_any && !wrap_two && wrapped_one;
  coverage[4].hits += resync_even && !lengthen_even && wrap_any && !wrap_two && !wrapped_one;
  coverage[5].hits += resync_odd && lengthen_odd && !SIG(at_last);
  coverage[6].hits += resync_odd && SIG(at_last);
  coverage[7].hits += resync_odd && !lengthen_odd && !(wrap_two || (wrap_any && wrapped_one));
  coverage[8].hits += resync_odd && !lengthen_odd && (wrap_two || (wrap_any && wrapped_one));
  coverage[9].hits += SIG(switch_at_even);
  coverage[10].hits += SIG(switch_at_even) && SIG(resync_odd);
  coverage[11].hits += SIG(switch_at_odd);
  coverage[12].hits += SIG(sample_even);
  coverage[13].hits += SIG(sample_odd);
  coverage[14].hits += SIG(sof_even);
  coverage[15].hits += SIG(sof_odd);
  coverage[16].hits += (SIG(leave_even) || SIG(leave_odd)) && SIG(first_pending);
#undef SIG
}

// simulation
struct Result {
  std::vector<Packet> packets;
  std::vector<Sample> samples;
};

Result simulate(const Bench& bench, int64_t cycles) {
  Result r;
  Vcan_fd_decoder dut;
  dut.timing0 = bench.nominal.word();
  dut.timing1 = bench.data.word();
  dut.options = 0;
  dut.role_even = 1;
  dut.role_odd = 1;
  // copy of the serial lane's shared counter
  uint32_t shared = 0;
  dut.shared_count = 0;
  for (int64_t c = 0; c < cycles; ++c) {
    bool in_reset = false;
    for (auto& rs : bench.resets)
      if (2 * c >= rs.first && 2 * c < rs.second) in_reset = true;
    dut.reset = in_reset;
    dut.timestamp = uint64_t(2 * c);
    size_t even = size_t(2 * c), odd = size_t(2 * c + 1);
    dut.role_even = even < bench.wave.size() ? bench.wave[even] : 1;
    dut.role_odd = odd < bench.wave.size() ? bench.wave[odd] : 1;
    dut.clk = 0;
    dut.eval();
    if (!in_reset) cover(dut.rootp);
    uint32_t shared_after = dut.shared_clear ? dut.shared_load : dut.shared_step ? (shared + 1) & 0x7FFFF : shared;
    dut.clk = 1;
    dut.eval();
    shared = shared_after;
    dut.shared_count = shared & 0x3FF;
    dut.eval();
    if (dut.packet_valid) {
      Packet p;
      p.type = dut.packet_type;
      p.error = dut.packet_error;
      p.field = dut.packet_field;
      p.aux = dut.packet_aux;
      p.timestamp = dut.packet_timestamp;
      p.cycle = uint64_t(c + 1);
      r.packets.push_back(p);
    }
    auto* root = dut.rootp;
    if (root->can_fd_decoder__DOT__timing__DOT__bit_valid)
      r.samples.push_back({int64_t(root->can_fd_decoder__DOT__timing__DOT__bit_time),
                           root->can_fd_decoder__DOT__timing__DOT__bit_value,
                           bool(root->can_fd_decoder__DOT__timing__DOT__bit_first)});
  }
  return r;
}

int failures = 0;
int checks = 0;

// cross-check against the project's reference model, when its tool is named in
// SALTATION_MODEL; lane 0 watches probe 0 from tick 8, where the design leaves reset
int model_runs = 0;
int model_skipped = 0;

bool model_packets(const std::string& name, const std::vector<uint8_t>& wave, uint32_t config, uint32_t timing0,
                   uint32_t timing1, uint32_t options, std::vector<Packet>& out) {
  const char* tool = std::getenv("SALTATION_MODEL");
  const char* dir = std::getenv("SALTATION_MODEL_DIR");
  if (!tool || !dir) return false;
  std::string base = std::string(dir) + "/run" + std::to_string(model_runs++);
  std::string stimulus = base + ".stim";
  FILE* f = std::fopen(stimulus.c_str(), "w");
  if (!f) return false;
  std::fprintf(f, "# %s\n", name.c_str());
  std::fprintf(f, "p 0 0 %d\n", wave.empty() ? 1 : wave[0]);
  for (size_t t = 1; t < wave.size(); ++t) {
    if (t == 8) {
      std::fprintf(f, "w 8 0081 %08x\nw 8 0082 %08x\nw 8 0083 %08x\nw 8 0080 %08x\nw 8 0002 00000001\n", timing0,
                   timing1, options, config);
    }
    if (wave[t] != wave[t - 1]) std::fprintf(f, "p %zu 0 %d\n", t, wave[t]);
  }
  std::fprintf(f, "end %zu\n", wave.size() + 64);
  std::fclose(f);
  std::string command = std::string(tool) + " " + stimulus + " " + base + " > " + base + ".log 2>&1";
  if (std::system(command.c_str()) != 0) return false;
  FILE* in = std::fopen((base + "/packets.txt").c_str(), "r");
  if (!in) return false;
  unsigned source;
  char record[40];
  while (std::fscanf(in, "%u %39s", &source, record) == 2) {
    if (source != 0) continue;
    std::string r(record);
    auto hex = [&](int high, int low) {
      // bits high..low of the 128-bit record, bit 127 first in the text
      uint64_t value = 0;
      for (int bit = high; bit >= low; --bit) {
        int digit = 31 - bit / 4;
        int nibble = r[size_t(digit)] <= '9' ? r[size_t(digit)] - '0' : r[size_t(digit)] - 'a' + 10;
        value = value << 1 | uint64_t((nibble >> (bit % 4)) & 1);
      }
      return value;
    };
    Packet p;
    p.timestamp = hex(47, 0);
    p.type = int(hex(56, 53));
    p.error = int(hex(57, 57));
    p.field = uint32_t(hex(95, 64));
    p.aux = uint32_t(hex(127, 96));
    out.push_back(p);
  }
  std::fclose(in);
  return true;
}

void model_compare(const std::string& name, const std::vector<uint8_t>& wave, uint32_t config, uint32_t timing0,
                   uint32_t timing1, uint32_t options, bool extra_resets, const std::vector<Packet>& design,
                   std::vector<std::string>& errors) {
  if (!std::getenv("SALTATION_MODEL")) return;
  if (extra_resets) {
    ++model_skipped;
    return;
  }
  std::vector<Packet> reference;
  if (!model_packets(name, wave, config, timing0, timing1, options, reference)) {
    errors.push_back("reference model did not run");
    return;
  }
  if (reference.size() != design.size())
    errors.push_back("reference model: " + std::to_string(reference.size()) + " packets, design " +
                     std::to_string(design.size()));
  for (size_t i = 0; i < std::min(reference.size(), design.size()); ++i) {
    const Packet& e = reference[i];
    const Packet& d = design[i];
    if (e.type != d.type || e.error != d.error || e.field != d.field || e.aux != d.aux || e.timestamp != d.timestamp) {
      char text[240];
      std::snprintf(text, sizeof text,
                    "reference model packet %zu: type %d error %d field %08x aux %08x tick %llu, design type %d "
                    "error %d field %08x aux %08x tick %llu",
                    i, e.type, e.error, e.field, e.aux, (unsigned long long)e.timestamp, d.type, d.error, d.field,
                    d.aux, (unsigned long long)d.timestamp);
      errors.push_back(text);
    }
  }
}

bool compare(const std::string& name, const Bench& bench, int64_t cycles, int64_t start_tick = 0,
             std::function<void(std::vector<Packet>&)> tamper = nullptr) {
  Model m = run_model(bench, start_tick, 2 * cycles);
  Result r = simulate(bench, cycles);
  if (tamper) tamper(m.expected);
  std::vector<std::string> errors = m.problems;
  if (m.samples.size() != r.samples.size())
    errors.push_back("bit samples: model " + std::to_string(m.samples.size()) + ", design " + std::to_string(r.samples.size()));
  for (size_t i = 0; i < std::min(m.samples.size(), r.samples.size()); ++i) {
    const Sample& a = m.samples[i];
    const Sample& b = r.samples[i];
    if (a.tick != b.tick || a.value != b.value || a.first != b.first) {
      char text[160];
      std::snprintf(text, sizeof text, "bit sample %zu: model tick %lld value %d, design tick %lld value %d", i,
                    (long long)a.tick, a.value, (long long)b.tick, b.value);
      errors.push_back(text);
      if (std::getenv("CAN_TB_TRACE")) {
        std::printf("     timing %d/%d/%d, %d/%d/%d\n", bench.nominal.period, bench.nominal.point, bench.nominal.sjw,
                    bench.data.period, bench.data.point, bench.data.sjw);
        for (size_t k = i >= 3 ? i - 3 : 0; k <= i; ++k)
          std::printf("     sample %zu model %lld design %lld\n", k, (long long)m.samples[k].tick, (long long)r.samples[k].tick);
        int64_t from = m.samples[i >= 3 ? i - 3 : 0].tick - 2;
        std::string line;
        for (int64_t t = from; t <= std::max(a.tick, b.tick) + 2; ++t) line += char('0' + bench.wave[size_t(t)]);
        std::printf("     wave from %lld: %s\n", (long long)from, line.c_str());
      }
      break;
    }
  }
  if (m.expected.size() != r.packets.size())
    errors.push_back("packets: expected " + std::to_string(m.expected.size()) + ", design " + std::to_string(r.packets.size()));
  for (size_t i = 0; i < std::min(m.expected.size(), r.packets.size()); ++i) {
    const Packet& e = m.expected[i];
    const Packet& d = r.packets[i];
    char text[240];
    if (e.type != d.type || e.error != d.error || e.field != d.field || e.aux != d.aux || e.timestamp != d.timestamp) {
      std::snprintf(text, sizeof text,
                    "packet %zu: expected type %d error %d field %08x aux %08x tick %llu, design type %d error %d "
                    "field %08x aux %08x tick %llu",
                    i, e.type, e.error, e.field, e.aux, (unsigned long long)e.timestamp, d.type, d.error, d.field,
                    d.aux, (unsigned long long)d.timestamp);
      errors.push_back(text);
    }
    uint64_t latency = d.cycle - d.timestamp / 2;
    if (latency > 12) {
      std::snprintf(text, sizeof text, "packet %zu: emitted %llu cycles after its sample", i, (unsigned long long)latency);
      errors.push_back(text);
    }
  }
  model_compare(name, bench.wave, 4, bench.nominal.word(), bench.data.word(), 0, bench.resets.size() > 1, r.packets,
                errors);
  ++checks;
  if (errors.empty()) {
    std::printf("PASS %-34s %zu packets, %zu bit samples\n", name.c_str(), r.packets.size(), r.samples.size());
    return true;
  }
  ++failures;
  std::printf("FAIL %s\n", name.c_str());
  for (size_t i = 0; i < errors.size() && i < 8; ++i) std::printf("     %s\n", errors[i].c_str());
  return false;
}

// test cases
std::mt19937_64 rng(20260517);

std::vector<uint8_t> pattern(int n, uint8_t seed) {
  std::vector<uint8_t> v(static_cast<size_t>(n));
  for (int i = 0; i < n; ++i) v[size_t(i)] = uint8_t(seed + 37 * i);
  return v;
}

int64_t idle_gap(const Bench& b) { return 12 * b.nominal.period; }

// one frame after bus integration, checked on its own
bool single(const std::string& name, const FrameSpec& f, double clock_error = 0.0, double phase = 0.3,
            Timing nominal = {160, 128, 16}, Timing data = {20, 14, 4}) {
  Bench b;
  b.nominal = nominal;
  b.data = data;
  Built fr = build_frame(f);
  if (!fr.valid) {
    ++failures;
    std::printf("FAIL %s (generator could not place the fault)\n", name.c_str());
    return false;
  }
  int64_t end = b.send(fr, double(idle_gap(b)) + phase, clock_error);
  b.ensure(size_t(end + idle_gap(b)));
  return compare(name, b, int64_t(b.wave.size() / 2));
}

FrameSpec classic(uint32_t id, int dlc, bool ide = false, bool rtr = false) {
  FrameSpec f;
  f.id = id;
  f.dlc = dlc;
  f.ide = ide;
  f.rtr = rtr;
  f.data = pattern(8, uint8_t(id));
  return f;
}

FrameSpec fd(uint32_t id, int dlc, bool brs, bool ide = false, bool esi = false) {
  FrameSpec f;
  f.fdf = true;
  f.id = id;
  f.dlc = dlc;
  f.ide = ide;
  f.brs = brs;
  f.esi = esi;
  f.data = pattern(64, uint8_t(id * 3));
  return f;
}

void crc_reference() {
  // check values of CRC-15/CAN, CRC-17/CAN-FD and CRC-21/CAN-FD over "123456789", all with zero initial value
  std::vector<int> bits = bytes_to_bits("123456789");
  bool ok = crc_bits(bits, 15, 0x4599, 0) == 0x059E && crc_bits(bits, 17, 0x1685B, 0) == 0x04F03 &&
            crc_bits(bits, 21, 0x102899, 0) == 0x0ED841;
  ++checks;
  if (!ok) ++failures;
  std::printf("%s testbench CRC check values\n", ok ? "PASS" : "FAIL");
}

void random_frames(int count, uint64_t seed) {
  std::mt19937_64 r(seed);
  for (int n = 0; n < count; ++n) {
    Bench b;
    int np = 16 + int(r() % 300);
    int nsp = 2 + int(r() % uint64_t(np - 3));
    int nsjw = 1 + int(r() % uint64_t(std::min({nsp, np - nsp, 255})));
    int dp = 16 + int(r() % 40);
    int dsp = 2 + int(r() % uint64_t(dp - 3));
    int dsjw = 1 + int(r() % uint64_t(std::min(dsp, dp - dsp)));
    b.nominal = {np, nsp, nsjw};
    b.data = {dp, dsp, dsjw};
    // the drift over ten bits stays inside the jump width, so every frame stays in step
    double limit = 0.7 * std::min(double(nsjw) / (10.0 * np), double(dsjw) / (10.0 * dp));
    limit = std::min(limit, 0.02);
    int64_t at = idle_gap(b);
    for (int k = 0; k < 4; ++k) {
      FrameSpec f;
      f.fdf = r() % 2;
      f.ide = r() % 2;
      f.id = uint32_t(r()) & (f.ide ? 0x1FFFFFFF : 0x7FF);
      f.dlc = int(r() % 16);
      f.rtr = !f.fdf && (r() % 4 == 0);
      f.brs = f.fdf && (r() % 4 != 0);
      f.esi = f.fdf && (r() % 2);
      f.ack = r() % 8 != 0;
      f.data.resize(64);
      int style = int(r() % 3);
      for (auto& d : f.data) d = style == 0 ? uint8_t(r()) : style == 1 ? 0x00 : 0xFF;
      double error = limit * (2.0 * double(r() % 1001) / 1000.0 - 1.0);
      double phase = double(r() % 1000) / 1000.0;
      Built fr = build_frame(f);
      int64_t end = b.send(fr, double(at) + phase, error);
      at = end + (r() % 2 ? 3 * b.nominal.period + int64_t(r() % 50) : idle_gap(b));
    }
    b.ensure(size_t(at + idle_gap(b)));
    char name[80];
    std::snprintf(name, sizeof name, "random timing %d (%d/%d/%d, %d/%d/%d)", n, np, nsp, nsjw, dp, dsp, dsjw);
    compare(name, b, int64_t(b.wave.size() / 2));
  }
}

// Short pulses of the other level inside frames add edges that the jump rules
// must refuse or take. A draw whose glitches change a sampled bit is redrawn,
// and is checked against the reference model alone when that is available.
void glitched_frames(int count, uint64_t seed) {
  std::mt19937_64 r(seed);
  int redrawn = 0;
  for (int n = 0; n < count; ++n) {
    for (int attempt = 0;; ++attempt) {
      Bench b;
      b.nominal = {40 + int(r() % 120), 0, 0};
      b.nominal.point = b.nominal.period * 3 / 4;
      b.nominal.sjw = 1 + int(r() % uint64_t(b.nominal.period / 4));
      b.data = {16 + int(r() % 16), 0, 0};
      b.data.point = b.data.period * 2 / 3;
      b.data.sjw = 1 + int(r() % uint64_t(b.data.period / 3));
      FrameSpec f = r() % 2 ? fd(uint32_t(r()) & 0x7FF, int(r() % 16), true) : classic(uint32_t(r()) & 0x7FF, int(r() % 9));
      int64_t begin = idle_gap(b);
      int64_t end = b.send(build_frame(f), double(begin) + double(r() % 100) / 100.0, 0.0);
      b.ensure(size_t(end + idle_gap(b)));
      int pulses = 4 + int(r() % 12);
      for (int k = 0; k < pulses; ++k) {
        int64_t at = begin + 8 + int64_t(r() % uint64_t(end - begin - 16));
        int width = 1 + int(r() % 2);
        for (int i = 0; i < width; ++i) b.wave[size_t(at + i)] ^= 1;
      }
      Model m = run_model(b, 0, int64_t(b.wave.size()));
      if (!m.problems.empty() && attempt < 50) {
        ++redrawn;
        // with the reference model at hand, the corrupted frame is still checked against it
        if (std::getenv("SALTATION_MODEL")) {
          Result r = simulate(b, int64_t(b.wave.size() / 2));
          std::vector<std::string> errors;
          std::string name = "corrupting glitches " + std::to_string(n) + "." + std::to_string(attempt);
          model_compare(name, b.wave, 4, b.nominal.word(), b.data.word(), 0, false, r.packets, errors);
          ++checks;
          if (errors.empty()) {
            std::printf("PASS %-34s %zu packets, reference model only\n", name.c_str(), r.packets.size());
          } else {
            ++failures;
            std::printf("FAIL %s\n", name.c_str());
            for (size_t i = 0; i < errors.size() && i < 8; ++i) std::printf("     %s\n", errors[i].c_str());
          }
        }
        continue;
      }
      char name[80];
      std::snprintf(name, sizeof name, "glitches %d (%d pulses)", n, pulses);
      compare(name, b, int64_t(b.wave.size() / 2));
      break;
    }
  }
  std::printf("     glitch draws redrawn because a sampled bit changed: %d\n", redrawn);
}

// The edge after a rate switch is moved to the tick after the switching sample,
// so the new phase must take a jump at once.
void edge_after_switch() {
  for (int which = 0; which < 2; ++which)
    for (int shift = 0; shift < 2; ++shift) {
      Bench b;
      FrameSpec f = fd(0x5A5, 2, true);
      f.esi = false;
      f.data = {0x3C, 0xC3};
      Built fr = build_frame(f);
      b.send(fr, double(idle_gap(b) + shift) + 0.5, 0.0);
      b.ensure(b.wave.size() + size_t(idle_gap(b)));
      Model m = run_model(b, 0, int64_t(b.wave.size()));
      int index = which == 0 ? fr.brs_index : fr.crc_delim_index;
      int64_t at = m.samples[size_t(index)].tick;
      int64_t next = m.samples[size_t(index) + 1].tick;
      // the following bit is dominant, pull its leading edge in
      for (int64_t t = at + 1; t < next && b.wave[size_t(t)] == 1; ++t) b.wave[size_t(t)] = 0;
      char name[80];
      std::snprintf(name, sizeof name, "edge after %s switch, %s tick", which == 0 ? "BRS" : "CRC delimiter",
                    at % 2 == 0 ? "even" : "odd");
      compare(name, b, int64_t(b.wave.size() / 2));
    }
}

// a dominant pulse shorter than the sample point while idle is not a frame
void recessive_sof() {
  for (int shift = 0; shift < 2; ++shift) {
    Bench b;
    int64_t at = idle_gap(b) + shift;
    for (int t = 0; t < 50; ++t) b.ensure(size_t(at + 60)), b.wave[size_t(at + t)] = 0;
    // the frame follows soon after, since the bus is idle again after the glitch
    int64_t end = b.send(build_frame(classic(0x4B4, 1)), double(at + 200) + 0.5, 0.0);
    b.ensure(size_t(end + idle_gap(b)));
    compare(std::string("recessive SOF sample, ") + (shift ? "odd" : "even"), b, int64_t(b.wave.size() / 2));
  }
}

// A frame cut by error flags at its RTR bit is sent again after R ticks of
// recessive, 11 bits less what a late flag or a fast transmitter takes off.
// The decoder is idle 10 bits after the last flag, so 1,599 ticks lose the frame.
void retransmission() {
  for (int recessive : {1760, 1800, 1752, 1744, 1755, 1748, 1600, 1599}) {
    Bench b;
    Built whole = build_frame(classic(0x2A0, 1));
    Built cut;
    cut.bits.assign(whole.bits.begin(), whole.bits.begin() + 14);
    cut.bits.insert(cut.bits.end(), 6, 0);
    cut.rate.assign(cut.bits.size(), NOMINAL);
    // the fifth flag bit is the stuff slot after five dominant bits
    cut.error_index = 18;
    Packet error;
    error.type = CAN_ERROR;
    error.error = 1;
    error.field = 19u << 16 | ERR_STUFF;
    error.aux = 0x2A0;
    error.timestamp = 18;
    cut.expected.push_back(error);
    int64_t end = b.send(cut, double(idle_gap(b)), 0.0);
    end = b.send(whole, double(end + recessive), 0.0);
    b.ensure(size_t(end + idle_gap(b)));
    bool stuffed = whole.bits[12] == 1 && whole.bits[13] == 0;
    std::string name = "frame after error flags, R = " + std::to_string(recessive);
    if (!stuffed) {
      ++checks;
      ++failures;
      std::printf("FAIL %s (the frame has no stuff bit before RTR)\n", name.c_str());
      continue;
    }
    compare(name, b, int64_t(b.wave.size() / 2));
  }
}

// the reset ends at tick 8, so an SOF at tick 8 + 10 x 160 is the first one taken
void idle_after_reset() {
  for (int offset : {-1, 0}) {
    Bench b;
    int64_t end = b.send(build_frame(classic(0x246, 1)), double(8 + 10 * b.nominal.period + offset), 0.0);
    end = b.send(build_frame(classic(0x135, 2)), double(end + idle_gap(b)), 0.0);
    b.ensure(size_t(end + idle_gap(b)));
    compare("SOF " + std::to_string(offset) + " ticks from the idle tick after reset", b, int64_t(b.wave.size() / 2));
  }
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  bool bad_expectation = argc > 1 && std::strcmp(argv[1], "--bad-expectation") == 0;

  if (bad_expectation) {
    // the frame is correct, the expected DLC is not
    Bench b;
    Built fr = build_frame(classic(0x123, 2));
    int64_t end = b.send(fr, double(idle_gap(b)) + 0.3, 0.0);
    b.ensure(size_t(end + idle_gap(b)));
    compare("bad expectation (must fail)", b, int64_t(b.wave.size() / 2), 0,
            [](std::vector<Packet>& e) { e[0].aux ^= 1; });
    std::printf("%d checks, %d failed\n", checks, failures);
    return failures ? 1 : 0;
  }

  crc_reference();

  // formats
  single("classic base data", classic(0x123, 4));
  single("classic base data 8 bytes", classic(0x7FF, 8));
  single("classic base DLC 12", classic(0x0A5, 12));
  single("classic base remote", classic(0x321, 3, false, true));
  single("classic extended data", classic(0x1ABCDE12, 6, true));
  single("classic extended remote", classic(0x00000001, 0, true, true));
  single("classic zero id, zero data", classic(0, 0));
  single("FD base no BRS 8 bytes", fd(0x456, 8, false));
  single("FD base BRS 8 bytes", fd(0x456, 8, true));
  single("FD extended BRS ESI 12 bytes", fd(0x12345678, 9, true, true, true));
  single("FD BRS 16 bytes (CRC-17)", fd(0x0F0, 10, true));
  single("FD BRS 20 bytes (CRC-21)", fd(0x0F1, 11, true));
  single("FD BRS 64 bytes (CRC-21)", fd(0x7A5, 15, true));
  single("FD no BRS 64 bytes (CRC-21)", fd(0x15A, 15, false, true));
  single("FD BRS 0 bytes", fd(0x555, 0, true));
  {
    FrameSpec f = fd(0x100, 1, true);
    f.data = {0x00};
    single("FD data ends in five equal bits", f);
  }
  {
    FrameSpec f = classic(0x7F0, 1);
    f.data = {0x00};
    single("classic stuffed CRC tail", f);
  }

  // resynchronization with the transmitter clock off by 0.5%
  single("classic, transmitter 0.5% slow", classic(0x2AA, 8), +0.005);
  single("classic, transmitter 0.5% fast", classic(0x2AA, 8), -0.005);
  single("FD BRS 64 bytes, 0.5% slow", fd(0x333, 15, true), +0.005, 0.7);
  single("FD BRS 64 bytes, 0.5% fast", fd(0x333, 15, true), -0.005, 0.2);
  single("FD extended BRS, 0.5% slow", fd(0x1F00FF00, 13, true, true), +0.005, 0.5);

  // errors
  {
    FrameSpec f = classic(0x000, 2);
    f.data = {0x00, 0x00};
    f.fault = STUFF;
    f.fault_arg = 2;
    single("stuff error, classic", f);
  }
  {
    FrameSpec f = fd(0x000, 8, true);
    f.data = std::vector<uint8_t>(8, 0xFF);
    f.fault = STUFF;
    f.fault_arg = 3;
    single("stuff error, FD data phase", f);
  }
  {
    FrameSpec f = classic(0x00F, 0);
    f.fault = STUFF;
    f.fault_arg = 0;
    single("stuff error in identifier", f);
  }
  for (int k : {0, 2, 5}) {
    FrameSpec f = fd(0x321, 10, true);
    f.fault = FIXED_STUFF;
    f.fault_arg = k;
    single("fixed stuff bit error " + std::to_string(k), f);
  }
  {
    FrameSpec f = classic(0x124, 3);
    f.fault = CRC;
    f.fault_arg = 4;
    single("CRC error, classic", f);
  }
  {
    FrameSpec f = fd(0x124, 10, true);
    f.fault = CRC;
    f.fault_arg = 9;
    single("CRC error, CRC-17", f);
  }
  {
    FrameSpec f = fd(0x124, 14, true, true);
    f.fault = CRC;
    f.fault_arg = 20;
    single("CRC error, CRC-21", f);
  }
  for (int k : {0, 3}) {
    FrameSpec f = fd(0x2F0, 12, true);
    f.fault = STUFF_COUNT;
    f.fault_arg = k;
    single("stuff count error, bit " + std::to_string(k), f);
  }
  {
    FrameSpec f = classic(0x111, 1);
    f.ack = false;
    single("missing ACK, classic", f);
  }
  {
    FrameSpec f = fd(0x111, 9, true);
    f.ack = false;
    single("missing ACK, FD", f);
  }
  {
    FrameSpec f = fd(0x222, 5, true);
    f.fault = FORM_CRC_DELIM;
    single("form error, CRC delimiter", f);
  }
  {
    FrameSpec f = classic(0x222, 5);
    f.fault = FORM_ACK_DELIM;
    single("form error, ACK delimiter", f);
  }
  {
    FrameSpec f = fd(0x223, 5, true);
    f.fault = CRC;
    f.fault_arg = 3;
    Built fr = build_frame(f);
    fr.bits[size_t(fr.ack_delim_index)] = 0;
    fr.expected.back().field = uint32_t(fr.ack_delim_index + 1) << 16 | ERR_FORM;
    Bench b;
    int64_t end = b.send(fr, double(idle_gap(b)) + 0.5, 0.0);
    b.ensure(size_t(end + idle_gap(b)));
    compare("form error over CRC error at ACK delimiter", b, int64_t(b.wave.size() / 2));
  }
  {
    FrameSpec f = classic(0x222, 5);
    f.fault = FORM_EOF;
    f.fault_arg = 6;
    single("form error, last EOF bit", f);
  }

  // back-to-back frames with 3-bit intermission, then a frame after an error
  {
    Bench b;
    int64_t at = idle_gap(b);
    at = b.send(build_frame(classic(0x101, 8)), double(at) + 0.1, 0.003);
    at = b.send(build_frame(fd(0x102, 15, true)), double(at + 3 * b.nominal.period), -0.004);
    at = b.send(build_frame(classic(0x10345678, 2, true)), double(at + 3 * b.nominal.period), 0.0);
    FrameSpec bad = fd(0x104, 3, true);
    bad.fault = CRC;
    at = b.send(build_frame(bad), double(at + 3 * b.nominal.period), 0.0);
    at = b.send(build_frame(classic(0x105, 1)), double(at + idle_gap(b)) + 0.6, 0.0);
    b.ensure(size_t(at + idle_gap(b)));
    compare("back-to-back frames", b, int64_t(b.wave.size() / 2));
  }

  // reset in the middle of a frame, then a clean frame after bus integration
  {
    Bench b;
    int64_t at = idle_gap(b);
    int64_t begin = at;
    at = b.send(build_frame(fd(0x3C3, 15, true)), double(at) + 0.4, 0.0);
    int64_t middle = (begin + at) / 2;
    middle &= ~int64_t(1);
    b.resets.push_back({middle, middle + 6});
    at = b.send(build_frame(classic(0x3C4, 4)), double(at + idle_gap(b)) + 0.2, 0.0);
    b.ensure(size_t(at + idle_gap(b)));
    compare("reset in mid-frame", b, int64_t(b.wave.size() / 2));
  }

  edge_after_switch();
  recessive_sof();
  retransmission();
  idle_after_reset();

  // unusable bit timing: nothing at all for a zero nominal period, no rate switch for bad data timing
  {
    Bench b;
    int64_t at = b.send(build_frame(classic(0x1E1, 2)), 2000.5, 0.0);
    at = b.send(build_frame(classic(0x1E1, 2)), double(at + 3 * b.nominal.period), 0.0);
    b.ensure(size_t(at + 2000));
    b.nominal = {0, 0, 0};
    compare("zero nominal period", b, int64_t(b.wave.size() / 2));
  }
  {
    Bench b;
    b.data = {20, 20, 4};
    b.tx_data = b.nominal;
    int64_t at = b.send(build_frame(fd(0x1E2, 3, true)), double(idle_gap(b)) + 0.5, 0.0);
    b.ensure(size_t(at + idle_gap(b)));
    compare("data sample point past the period", b, int64_t(b.wave.size() / 2));
  }

  int rounds = argc > 1 && std::strcmp(argv[1], "--long") == 0 ? 400 : 24;
  random_frames(rounds, 7);
  glitched_frames(rounds, 5);

  if (std::getenv("SALTATION_MODEL"))
    std::printf("reference model runs: %d, benches with a mid-run reset left out: %d\n", model_runs, model_skipped);
  std::printf("timing branches taken:\n");
  for (const Coverage& c : coverage) std::printf("     %-34s %llu\n", c.name, (unsigned long long)c.hits);
  std::printf("%d checks, %d failed\n", checks, failures);
  return failures ? 1 : 0;
}
