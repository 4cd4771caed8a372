module tb_lin #(
  parameter int LANE_LATENCY_LIMIT = 13,
  parameter logic [15:0] LIN_MASK = '1
);
  import saltation_pkg::*;

  logic clk_probe = 0, clk_match = 0;
  logic probe_device_reset = 1, probe_domain_reset = 1;
  logic match_device_reset = 1, match_domain_reset = 1;

  logic [63:0] probe_even = '1, probe_odd = '1;
  logic [23:0] par_even = '0, par_odd = '0;
  logic        trig_even = 0, trig_odd = 0;

  logic        capture_enable = 0;

  logic [47:0]           sync_timestamp;
  record_t [SOURCES-1:0] queue_head;
  logic [SOURCES-1:0]    queue_empty;
  logic [SOURCES-1:0]    queue_pop;

  always #6.25 clk_probe = !clk_probe;
  always #6.667 clk_match = !clk_match;

  `include "config_writes.svh"

  // length-table entries travel on the configuration transfer as source SRC_TABLES, with the
  // entry address in bits 15:6 of the word and the entry in bits 4:0
  task automatic start_table_write(input int lane, input int id, input logic [31:0] data);
    config_source = SRC_TABLES;
    config_index  = 2'd0;
    config_data   = {16'd0, 10'(64 * lane + id), 1'b0, data[4:0]};
    config_write  = 1;
  endtask

  task automatic clear_table_write();
    config_write = 0;
  endtask

  task automatic write_table(input int lane, input int id, input logic [31:0] data);
    @(negedge clk_match);
    while (config_busy) @(negedge clk_match);
    start_table_write(lane, id, data);
    @(negedge clk_match);
    clear_table_write();
  endtask

  // By default every lane is built with LIN, so that each of the 16 runs a share of the cases.
  // With the image's mask the cases of the other lanes must leave them silent.
  capture_sources #(.LIN_MASK(LIN_MASK)) dut (.*);

  // bit periods in 1/256 ticks
  localparam longint P1K    = 40_960_000;
  localparam longint P2400  = 17_066_668;
  localparam longint P19K2  = 2_133_332;
  localparam longint P20K   = 2_048_000;

  // line changes per lane, in ticks from the start of the stimulus
  typedef struct {
    longint tick;
    bit     level;
  } change_t;

  typedef logic [7:0] bytes_t[$];

  typedef struct {
    int          lane;
    logic [3:0]  ptype;
    logic        error;
    logic [31:0] field;
    logic [31:0] aux;
    longint      tick;
    int          test;
    bit          uart;
  } expect_t;

  // host-side events during the stimulus: configuration words and length-table entries
  typedef struct {
    longint      cycle;
    bit          table_entry;
    int          lane;
    int          index;
    logic [31:0] data;
    longint      window_first;
    longint      window_last;
    int          test;
  } event_t;

  change_t  changes[LANES][$];
  longint   falls[LANES][$];
  expect_t  expected[LANES][$];
  event_t   events[$];
  string    test_names[$];
  int       test_failures[$];
  int       current_test;
  int       failures = 0;
  int       bench_errors = 0;

  // reference receiver state per lane
  localparam int OUTSIDE = 0, AFTER_BREAK = 1, HEADER = 2, RESPONSE = 3, AFTER_PULSE = 4;

  longint     configured_period[LANES];
  longint     period[LANES];
  int         threshold[LANES];
  bit         autobaud[LANES];
  int         tolerance[LANES];
  bit         uart_mode[LANES];
  bit         inverted[LANES];
  logic [4:0] length_table[LANES][64];
  int         state[LANES];
  longint     marks[LANES][$];
  logic [7:0] sequence_bytes[LANES][$];
  logic [7:0] pulse_char[LANES];
  logic [7:0] sync_value[LANES];
  int         response_length[LANES];
  bit         enhanced[LANES];
  longint     last_tick[LANES];

  function automatic longint offset(longint p, int k);
    return ((256 * longint'(k) + 128) * p) >> 16;
  endfunction

  function automatic longint bit_ticks(longint p, int count);
    return (longint'(count) * p) >> 8;
  endfunction

  function automatic longint periods(longint p, int quarters);
    return (longint'(quarters) * p) >> 10;
  endfunction

  function automatic logic [7:0] protect(int id);
    logic [5:0] i = 6'(id);
    return {~(i[1] ^ i[3] ^ i[4] ^ i[5]), i[0] ^ i[1] ^ i[2] ^ i[4], i};
  endfunction

  function automatic logic [7:0] checksum(logic [7:0] pid, logic [7:0] data[$], bit with_pid);
    int sum = with_pid ? int'(pid) : 0;
    foreach (data[i]) begin
      sum += int'(data[i]);
      if (sum > 255) sum -= 255;
    end
    return ~8'(sum);
  endfunction

  // tests and expectations
  function automatic void open_test(string name);
    test_names.push_back(name);
    test_failures.push_back(0);
    current_test = test_names.size() - 1;
  endfunction

  function automatic void fail(int test, string message);
    $display("FAIL %s: %s", test_names[test], message);
    test_failures[test]++;
    failures++;
  endfunction

  function automatic void expect_record(int lane, logic [3:0] ptype, logic error, logic [31:0] field,
                                        logic [31:0] aux, longint tick);
    expect_t e;
    e.lane  = lane;
    e.ptype = ptype;
    e.error = error;
    e.field = field;
    e.aux   = aux;
    e.tick  = tick;
    e.test  = current_test;
    e.uart  = uart_mode[lane];
    if (tick < last_tick[lane]) begin
      $display("bench error: lane %0d expectation at %0d before %0d", lane, tick, last_tick[lane]);
      bench_errors++;
    end
    last_tick[lane] = tick;
    expected[lane].push_back(e);
  endfunction

  // byte sequence over field, aux and a tail record
  function automatic void expect_sequence(int lane, logic [3:0] ptype, logic error, logic [7:0] bytes[$],
                                          longint tick);
    logic [79:0] packed_bytes = '0;
    foreach (bytes[j]) packed_bytes[8 * j +: 8] = bytes[j];
    expect_record(lane, ptype, error, packed_bytes[31:0], packed_bytes[63:32], tick);
    if (bytes.size() > 8) expect_record(lane, LIN_TAIL, 0, {16'b0, packed_bytes[79:64]}, 0, tick);
  endfunction

  // waveform
  function automatic void put(int lane, longint tick, bit level);
    change_t c;
    c.tick  = tick;
    c.level = level;
    if (changes[lane].size() != 0 && changes[lane][$].tick > tick) begin
      $display("bench error: lane %0d change at %0d after one at %0d", lane, tick, changes[lane][$].tick);
      bench_errors++;
    end
    changes[lane].push_back(c);
    if (!level) falls[lane].push_back(tick);
  endfunction

  function automatic bit level_at(int lane, longint tick);
    for (int i = changes[lane].size() - 1; i >= 0; i--)
      if (changes[lane][i].tick <= tick) return changes[lane][i].level;
    return 1'b1;
  endfunction

  // tick of the n-th bit period counted from the first mark
  function automatic longint count_tick(int lane, int n);
    int count = 0;
    for (int i = 0; i < marks[lane].size(); i++)
      for (int k = 0; ; k++) begin
        longint x = marks[lane][i] + offset(period[lane], k);
        if (i + 1 < marks[lane].size() && x >= marks[lane][i + 1]) break;
        count++;
        if (count == n) return x;
      end
    return 0;
  endfunction

  function automatic int response_limit(int n);
    return (14 * (34 + 10 * (n + 1)) + 9) / 10;
  endfunction

  // outcomes that a count limit gives before the falling edge at tick
  function automatic void settle(int lane, longint tick);
    int     limit;
    longint at;
    if (uart_mode[lane] || state[lane] == OUTSIDE) return;
    case (state[lane])
      AFTER_BREAK, AFTER_PULSE: limit = 29;
      HEADER:                   limit = 48;
      default:                  limit = response_limit(response_length[lane]);
    endcase
    at = count_tick(lane, limit);
    if (at >= tick) return;
    case (state[lane])
      AFTER_BREAK, AFTER_PULSE: expect_record(lane, LIN_WAKE_UP, 0, 0, 0, at);
      HEADER:                   expect_record(lane, LIN_UNFINISHED, 1, 32'(sync_value[lane]), 0, at);
      default:
        if (sequence_bytes[lane].size() == 1)
          expect_record(lane, LIN_NO_RESPONSE, 0, 32'(sequence_bytes[lane][0]), 0, at);
        else
          expect_sequence(lane, LIN_UNFINISHED, 1, sequence_bytes[lane], at);
    endcase
    state[lane] = OUTSIDE;
  endfunction

  function automatic void restart(int lane, bit uart);
    uart_mode[lane] = uart;
    state[lane]     = OUTSIDE;
    period[lane]    = configured_period[lane];
    marks[lane].delete();
  endfunction

  // a character of the lane's receiver starting at the falling edge at tick s
  function automatic void receive_char(int lane, longint s, logic [7:0] value, bit stop, longint at);
    case (state[lane])
      OUTSIDE: begin
        state[lane] = AFTER_PULSE;
        marks[lane] = '{s};
        pulse_char[lane] = value;
      end
      AFTER_PULSE: begin
        expect_record(lane, LIN_STRAY, 1, 32'(pulse_char[lane]), 0, s);
        marks[lane] = '{s};
        pulse_char[lane] = value;
      end
      AFTER_BREAK: begin
        marks[lane].push_back(s);
        if (value == 8'h55 && stop) begin
          state[lane] = HEADER;
          sync_value[lane] = value;
        end else begin
          expect_record(lane, LIN_SYNC_ERR, 1, 32'(value), 0, at);
          state[lane] = OUTSIDE;
        end
      end
      HEADER: begin
        marks[lane].push_back(s);
        sequence_bytes[lane] = '{value};
        if (!stop) begin
          expect_sequence(lane, LIN_FRAMING_ERR, 1, sequence_bytes[lane], at);
          state[lane] = OUTSIDE;
        end else if (value != protect(value[5:0])) begin
          expect_record(lane, LIN_PARITY_ERR, 1, 32'(value), 0, at);
          state[lane] = OUTSIDE;
        end else begin
          logic [4:0] entry = length_table[lane][value[5:0]];
          expect_record(lane, LIN_HEADER, 0, 32'(value), 0, at);
          response_length[lane] = entry[3:0] > 8 ? 8 : int'(entry[3:0]);
          enhanced[lane] = entry[4] && value[5:0] != 60 && value[5:0] != 61;
          state[lane] = response_length[lane] == 0 ? OUTSIDE : RESPONSE;
        end
      end
      RESPONSE: begin
        marks[lane].push_back(s);
        sequence_bytes[lane].push_back(value);
        if (!stop) begin
          expect_sequence(lane, LIN_FRAMING_ERR, 1, sequence_bytes[lane], at);
          state[lane] = OUTSIDE;
        end else if (sequence_bytes[lane].size() == response_length[lane] + 2) begin
          logic [7:0] data[$] = sequence_bytes[lane][1:response_length[lane]];
          logic [7:0] want = checksum(sequence_bytes[lane][0], data, enhanced[lane]);
          expect_sequence(lane, value == want ? LIN_FRAME : LIN_CHECKSUM_ERR, value != want,
                          sequence_bytes[lane], at);
          state[lane] = OUTSIDE;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void receive_break(int lane, longint s);
    longint at = s + offset(period[lane], threshold[lane] - 1);
    case (state[lane])
      AFTER_PULSE: expect_record(lane, LIN_STRAY, 1, 32'(pulse_char[lane]), 0, s);
      AFTER_BREAK: begin
        $display("bench error: lane %0d break right after a break is not modelled", lane);
        bench_errors++;
      end
      HEADER: expect_record(lane, LIN_CUT_SHORT, 1, 32'(sync_value[lane]), 0, at);
      RESPONSE:
        if (sequence_bytes[lane].size() == 1)
          expect_record(lane, LIN_NO_RESPONSE, 0, 32'(sequence_bytes[lane][0]), 0, at);
        else
          expect_sequence(lane, LIN_CUT_SHORT, 1, sequence_bytes[lane], at);
      default: ;
    endcase
    expect_record(lane, LIN_BREAK, 0, 0, 0, at);
    state[lane] = AFTER_BREAK;
    marks[lane] = '{s};
  endfunction

  // sync byte timed from its falling edges, as probe cycles
  function automatic void receive_timed_sync(int lane, longint s);
    longint edges[$] = falls[lane].find(x) with (x >= s);
    longint first, cycles;
    marks[lane].push_back(s);
    first = edges[1] / 2 - edges[0] / 2;
    for (int i = 2; i < 5; i++) begin
      longint gap = i < edges.size() ? edges[i] / 2 - edges[i - 1] / 2 : 0;
      longint difference = gap > first ? gap - first : first - gap;
      if (i >= edges.size() || difference > (first >> (tolerance[lane] + 2))) begin
        if (i >= edges.size()) begin
          $display("bench error: lane %0d sync byte without a closing edge", lane);
          bench_errors++;
          return;
        end
        // the character that the sync byte's first edge started goes on at the old period and
        // ends outside the frame, so it counts as a pulse
        expect_record(lane, LIN_SYNC_ERR, 1, 0, 0, edges[i]);
        state[lane] = AFTER_PULSE;
        marks[lane] = '{s};
        for (int k = 1; k <= 8; k++) pulse_char[lane][k - 1] = level_at(lane, s + offset(period[lane], k));
        return;
      end
    end
    cycles = edges[4] / 2 - edges[0] / 2;
    period[lane] = 64 * cycles;
    sync_value[lane] = 0;
    state[lane] = HEADER;
  endfunction

  // everything the receiver makes of a character whose waveform is already in place
  function automatic void receive(int lane, longint s);
    logic [7:0] value;
    bit         stop;
    bit         dominant = 1;
    longint     at;
    settle(lane, s);
    for (int k = 1; k <= 8; k++) value[k - 1] = level_at(lane, s + offset(period[lane], k));
    stop = level_at(lane, s + offset(period[lane], 9));
    if (uart_mode[lane]) begin
      at = s + offset(period[lane], 9);
      if (value == 0 && !stop)
        expect_record(lane, UART_BREAK, 1, 0, 32'(offset(period[lane], 9)), at);
      else
        expect_record(lane, stop ? UART_DATA : UART_FRAME_ERR, !stop, 32'(value), 32'(offset(period[lane], 9)), at);
      return;
    end
    // a break candidate that ends before the threshold is dated at its first 1
    at = s + offset(period[lane], 9);
    for (int k = 0; k < threshold[lane]; k++)
      if (level_at(lane, s + offset(period[lane], k))) begin
        if (dominant && k >= 10) at = s + offset(period[lane], k);
        dominant = 0;
      end
    if (dominant)
      receive_break(lane, s);
    else if (state[lane] == AFTER_BREAK && autobaud[lane])
      receive_timed_sync(lane, s);
    else
      receive_char(lane, s, value, stop, at);
  endfunction

  // transmitters
  function automatic longint send_byte(int lane, longint start, logic [7:0] value, longint p, bit stop = 1);
    logic [9:0] bits = {stop, value, 1'b0};
    bit         level = 1;
    longint     finish = start + ((10 * p) >> 8);
    for (int k = 0; k < 10; k++)
      if (bits[k] != level) begin
        put(lane, start + ((longint'(k) * p) >> 8), bits[k]);
        level = bits[k];
      end
    if (!level) put(lane, finish, 1);
    receive(lane, start);
    return finish;
  endfunction

  function automatic longint send_dominant(int lane, longint start, longint ticks);
    put(lane, start, 0);
    put(lane, start + ticks, 1);
    receive(lane, start);
    return start + ticks;
  endfunction

  // break, delimiter, sync and identifier, at the master's period
  function automatic longint send_header(int lane, longint t, logic [7:0] pid, longint p, int break_quarters = 52,
                                         logic [7:0] sync = 8'h55);
    t = send_dominant(lane, t, periods(p, break_quarters));
    t = send_byte(lane, t + periods(p, 4), sync, p);
    return send_byte(lane, t, pid, p);
  endfunction

  // sync byte 0x55 whose falling edge at data bit 3 comes late
  function automatic longint send_skewed_sync(int lane, longint start, longint p, longint delay);
    for (int k = 0; k < 10; k++)
      put(lane, start + ((longint'(k) * p) >> 8) + (k == 4 ? delay : 0), k[0]);
    receive(lane, start);
    return start + ((10 * p) >> 8);
  endfunction

  function automatic longint send_bytes(int lane, longint t, logic [7:0] bytes[$], longint p, int space = 0);
    foreach (bytes[i]) t = send_byte(lane, t, bytes[i], p) + periods(p, space);
    return t;
  endfunction

  function automatic bytes_t data_bytes(int count);
    bytes_t data;
    for (int i = 0; i < count; i++) data.push_back(8'($urandom));
    return data;
  endfunction

  // a whole frame, the response with its checksum one period after the identifier
  function automatic longint send_frame(int lane, longint t, int id, logic [7:0] data[$], bit with_pid,
                                        longint master, longint slave, logic [7:0] checksum_error = 0,
                                        int break_quarters = 52);
    logic [7:0] pid = protect(id);
    logic [7:0] response[$] = data;
    response.push_back(checksum(pid, data, with_pid) ^ checksum_error);
    t = send_header(lane, t, pid, master, break_quarters);
    return send_bytes(lane, t + periods(master, 4), response, slave);
  endfunction

  longint lane_end[LANES];

  function automatic longint close_test(int lane, longint t);
    settle(lane, t);
    lane_end[lane] = t;
    return t;
  endfunction

  // setup words and the host events during the run
  typedef struct {
    bit          table_entry;
    int          lane;
    int          index;
    logic [31:0] data;
  } word_t;

  word_t setup[$];

  function automatic void setting(bit table_entry, int lane, int index, logic [31:0] data);
    word_t w;
    w.table_entry = table_entry;
    w.lane        = lane;
    w.index       = index;
    w.data        = data;
    setup.push_back(w);
    if (table_entry) length_table[lane][index] = data[4:0];
  endfunction

  function automatic void lane_setup(int lane, longint p, int break_threshold, logic [31:0] options);
    setting(0, lane, 0, (lane << 8) | 32'(MODE_LIN));
    setting(0, lane, 1, 32'(p));
    setting(0, lane, 2, break_threshold);
    setting(0, lane, 3, options);
    configured_period[lane] = p;
    period[lane]            = p;
    threshold[lane]         = break_threshold < 10 ? 11 : break_threshold;
    autobaud[lane]          = options[0];
    inverted[lane]          = options[7];
    tolerance[lane]         = options[2:1];
  endfunction

  // a host event that must take effect in the probe domain between two ticks of the stimulus
  function automatic void host_event(bit table_entry, int lane, int index, logic [31:0] data, longint first,
                                     longint last);
    event_t e;
    e.cycle        = (first + last) / 4;
    e.table_entry  = table_entry;
    e.lane         = lane;
    e.index        = index;
    e.data         = data;
    e.window_first = first / 2 + 8;
    e.window_last  = last / 2 - 8;
    e.test         = current_test;
    events.push_back(e);
  endfunction

  longint total_ticks;
  longint reset_cycle = -1;
  bit     configured = 0;

  initial begin
    longint     t, u, end_tick;
    logic [7:0] data[$], response[$];
    logic [7:0] pid;
    void'($urandom(11));
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 64; i++) length_table[l][i] = 0;
      last_tick[l] = 0;
      state[l] = OUTSIDE;
      uart_mode[l] = 0;
      threshold[l] = 11;
    end

    // lane settings, auto-baud lanes start 3% slow
    lane_setup(0, P1K, 11, 0);
    lane_setup(1, P1K * 103 / 100, 11, 1);
    lane_setup(2, P2400, 11, 0);
    lane_setup(3, P2400 * 103 / 100, 11, 7);
    lane_setup(4, P19K2, 11, 0);
    lane_setup(5, P19K2 * 103 / 100, 11, 3);
    lane_setup(6, P20K, 11, 0);
    lane_setup(7, P20K * 103 / 100, 11, 5);
    lane_setup(8, P20K, 0, 0);
    for (int l = 9; l < 14; l++) lane_setup(l, P20K, l == 10 ? 12 : 11, l == 12 ? 8 : 0);
    lane_setup(14, P2400, 11, 0);
    lane_setup(15, P20K + 3, 11, 32'h80);

    // length tables
    setting(1, 0, 1, 5'h11);
    setting(1, 1, 2, 5'h11);
    setting(1, 2, 3, 5'h12);
    setting(1, 3, 4, 5'h02);
    setting(1, 4, 5, 5'h12);
    setting(1, 5, 6, 5'h12);
    setting(1, 5, 7, 5'h04);
    for (int l = 6; l < 14; l++) begin
      setting(1, l, 8'h05, 5'h12);
      setting(1, l, 8'h21, 5'h14);
      setting(1, l, 8'h22, 5'h11);
    end
    setting(1, 6, 8'h06, 5'h03);
    setting(1, 6, 8'h07, 5'h08);
    setting(1, 6, 60, 5'h18);
    setting(1, 6, 61, 5'h13);
    setting(1, 6, 8'h2A, 5'h17);
    setting(1, 10, 8'h10, 5'h14);
    setting(1, 10, 61, 5'h08);
    setting(1, 11, 8'h20, 5'h12);
    setting(1, 12, 8'h22, 5'h14);
    setting(1, 13, 8'h23, 5'h14);
    setting(1, 14, 3, 5'h11);
    setting(1, 15, 8'h05, 5'h12);

    // rates with and without auto-baud
    open_test("1 kb/s frame");
    t = send_frame(0, 200, 1, data_bytes(1), 1, P1K, P1K);
    t = close_test(0, t + bit_ticks(P1K, 2));
    open_test("1 kb/s frame with auto-baud");
    t = send_frame(1, 200, 2, data_bytes(1), 1, P1K, P1K);
    t = close_test(1, t + bit_ticks(P1K, 2));
    open_test("2,400 b/s frame");
    t = send_frame(2, 200, 3, data_bytes(1), 1, P2400, P2400);
    t = close_test(2, t + bit_ticks(P2400, 2));
    open_test("2,400 b/s frames with auto-baud");
    t = send_frame(3, 200, 4, data_bytes(2), 0, P2400, P2400);
    t = send_frame(3, t + bit_ticks(P2400, 5), 4, data_bytes(2), 0, P2400, P2400);
    t = close_test(3, t + bit_ticks(P2400, 2));
    open_test("19.2 kb/s frame");
    t = send_frame(4, 200, 5, data_bytes(2), 1, P19K2, P19K2);
    t = close_test(4, t + bit_ticks(P19K2, 2));
    open_test("19.2 kb/s frames with auto-baud");
    t = send_frame(5, 200, 6, data_bytes(2), 1, P19K2, P19K2);
    t = send_frame(5, t + bit_ticks(P19K2, 5), 7, data_bytes(4), 0, P19K2, P19K2);
    t = close_test(5, t + bit_ticks(P19K2, 2));
    open_test("20 kb/s frame");
    t = send_frame(6, 200, 5, data_bytes(2), 1, P20K, P20K);
    t = close_test(6, t + bit_ticks(P20K, 2));
    open_test("20 kb/s frames with auto-baud");
    t = send_frame(7, 200, 5, data_bytes(2), 1, P20K, P20K);
    t = send_frame(7, t + bit_ticks(P20K, 5), 5, data_bytes(2), 1, P20K, P20K);
    t = close_test(7, t + bit_ticks(P20K, 2));

    // wake-up pulses of 250 us and 5 ms, each followed by a frame
    open_test("wake-up 250 us at 2,400 b/s, then a frame");
    t = send_dominant(2, lane_end[2] + bit_ticks(P2400, 3), 40_000);
    t = send_frame(2, t + bit_ticks(P2400, 30), 3, data_bytes(1), 1, P2400, P2400);
    t = close_test(2, t + bit_ticks(P2400, 2));
    open_test("wake-up 5 ms at 2,400 b/s, then a frame");
    t = send_dominant(14, 200, 800_000);
    t = send_frame(14, t + bit_ticks(P2400, 30), 3, data_bytes(1), 1, P2400, P2400);
    t = close_test(14, t + bit_ticks(P2400, 2));
    open_test("wake-up 250 us at 19.2 kb/s, then a frame");
    t = send_dominant(4, lane_end[4] + bit_ticks(P19K2, 3), 40_000);
    t = send_frame(4, t + bit_ticks(P19K2, 30), 5, data_bytes(2), 1, P19K2, P19K2);
    t = close_test(4, t + bit_ticks(P19K2, 2));
    open_test("wake-up 5 ms at 19.2 kb/s, then a frame");
    t = send_dominant(4, t + bit_ticks(P19K2, 5), 800_000);
    t = send_frame(4, t + bit_ticks(P19K2, 30), 5, data_bytes(2), 1, P19K2, P19K2);
    t = close_test(4, t + bit_ticks(P19K2, 2));

    // sync byte received as 0x54 with auto-baud, then a frame at the measured period
    open_test("sync byte 0x54 with auto-baud");
    t = send_dominant(5, lane_end[5] + bit_ticks(P19K2, 5), periods(P19K2, 52));
    t = send_byte(5, t + periods(P19K2, 4), 8'h54, P19K2);
    t = send_frame(5, t + bit_ticks(P19K2, 40), 6, data_bytes(2), 1, P19K2, P19K2);
    t = close_test(5, t + bit_ticks(P19K2, 2));

    // sync intervals against the tolerance: 600 probe cycles off passes 1/8 at 19.2 kb/s (1,041),
    // 800 off fails 1/16 at 20 kb/s (500)
    open_test("sync interval within a tolerance of 1/8");
    data = data_bytes(2);
    t = send_dominant(5, t + bit_ticks(P19K2, 5), periods(P19K2, 52));
    t = send_skewed_sync(5, t + periods(P19K2, 4), P19K2, 1200);
    t = send_byte(5, t, protect(6), P19K2);
    response = data;
    response.push_back(checksum(protect(6), data, 1));
    t = send_bytes(5, t + periods(P19K2, 4), response, P19K2);
    t = close_test(5, t + bit_ticks(P19K2, 2));
    open_test("sync interval outside a tolerance of 1/16");
    t = send_dominant(7, lane_end[7] + bit_ticks(P20K, 5), periods(P20K, 52));
    t = send_skewed_sync(7, t + periods(P20K, 4), P20K, 1600);
    t = send_frame(7, t + bit_ticks(P20K, 40), 5, data_bytes(2), 1, P20K, P20K);
    t = close_test(7, t + bit_ticks(P20K, 2));

    // 20 kb/s outcomes
    t = lane_end[6];
    open_test("slave response 2% slow");
    t = send_frame(6, t + bit_ticks(P20K, 5), 5, data_bytes(2), 1, P20K, P20K * 102 / 100);
    t = close_test(6, t + bit_ticks(P20K, 2));
    open_test("slave response 2% fast, 8 bytes");
    t = send_frame(6, t + bit_ticks(P20K, 5), 7, data_bytes(8), 0, P20K, P20K * 98 / 100);
    t = close_test(6, t + bit_ticks(P20K, 2));
    open_test("parity error");
    t = send_header(6, t + bit_ticks(P20K, 5), protect(5) ^ 8'h80, P20K);
    t = close_test(6, t + bit_ticks(P20K, 5));
    open_test("checksum error, classic");
    t = send_frame(6, t + bit_ticks(P20K, 5), 6, data_bytes(3), 0, P20K, P20K, 8'h01);
    t = close_test(6, t + bit_ticks(P20K, 2));
    open_test("checksum error, enhanced");
    t = send_frame(6, t + bit_ticks(P20K, 5), 5, data_bytes(2), 1, P20K, P20K, 8'h40);
    t = close_test(6, t + bit_ticks(P20K, 2));
    open_test("checksum error, enhanced sum for a classic entry");
    t = send_frame(6, t + bit_ticks(P20K, 5), 6, data_bytes(3), 1, P20K, P20K);
    t = close_test(6, t + bit_ticks(P20K, 2));
    open_test("ID 60 classic although its entry is enhanced, 8 bytes");
    t = send_frame(6, t + bit_ticks(P20K, 5), 60, data_bytes(8), 0, P20K, P20K);
    t = close_test(6, t + bit_ticks(P20K, 2));
    open_test("ID 61 with an enhanced checksum");
    t = send_frame(6, t + bit_ticks(P20K, 5), 61, data_bytes(3), 1, P20K, P20K);
    t = close_test(6, t + bit_ticks(P20K, 2));
    open_test("framing error");
    data = data_bytes(2);
    t = send_header(6, t + bit_ticks(P20K, 5), protect(5), P20K);
    t = send_byte(6, t + periods(P20K, 4), data[0], P20K);
    t = send_byte(6, t, data[1], P20K, 0);
    t = close_test(6, t + bit_ticks(P20K, 10));
    open_test("7 response bytes with LIN_TAIL");
    t = send_frame(6, t + bit_ticks(P20K, 5), 8'h2A, data_bytes(7), 1, P20K, P20K);
    t = close_test(6, t + bit_ticks(P20K, 2));
    open_test("8 response bytes, checksum error with LIN_TAIL");
    t = send_frame(6, t + bit_ticks(P20K, 5), 7, data_bytes(8), 1, P20K, P20K, 8'h10);
    t = close_test(6, t + bit_ticks(P20K, 2));
    open_test("sync byte 0x57 without auto-baud");
    t = send_header(6, t + bit_ticks(P20K, 5), protect(5), P20K, 52, 8'h57);
    t = send_frame(6, t + bit_ticks(P20K, 40), 5, data_bytes(2), 1, P20K, P20K);
    t = close_test(6, t + bit_ticks(P20K, 2));

    // break lengths against the default threshold of 11
    open_test("break one period short of the threshold");
    t = send_header(8, 200, protect(5), P20K, 40);
    t = close_test(8, t + bit_ticks(P20K, 40));
    open_test("break at the threshold");
    t = send_frame(8, t, 5, data_bytes(2), 1, P20K, P20K, 0, 44);
    t = close_test(8, t + bit_ticks(P20K, 2));
    open_test("break of 13 periods");
    t = send_frame(8, t + bit_ticks(P20K, 5), 5, data_bytes(2), 1, P20K, P20K);
    t = close_test(8, t + bit_ticks(P20K, 2));
    open_test("header-only frame, entry 0");
    t = send_header(8, t + bit_ticks(P20K, 5), protect(8'h30), P20K);
    t = send_frame(8, t + bit_ticks(P20K, 5), 5, data_bytes(2), 1, P20K, P20K);
    t = close_test(8, t + bit_ticks(P20K, 2));

    // inverted line and a period with quarter steps
    open_test("inverted line, period 2,048,003/256 ticks");
    t = send_frame(15, 200, 5, data_bytes(2), 1, P20K, P20K);
    t = send_frame(15, t + bit_ticks(P20K, 5), 5, data_bytes(2), 1, P20K, P20K);
    t = close_test(15, t + bit_ticks(P20K, 2));

    // unfinished and cut-short responses
    pid = protect(8'h21);
    open_test("2 of 4 response bytes, then an idle line");
    t = send_header(9, 200, pid, P20K);
    t = send_bytes(9, t + periods(P20K, 4), data_bytes(2), P20K);
    t = close_test(9, t + bit_ticks(P20K, 150));
    open_test("break cuts a response short");
    t = send_header(9, t, pid, P20K);
    t = send_bytes(9, t + periods(P20K, 4), data_bytes(2), P20K);
    t = send_frame(9, t + bit_ticks(P20K, 2), 8'h22, data_bytes(1), 1, P20K, P20K);
    t = close_test(9, t + bit_ticks(P20K, 2));
    open_test("break inside a response byte");
    t = send_header(9, t + bit_ticks(P20K, 5), pid, P20K);
    t = send_bytes(9, t + periods(P20K, 4), data_bytes(1), P20K);
    t = send_dominant(9, t, periods(P20K, 72));
    t = send_byte(9, t + periods(P20K, 4), 8'h55, P20K);
    t = send_byte(9, t, protect(8'h22), P20K);
    data = data_bytes(1);
    response = '{data[0], checksum(protect(8'h22), data, 1)};
    t = send_bytes(9, t + periods(P20K, 4), response, P20K);
    t = close_test(9, t + bit_ticks(P20K, 2));
    open_test("header without identifier");
    t = send_dominant(9, t + bit_ticks(P20K, 5), periods(P20K, 52));
    t = send_byte(9, t + periods(P20K, 4), 8'h55, P20K);
    t = close_test(9, t + bit_ticks(P20K, 60));
    open_test("break without sync byte");
    t = send_dominant(9, t, periods(P20K, 52));
    t = close_test(9, t + bit_ticks(P20K, 40));

    // legal silent slots
    open_test("event-triggered frame answered");
    t = send_frame(10, 200, 8'h10, data_bytes(4), 1, P20K, P20K);
    t = close_test(10, t + bit_ticks(P20K, 2));
    open_test("event-triggered frame silent, next break");
    u = t + bit_ticks(P20K, 5);
    t = send_header(10, u, protect(8'h10), P20K);
    t = send_frame(10, u + bit_ticks(P20K, 60), 8'h10, data_bytes(4), 1, P20K, P20K);
    t = close_test(10, t + bit_ticks(P20K, 2));
    open_test("event-triggered frame silent, time-out");
    t = send_header(10, t + bit_ticks(P20K, 5), protect(8'h10), P20K);
    t = close_test(10, t + bit_ticks(P20K, 120));
    open_test("slave-response header ID 61 unanswered, time-out");
    t = send_header(10, t, protect(61), P20K);
    t = close_test(10, t + bit_ticks(P20K, 180));
    open_test("slave-response header ID 61 unanswered, next break");
    u = t;
    t = send_header(10, u, protect(61), P20K);
    t = send_frame(10, u + bit_ticks(P20K, 100), 8'h05, data_bytes(2), 1, P20K, P20K);
    t = close_test(10, t + bit_ticks(P20K, 2));

    // a table write in mid-frame applies from the next frame of that ID
    open_test("table write in mid-frame");
    pid = protect(8'h20);
    data = data_bytes(2);
    t = send_header(11, 200, pid, P20K);
    u = t + periods(P20K, 4);
    t = send_byte(11, u, data[0], P20K);
    host_event(1, 11, 8'h20, 5'h03, u + bit_ticks(P20K, 2), t);
    response = '{data[1], checksum(pid, data, 1)};
    t = send_bytes(11, t, response, P20K);
    length_table[11][8'h20] = 5'h03;
    t = send_frame(11, t + bit_ticks(P20K, 5), 8'h20, data_bytes(3), 0, P20K, P20K);
    t = close_test(11, t + bit_ticks(P20K, 2));

    // mode changes in mid-frame, in a four-period space between two response bytes
    open_test("LIN to UART in mid-frame");
    pid = protect(8'h22);
    data = data_bytes(4);
    t = send_header(12, 200, pid, P20K);
    t = send_bytes(12, t + periods(P20K, 4), data[0:1], P20K);
    host_event(0, 12, 0, (12 << 8) | 32'(MODE_UART), t, t + bit_ticks(P20K, 4));
    restart(12, 1);
    response = '{data[2], data[3], checksum(pid, data, 1)};
    t = send_bytes(12, t + bit_ticks(P20K, 4), response, P20K);
    t = close_test(12, t + bit_ticks(P20K, 5));
    open_test("UART to LIN in mid-frame");
    t = send_header(12, t, pid, P20K);
    t = send_bytes(12, t + periods(P20K, 4), data[0:0], P20K);
    host_event(0, 12, 0, (12 << 8) | 32'(MODE_LIN), t, t + bit_ticks(P20K, 4));
    restart(12, 0);
    response = '{data[1], data[2], data[3], checksum(pid, data, 1)};
    t = send_bytes(12, t + bit_ticks(P20K, 4), response, P20K);
    t = close_test(12, t + bit_ticks(P20K, 40));
    open_test("frame after the change back to LIN");
    t = send_frame(12, t, 8'h22, data_bytes(4), 1, P20K, P20K);
    t = close_test(12, t + bit_ticks(P20K, 2));

    // probe domain reset in mid-frame, once every other lane is quiet
    end_tick = 0;
    for (int l = 0; l < LANES; l++) begin
      if (changes[l].size() != 0 && changes[l][$].tick > end_tick) end_tick = changes[l][$].tick;
      if (last_tick[l] > end_tick) end_tick = last_tick[l];
    end
    open_test("probe domain reset in mid-frame");
    pid = protect(8'h23);
    data = data_bytes(4);
    t = send_header(13, end_tick + bit_ticks(P20K, 20), pid, P20K);
    t = send_bytes(13, t + periods(P20K, 4), data[0:0], P20K);
    reset_cycle = (t + bit_ticks(P20K, 2)) / 2;
    for (int l = 0; l < LANES; l++) restart(l, uart_mode[l]);
    response = '{data[1], data[2], data[3], checksum(pid, data, 1)};
    t = send_bytes(13, t + bit_ticks(P20K, 4), response, P20K);
    t = close_test(13, t + bit_ticks(P20K, 40));
    open_test("frame after the probe domain reset");
    t = send_frame(13, t, 8'h23, data_bytes(4), 1, P20K, P20K);
    t = close_test(13, t + bit_ticks(P20K, 2));
    open_test("auto-baud lane back at LANE_TIMING0 after the probe domain reset");
    u = send_frame(7, 2 * reset_cycle + 200, 5, data_bytes(2), 1, P20K, P20K);
    u = close_test(7, u + bit_ticks(P20K, 2));

    total_ticks = (u > t ? u : t) + bit_ticks(P20K, 40);
    for (int l = 0; l < LANES; l++) close_test(l, total_ticks);
    if (bench_errors != 0) $fatal(1, "bench errors in the stimulus");
  end

  // probe side: stimulus and the domain reset
  longint base_tick;
  longint probe_cycle = -1;
  int     next_change[LANES];
  bit     line[LANES];

  initial begin
    repeat (5) @(posedge clk_probe);
    for (int l = 0; l < LANES; l++) begin
      probe_even[l] = !inverted[l];
      probe_odd[l]  = !inverted[l];
    end
    #1 probe_device_reset = 0;
    @(posedge clk_probe);
    #1 probe_domain_reset = 0;
    wait (configured);
    repeat (40) @(posedge clk_probe);
    #1;
    base_tick = dut.timestamp + 6;
    for (int l = 0; l < LANES; l++) begin
      next_change[l] = 0;
      line[l] = 1;
    end
    for (longint c = 0; 2 * c < total_ticks; c++) begin
      probe_cycle = c;
      for (int half = 0; half < 2; half++) begin
        for (int l = 0; l < LANES; l++)
          while (next_change[l] < changes[l].size() && changes[l][next_change[l]].tick <= 2 * c + half) begin
            line[l] = changes[l][next_change[l]].level;
            next_change[l]++;
          end
        for (int l = 0; l < LANES; l++)
          if (half == 0) probe_even[l] = line[l] ^ inverted[l];
          else probe_odd[l] = line[l] ^ inverted[l];
      end
      if (c == reset_cycle) probe_domain_reset = 1;
      if (c == reset_cycle + 16) probe_domain_reset = 0;
      @(posedge clk_probe);
      #1;
    end
    probe_cycle = longint'(1) << 40;
  end

  // decoder bound at the lane outputs: the decoder's 12 cycles and the lane's output register
  int worst_latency = 0;

  always @(posedge clk_probe)
    if (!probe_device_reset)
      for (int l = 0; l < LANES; l++)
        if (dut.write[l]) begin
          int latency;
          latency = int'(dut.timestamp / 2) - int'(dut.write_record[l].timestamp / 2);
          if (latency > worst_latency) worst_latency = latency;
          if (latency > LANE_LATENCY_LIMIT) begin
            $display("FAIL lane %0d: record of tick %0d written %0d cycles after its sample's cycle", l,
                     dut.write_record[l].timestamp, latency);
            failures++;
          end
        end

  // restarts seen per lane once the setup is loaded
  longint restart_cycles[LANES][$];

  always @(posedge clk_probe)
    if (configured)
      for (int l = 0; l < LANES; l++)
        if (dut.config_changed[l]) restart_cycles[l].push_back(probe_cycle);

  // match side: setup, host events, pops and checks
  int received[LANES];
  bit checked_tests[int];
  int error_records[LANES];
  int expected_packets[LANES];
  int expected_errors[LANES];

  function automatic bit same(record_t r, expect_t e);
    return r.ptype === e.ptype && r.decode_error === e.error && r.field === e.field && r.aux === e.aux &&
           r.timestamp === 48'(base_tick + e.tick) && r.source === 5'(e.lane) && r.lane_overflow === 1'b0 &&
           r.ring_gap === 1'b0 && r.lap === 4'd0;
  endfunction

  function automatic void check_record(int lane, record_t r);
    int found[$];
    received[lane]++;
    if (r.decode_error) error_records[lane]++;
    found = expected[lane].find_first_index(x) with (same(r, x));
    if (found.size() != 0) begin
      for (int i = 0; i < found[0]; i++) begin
        expect_t e = expected[lane].pop_front();
        fail(e.test, $sformatf("lane %0d missing type %0d err %0d field %h aux %h tick %0d", lane, e.ptype, e.error,
                               e.field, e.aux, base_tick + e.tick));
      end
      void'(expected[lane].pop_front());
      return;
    end
    if (expected[lane].size() != 0) begin
      expect_t e = expected[lane][0];
      fail(e.test, $sformatf("lane %0d got type %0d err %0d ovf %0d field %h aux %h tick %0d", lane, r.ptype,
                             r.decode_error, r.lane_overflow, r.field, r.aux, r.timestamp));
      $display("     lane %0d want type %0d err %0d field %h aux %h tick %0d", lane, e.ptype, e.error, e.field,
               e.aux, base_tick + e.tick);
      if (r.ptype === e.ptype) void'(expected[lane].pop_front());
    end else begin
      $display("FAIL lane %0d: unexpected record type %0d err %0d field %h aux %h tick %0d", lane, r.ptype,
               r.decode_error, r.field, r.aux, r.timestamp);
      failures++;
    end
  endfunction

  int event_next = 0;

  initial begin
    queue_pop = '0;
    repeat (6) @(posedge clk_match);
    #1 match_device_reset = 0;
    @(posedge clk_match);
    #1 match_domain_reset = 0;
    capture_enable = 1;
    for (int l = 0; l < LANES; l++) begin
      foreach (expected[l][i]) checked_tests[expected[l][i].test] |= LIN_MASK[l] || expected[l][i].uart;
      if (!LIN_MASK[l]) begin
        expect_t kept[$];
        kept.delete();
        foreach (expected[l][i]) if (expected[l][i].uart) kept.push_back(expected[l][i]);
        expected[l] = kept;
      end
      expected_packets[l] = expected[l].size();
      expected_errors[l] = 0;
      foreach (expected[l][i]) expected_errors[l] += expected[l][i].error;
    end
    foreach (setup[i])
      if (setup[i].table_entry) write_table(setup[i].lane, setup[i].index, setup[i].data);
      else write_word(setup[i].lane, setup[i].index, setup[i].data);
    while (config_busy) @(negedge clk_match);
    repeat (4) @(negedge clk_match);
    configured = 1;
    forever begin
      @(negedge clk_match);
      config_write = 0;
      clear_table_write();
      if (event_next < events.size() && probe_cycle >= events[event_next].cycle && !config_busy) begin
        event_t e;
        e = events[event_next];
        if (e.table_entry) start_table_write(e.lane, e.index, e.data);
        else begin
          config_source = 5'(e.lane);
          config_index  = 2'(e.index);
          config_data   = e.data;
          config_write  = 1;
        end
        event_next++;
      end
      for (int l = 0; l < LANES; l++) begin
        queue_pop[l] = !queue_empty[l];
        if (queue_pop[l]) check_record(l, queue_head[l]);
      end
      if (probe_cycle == longint'(1) << 40) break;
    end
    @(negedge clk_match);
    config_write = 0;
    clear_table_write();
    queue_pop = '0;
    repeat (900) @(posedge clk_match);
    for (int l = 0; l < LANES; l++)
      while (!queue_empty[l]) begin
        @(negedge clk_match);
        queue_pop[l] = !queue_empty[l];
        if (queue_pop[l]) check_record(l, queue_head[l]);
        @(negedge clk_match);
        queue_pop[l] = 0;
      end
    read_counters();
    finish_check();
  end

  task automatic finish_check();
    for (int l = 0; l < LANES; l++)
      foreach (expected[l][i])
        fail(expected[l][i].test, $sformatf("lane %0d missing type %0d err %0d field %h aux %h tick %0d", l,
                                            expected[l][i].ptype, expected[l][i].error, expected[l][i].field,
                                            expected[l][i].aux, base_tick + expected[l][i].tick));

    // host events: a configuration word restarts its lane inside the window, a table entry never does
    for (int l = 0; l < LANES; l++) begin
      int words = 0;
      foreach (events[i]) if (events[i].lane == l && !events[i].table_entry) words++;
      if (restart_cycles[l].size() != words) begin
        $display("FAIL lane %0d: %0d restarts during the run, want %0d", l, restart_cycles[l].size(), words);
        failures++;
        foreach (events[i]) if (events[i].lane == l) test_failures[events[i].test]++;
      end
    end
    foreach (events[i])
      if (!events[i].table_entry) begin
        int hit[$] = restart_cycles[events[i].lane].find_index(x) with
                       (x >= events[i].window_first && x <= events[i].window_last);
        if (hit.size() != 1)
          fail(events[i].test, $sformatf("lane %0d restart not inside probe cycles %0d to %0d (%p)", events[i].lane,
                                         events[i].window_first, events[i].window_last,
                                         restart_cycles[events[i].lane]));
      end
    if (event_next != events.size()) begin
      $display("FAIL %0d of %0d host events sent", event_next, events.size());
      failures++;
    end

    // counters against the reference
    for (int l = 0; l < LANES; l++)
      if (source_packets[l] != 32'(expected_packets[l]) || source_overflows[l] != 0 ||
          source_errors[l] != 32'(expected_errors[l])) begin
        $display("FAIL lane %0d: counters %0d packets %0d overflows %0d errors, want %0d, 0 and %0d", l,
                 source_packets[l], source_overflows[l], source_errors[l], expected_packets[l], expected_errors[l]);
        failures++;
      end

    foreach (test_names[i])
      $display("%s %s", test_failures[i] != 0 ? "FAIL" : checked_tests.exists(i) && !checked_tests[i] ? "silent" : "pass",
               test_names[i]);
    for (int l = 0; l < LANES; l++)
      $display("lane %0d: %0d records, %0d with decode_error", l, received[l], error_records[l]);
    $display("worst lane write %0d cycles after the completing sample's cycle", worst_latency);
    if (failures != 0) begin
      $display("RESULT FAIL %0d", failures);
      $fatal(1);
    end
    $display("RESULT PASS");
    $finish;
  endtask

endmodule
