module tb_capture;
  import saltation_pkg::*;

  logic clk_probe = 0, clk_match = 0;
  logic probe_device_reset = 1, probe_domain_reset = 1;
  logic match_device_reset = 1, match_domain_reset = 1;

  logic [63:0] probe_even = '0, probe_odd = '0;
  logic [23:0] par_even = '0, par_odd = '0;
  logic        trig_even = 0, trig_odd = 0;

  logic        capture_enable = 0;

  logic [47:0]              sync_timestamp;
  record_t [SOURCES-1:0]    queue_head;
  logic [SOURCES-1:0]       queue_empty;
  logic [SOURCES-1:0]       queue_pop;

  always #6.25 clk_probe = !clk_probe;
  always #6.667 clk_match = !clk_match;

  `include "config_writes.svh"

  capture_sources dut (.*);

  // stimulus as pin change events, swept into one 89-bit word per tick
  localparam int PAR_PIN  = 64;
  localparam int TRIG_PIN = 88;

  typedef struct {
    int tick;
    int pin;
    bit value;
  } change_t;

  typedef struct {
    int          source;
    logic [3:0]  ptype;
    logic        error;
    logic        overflow;
    logic [31:0] field;
    logic [31:0] aux;
    int          tick;
  } expect_t;

  change_t    changes[$];
  logic [88:0] pins[];
  expect_t    expected[$];
  int         dropped[SOURCES];
  int         failures = 0;

  function automatic void set(int pin, int tick, bit value);
    change_t c;
    c.tick  = tick;
    c.pin   = pin;
    c.value = value;
    changes.push_back(c);
  endfunction

  function automatic void add(int source, logic [3:0] ptype, logic error, logic [31:0] field,
                              logic [31:0] aux, int tick, bit overflow = 0);
    expect_t e;
    e.source   = source;
    e.ptype    = ptype;
    e.error    = error;
    e.overflow = overflow;
    e.field    = field;
    e.aux      = aux;
    e.tick     = tick;
    expected.push_back(e);
  endfunction

  function automatic void build(int ticks, logic [88:0] idle);
    logic [88:0] now = idle;
    int          next = 0;
    changes.sort(c) with (c.tick);
    pins = new[ticks];
    for (int t = 0; t < ticks; t++) begin
      while (next < changes.size() && changes[next].tick == t) begin
        now[changes[next].pin] = changes[next].value;
        next++;
      end
      pins[t] = now;
    end
  endfunction

  // spi mode 0 frame on pins base..base+3; lane 0 reads it msb first, lane 7 lsb first
  bit lane7_msb_first = 0;

  function automatic int spi_frame(int base, int start, int words, int partial, int half,
                                   bit expect_lanes = 1, int keep_words = -1, int lane7_words = -1);
    int t = start;
    logic [7:0] mosi, miso;
    set(base + 1, t, 0);
    t += half;
    for (int w = 0; w < words + (partial != 0); w++) begin
      logic [7:0] lsb_mosi, lsb_miso;
      int bits = w < words ? 8 : partial;
      int edge_tick = 0;
      mosi = $urandom; miso = $urandom;
      for (int i = 0; i < bits; i++) begin
        set(base + 0, t, 0);
        set(base + 2, t, mosi[7 - i]);
        set(base + 3, t, miso[7 - i]);
        t += half;
        set(base + 0, t, 1);
        edge_tick = t;
        lsb_mosi[i] = mosi[7 - i];
        lsb_miso[i] = miso[7 - i];
        t += half;
      end
      set(base + 0, t, 0);
      if (expect_lanes && w < words && (keep_words < 0 || w < keep_words)) begin
        add(0, w == 0 ? SPI_FIRST : SPI_WORD, 0, 32'(mosi), 32'(miso), edge_tick);
        if (lane7_words < 0 || w < lane7_words)
          add(7, w == 0 ? SPI_FIRST : SPI_WORD, 0, lane7_msb_first ? 32'(mosi) : 32'(lsb_mosi),
            lane7_msb_first ? 32'(miso) : 32'(lsb_miso), edge_tick);
      end
      if (expect_lanes && w == words && keep_words < 0)
        add(0, SPI_END, 1, {11'b0, 5'(partial), 16'(words)}, 32'(mosi >> (8 - partial)), t + half);
    end
    t += half;
    set(base + 1, t, 1);
    if (expect_lanes && partial == 0 && keep_words < 0)
      add(0, SPI_END, 0, 32'(words), 0, t);
    return t + 2 * half;
  endfunction

  // i2c write of an address and data bytes on pins 8 (scl) and 9 (sda)
  function automatic int i2c_write(int start, logic [6:0] address, int bytes, int half,
                                   bit expect_lane = 1, int keep = 99);
    int t = start;
    int tick;
    set(9, t, 0); t += half;
    set(8, t, 0); t += half;
    for (int b = 0; b <= bytes; b++) begin
      logic [7:0] value = b == 0 ? {address, 1'b0} : 8'($urandom);
      for (int i = 0; i < 9; i++) begin
        set(9, t, i < 8 ? value[7 - i] : 1'b0);
        t += half;
        set(8, t, 1);
        tick = t;
        t += half;
        set(8, t, 0);
      end
      if (expect_lane && b < keep)
        add(1, b == 0 ? I2C_ADDR7 : I2C_DATA, 0, b == 0 ? 32'(address) : 32'(value), 32'(b), tick);
    end
    set(9, t, 0); t += half;
    set(8, t, 1); t += half;
    set(9, t, 1);
    if (expect_lane && keep > bytes) add(1, I2C_STOP, 0, 0, 32'(bytes + 1), t);
    return t + 2 * half;
  endfunction

  // parallel bus cycle, strobe bit 0 rising, bit 1 high for read
  function automatic int bus_cycle(int start, bit read);
    int t = start;
    logic [23:0] bus = 24'($urandom);
    bus[0] = 1;
    bus[1] = read;
    for (int i = 1; i < 24; i++) set(PAR_PIN + i, t, bus[i]);
    t += 3;
    set(PAR_PIN, t, 1);
    add(SRC_PARALLEL, read ? PAR_READ : PAR_WRITE, 0, {8'b0, bus[23:16], 8'b0, bus[15:8]}, 32'(bus), t);
    t += 6;
    set(PAR_PIN, t, 0);
    return t + 6;
  endfunction

  int last_trigger = -1;
  function automatic void trigger_edge(int tick, bit level);
    set(TRIG_PIN, tick, level);
    add(SRC_TRIGGER, level ? TRIG_RISE : TRIG_FALL, 0, 32'(level),
        last_trigger < 0 ? 32'hFFFF_FFFF : 32'(tick - last_trigger), tick);
    last_trigger = tick;
  endfunction

  // schedule, in probe cycles of the stimulus
  int enable_cycle, overflow_start, overflow_release, reset_cycle, hold_start, match_reset_cycle, reconfigure_cycle;
  int rewrite_cycle;
  int busy_cycles = 0;
  int total_ticks;
  int probe_cycle = -1;
  bit hold_pops = 0, hold_lane15 = 0, reconfigured = 0, rewritten = 0;
  longint base_tick;
  longint lag_min = 1 << 30, lag_max = 0;

  // configuration written before the stimulus starts
  typedef struct {
    int          source;
    int          index;
    logic [31:0] data;
  } word_t;

  word_t setup[$];
  bit    configured = 0;

  function automatic void setting(int source, int index, logic [31:0] data);
    word_t w;
    w.source = source;
    w.index  = index;
    w.data   = data;
    setup.push_back(w);
  endfunction

  initial begin
    int t, u;
    void'($urandom(3));

    setting(0, 0, {6'd3, 6'd2, 6'd1, 6'd0, 5'b0, MODE_SPI});
    setting(0, 3, (7 << 3) | (1 << 8));
    setting(7, 0, {6'd3, 6'd2, 6'd1, 6'd0, 5'b0, MODE_SPI});
    setting(7, 3, (7 << 3) | (1 << 2));
    setting(4, 0, {6'd3, 6'd2, 6'd1, 6'd0, 5'b0, 3'd0});
    setting(1, 0, {6'd0, 6'd0, 6'd9, 6'd8, 5'b0, MODE_I2C});
    setting(1, 3, 2);
    setting(15, 0, {6'd63, 6'd62, 6'd61, 6'd60, 5'b0, MODE_SPI});
    setting(15, 3, 0);
    setting(SRC_PARALLEL, 0, (1 << 13) | (1 << 12) | (1 << 11) | (1 << 6));
    setting(SRC_PARALLEL, 1, (8 << 5) | 16);
    setting(SRC_PARALLEL, 2, (8 << 5) | 8);
    setting(SRC_PARALLEL, 3, 1);
    setting(SRC_TRIGGER, 0, 3);

    // stimulus
    set(1, 0, 1); set(61, 0, 1); set(8, 0, 1); set(9, 0, 1);
    t = spi_frame(0, 40, 2, 0, 4, 0);
    enable_cycle = t / 2 + 10;
    t = enable_cycle * 2 + 200;

    // concurrent traffic on every kind of source
    u = spi_frame(0, t, 3, 3, 4);
    u = spi_frame(0, u + 10, 4, 0, 3);
    void'(i2c_write(t + 5, 7'h48, 3, 7));
    for (int i = 0; i < 10; i++) void'(bus_cycle(t + 30 * i, i % 3 == 0));
    trigger_edge(t + 7, 1); trigger_edge(t + 58, 0); trigger_edge(t + 59, 1); trigger_edge(t + 300, 0);
    t = u + 400;

    // lane 15 overflows while its queue is not read
    overflow_start = t / 2;
    set(61, t, 0);
    t += 4;
    for (int i = 0; i < QUEUE_DEPTH + 88; i++) begin
      bit b = 1'($urandom);
      set(62, t, b); set(60, t, 0); t += 2;
      set(60, t, 1);
      if (i < QUEUE_DEPTH) add(15, i == 0 ? SPI_FIRST : SPI_WORD, 0, 32'(b), 0, t);
      else dropped[15]++;
      t += 2;
    end
    set(60, t, 0);
    overflow_release = t / 2 + 20;
    t += 2000;
    for (int i = 0; i < 3; i++) begin
      bit b = 1'($urandom);
      set(62, t, b); set(60, t, 0); t += 3;
      set(60, t, 1);
      add(15, SPI_WORD, 0, 32'(b), 0, t, i == 0);
      t += 3;
    end
    set(60, t, 0); set(61, t, 1);
    t += 100;

    // probe domain reset inside an spi word and an i2c byte
    u = t;
    t = spi_frame(0, u, 4, 0, 8, 1, 2);
    reset_cycle = (u + 280) / 2;
    void'(i2c_write(u + 3, 7'h21, 3, 9, 1, 1));
    t += 200;
    t = spi_frame(0, t, 2, 0, 4);
    t = i2c_write(t, 7'h22, 1, 6) + 100;

    // queues hold packets across a match domain reset
    hold_start = t / 2;
    t = spi_frame(0, t, 6, 0, 3);
    for (int i = 0; i < 6; i++) t = bus_cycle(t, 0);
    match_reset_cycle = t / 2 + 40;
    t += 600;

    // lane 7 changes to msb first inside its second word, and drops the rest of that frame
    reconfigure_cycle = (t + 20 + 320 + 160) / 2;
    t = spi_frame(0, t, 3, 0, 20, 1, -1, 1);
    t += 600;
    lane7_msb_first = 1;
    t = spi_frame(0, t, 2, 0, 4);

    // a write of lane 1's options with the value it already holds restarts the decoder inside byte 2
    rewrite_cycle = (t + 376) / 2;
    t = i2c_write(t, 7'h33, 3, 8, 1, 2);
    total_ticks = t + 400;
    build(total_ticks, '0);
  end

  // probe side: resets, stimulus and the domain reset
  initial begin
    repeat (5) @(posedge clk_probe);
    #1 probe_device_reset = 0;
    @(posedge clk_probe);
    #1 probe_domain_reset = 0;
    wait (configured);
    repeat (40) @(posedge clk_probe);
    #1;
    base_tick = dut.timestamp + 6;
    for (int c = 0; 2 * c < total_ticks; c++) begin
      probe_cycle = c;
      {trig_even, par_even, probe_even} = pins[2 * c];
      {trig_odd, par_odd, probe_odd}    = pins[2 * c + 1];
      if (c == reset_cycle) probe_domain_reset = 1;
      if (c == reset_cycle + 16) probe_domain_reset = 0;
      @(posedge clk_probe);
      #1;
    end
    probe_cycle = 1 << 30;
  end

  // match side: register changes, pops and the match domain reset
  record_t head;
  int      received[SOURCES];
  bit      match_reset_before = 0, match_reset_written = 0, probe_reset_written = 0, match_reset_started = 0;
  int      match_reset_start;

  initial begin
    queue_pop = '0;
    repeat (6) @(posedge clk_match);
    #1 match_device_reset = 0;
    @(posedge clk_match);
    #1 match_domain_reset = 0;
    foreach (setup[i]) write_word(setup[i].source, setup[i].index, setup[i].data);
    while (config_busy) @(negedge clk_match);
    configured = 1;
    forever begin
      @(negedge clk_match);
      config_write = 0;
      // the match clock is slower, so probe_cycle can step by two between these checks
      if (probe_cycle >= enable_cycle) capture_enable = 1;
      hold_lane15 = probe_cycle >= overflow_start && probe_cycle < overflow_release;
      hold_pops = probe_cycle >= hold_start && probe_cycle < match_reset_cycle + 30;
      match_reset_before = match_domain_reset;
      if (probe_cycle >= match_reset_cycle && !match_reset_started) begin
        match_domain_reset  = 1;
        match_reset_started = 1;
        match_reset_start   = probe_cycle;
      end
      if (match_domain_reset && probe_cycle >= match_reset_start + 15) match_domain_reset = 0;

      // lane 4 stays off, so these writes show only in its registers and change flags
      if (probe_cycle >= reset_cycle + 4 && !probe_reset_written) begin
        config_source = 5'd4;
        config_index  = 2'd1;
        config_data   = 32'h0000_5555;
        config_write  = 1;
        probe_reset_written = 1;
      end
      if (match_reset_before && !match_domain_reset && !match_reset_written) begin
        config_source = 5'd4;
        config_index  = 2'd2;
        config_data   = 32'h0000_6666;
        config_write  = 1;
        match_reset_written = 1;
      end
      if (probe_cycle >= reconfigure_cycle && !reconfigured) begin
        if (config_busy) begin
          $display("FAIL configuration transfer still busy at the reconfiguration");
          failures++;
        end
        config_source = 5'd7;
        config_index  = 2'd3;
        config_data   = 7 << 3;
        config_write  = 1;
        reconfigured = 1;
      end
      if (probe_cycle >= rewrite_cycle && !rewritten) begin
`ifndef SKIP_REWRITE_STROBE
        config_source = 5'd1;
        config_index  = 2'd3;
        config_data   = 2;
        config_write  = 1;
`endif
        rewritten = 1;
      end
`ifdef CHANGE_WHILE_BUSY
      // a second word sent without waiting for the transfer
      if (reconfigured && config_busy) busy_cycles++;
      if (busy_cycles == 3) begin
        config_source = 5'd7;
        config_index  = 2'd3;
        config_data   = (7 << 3) | 1;
        config_write  = 1;
      end
`endif
      if (probe_cycle > 0 && probe_cycle < (1 << 30)) begin
        longint lag = longint'(dut.timestamp) - longint'(sync_timestamp);
        if (lag < lag_min) lag_min = lag;
        if (lag > lag_max) lag_max = lag;
      end
      for (int s = 0; s < SOURCES; s++) begin
        queue_pop[s] = !queue_empty[s] && !hold_pops && !(s == 15 && hold_lane15);
        if (queue_pop[s]) check_record(s, queue_head[s]);
      end
      if (probe_cycle == (1 << 30)) break;
    end
    repeat (50) @(posedge clk_match);
    read_counters();
    check_tables();
    finish_check();
  end

  // LIN length tables, written and read back on the source transfer without a change flag
  task automatic read_table(input int address, output logic [31:0] value);
    @(negedge clk_match);
    while (config_busy) @(negedge clk_match);
    config_source   = SRC_TABLES;
    config_index    = 2'd0;
    config_data     = 32'(address) << 6;
    counter_request = 1'b1;
    @(negedge clk_match);
    counter_request = 1'b0;
    while (!counter_done) @(negedge clk_match);
    value = counter_snapshot;
  endtask

  task automatic check_tables();
    logic [31:0] value;
    int          changes_before;
    int          addresses[4] = '{0, 64 * 5 + 17, 64 * 15 + 63, 64 * 9 + 60};
    changes_before = 0;
    foreach (changes_seen[s]) changes_before += changes_seen[s];
    foreach (addresses[k]) write_word(SRC_TABLES, 0, (32'(addresses[k]) << 6) | 32'hFFFF_0020 | 32'(k * 7 + 3));
    foreach (addresses[k]) begin
      read_table(addresses[k], value);
      if (value !== 32'(k * 7 + 3)) begin
        $display("FAIL table entry %0d read back %h, want %h", addresses[k], value, k * 7 + 3);
        failures++;
      end
    end
    read_table(64 * 5 + 16, value);
    if (value !== 32'd0) begin
      $display("FAIL unwritten table entry read back %h", value);
      failures++;
    end
    foreach (changes_seen[s]) changes_before -= changes_seen[s];
    if (changes_before != 0) begin
      $display("FAIL table writes raised %0d change flags", -changes_before);
      failures++;
    end
    $display("%0d table entries written and read back", $size(addresses));
  endtask

  // one change flag per word written, and none while the probe domain is in reset
  int words_sent[SOURCES];
  int changes_seen[SOURCES];
  int lane4_changes[$];

  always @(posedge clk_match)
    if (config_write)
      words_sent[config_source]++;

  always @(posedge clk_probe)
    for (int s = 0; s < SOURCES; s++)
      if (dut.config_changed[s]) begin
        changes_seen[s]++;
        if (s == 4) lane4_changes.push_back(probe_cycle);
      end

  function automatic void check_record(int s, record_t r);
    expect_t e;
    int      found[$];
    received[s]++;
    found = expected.find_first_index(x) with (x.source == s);
    if (found.size() == 0) begin
      $display("FAIL source %0d: unexpected record type %0d field %h tick %0d", s, r.ptype, r.field, r.timestamp);
      failures++;
      return;
    end
    e = expected[found[0]];
    expected.delete(found[0]);
    if (r.ptype !== e.ptype || r.decode_error !== e.error || r.lane_overflow !== e.overflow ||
        r.field !== e.field || r.aux !== e.aux || r.timestamp !== 48'(base_tick + e.tick) ||
        r.source !== 5'(s) || r.ring_gap !== 0 || r.lap !== 0) begin
      $display("FAIL source %0d: got type %0d err %0d ovf %0d field %h aux %h tick %0d", s, r.ptype,
               r.decode_error, r.lane_overflow, r.field, r.aux, r.timestamp);
      $display("     source %0d: want type %0d err %0d ovf %0d field %h aux %h tick %0d", s, e.ptype, e.error,
               e.overflow, e.field, e.aux, base_tick + e.tick);
      failures++;
    end
  endfunction

  task automatic finish_check();
    foreach (expected[i]) begin
      $display("FAIL source %0d: missing record type %0d field %h tick %0d", expected[i].source,
               expected[i].ptype, expected[i].field, base_tick + expected[i].tick);
      failures++;
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (source_packets[s] != 32'(received[s]) || source_overflows[s] != 32'(dropped[s])) begin
        $display("FAIL source %0d: counters %0d packets %0d overflows, want %0d and %0d", s,
                 source_packets[s], source_overflows[s], received[s], dropped[s]);
        failures++;
      end
    end
    for (int s = 0; s < SOURCES; s++)
      if (changes_seen[s] != words_sent[s]) begin
        $display("FAIL source %0d: %0d configuration changes for %0d words written", s, changes_seen[s],
                 words_sent[s]);
        failures++;
      end
    if (lane4_changes.size() != 3 || lane4_changes[1] < reset_cycle + 17 || lane4_changes[1] > reset_cycle + 20) begin
      $display("FAIL lane 4 changes at probe cycles %p, want the second 1 to 4 cycles after the reset at %0d ends",
               lane4_changes, reset_cycle + 16);
      failures++;
    end
    if (dut.lane_settings[4][95:32] != 64'h0000_5555_0000_6666) begin
      $display("FAIL lane 4 timing words %h, want 0000555500006666", dut.lane_settings[4][95:32]);
      failures++;
    end
    $display("lane 4 changes at probe cycles %p, probe domain reset %0d to %0d", lane4_changes, reset_cycle,
             reset_cycle + 16);
    if (source_errors[0] != 1) begin
      $display("FAIL lane 0 error counter %0d, want 1", source_errors[0]);
      failures++;
    end
    $display("records per source: %p", received);
    $display("synchronized timestamp lag %0d to %0d ticks", lag_min, lag_max);
    if (failures != 0) begin
      $display("RESULT FAIL %0d", failures);
      $fatal(1);
    end
    $display("RESULT PASS");
    $finish;
  endtask

endmodule
