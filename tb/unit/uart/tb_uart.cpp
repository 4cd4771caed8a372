#include <verilated.h>
#include "Vuart_decoder.h"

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

enum PacketType { UART_DATA = 0, UART_PARITY_ERR = 1, UART_FRAME_ERR = 2, UART_BREAK = 3 };

struct Format {
  uint32_t period = 0x800;  // 1/256 tick
  int data_bits = 8;
  int parity = 0;  // 0 none, 1 even, 2 odd
  bool two_stop = false;
  bool inverted = false;
  uint32_t options() const {
    return uint32_t(data_bits) | uint32_t(parity) << 4 | (two_stop ? 1u << 6 : 0) | (inverted ? 1u << 7 : 0);
  }
};

struct Packet {
  int type = 0;
  int error = 0;
  uint32_t field = 0;
  uint32_t aux = 0;
  uint64_t timestamp = 0;
  uint64_t cycle = 0;
};

// line level on the wire before inversion, 1 = idle
struct Bench {
  Format format;
  std::vector<uint8_t> line;
  std::vector<std::pair<int64_t, int64_t>> resets{{0, 8}};

  void ensure(size_t ticks) { if (line.size() < ticks) line.resize(ticks, 1); }

  void level(double from, double to, int value) {
    ensure(size_t(std::ceil(to)) + 4);
    for (int64_t n = int64_t(std::ceil(from)); double(n) < to; ++n) line[size_t(n)] = uint8_t(value);
  }

  // one character; bit_ticks is the transmitter's bit length in ticks
  double send(double start, uint32_t value, double bit_ticks, int data_bits, int parity, int stops,
              bool bad_parity = false, bool bad_stop = false) {
    std::vector<int> bits{0};
    int ones = 0;
    for (int i = 0; i < data_bits; ++i) {
      bits.push_back(int((value >> i) & 1));
      ones += bits.back();
    }
    if (parity) {
      int p = parity == 1 ? (ones & 1) : !(ones & 1);
      bits.push_back(bad_parity ? !p : p);
    }
    for (int i = 0; i < stops; ++i) bits.push_back(bad_stop && i == stops - 1 ? 0 : 1);
    double t = start;
    for (int b : bits) {
      level(t, t + bit_ticks, b);
      t += bit_ticks;
    }
    return t;
  }
};

// reference, one tick at a time, from the sampling rule
std::vector<Packet> run_model(const Bench& b, int64_t ticks) {
  std::vector<Packet> out;
  const Format& f = b.format;
  int data_bits = std::clamp(f.data_bits, 5, 9);
  bool parity_on = f.parity == 1 || f.parity == 2;
  int last = data_bits + (parity_on ? 1 : 0) + (f.two_stop ? 2 : 1);
  bool busy = false;
  int prev = 0;
  int64_t start = 0;
  int k = 0;
  uint32_t data = 0;
  int ones = 0, parity_bit = 0;
  bool stop_low = false, any_high = false;

  for (int64_t t = 0; t < ticks; ++t) {
    bool in_reset = false;
    for (size_t i = 0; i < b.resets.size(); ++i)
      if (t >= b.resets[i].first && t < b.resets[i].second) in_reset = true;
    if (in_reset) {
      busy = false;
      prev = t == 0 ? 0 : (t < int64_t(b.line.size()) ? b.line[size_t(t)] : 1) ^ (f.inverted ? 1 : 0);
      continue;
    }
    int idle = f.inverted ? 0 : 1;
    int s = (t < int64_t(b.line.size()) ? b.line[size_t(t)] : idle) ^ (f.inverted ? 1 : 0);
    if (!busy) {
      if (prev == 1 && s == 0) {
        busy = true;
        start = t;
        k = 0;
        data = 0;
        ones = 0;
        stop_low = false;
        any_high = false;
      }
    } else {
      int64_t offset = int64_t((uint64_t(256 * k + 128) * f.period) >> 16);
      if (t == start + offset) {
        any_high |= s == 1;
        if (k == 0) {
          if (s == 1) busy = false;
        } else if (k >= 1 && k <= data_bits) {
          data |= uint32_t(s) << (k - 1);
          ones += s;
        } else if (parity_on && k == data_bits + 1) {
          parity_bit = s;
        } else if (s == 0) {
          stop_low = true;
        }
        if (busy && k == last) {
          Packet p;
          bool parity_bad = parity_on && (((ones + parity_bit) & 1) != (f.parity == 2 ? 1 : 0));
          if (!any_high) p.type = UART_BREAK;
          else if (stop_low) p.type = UART_FRAME_ERR;
          else if (parity_bad) p.type = UART_PARITY_ERR;
          else p.type = UART_DATA;
          p.error = p.type != UART_DATA;
          p.field = data;
          p.aux = uint32_t(t - start);
          p.timestamp = uint64_t(t);
          out.push_back(p);
          busy = false;
        }
        ++k;
      }
    }
    prev = s;
  }
  return out;
}

std::vector<Packet> simulate(const Bench& b, int64_t cycles) {
  std::vector<Packet> out;
  Vuart_decoder dut;
  dut.timing0 = b.format.period;
  dut.timing1 = 0;
  dut.options = b.format.options();
  // copy of the serial lane's shared counter
  uint32_t shared = 0;
  dut.shared_next = 1;
  for (int64_t c = 0; c < cycles; ++c) {
    bool in_reset = false;
    for (auto& r : b.resets)
      if (2 * c >= r.first && 2 * c < r.second) in_reset = true;
    dut.reset = in_reset;
    dut.timestamp = uint64_t(2 * c);
    size_t even = size_t(2 * c), odd = size_t(2 * c + 1);
    uint8_t idle = b.format.inverted ? 0 : 1;
    dut.role_even = even < b.line.size() ? b.line[even] : idle;
    dut.role_odd = odd < b.line.size() ? b.line[odd] : idle;
    dut.clk = 0;
    dut.eval();
    uint32_t shared_after = dut.shared_clear ? dut.shared_load : dut.shared_step ? (shared + 1) & 0x7FFFF : shared;
    dut.clk = 1;
    dut.eval();
    shared = shared_after;
    dut.shared_next = (shared + 1) & 0x7FFFF;
    dut.eval();
    if (dut.packet_valid) {
      Packet p;
      p.type = dut.packet_type;
      p.error = dut.packet_error;
      p.field = dut.packet_field;
      p.aux = dut.packet_aux;
      p.timestamp = dut.packet_timestamp;
      p.cycle = uint64_t(c + 1);
      out.push_back(p);
    }
  }
  return out;
}

int checks = 0;
int failures = 0;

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

// intended: what the transmitter meant, checked against the model as well
bool compare(const std::string& name, const Bench& b, const std::vector<Packet>* intended = nullptr,
             std::function<void(std::vector<Packet>&)> tamper = nullptr) {
  int64_t cycles = int64_t(b.line.size() / 2) + 64;
  std::vector<Packet> expected = run_model(b, 2 * cycles);
  std::vector<Packet> got = simulate(b, cycles);
  if (tamper) tamper(expected);
  std::vector<std::string> errors;
  if (intended) {
    if (intended->size() != expected.size())
      errors.push_back("model decoded " + std::to_string(expected.size()) + " characters, " +
                       std::to_string(intended->size()) + " were sent");
    for (size_t i = 0; i < std::min(intended->size(), expected.size()); ++i)
      if ((*intended)[i].type != expected[i].type || (*intended)[i].field != expected[i].field)
        errors.push_back("model character " + std::to_string(i) + " differs from the one sent");
  }
  if (expected.size() != got.size())
    errors.push_back("packets: expected " + std::to_string(expected.size()) + ", design " + std::to_string(got.size()));
  for (size_t i = 0; i < std::min(expected.size(), got.size()); ++i) {
    const Packet& e = expected[i];
    const Packet& d = got[i];
    char text[240];
    if (e.type != d.type || e.error != d.error || e.field != d.field || e.aux != d.aux || e.timestamp != d.timestamp) {
      std::snprintf(text, sizeof text,
                    "packet %zu: expected type %d error %d field %03x aux %u tick %llu, design type %d error %d "
                    "field %03x aux %u tick %llu",
                    i, e.type, e.error, e.field, e.aux, (unsigned long long)e.timestamp, d.type, d.error, d.field,
                    d.aux, (unsigned long long)d.timestamp);
      errors.push_back(text);
    }
    if (d.cycle - d.timestamp / 2 > 12) {
      std::snprintf(text, sizeof text, "packet %zu: emitted %llu cycles after its sample", i,
                    (unsigned long long)(d.cycle - d.timestamp / 2));
      errors.push_back(text);
    }
  }
  std::vector<uint8_t> wave = b.line;
  wave.resize(size_t(2 * cycles), b.format.inverted ? 0 : 1);
  model_compare(name, wave, 2, b.format.period, 0, b.format.options(), b.resets.size() > 1, got, errors);
  ++checks;
  if (errors.empty()) {
    std::printf("PASS %-40s %zu packets\n", name.c_str(), got.size());
    return true;
  }
  ++failures;
  std::printf("FAIL %s\n", name.c_str());
  for (size_t i = 0; i < errors.size() && i < 8; ++i) std::printf("     %s\n", errors[i].c_str());
  return false;
}

Packet character(int type, uint32_t value) {
  Packet p;
  p.type = type;
  p.field = value;
  return p;
}

// a run of characters in one format, optionally with a transmitter clock error
void run_of(const std::string& name, Format f, const std::vector<uint32_t>& values, double clock_error,
            double gap_bits = 0.0, double phase = 0.25) {
  Bench b;
  b.format = f;
  double bit = f.period / 256.0 * (1.0 + clock_error);
  double t = 40.0 + phase + 2 * bit;
  std::vector<Packet> intended;
  int stops = f.two_stop ? 2 : 1;
  for (uint32_t v : values) {
    t = b.send(t, v, bit, f.data_bits, f.parity, stops) + gap_bits * bit;
    intended.push_back(character(UART_DATA, v & ((1u << f.data_bits) - 1)));
  }
  b.ensure(size_t(t + 4 * bit));
  if (f.inverted)
    for (auto& x : b.line) x ^= 1;
  compare(name, b, &intended);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);

  if (argc > 1 && std::strcmp(argv[1], "--bad-expectation") == 0) {
    Bench b;
    b.send(40.3, 0x5A, 8.0, 8, 0, 1);
    b.ensure(200);
    compare("bad expectation (must fail)", b, nullptr, [](std::vector<Packet>& e) { e[0].aux += 1; });
    std::printf("%d checks, %d failed\n", checks, failures);
    return failures ? 1 : 0;
  }

  Format f8n1;
  run_of("8N1 20 Mb/s", f8n1, {0x55, 0x00, 0xFF, 0x81, 0x7E, 0xA5}, 0.0, 0.0);
  run_of("8N1 20 Mb/s, idle between", f8n1, {0x31, 0x32, 0x33}, 0.0, 3.5, 0.8);

  Format baud;
  baud.period = 355556;  // 160 MS/s / 115200 baud, in 1/256 tick
  run_of("8N1 115200 baud", baud, {0x48, 0x69, 0x0D, 0x0A}, 0.0, 1.0);

  Format f7e1;
  f7e1.data_bits = 7;
  f7e1.parity = 1;
  f7e1.period = 0x1000;
  run_of("7E1", f7e1, {0x41, 0x7F, 0x00, 0x3C}, 0.0);

  Format f9;
  f9.data_bits = 9;
  f9.period = 0xC00;
  run_of("9 data bits", f9, {0x1FF, 0x100, 0x0AA, 0x155}, 0.0);

  Format f8o2;
  f8o2.parity = 2;
  f8o2.two_stop = true;
  f8o2.period = 0x1234;
  run_of("8O2", f8o2, {0x00, 0x01, 0xFE}, 0.0);

  Format f5;
  f5.data_bits = 5;
  f5.two_stop = true;
  run_of("5N2", f5, {0x1F, 0x0A, 0x15}, 0.0);

  Format inverted;
  inverted.inverted = true;
  run_of("inverted line", inverted, {0x12, 0xF0, 0x0F}, 0.0, 1.0);

  run_of("back-to-back, transmitter 0.5% slow", f8n1, {0x00, 0xFF, 0x55, 0xAA, 0x01, 0x80, 0x7F, 0xFE}, +0.005);
  run_of("back-to-back, transmitter 0.5% fast", f8n1, {0x00, 0xFF, 0x55, 0xAA, 0x01, 0x80, 0x7F, 0xFE}, -0.005);
  run_of("back-to-back 115200, 0.5% fast", baud, {0x00, 0xFF, 0x3A}, -0.005);

  // errors
  {
    Bench b;
    b.format = f7e1;
    double bit = f7e1.period / 256.0;
    double t = b.send(50.5, 0x41, bit, 7, 1, 1, true);
    t = b.send(t + bit, 0x42, bit, 7, 1, 1);
    b.ensure(size_t(t + 40));
    std::vector<Packet> intended{character(UART_PARITY_ERR, 0x41), character(UART_DATA, 0x42)};
    compare("parity error", b, &intended);
  }
  {
    Bench b;
    b.format = f8n1;
    double t = b.send(50.0, 0x3C, 8.0, 8, 0, 1, false, true);
    t = b.send(t + 16.0, 0x3D, 8.0, 8, 0, 1);
    b.ensure(size_t(t + 40));
    std::vector<Packet> intended{character(UART_FRAME_ERR, 0x3C), character(UART_DATA, 0x3D)};
    compare("framing error", b, &intended);
  }
  {
    Bench b;
    b.format = f7e1;
    double bit = f7e1.period / 256.0;
    double t = b.send(50.0, 0x05, bit, 7, 1, 1, true, true);
    b.ensure(size_t(t + 40));
    std::vector<Packet> intended{character(UART_FRAME_ERR, 0x05)};
    compare("framing error over parity error", b, &intended);
  }
  {
    Bench b;
    b.format = f8o2;
    double bit = f8o2.period / 256.0;
    double t = b.send(50.0, 0x66, bit, 8, 2, 2, false, true);
    b.ensure(size_t(t + 40));
    std::vector<Packet> intended{character(UART_FRAME_ERR, 0x66)};
    compare("second stop bit low", b, &intended);
  }
  {
    Bench b;
    b.format = f8n1;
    b.level(60.0, 60.0 + 8.0 * 15, 0);
    double t = b.send(60.0 + 8.0 * 17, 0x77, 8.0, 8, 0, 1);
    b.ensure(size_t(t + 40));
    std::vector<Packet> intended{character(UART_BREAK, 0x00), character(UART_DATA, 0x77)};
    compare("break, then a character", b, &intended);
  }
  {
    Bench b;
    b.format = f8n1;
    b.level(60.0, 62.0, 0);
    double t = b.send(90.0, 0x21, 8.0, 8, 0, 1);
    b.ensure(size_t(t + 40));
    std::vector<Packet> intended{character(UART_DATA, 0x21)};
    compare("false start", b, &intended);
  }
  {
    Bench b;
    b.format = f8n1;
    double t = b.send(40.0, 0x0F, 8.0, 8, 0, 1);
    b.resets.push_back({88, 92});
    t = b.send(t + 24.0, 0x5E, 8.0, 8, 0, 1);
    b.ensure(size_t(t + 40));
    std::vector<Packet> intended{character(UART_DATA, 0x5E)};
    compare("reset mid-character", b, &intended);
  }

  // random formats, rates and clock errors
  std::mt19937_64 r(11);
  for (int n = 0; n < 40; ++n) {
    Format f;
    f.period = uint32_t(0x400 + r() % (n < 30 ? 0x4000 : 0x40000));
    f.data_bits = 5 + int(r() % 5);
    f.parity = int(r() % 3);
    f.two_stop = r() % 2;
    f.inverted = r() % 2;
    Bench b;
    b.format = f;
    double error = (double(r() % 2001) / 1000.0 - 1.0) * 0.01;
    double bit = f.period / 256.0 * (1.0 + error);
    double t = 30.0 + double(r() % 100) / 10.0;
    for (int c = 0; c < 6; ++c) {
      int kind = int(r() % 10);
      if (kind == 0) {
        b.level(t, t + bit * 0.3, 0);
        t += bit * 1.5;
      }
      t = b.send(t, uint32_t(r()), bit, f.data_bits, f.parity, f.two_stop ? 2 : 1, kind == 1, kind == 2);
      t += (r() % 2) ? 0.0 : bit * double(r() % 30) / 10.0;
    }
    b.ensure(size_t(t + 4 * bit));
    if (f.inverted)
      for (auto& x : b.line) x ^= 1;
    char name[96];
    std::snprintf(name, sizeof name, "random %d (period %x, %d%c%d%s, %+.2f%%)", n, f.period, f.data_bits,
                  "NEO"[f.parity], f.two_stop ? 2 : 1, f.inverted ? " inv" : "", error * 100);
    compare(name, b);
  }

  if (std::getenv("SALTATION_MODEL"))
    std::printf("reference model runs: %d, benches with a mid-run reset left out: %d\n", model_runs, model_skipped);
  std::printf("%d checks, %d failed\n", checks, failures);
  return failures ? 1 : 0;
}
