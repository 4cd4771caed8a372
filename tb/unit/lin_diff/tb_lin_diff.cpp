#include <verilated.h>
#include "Vlin_diff_top.h"

#include "decoders.hpp"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <random>
#include <string>
#include <vector>

namespace {

enum Type {
  LIN_HEADER, LIN_FRAME, LIN_TAIL, LIN_NO_RESPONSE, LIN_BREAK, LIN_WAKE_UP, LIN_STRAY, LIN_SYNC_ERR,
  LIN_PARITY_ERR, LIN_CHECKSUM_ERR, LIN_CUT_SHORT, LIN_UNFINISHED, LIN_FRAMING_ERR
};

const char* const TYPE_NAMES[16] = {"header", "frame", "tail", "no_response", "break", "wake_up", "stray",
                                    "sync_err", "parity_err", "checksum_err", "cut_short", "unfinished",
                                    "framing_err", "13", "14", "15"};

constexpr double TICKS_PER_SECOND = 160e6;
constexpr uint32_t AUTO_BAUD = 1u << 0;
constexpr uint32_t INVERTED = 1u << 7;
constexpr int RESET_CYCLES = 80;
constexpr uint64_t FIRST_TICK = 1000;
// serial lane write bound after its register (Decoder latency)
constexpr uint64_t WRITE_BOUND = 13;

struct Packet {
  unsigned type = 0;
  bool error = false;
  uint32_t field = 0;
  uint32_t aux = 0;
  uint64_t timestamp = 0;
  uint64_t cycle = 0;
};

bool same(const Packet& a, const Packet& b) {
  return a.type == b.type && a.error == b.error && a.field == b.field && a.aux == b.aux &&
         a.timestamp == b.timestamp;
}

std::string text(const Packet& p) {
  char buffer[160];
  std::snprintf(buffer, sizeof buffer, "%-12s err %d field %08x aux %08x tick %llu", TYPE_NAMES[p.type & 15],
                int(p.error), p.field, p.aux, (unsigned long long)p.timestamp);
  return buffer;
}

// bus level, 1 recessive, from each edge's tick on
struct Edge {
  uint64_t tick;
  int level;
};

struct TableWrite {
  uint64_t tick;
  unsigned id;
  unsigned entry;
};

struct Note {
  uint64_t tick;
  std::string text;
};

struct Session {
  std::string name;
  uint32_t timing0 = 0;
  uint32_t timing1 = 0;
  uint32_t options = 0;
  uint8_t table[64] = {};
  std::vector<Edge> edges{{0, 1}};
  std::vector<TableWrite> writes;
  std::vector<Note> notes;
  double now = double(FIRST_TICK);
  uint64_t end = 0;
  int frames = 0;
  double last_break = 0;

  void hold(double ticks, int level) {
    uint64_t from = uint64_t(std::ceil(now));
    now += ticks;
    uint64_t to = uint64_t(std::ceil(now));
    if (to <= from) return;
    if (edges.back().tick == from) {
      edges.back().level = level;
      if (edges.size() >= 2 && edges[edges.size() - 2].level == level) edges.pop_back();
    } else if (edges.back().level != level) {
      edges.push_back({from, level});
    }
  }

  void character(uint32_t value, double bit, int stop = 1) {
    hold(bit, 0);
    for (int i = 0; i < 8; ++i) hold(bit, int((value >> i) & 1));
    hold(bit, stop);
  }

  void until(uint64_t tick, int level) { hold(double(tick) - now, level); }

  void note(const std::string& t) { notes.push_back({uint64_t(now), t}); }

  // idle past every period-count limit of the last break
  void finish(double bit) {
    hold(std::max(40 * bit, last_break + 180 * 1.25 * bit - now), 1);
    end = uint64_t(std::ceil(now)) + 64;
  }

  bool inverted() const { return options & INVERTED; }
};

// line level of the pin, with the inversion applied, walked forward in tick order
struct Walker {
  const Session& session;
  size_t index = 0;
  explicit Walker(const Session& s) : session(s) {}
  int at(uint64_t tick) {
    while (index + 1 < session.edges.size() && session.edges[index + 1].tick <= tick) ++index;
    while (index > 0 && session.edges[index].tick > tick) --index;
    return session.edges[index].level ^ int(session.inverted());
  }
};

// reference model, stepped at the edges and the ticks it asks for
std::vector<Packet> run_model(const Session& s) {
  saltation::LinTable table{};
  std::copy(std::begin(s.table), std::end(s.table), table.begin());
  auto decoder = saltation::make_lin_decoder(s.timing0, s.timing1, s.options, table);
  Walker walker(s);
  saltation::PacketList out;
  int idle = 1 ^ int(s.inverted());
  decoder->restart(0, uint32_t(idle));
  decoder->step(0, uint32_t(idle), uint32_t(idle), out);
  size_t edge = 1;
  size_t write = 0;
  uint64_t last = 0;
  for (;;) {
    uint64_t next = decoder->wake();
    if (edge < s.edges.size()) next = std::min(next, s.edges[edge].tick);
    if (write < s.writes.size()) next = std::min(next, s.writes[write].tick);
    if (next >= s.end) break;
    if (next <= last) {
      std::fprintf(stderr, "model asked for tick %llu after tick %llu\n", (unsigned long long)next,
                   (unsigned long long)last);
      std::exit(2);
    }
    while (write < s.writes.size() && s.writes[write].tick <= next) {
      table[s.writes[write].id] = uint8_t(s.writes[write].entry);
      ++write;
    }
    bool changed = edge < s.edges.size() && s.edges[edge].tick == next;
    if (changed) ++edge;
    if (changed || decoder->wake() == next) {
      int current = walker.at(next);
      int previous = walker.at(next - 1);
      decoder->step(next, uint32_t(current), uint32_t(previous), out);
    }
    last = next;
  }
  std::vector<Packet> packets;
  for (const auto& p : out) packets.push_back({p.type, p.error, p.field, p.aux, p.timestamp, 0});
  return packets;
}

uint64_t sample_tick(uint64_t start, uint64_t k, uint64_t period) { return start + ((256 * k + 128) * period >> 16); }

Vlin_diff_top* top = nullptr;
// a wrong reference, to see the comparison fail
bool tamper = false;
uint64_t cycles_run = 0;
uint64_t worst_write = 0;

std::vector<Packet> run_design(const Session& s, std::vector<std::string>& errors) {
  Walker walker(s);
  std::vector<Packet> packets;
  top->timing0 = s.timing0;
  top->timing1 = s.timing1;
  top->options = s.options;
  size_t write = 0;
  uint64_t cycles = (s.end + 1) / 2;
  for (uint64_t c = 0; c < cycles; ++c) {
    top->reset = c < RESET_CYCLES;
    top->timestamp = 2 * c;
    top->line_even = walker.at(2 * c);
    top->line_odd = walker.at(2 * c + 1);
    top->table_write = 0;
    if (c >= 4 && c < 68) {
      top->table_write = 1;
      top->table_id = uint8_t(c - 4);
      top->table_entry = s.table[c - 4];
    } else if (write < s.writes.size() && s.writes[write].tick / 2 <= c) {
      top->table_write = 1;
      top->table_id = uint8_t(s.writes[write].id);
      top->table_entry = uint8_t(s.writes[write].entry);
      ++write;
    }
    top->clk = 0;
    top->eval();
    if (top->write && c >= RESET_CYCLES) {
      Packet p{top->write_type, bool(top->write_error), top->write_field, top->write_aux, top->write_timestamp, c};
      packets.push_back(p);
      uint64_t age = c - p.timestamp / 2;
      worst_write = std::max(worst_write, age);
      if (p.timestamp / 2 > c || age > WRITE_BOUND) {
        char buffer[200];
        std::snprintf(buffer, sizeof buffer, "write in cycle %llu of a packet dated %llu breaks the bound of %llu",
                      (unsigned long long)c, (unsigned long long)p.timestamp, (unsigned long long)WRITE_BOUND);
        errors.push_back(buffer);
      }
    }
    top->clk = 1;
    top->eval();
  }
  cycles_run += cycles;
  return packets;
}

// outcome of one session
struct Outcome {
  bool ok = true;
  size_t packets = 0;
  std::vector<std::string> lines;
};

Outcome compare(const Session& s, bool verbose) {
  Outcome o;
  std::vector<std::string> errors;
  std::vector<Packet> model = run_model(s);
  if (tamper && !model.empty()) ++model.back().timestamp;
  std::vector<Packet> design = run_design(s, errors);
  o.packets = model.size();
  size_t first = std::min(model.size(), design.size());
  for (size_t i = 0; i < std::min(model.size(), design.size()); ++i)
    if (!same(model[i], design[i])) {
      first = i;
      break;
    }
  if (first < std::max(model.size(), design.size())) {
    o.ok = false;
    o.lines.push_back("first difference at packet " + std::to_string(first) + " (model " +
                      std::to_string(model.size()) + " packets, design " + std::to_string(design.size()) + ")");
    size_t from = first >= 3 ? first - 3 : 0;
    for (size_t i = from; i < first + 4 && i < std::max(model.size(), design.size()); ++i) {
      std::string m = i < model.size() ? text(model[i]) : "-";
      std::string d = i < design.size() ? text(design[i]) : "-";
      o.lines.push_back((i == first ? "  > " : "    ") + std::to_string(i) + " model  " + m);
      o.lines.push_back((i == first ? "  > " : "    ") + std::to_string(i) + " design " + d);
    }
    uint64_t near = first < model.size() ? model[first].timestamp : design[first].timestamp;
    if (first < design.size()) near = std::min(near, design[first].timestamp);
    const Note* last = nullptr;
    for (const auto& n : s.notes)
      if (n.tick <= near) last = &n;
    if (last) o.lines.push_back("    stimulus from tick " + std::to_string(last->tick) + ": " + last->text);
  }
  for (const auto& e : errors) {
    o.ok = false;
    o.lines.push_back(e);
  }
  if (verbose) {
    for (size_t i = 0; i < model.size(); ++i) std::printf("    model  %zu %s\n", i, text(model[i]).c_str());
    for (size_t i = 0; i < design.size(); ++i) std::printf("    design %zu %s\n", i, text(design[i]).c_str());
  }
  return o;
}

// LIN arithmetic
uint32_t protect(uint32_t id) {
  auto bit = [&](int i) { return (id >> i) & 1; };
  uint32_t p0 = bit(0) ^ bit(1) ^ bit(2) ^ bit(4);
  uint32_t p1 = 1 ^ bit(1) ^ bit(3) ^ bit(4) ^ bit(5);
  return id | p0 << 6 | p1 << 7;
}

uint32_t checksum(uint32_t pid, const std::vector<uint32_t>& data, bool enhanced) {
  uint32_t sum = enhanced ? pid : 0;
  for (uint32_t d : data) {
    sum += d;
    if (sum > 0xFF) sum -= 0xFF;
  }
  return ~sum & 0xFF;
}

uint32_t period_of(double rate) { return uint32_t(std::lround(256.0 * TICKS_PER_SECOND / rate)); }

double bit_ticks(double rate) { return TICKS_PER_SECOND / rate; }

Session configured(const std::string& name, double rate, uint32_t options = 0, uint32_t threshold = 0) {
  Session s;
  s.name = name;
  s.timing0 = period_of(rate);
  s.timing1 = threshold;
  s.options = options;
  return s;
}

// a whole frame as a master and slave send it
struct Frame {
  double master = 0;
  double slave = 0;
  double break_bits = 13;
  double delimiter = 1;
  uint32_t sync = 0x55;
  uint32_t id = 0;
  bool bad_parity = false;
  int response = -1;  // bytes sent after the identifier, -1 for all that the table gives
  bool bad_checksum = false;
  int low_stop = -1;  // byte after the identifier with a dominant stop bit
  double header_space = 0;
  double response_space = 0;
  double byte_space = 0;
  std::vector<uint32_t> data;
  double break_spike = -1;      // bits into the break of a short recessive spike
  double delimiter_glitch = -1;  // bits into the delimiter of a short dominant glitch
  int rewrite = -1;              // entry written for the frame's own ID during its response
};

void send_frame(Session& s, const Frame& f) {
  char buffer[200];
  unsigned entry = s.table[f.id];
  unsigned length = std::min(entry & 15u, 8u);
  bool enhanced = (entry & 16) && f.id != 60 && f.id != 61;
  uint32_t pid = protect(f.id) ^ (f.bad_parity ? 0x40 : 0);
  std::vector<uint32_t> data;
  for (unsigned i = 0; i < length; ++i)
    data.push_back(i < f.data.size() ? f.data[i] & 0xFF : (0x11 * i + f.id) & 0xFF);
  std::vector<uint32_t> response = data;
  response.push_back(checksum(pid, data, enhanced) ^ (f.bad_checksum ? 0x5A : 0));
  int sent = f.response < 0 ? int(response.size()) : std::min<int>(f.response, int(response.size()));
  std::snprintf(buffer, sizeof buffer,
                "frame id %02x pid %02x sync %02x break %.2f bits, bit %.1f/%.1f ticks, %d of %zu bytes%s%s",
                f.id, pid, f.sync, f.break_bits, f.master, f.slave, sent, response.size(),
                f.bad_checksum ? ", bad checksum" : "", f.low_stop >= 0 ? ", dominant stop" : "");
  s.note(buffer);
  s.last_break = s.now;
  if (f.break_spike >= 0) {
    s.hold(f.break_spike * f.master, 0);
    s.hold(3, 1);
    s.hold((f.break_bits - f.break_spike) * f.master - 3, 0);
  } else {
    s.hold(f.break_bits * f.master, 0);
  }
  if (f.delimiter_glitch >= 0) {
    s.hold(f.delimiter_glitch * f.master, 1);
    s.hold(4, 0);
    s.hold((f.delimiter - f.delimiter_glitch) * f.master - 4, 1);
  } else {
    s.hold(f.delimiter * f.master, 1);
  }
  s.character(f.sync, f.master);
  s.hold(f.header_space * f.master, 1);
  s.character(pid, f.master, f.low_stop == 0 ? 0 : 1);
  s.hold(f.response_space * f.slave, 1);
  if (f.rewrite >= 0) {
    s.writes.push_back({uint64_t(s.now + 4.5 * f.slave), f.id, uint32_t(f.rewrite)});
    s.note("entry of ID " + std::to_string(f.id) + " rewritten during its response");
  }
  for (int i = 0; i < sent; ++i) {
    s.character(response[size_t(i)], f.slave, f.low_stop == i + 1 ? 0 : 1);
    s.hold(f.byte_space * f.slave, 1);
  }
  ++s.frames;
}

// random LIN-shaped traffic
struct Traffic {
  std::mt19937_64 rng;
  double lowest_rate;
  Traffic(uint64_t seed, double lowest) : rng(seed), lowest_rate(lowest) {}

  double uniform(double a, double b) { return std::uniform_real_distribution<double>(a, b)(rng); }
  int integer(int a, int b) { return std::uniform_int_distribution<int>(a, b)(rng); }
  bool chance(double p) { return uniform(0, 1) < p; }

  Session session(int index, int frames) {
    double rate = std::exp(uniform(std::log(lowest_rate), std::log(20000.0)));
    uint32_t options = 0;
    if (chance(0.5)) options |= AUTO_BAUD;
    options |= uint32_t(integer(0, 3)) << 1;
    if (chance(0.15)) options |= INVERTED;
    uint32_t threshold = chance(0.5) ? 0 : uint32_t(integer(9, 15));
    Session s = configured("random session " + std::to_string(index), rate, options, threshold);
    for (auto& e : s.table) e = uint8_t(integer(0, 8) | (chance(0.5) ? 16 : 0));
    for (int n = integer(0, 3); n > 0; --n) s.table[integer(0, 63)] = uint8_t(integer(9, 31));
    double nominal = bit_ticks(rate);
    double master = nominal * (1 + ((options & AUTO_BAUD) ? uniform(-0.14, 0.14) : uniform(-0.015, 0.015)));
    char buffer[200];
    std::snprintf(buffer, sizeof buffer, "%.0f b/s, options %02x, threshold %u, master bit %.1f ticks", rate,
                  options, threshold, master);
    s.note(buffer);
    s.hold(uniform(0, 3) * master, 1);
    for (int i = 0; i < frames; ++i) traffic(s, master);
    s.finish(master);
    return s;
  }

  void traffic(Session& s, double master) {
    char buffer[160];
    if (chance(0.04)) {
      double pulse = uniform(250e-6, 5e-3) * TICKS_PER_SECOND;
      std::snprintf(buffer, sizeof buffer, "wake-up pulse of %.0f ticks", pulse);
      s.note(buffer);
      s.hold(pulse, 0);
      s.hold(uniform(30, 60) * master, 1);
    }
    if (chance(0.03)) {
      uint32_t value = uint32_t(integer(0, 255));
      std::snprintf(buffer, sizeof buffer, "stray byte %02x", value);
      s.note(buffer);
      s.character(value, master * uniform(0.9, 1.1), chance(0.8));
      s.hold(uniform(0, 40) * master, 1);
    }
    if (chance(0.03)) {
      double glitch = uniform(1, master / 3);
      std::snprintf(buffer, sizeof buffer, "glitch of %.1f ticks", glitch);
      s.note(buffer);
      s.hold(glitch, 0);
      s.hold(uniform(0.5, 20) * master, 1);
    }

    Frame f;
    f.master = master;
    f.slave = master * (1 + uniform(-0.02, 0.02));
    f.break_bits = chance(0.9) ? uniform(13, 20) : uniform(9, 13);
    f.delimiter = uniform(1, 4);
    f.sync = chance(0.03) ? uint32_t(integer(0, 255)) : 0x55;
    f.id = uint32_t(integer(0, 63));
    f.bad_parity = chance(0.03);
    f.header_space = chance(0.7) ? 0 : chance(0.95) ? uniform(0, 2) : uniform(5, 30);
    if (chance(0.03)) f.break_spike = uniform(1, f.break_bits - 1);
    if (chance(0.03)) f.delimiter_glitch = uniform(0.2, f.delimiter - 0.2);
    f.response_space = uniform(0, 5);
    f.byte_space = chance(0.6) ? 0 : uniform(0, 2);
    for (int i = 0; i < 8; ++i) f.data.push_back(uint32_t(integer(0, 255)));
    double roll = uniform(0, 1);
    unsigned length = std::min(s.table[f.id] & 15u, 8u);
    if (roll < 0.05)
      f.response = 0;
    else if (roll < 0.10)
      f.response = integer(0, int(length));
    else if (roll < 0.13)
      f.bad_checksum = true;
    else if (roll < 0.15)
      f.low_stop = integer(0, int(length) + 1);
    if (chance(0.05)) {
      TableWrite w{uint64_t(s.now + (f.break_bits + f.delimiter + 4.5) * master), uint32_t(integer(0, 63)),
                   uint32_t(integer(0, 31))};
      s.writes.push_back(w);
    }
    if (chance(0.04)) f.rewrite = integer(0, 31);
    send_frame(s, f);
    if (chance(0.04)) {
      std::snprintf(buffer, sizeof buffer, "glitch in a frame's tail");
      s.note(buffer);
      s.hold(uniform(1, master), 0);
    }
    s.hold(chance(0.9) ? uniform(0, 30) * master : uniform(30, 200) * master, 1);
  }
};

// directed cases
struct Directed {
  std::string name;
  std::function<Session()> build;
  std::string fault;  // a listed design fault, or empty
};

std::vector<Directed> directed_cases();

}  // namespace

#include "directed.inc"

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  int frames = 400;
  double lowest_rate = 1000;
  uint64_t seed = 1;
  bool verbose = false;
  bool random = true;
  bool listed = true;
  std::string only;
  for (int i = 1; i < argc; ++i) {
    std::string a = argv[i];
    if (a == "--frames" && i + 1 < argc) frames = std::atoi(argv[++i]);
    else if (a == "--seed" && i + 1 < argc) seed = std::strtoull(argv[++i], nullptr, 0);
    else if (a == "--lowest-rate" && i + 1 < argc) lowest_rate = std::atof(argv[++i]);
    else if (a == "--case" && i + 1 < argc) only = argv[++i];
    else if (a == "--verbose") verbose = true;
    else if (a == "--tamper") tamper = true;
    else if (a == "--directed-only") random = false;
    else if (a == "--random-only") listed = false;
    else if (a[0] == '+') continue;
    else {
      std::fprintf(stderr, "unknown argument %s\n", a.c_str());
      return 2;
    }
  }
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  top = new Vlin_diff_top;
  auto started = std::chrono::steady_clock::now();
  int failures = 0, misses = 0, passes = 0;

  int found = 0;
  if (listed) {
    for (const auto& d : directed_cases()) {
      if (!only.empty() && d.name != only) continue;
      ++found;
      Outcome o = compare(d.build(), verbose);
      if (o.ok && d.fault.empty()) {
        ++passes;
        std::printf("pass %s (%zu packets)\n", d.name.c_str(), o.packets);
      } else if (o.ok) {
        ++failures;
        std::printf("FAIL %s: listed as a design fault but passed\n", d.name.c_str());
      } else if (!d.fault.empty()) {
        ++misses;
        std::printf("miss %s: %s\n", d.name.c_str(), d.fault.c_str());
        for (const auto& line : o.lines) std::printf("     %s\n", line.c_str());
      } else {
        ++failures;
        std::printf("FAIL %s\n", d.name.c_str());
        for (const auto& line : o.lines) std::printf("     %s\n", line.c_str());
      }
    }
  }

  if (!only.empty() && !found) {
    std::printf("FAIL no directed case named %s\n", only.c_str());
    ++failures;
  }

  if (random && only.empty()) {
    Traffic traffic(seed, lowest_rate);
    int sent = 0, sessions = 0, bad = 0;
    size_t packets = 0;
    while (sent < frames) {
      int count = std::min(12, frames - sent);
      Session s = traffic.session(sessions, count);
      Outcome o = compare(s, verbose);
      ++sessions;
      sent += s.frames;
      packets += o.packets;
      if (!o.ok) {
        ++bad;
        std::printf("FAIL %s (seed %llu): %s\n", s.name.c_str(), (unsigned long long)seed, s.notes[0].text.c_str());
        for (const auto& line : o.lines) std::printf("     %s\n", line.c_str());
      }
    }
    std::printf("random: %d frames in %d sessions, %zu model packets, %d sessions differ (seed %llu)\n", sent,
                sessions, packets, bad, (unsigned long long)seed);
    if (bad) ++failures;
  }

  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
  std::printf("%d directed passed, %d listed misses, %llu probe cycles in %.1f s, worst write %llu cycles after "
              "its sample\n",
              passes, misses, (unsigned long long)cycles_run, seconds, (unsigned long long)worst_write);
  std::printf("RESULT %s\n", failures ? "FAIL" : "PASS");
  delete top;
  return failures ? 1 : 0;
}
