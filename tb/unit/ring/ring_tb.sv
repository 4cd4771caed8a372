`timescale 1ps / 1ps

module ring_tb
  import saltation_pkg::*;
;

  localparam int  READ_LATENCY = 8;
  localparam real SDRAM_PERIOD = 8000.0;
  localparam real MATCH_PERIOD = 13333.0;
  localparam real USB_PERIOD   = 16667.0;
  localparam real PHASE_STEP   = 1333.0;
  localparam int  SOURCE_DEPTH = 512;

  string test_name;
  int    failures;
  int    read_phase;

  // clocks
  logic clk_sdram = 1'b0;
  logic clk_sdram_forward = 1'b0;
  logic clk_match = 1'b0;
  logic clk_usb = 1'b0;
  bit   usb_clock_running = 1'b1;

  initial begin
    read_phase = 5;
    void'($value$plusargs("read_phase=%d", read_phase));
  end

  always #(SDRAM_PERIOD / 2) clk_sdram = ~clk_sdram;
  always #(MATCH_PERIOD / 2) clk_match = ~clk_match;
  always #(USB_PERIOD / 2) if (usb_clock_running) clk_usb = ~clk_usb;

  // read capture clock, delayed in two halves because a single delayed
  // assignment longer than half its period loses edges in Verilator
  logic read_halfway;

  always @(clk_sdram)    read_halfway   <= #(read_phase * PHASE_STEP / 2) clk_sdram;
  always @(read_halfway) clk_sdram_forward <= #(read_phase * PHASE_STEP / 2) read_halfway;

  // resets
  logic device_reset_async = 1'b1;
  logic sdram_reset_request = 1'b0;
  logic usb_lost = 1'b0;
  logic match_device_reset, match_domain_reset;
  logic sdram_device_reset, sdram_domain_reset;
  logic usb_device_reset, usb_domain_reset;

  reset_sync match_resets (.clk(clk_match), .device_reset_async(device_reset_async), .domain_reset_request(1'b0),
                           .device_reset(match_device_reset), .domain_reset(match_domain_reset));
  reset_sync sdram_resets (.clk(clk_sdram), .device_reset_async(device_reset_async), .domain_reset_request(sdram_reset_request),
                           .device_reset(sdram_device_reset), .domain_reset(sdram_domain_reset));
  reset_sync usb_resets (.clk(clk_usb), .device_reset_async(device_reset_async | usb_lost), .domain_reset_request(1'b0),
                         .device_reset(usb_device_reset), .domain_reset(usb_domain_reset));

  // match-side controls
  logic        ring_enable = 1'b0;
  logic        ring_streaming = 1'b0;
  logic [20:0] ring_pretrigger = '0;
  logic [31:0] ring_host_read = '0;
  logic        ring_rearm = 1'b0;
  logic        trigger_valid = 1'b0;
  logic [31:0] trigger_seq = '0;
  logic        read_request_valid = 1'b0;
  logic [20:0] read_request_slot = '0;
  logic [11:0] read_request_count = '0;
  logic        read_request_ready;
  logic        readout_flush_request = 1'b0;
  logic        readout_flush_done;
  logic [31:0] ring_next_seq, ring_trigger_seq, ring_stop_seq, ring_overwrites;
  logic        ring_triggered, ring_stopped, sdram_ready;

  // record FIFO stand-in, first-word fall-through
  stream_t source [$];
  stream_t record_head;
  logic    record_empty;
  logic    source_empty = 1'b1;
  logic    record_rd_en;
  int      source_max_level;
  int      source_full_cycles;
  int      source_drops;
  bit      gap_pending;

  // readout FIFO reader
  logic        readout_rd_en = 1'b0;
  logic [31:0] readout_rd_data;
  logic        readout_rd_empty;

  // pins
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dq_oe;
  logic [1:0]  sdram_ba, sdram_dqm;
  logic [12:0] sdram_a;
  logic [15:0] sdram_dq_out, sdram_dq_in;

  sdram_ring #(.READ_LATENCY(READ_LATENCY)) dut (
    .clk_match, .match_device_reset, .match_domain_reset,
    .ring_enable, .ring_streaming, .ring_pretrigger, .ring_host_read, .ring_rearm,
    .trigger_valid, .trigger_seq,
    .read_request_valid, .read_request_slot, .read_request_count, .read_request_ready,
    .readout_flush_request, .readout_flush_done,
    .ring_next_seq, .ring_trigger_seq, .ring_stop_seq, .ring_overwrites,
    .ring_triggered, .ring_stopped, .sdram_ready,
    .clk_sdram, .clk_sdram_forward, .sdram_device_reset, .sdram_domain_reset,
    .record_rd_en, .record_rd_data (record_head), .record_rd_empty (record_empty),
    .clk_usb, .usb_device_reset, .usb_domain_reset,
    .readout_rd_en, .readout_rd_data, .readout_rd_empty,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );

  // the model adds the board delays between the pins and the SDRAM
  wire [15:0] dq;

  assign dq          = sdram_dq_oe ? sdram_dq_out : 16'hzzzz;
  assign sdram_dq_in = dq;

  sdram_model memory (
    .clk (sdram_clk), .cke (sdram_cke), .cs_n (sdram_cs_n), .ras_n (sdram_ras_n), .cas_n (sdram_cas_n),
    .we_n (sdram_we_n), .ba (sdram_ba), .a (sdram_a), .dqm (sdram_dqm), .dq (dq)
  );

  int contention_cycles;


  always @(posedge clk_sdram)
    if (sdram_dq_oe && memory.drive_pin[16])
      contention_cycles++;

  // record contents follow from the sequence number
  function automatic record_t make_record(input logic [31:0] seq, input logic [7:0] salt);
    record_t r;
    r.timestamp     = {seq, 16'(seq * 7)} ^ {salt, 40'h5A5A_0000_00};
    r.source        = 5'(seq % 18);
    r.ptype         = 4'(seq >> 3);
    r.decode_error  = seq[5];
    r.lane_overflow = seq[6];
    r.ring_gap      = 1'b0;
    r.lap           = seq[24:21];
    r.field         = seq * 32'h9E3779B1 ^ {24'd0, salt};
    r.aux           = ~seq ^ {salt, 24'd0};
    return r;
  endfunction

  function automatic int bank_of(input int slot);
    return (slot >> 6) & 3;
  endfunction

  function automatic int row_of(input int slot);
    return slot >> 8;
  endfunction

  function automatic record_t stored(input int slot);
    record_t r;
    for (int w = 0; w < 8; w++)
      r[16*w +: 16] = memory.peek(bank_of(slot), row_of(slot), ((slot & 63) << 3) + w);
    return r;
  endfunction

  function automatic void preload(input int slot, input record_t r);
    for (int w = 0; w < 8; w++)
      memory.poke(bank_of(slot), row_of(slot), ((slot & 63) << 3) + w, r[16*w +: 16]);
  endfunction

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FAIL %s at %0t ps: %s", test_name, $realtime, message);
  endfunction

  // the record FIFO and every unit of the ring see the sdram reset through a registered copy
  logic sdram_unit_reset = 1'b1;

  always @(posedge clk_sdram)
    sdram_unit_reset <= sdram_domain_reset;

  assign record_empty = source_empty || sdram_unit_reset;

  // source: records offered at a rate, or as fast as the writer takes them
  real     source_rate = 0.0;
  real     source_credit = 0.0;
  bit      source_flood = 1'b0;
  logic [31:0] source_next = '0;
  logic [31:0] source_last = '0;
  logic [7:0]  source_salt = 8'd1;
  int          source_pushed;
  int          source_popped;
  bit          dropped [logic [31:0]];
  bit          gapped  [logic [31:0]];

  always @(posedge clk_sdram) begin
    bit pop;
    pop = record_rd_en && !record_empty;
    if (pop) begin
      void'(source.pop_front());
      source_popped++;
    end

    if (source_flood || source_rate > 0.0) begin
      source_credit += source_rate;
      if (source_flood || source_credit >= 1.0) begin
        stream_t beat;
        if (!source_flood)
          source_credit -= 1.0;
        beat.seq = source_next;
        beat.rec = make_record(source_next, source_salt);
        beat.rec.ring_gap = gap_pending;
        if (source.size() < SOURCE_DEPTH) begin
          if (gap_pending)
            gapped[source_next] = 1'b1;
          source.push_back(beat);
          gap_pending = 1'b0;
          source_pushed++;
          source_next++;
        end else if (sdram_unit_reset) begin
          dropped[source_next] = 1'b1;
          source_drops++;
          gap_pending = 1'b1;
          source_next++;
        end else if (!source_flood)
          source_full_cycles++;
      end
    end
    if (source.size() > source_max_level)
      source_max_level = source.size();

    source_empty <= source.size() == 0;
    record_head  <= source.size() == 0 ? '0 : source[0];
  end

  // usb reader, at a token rate in words per usb cycle
  real         reader_rate = 0.0;
  real         reader_tokens = 0.0;
  logic [31:0] received [$];
  int          words_received;
  real         first_word_time;
  real         last_word_time;
  int          reader_cycles;
  int          reader_starved;

  always @(posedge clk_usb or posedge usb_device_reset)
    if (usb_device_reset)
      readout_rd_en <= 1'b0;
    else begin
      if (readout_rd_en && !readout_rd_empty) begin
        received.push_back(readout_rd_data);
        if (words_received == 0)
          first_word_time = $realtime;
        last_word_time = $realtime;
        words_received++;
        reader_tokens -= 1.0;
      end
      if (reader_tokens < 2.0)
        reader_tokens += reader_rate;
      readout_rd_en <= reader_tokens >= 1.0;
      reader_cycles++;
      if (readout_rd_en && readout_rd_empty)
        reader_starved++;
    end

  // command log from the pins, as the SDRAM sees them
  int  activate_banks [$];
  int  activate_rows  [$];
  int  act_before_refresh;
  bit  after_reset;
  bit  reset_seen;

  always @(posedge memory.sdram_clock) begin
    logic [3:0] command;
    command = {memory.pin_cs_n, memory.pin_ras_n, memory.pin_cas_n, memory.pin_we_n};
    if (sdram_domain_reset && memory.initialized)
      reset_seen = 1'b1;
    if (reset_seen && !sdram_domain_reset) begin
      reset_seen  = 1'b0;
      after_reset = 1'b1;
    end
    if (command == 4'b0011) begin
      activate_banks.push_back(int'(memory.pin_ba));
      activate_rows.push_back(int'(memory.pin_a));
      if (after_reset)
        act_before_refresh++;
    end
    if (command == 4'b0001)
      after_reset = 1'b0;
  end

  // helpers
  task automatic match_cycles(input int n);
    repeat (n) @(posedge clk_match);
  endtask

  task automatic sdram_cycles(input int n);
    repeat (n) @(posedge clk_sdram);
  endtask

  task automatic wait_ready();
    int guard;
    guard = 0;
    while (!sdram_ready) begin
      match_cycles(100);
      guard++;
      if (guard > 400) begin
        fail("SDRAM never became ready");
        return;
      end
    end
  endtask

  task automatic set_control(input bit enable, input bit streaming);
    @(posedge clk_match);
    ring_enable    <= enable;
    ring_streaming <= streaming;
  endtask

  task automatic pulse_trigger(input logic [31:0] seq);
    @(posedge clk_match);
    trigger_valid <= 1'b1;
    trigger_seq   <= seq;
    @(posedge clk_match);
    trigger_valid <= 1'b0;
  endtask

  task automatic pulse_rearm();
    @(posedge clk_match);
    ring_rearm <= 1'b1;
    @(posedge clk_match);
    ring_rearm <= 1'b0;
  endtask

  task automatic request_read(input int slot, input int count);
    @(posedge clk_match);
    read_request_valid <= 1'b1;
    read_request_slot  <= 21'(slot);
    read_request_count <= 12'(count);
    do @(posedge clk_match); while (!read_request_ready);
    read_request_valid <= 1'b0;
  endtask

  task automatic wait_source_empty();
    int guard;
    guard = 0;
    while (source.size() != 0 && guard < 2000000) begin
      sdram_cycles(1);
      guard++;
    end
    // the hold timer and the last group
    sdram_cycles(400);
  endtask

  task automatic wait_words(input int count, input int limit_cycles);
    int guard;
    guard = 0;
    while (words_received < count && guard < limit_cycles) begin
      @(posedge clk_usb);
      guard++;
    end
    if (words_received < count)
      fail($sformatf("readout delivered %0d of %0d words", words_received, count));
  endtask

  function automatic record_t received_record(input int index);
    record_t r;
    for (int w = 0; w < 4; w++)
      r[32*w +: 32] = received[4*index + w];
    return r;
  endfunction

  task automatic clear_received();
    received.delete();
    words_received = 0;
  endtask

  task automatic start_source(input logic [31:0] first, input real rate, input bit flood);
    source_next  = first;
    source_rate  = rate;
    source_flood = flood;
  endtask

  task automatic stop_source();
    source_rate  = 0.0;
    source_flood = 1'b0;
  endtask

  task automatic check_written(input logic [31:0] first, input logic [31:0] last, input logic [7:0] salt);
    int bad;
    bad = 0;
    for (logic [31:0] seq = first; seq != last + 1; seq++) begin
      record_t expected;
      expected = make_record(seq, salt);
      expected.ring_gap = gapped.exists(seq);
      if (dropped.exists(seq)) begin
        if (stored(int'(seq[20:0])) == expected)
          fail($sformatf("dropped record %0d found in the ring", seq));
        continue;
      end
      if (stored(int'(seq[20:0])) != expected) begin
        bad++;
        if (bad <= 5)
          fail($sformatf("slot %0d holds %h, expected seq %0d %h", seq[20:0], stored(int'(seq[20:0])), seq, expected));
      end
    end
    if (bad != 0)
      fail($sformatf("%0d records wrong in seq %0d to %0d", bad, first, last));
  endtask

  task automatic check_untouched(input logic [31:0] first, input logic [31:0] last, input record_t old);
    int bad;
    bad = 0;
    for (logic [31:0] seq = first; seq != last + 1; seq++)
      if (stored(int'(seq[20:0])) != old)
        bad++;
    if (bad != 0)
      fail($sformatf("%0d slots written in seq %0d to %0d, none expected", bad, first, last));
  endtask

  task automatic check_readout(input int slot, input int count, input logic [7:0] salt, input logic [31:0] seq_base);
    int bad;
    bad = 0;
    if (words_received != 4 * count)
      fail($sformatf("readout gave %0d words for %0d records", words_received, count));
    for (int i = 0; i < count && 4 * i + 3 < words_received; i++) begin
      logic [31:0] seq;
      seq = seq_base + 32'(i);
      if (received_record(i) != make_record(seq, salt)) begin
        bad++;
        if (bad <= 5)
          fail($sformatf("readout record %0d (slot %0d) is %h", i, (slot + i) % (1 << 21), received_record(i)));
      end
    end
    if (bad != 0)
      fail($sformatf("%0d readout records wrong", bad));
  endtask

  task automatic preload_range(input int first_slot, input int count, input logic [31:0] seq_base, input logic [7:0] salt);
    for (int i = 0; i < count; i++)
      preload((first_slot + i) % (1 << 21), make_record(seq_base + 32'(i), salt));
  endtask

  // tests
  task automatic test_basic();
    int n;
    int bad_bank;
    n = 2000;
    set_control(1'b1, 1'b0);
    match_cycles(20);
    start_source(32'd0, 0.0, 1'b1);
    wait (source_pushed >= n);
    stop_source();
    wait_source_empty();
    check_written(32'd0, 32'(n - 1), source_salt);
    match_cycles(200);
    if (ring_next_seq != 32'(n))
      fail($sformatf("RING_NEXT_SEQ %0d, expected %0d", ring_next_seq, n));

    // rows of 64 records on successive banks
    bad_bank = 0;
    for (int i = 0; i < activate_banks.size(); i++)
      if (activate_banks[i] != ((activate_rows[i] * 4 + activate_banks[i]) & 3))
        bad_bank++;
    for (int i = 1; i < activate_banks.size(); i++) begin
      int previous, current;
      previous = activate_rows[i-1] * 4 + activate_banks[i-1];
      current  = activate_rows[i] * 4 + activate_banks[i];
      if (current != previous && current != previous + 1)
        bad_bank++;
      if (current == previous + 1 && activate_banks[i] != (activate_banks[i-1] + 1) % 4)
        bad_bank++;
    end
    if (bad_bank != 0)
      fail($sformatf("%0d activates out of the row and bank order", bad_bank));
    $display("basic: %0d records, %0d activates, %0d writes, %0d refreshes",
             n, memory.activates, memory.writes, memory.refreshes);

    // read back the same records
    clear_received();
    reader_rate = 1.0;
    request_read(0, n);
    wait_words(4 * n, 200000);
    check_readout(0, n, source_salt, 32'd0);
  endtask

  task automatic test_refresh_load();
    int refreshes_before;
    int popped_before;
    real start;
    set_control(1'b1, 1'b0);
    match_cycles(20);
    refreshes_before = memory.refreshes;
    popped_before = source_popped;
    start = $realtime;
    start_source(32'd100, 0.0, 1'b1);
    #(80_000_000);
    popped_before = source_popped - popped_before;
    stop_source();
    wait_source_empty();
    check_written(32'd100, source_next - 1, source_salt);
    if (memory.refreshes - refreshes_before < 10)
      fail($sformatf("%0d refreshes in 80 us of writes", memory.refreshes - refreshes_before));
    $display("refresh_load: %0d records written in 80 us (%0.2f million/s), %0d refreshes",
             popped_before, popped_before / 80.0, memory.refreshes - refreshes_before);
  endtask

  task automatic sustained_run(input real record_rate, input real word_rate, input real duration_ns,
                               input real warmup_ns, output int records, output real readout_mbps);
    int read_slot;
    int requested;
    int checked;
    int popped_before;
    int words_before;
    int activates_before, writes_before, reads_before, refreshes_before;
    real start;
    preload_range(1_000_000, 65536, 32'hA000_0000, 8'h77);
    set_control(1'b1, 1'b0);
    match_cycles(20);
    source_max_level = 0;
    source_full_cycles = 0;
    clear_received();
    reader_rate = word_rate;
    start = $realtime;
    popped_before    = source_popped;
    activates_before = memory.activates;
    writes_before    = memory.writes;
    reads_before     = memory.reads;
    refreshes_before = memory.refreshes;
    start_source(32'd0, record_rate, record_rate == 0.0);
    read_slot = 1_000_000;
    requested = 0;
    checked = 0;
    while ($realtime - start < warmup_ns * 1000.0) begin
      if (word_rate > 0.0 && words_received == 4 * requested) begin
        request_read(read_slot + requested, 4095);
        requested += 4095;
      end
      match_cycles(50);
    end
    start = $realtime;
    popped_before    = source_popped;
    activates_before = memory.activates;
    writes_before    = memory.writes;
    reads_before     = memory.reads;
    refreshes_before = memory.refreshes;
    words_before     = words_received;
    reader_cycles    = 0;
    reader_starved   = 0;
    while ($realtime - start < duration_ns * 1000.0) begin
      if (word_rate > 0.0 && words_received == 4 * requested) begin
        request_read(read_slot + requested, 4095);
        requested += 4095;
      end
      match_cycles(50);
    end
    readout_mbps = ((words_received - words_before) * 4.0) / (($realtime - start) / 1.0e6);
    records = source_popped - popped_before;
    if (word_rate > 0.0)
      $display("reader asked for %0.3f MB/s over %0d usb cycles and found the readout FIFO empty in %0d, readout %0.3f MB/s",
               reader_rate * 4.0 * reader_cycles / (($realtime - start) / 1.0e6), reader_cycles, reader_starved,
               readout_mbps);
    $display("commands in %0.0f us: %0d activates, %0d write bursts, %0d read bursts, %0d refreshes, data cycles %0.1f%%",
             ($realtime - start) / 1.0e6, memory.activates - activates_before, memory.writes - writes_before,
             memory.reads - reads_before, memory.refreshes - refreshes_before,
             100.0 * 8.0 * (memory.writes - writes_before + memory.reads - reads_before) / (($realtime - start) / SDRAM_PERIOD));
    stop_source();
    wait_words(4 * requested, 400000);
    wait_source_empty();
    for (int i = 0; i < requested && 4 * i + 3 < words_received; i++)
      if (received_record(i) != make_record(32'hA000_0000 + 32'(i), 8'h77))
        checked++;
    if (checked != 0)
      fail($sformatf("%0d readout records wrong under load", checked));
    check_written(32'd0, source_next - 1, source_salt);
  endtask

  task automatic test_sustained();
    int records;
    real mbps;
    // the reader offers 36 MB/s in words per cycle of the bench's usb clock, and the ring must deliver 35
    sustained_run(0.064, 36.0e6 / 4.0 * USB_PERIOD * 1.0e-12, 400_000.0, 20_000.0, records, mbps);
    $display("sustained: %0d records in 400 us (%0.2f million/s), readout %0.1f MB/s, record FIFO peak %0d, full cycles %0d",
             records, records / 400.0, mbps, source_max_level, source_full_cycles);
    if (source_full_cycles != 0 || source_max_level >= SOURCE_DEPTH)
      fail("the ring fell behind 8 million records per second");
    if (mbps < 35.0)
      fail($sformatf("readout %0.3f MB/s below 35 MB/s", mbps));
  endtask

  task automatic test_capacity();
    int records;
    real mbps;
    // just under the 11.2 million the schedule allows with 35 MB/s of readout
    sustained_run(11.0 / 125.0, 36.0e6 / 4.0 * USB_PERIOD * 1.0e-12, 400_000.0, 50_000.0, records, mbps);
    $display("capacity: %0.2f million records/s with readout %0.1f MB/s, record FIFO peak %0d, full cycles %0d",
             records / 400.0, mbps, source_max_level, source_full_cycles);
    if (source_full_cycles != 0)
      fail("the ring fell behind 11 million records per second with readout");
    if (mbps < 35.0)
      fail($sformatf("readout %0.3f MB/s below 35 MB/s", mbps));

    // without readout the writes alone
    reader_rate = 0.0;
    sustained_run(0.0, 0.0, 200_000.0, 20_000.0, records, mbps);
    $display("capacity: writes alone %0.2f million records/s", records / 200.0);
    if (records / 200.0 < 13.3)
      fail("write capacity below 13.3 million records per second");
  endtask

  // a reader at the bridge's ceiling of one byte per usb cycle, so that the ring rather than the
  // reader sets the readout rate
  task automatic test_readout_ceiling();
    int records;
    real mbps;
    real rates[2] = '{8.0, 11.0};
    foreach (rates[i]) begin
      real rate = rates[i];
      sustained_run(rate / 125.0, 0.25, 400_000.0, 50_000.0, records, mbps);
      $display("readout_ceiling: %0.2f million records/s with readout %0.3f MB/s, record FIFO peak %0d, full cycles %0d",
               records / 400.0, mbps, source_max_level, source_full_cycles);
      if (source_full_cycles != 0)
        fail($sformatf("the ring fell behind %0.1f million records per second with readout", rate));
      if (mbps < 35.0)
        fail($sformatf("readout %0.3f MB/s below 35 MB/s", mbps));
    end
  endtask

  task automatic test_stop_mode();
    record_t old;
    logic [31:0] trigger_at, stop_at;
    int last;
    old = make_record(32'hDEAD_BEEF, 8'hEE);
    preload_range(0, 4096, 32'hDEAD_BEEF, 8'hEE);
    for (int s = 0; s < 4096; s++) preload(s, old);

    // pretrigger 200 records short of the limit, so the stop comes 264 records after the trigger
    ring_pretrigger <= 21'h1FFFBF - 21'd200;
    set_control(1'b1, 1'b0);
    match_cycles(30);
    trigger_at = 32'd1000;
    stop_at    = trigger_at + 32'h1FFFFF - (32'h1FFFBF - 32'd200);
    start_source(32'd0, 0.0, 1'b1);
    wait (source_next > trigger_at + 40);
    pulse_trigger(trigger_at);
    wait (source_next >= 2000);
    stop_source();
    last = int'(source_next) - 1;
    wait_source_empty();
    match_cycles(200);
    if (ring_trigger_seq != trigger_at || ring_stop_seq != stop_at)
      fail($sformatf("trigger %0d stop %0d, expected %0d and %0d", ring_trigger_seq, ring_stop_seq, trigger_at, stop_at));
    if (!ring_triggered || !ring_stopped)
      fail("STATUS does not show triggered and stopped");
    check_written(32'd0, stop_at, source_salt);
    check_untouched(stop_at + 1, 32'(last), old);
    if (ring_next_seq != 32'(last + 1))
      fail("RING_NEXT_SEQ does not follow discarded records");

    // later triggers do not move the ring
    pulse_trigger(32'd1900);
    match_cycles(200);
    if (ring_trigger_seq != trigger_at)
      fail("a trigger after the stop moved the ring");

    // re-arm clears the state at once and the ring writes again
    pulse_rearm();
    if (ring_triggered || ring_stopped)
      fail("re-arm did not clear STATUS bits 2 and 3 at once");
    match_cycles(100);
    source_salt = 8'd2;
    ring_pretrigger <= 21'h1FFFFF;
    match_cycles(20);
    start_source(32'd2000, 0.0, 1'b1);
    wait (source_next > 2100);
    pulse_trigger(32'd2050);
    wait (source_next >= 2400);
    stop_source();
    wait_source_empty();
    match_cycles(200);
    // the depth is clamped to 2^21 - 65, so the stop is 64 records after the trigger
    if (ring_stop_seq != 32'd2050 + 32'd64)
      fail($sformatf("clamped pretrigger gave stop %0d, expected %0d", ring_stop_seq, 2050 + 64));
    check_written(32'd2000, 32'd2114, 8'd2);
    check_untouched(32'd2115, source_next - 1, old);
    $display("stop_mode: trigger %0d stop %0d, then clamped depth trigger 2050 stop %0d",
             trigger_at, stop_at, ring_stop_seq);
  endtask

  task automatic test_stop_lap();
    logic [31:0] trigger_at, stop_at;
    // a full lap with a pretrigger depth of 1000
    ring_pretrigger <= 21'd1000;
    set_control(1'b1, 1'b0);
    match_cycles(30);
    trigger_at = 32'd5000;
    stop_at    = trigger_at + 32'h1FFFFF - 32'd1000;
    start_source(32'd0, 0.0, 1'b1);
    wait (source_next > trigger_at + 20);
    pulse_trigger(trigger_at);
    wait (source_next >= stop_at + 3000);
    stop_source();
    wait_source_empty();
    match_cycles(200);
    if (ring_stop_seq != stop_at || !ring_stopped)
      fail($sformatf("stop %0d, expected %0d", ring_stop_seq, stop_at));
    // the ring holds trigger - 1000 to the stop, and nothing newer
    check_written(trigger_at - 1000, stop_at, source_salt);
    $display("stop_lap: trigger %0d stop %0d, ring holds %0d to %0d", trigger_at, stop_at, trigger_at - 1000, stop_at);
  endtask

  task automatic test_streaming();
    logic [31:0] host, first, last;
    int expected;
    host  = 32'hFFFF_FF00;
    first = host + 32'h0020_0000 - 32'd40;
    last  = host + 32'h0020_0000 + 32'd60;
    ring_host_read <= host;
    set_control(1'b1, 1'b1);
    match_cycles(30);
    start_source(first, 0.0, 1'b1);
    wait (source_next > first + 20);
    pulse_trigger(first + 10);
    wait (source_next > last);
    stop_source();
    wait_source_empty();
    match_cycles(200);
    expected = 61;
    if (ring_overwrites != 32'(expected))
      fail($sformatf("RING_OVERWRITES %0d, expected %0d", ring_overwrites, expected));
    if (ring_stopped)
      fail("streaming mode stopped");
    check_written(first, source_next - 1, source_salt);

    // the host catches up, so later records overwrite nothing it has not read
    ring_host_read <= source_next;
    match_cycles(30);
    start_source(source_next, 0.0, 1'b1);
    wait (source_pushed > 300);
    stop_source();
    wait_source_empty();
    match_cycles(200);
    if (ring_overwrites != 32'(expected))
      fail($sformatf("RING_OVERWRITES moved to %0d after the host read index caught up", ring_overwrites));
    $display("streaming: %0d overwrites counted across the 2^32 wrap", ring_overwrites);
  endtask

  task automatic test_read_while_write();
    int old_seen, new_seen, bad;
    preload_range(0, 8192, 32'hC000_0000, 8'h33);
    set_control(1'b1, 1'b0);
    match_cycles(30);
    start_source(32'd0, 0.064, 1'b0);
    old_seen = 0;
    new_seen = 0;
    bad = 0;
    reader_rate = 1.0;
    for (int round = 0; round < 60; round++) begin
      int slot;
      slot = int'(source_next) - 8;
      if (slot < 0) slot = 0;
      clear_received();
      request_read(slot, 32);
      wait_words(128, 20000);
      for (int i = 0; i < 32 && 4 * i + 3 < words_received; i++) begin
        record_t r;
        r = received_record(i);
        if (r == make_record(32'(slot + i), source_salt))
          new_seen++;
        else if (r == make_record(32'hC000_0000 + 32'(slot + i), 8'h33))
          old_seen++;
        else
          bad++;
      end
      sdram_cycles(37 * round % 53 + 20);
    end
    stop_source();
    wait_source_empty();
    if (bad != 0)
      fail($sformatf("%0d records read back torn or wrong", bad));
    if (old_seen == 0 || new_seen == 0)
      fail($sformatf("reads did not meet the writer (old %0d, new %0d)", old_seen, new_seen));
    $display("read_while_write: %0d old and %0d new records, %0d torn", old_seen, new_seen, bad);
  endtask

  task automatic test_flush();
    bit idle_at_done;
    int fifo_level_at_done;
    int stale;
    preload_range(0, 8192, 32'hB000_0000, 8'h55);
    set_control(1'b1, 1'b0);
    match_cycles(30);

    // capture goes on through the cable loss
    start_source(32'd1_000_000, 0.064, 1'b0);

    // a long read that the host stops taking
    clear_received();
    reader_rate = 1.0;
    request_read(100, 4095);
    wait (words_received >= 600);
    reader_rate = 0.0;
    #(3_000_000);

    // cable loss: usb clock stops, usb reset, then the cancel
    usb_clock_running = 1'b0;
    usb_lost = 1'b1;
    #(500_000);
    @(posedge clk_match);
    readout_flush_request <= 1'b1;
    @(posedge clk_match);
    readout_flush_request <= 1'b0;
    idle_at_done = 1'b0;
    fork
      begin
        @(posedge dut.core.readout.flush_done);
        idle_at_done = !memory.reading() && !dut.core.controller.read_busy;
        fifo_level_at_done = int'(dut.core.readout.fifo_level);
      end
      begin
        wait (readout_flush_done);
      end
    join
    if (!idle_at_done)
      fail("cancel acknowledged with a read still in the SDRAM");
    if (fifo_level_at_done != 0)
      fail("cancel acknowledged with words in the readout FIFO");

    // the clock returns, nothing old comes out
    usb_clock_running = 1'b1;
    #(1_000_000);
    usb_lost = 1'b0;
    clear_received();
    reader_rate = 1.0;
    #(5_000_000);
    stale = words_received;
    if (stale != 0)
      fail($sformatf("%0d stale words after the flush", stale));

    // and the next read is whole
    request_read(5000, 10);
    wait_words(40, 20000);
    #(2_000_000);
    check_readout(5000, 10, 8'h55, 32'hB000_0000 + 32'd5000);
    stop_source();
    wait_source_empty();
    check_written(32'd1_000_000, source_next - 1, source_salt);
    $display("flush: acknowledged with no read in the SDRAM and the FIFO empty, %0d stale words, next read whole, writes went on", stale);
  endtask

  task automatic test_domain_reset();
    int count;
    int bad_after;
    preload_range(1_000_000, 8192, 32'hA000_0000, 8'h77);
    set_control(1'b1, 1'b0);
    match_cycles(30);
    clear_received();
    reader_rate = 35.0e6 / 4.0 / 60.0e6;
    start_source(32'd0, 0.064, 1'b0);
    count = 4095;
    request_read(1_000_000, count);
    #(40_000_000);

    // reset in the middle of a write burst
    wait (dut.core.dq_write_enable);
    sdram_cycles(3);
    sdram_reset_request <= 1'b1;
    sdram_cycles(16);
    sdram_reset_request <= 1'b0;
    wait (!sdram_domain_reset);
    #(30_000_000);

    // reset in the middle of a read burst, with a request and a config word waiting for its end
    wait (dut.core.controller.read_word_valid);
    sdram_cycles(2);
    sdram_reset_request <= 1'b1;
    sdram_cycles(16);
    sdram_reset_request <= 1'b0;
    wait (sdram_domain_reset);
    ring_host_read <= 32'd12345;
    wait (!sdram_domain_reset);
    #(30_000_000);

    // a reset with the record FIFO full, so records are dropped, and the head taken in the first cycle after
    source_flood = 1'b1;
    wait (source.size() == SOURCE_DEPTH);
    sdram_reset_request <= 1'b1;
    sdram_cycles(16);
    sdram_reset_request <= 1'b0;
    wait (sdram_unit_reset);
    wait (!sdram_unit_reset);
    @(posedge clk_sdram);
    if (dut.core.writer.step != 0 || record_empty)
      fail("record FIFO head not offered in the first cycle after the reset");
    @(posedge clk_sdram);
    if (dut.core.writer.step != 1)
      fail("writer did not take the head in the first cycle after the reset");
    source_flood = 1'b0;
    #(20_000_000);

    stop_source();
    wait_words(4 * count, 400000);
    wait_source_empty();
    bad_after = 0;
    for (int i = 0; i < count && 4 * i + 3 < words_received; i++)
      if (received_record(i) != make_record(32'hA000_0000 + 32'(i), 8'h77))
        bad_after++;
    if (words_received != 4 * count)
      fail($sformatf("readout gave %0d words across the resets, expected %0d", words_received, 4 * count));
    if (bad_after != 0)
      fail($sformatf("%0d readout records wrong across the resets", bad_after));
    check_written(32'd0, source_next - 1, source_salt);
    if (act_before_refresh != 0)
      fail($sformatf("%0d activates before the first refresh after a reset", act_before_refresh));
    if (dut.core.writer.host_read != 32'd12345)
      fail("configuration word sent during the reset was lost");
    if (source_drops == 0)
      fail("no record was dropped during the reset with the FIFO full");
    $display("domain_reset: three resets, %0d records dropped, readout of %0d records whole and in order",
             source_drops, count);
  endtask

  task automatic test_phase();
    // readout at the chosen phase and pin delays only, for the capture window sweep
    preload_range(0, 512, 32'h5000_0000, 8'h11);
    clear_received();
    reader_rate = 1.0;
    request_read(0, 512);
    wait_words(4 * 512, 40000);
    check_readout(0, 512, 8'h11, 32'h5000_0000);
    $display("phase: read phase %0d, board delays %0.0f ps in, %0.0f ps out", read_phase, memory.board_in, memory.board_out);
  endtask

  initial begin
    failures = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    #(100_000);
    device_reset_async = 1'b0;
    wait_ready();

    case (test_name)
      "basic":            test_basic();
      "refresh_load":     test_refresh_load();
      "sustained":        test_sustained();
      "capacity":         test_capacity();
      "readout_ceiling":  test_readout_ceiling();
      "stop_mode":        test_stop_mode();
      "stop_lap":         test_stop_lap();
      "streaming":        test_streaming();
      "read_while_write": test_read_while_write();
      "flush":            test_flush();
      "domain_reset":     test_domain_reset();
      "phase":            test_phase();
      default:            fail("unknown test");
    endcase

    #(1_000_000);
    if (memory.errors != 0)
      fail($sformatf("SDRAM model reported %0d timing or protocol errors", memory.errors));
    if (contention_cycles != 0)
      fail($sformatf("DQ driven from both ends in %0d cycles", contention_cycles));
    if (failures == 0) begin
      $display("PASS %s", test_name);
      $finish;
    end else
      $fatal(1, "FAIL %s: %0d checks failed", test_name, failures);
  end

endmodule
