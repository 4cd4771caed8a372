module engine_tb;
  import saltation_pkg::*;
  import engine_pkg::*;

  // clock and resets
  logic clk = 1'b0;
  always #5 clk = !clk;

  logic [31:0] cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic device_reset = 1'b1;
  logic domain_reset = 1'b1;
  logic [47:0] sync_timestamp = '0;
  always @(posedge clk) sync_timestamp <= sync_timestamp + 48'd2;

  // loader ports
  logic        desc_request_valid = 1'b0;  // driven by the port driver below
  logic        desc_request_ready;
  logic        desc_request_write = 1'b0;
  logic [11:0] desc_request_address = '0;
  logic [31:0] desc_request_wdata = '0;
  logic        desc_response_valid;
  logic [31:0] desc_response_rdata;
  logic        command_valid = 1'b0;
  logic        command_commit = 1'b0;
  logic        command_swap = 1'b0;
  logic        command_ready;
  logic        build_busy;
  logic        swap_pending;
  logic        marker_valid;
  record_t     marker_record;
  logic        marker_pop = 1'b0;
  logic [47:0] swap_time;
  logic [31:0] swap_count;
  logic        table_write_valid;
  logic [3:0]  table_write_engine;
  logic [2:0]  table_write_select;
  logic [7:0]  table_write_address;
  logic [31:0] table_write_data;

  logic        stream_valid = 1'b0;
  stream_t     stream = '0;

  pattern_loader loader (
    .clk, .device_reset, .domain_reset,
    .desc_request_valid, .desc_request_ready, .desc_request_write, .desc_request_address,
    .desc_request_wdata, .desc_response_valid, .desc_response_rdata,
    .command_valid, .command_commit, .command_swap, .command_ready, .build_busy, .swap_pending,
    .sync_timestamp, .marker_valid, .marker_record, .marker_pop,
    .stream_valid, .stream, .swap_time, .swap_count,
    .table_write_valid, .table_write_engine, .table_write_select, .table_write_address,
    .table_write_data
  );

  // engines and hit chain
  logic [16:0]       chain_valid;
  logic [3:0]        chain_beat  [17];
  logic [3:0]        chain_owner [17];
  logic [63:0]       chain_data  [17];
  logic [15:0]       trigger_valid;
  logic [TRIGGER_TAG_BITS-1:0] trigger_tag [16];
  logic [31:0]       hit_drops [16];
  logic [31:0]       overflow_tap [16];
  logic [1:0]        overflow_tap_pattern [16];
  logic [3:0][31:0]  pattern_overflow [16];

  for (genvar e = 0; e < 16; e++) begin : engines
    match_engine #(.ENGINE(e)) engine (
      .clk, .device_reset, .domain_reset,
      .stream_valid, .stream,
      .table_write_valid, .table_write_engine, .table_write_select, .table_write_address,
      .table_write_data,
      .chain_in_valid  (chain_valid[e]),
      .chain_in_beat   (chain_beat[e]),
      .chain_in_owner  (chain_owner[e]),
      .chain_in_data   (chain_data[e]),
      .chain_out_valid (chain_valid[e + 1]),
      .chain_out_beat  (chain_beat[e + 1]),
      .chain_out_owner (chain_owner[e + 1]),
      .chain_out_data  (chain_data[e + 1]),
      .trigger_valid     (trigger_valid[e]),
      .trigger_tag       (trigger_tag[e]),
      .hit_drops            (hit_drops[e]),
      .overflow_tap         (overflow_tap[e]),
      .overflow_tap_pattern (overflow_tap_pattern[e])
    );

    // per-pattern counts, taken from the tap as each pattern passes
    always @(posedge clk or posedge device_reset)
      if (device_reset)
        pattern_overflow[e] <= '0;
      else
        pattern_overflow[e][overflow_tap_pattern[e]] <= overflow_tap[e];
  end

  // chain head: empty 9-beat slots with rotating owners
  logic [3:0] head_beat = '0;
  logic [3:0] head_owner = '0;

  always @(posedge clk)
    if (domain_reset) begin
      head_beat  <= '0;
      head_owner <= '0;
    end else if (head_beat == 4'd8) begin
      head_beat  <= '0;
      head_owner <= head_owner + 4'd1;
    end else
      head_beat <= head_beat + 4'd1;

  assign chain_valid[0] = 1'b0;
  assign chain_beat[0]  = head_beat;
  assign chain_owner[0] = head_owner;
  assign chain_data[0]  = '0;

  // test bookkeeping
  int errors = 0;
  bit verbose = 1'b0;
  int checks = 0;
  string test_name = "";

  task automatic fail(input string message);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  // descriptor mirror and model tables, selected by index so a swap copies nothing
  logic [31:0] descriptor [64][8][8];
  int unsigned table_sources [8][64][8];
  bit          table_any     [3][64][8];
  int unsigned table_type    [3][64][8];
  int unsigned table_value   [3][64][8];
  int unsigned table_mask    [3][64][8];
  longint      table_min     [3][64][8];
  longint      table_max     [3][64][8];
  int          table_last    [3][64];
  bit          table_enable  [8][64];
  bit          table_trigger [8][64];

  int     active_table = 0;
  int     committed_table = 0;
  int     swap_table = 0;
  int     next_table = 1;

  bit     slot_busy     [64][4];
  int     slot_step     [64][4];
  longint slot_earliest [64][4];
  longint slot_latest   [64][4];
  longint slot_times    [64][4][8];
  longint slot_order    [64][4];
  longint model_order;
  int     overflow_events [64][$];
  int     model_advances [64];

  string expected_hits [16][$];
  int    expected_cycles [16][$];
  string expected_triggers [16][$];
  int    expected_trigger_cycles [16][$];
  string observed_triggers [16][$];

  localparam int HIT_CAPACITY = 16384;
  int     hit_total = 0;
  int     hit_engine  [HIT_CAPACITY];
  int     hit_pattern [HIT_CAPACITY];
  longint hit_time    [HIT_CAPACITY][8];
  string  hit_key     [HIT_CAPACITY];

  int reset_start = -1000;
  int uncertain_cycles = 16;

  function automatic string hit_text(input int p, input longint seq, input int steps, input longint times [8]);
    return $sformatf("pattern %0d seq %0d steps %0d times %0d %0d %0d %0d %0d %0d %0d %0d", p, seq, steps,
                     times[0], times[1], times[2], times[3], times[4], times[5], times[6], times[7]);
  endfunction

  function automatic void clear_descriptors();
    for (int p = 0; p < 64; p++)
      for (int s = 0; s < 8; s++)
        for (int w = 0; w < 8; w++)
          descriptor[p][s][w] = '0;
  endfunction

  function automatic void load_table(input int id);
    for (int p = 0; p < 64; p++) begin
      for (int s = 0; s < 8; s++) begin
        table_sources[id][p][s] = descriptor[p][s][0] & 32'h3FFFF;
        table_type[id][p][s]    = (descriptor[p][s][0] >> 18) & 32'hF;
        table_any[id][p][s]     = descriptor[p][s][0][22];
        table_value[id][p][s]   = descriptor[p][s][1];
        table_mask[id][p][s]    = descriptor[p][s][2];
        table_min[id][p][s]     = longint'(descriptor[p][s][3]);
        table_max[id][p][s]     = longint'(descriptor[p][s][4]);
      end
      table_last[id][p]    = int'(descriptor[p][0][5][2:0]);
      table_enable[id][p]  = descriptor[p][0][5][8];
      table_trigger[id][p] = descriptor[p][0][5][9];
    end
  endfunction


  function automatic bit step_matches(input int p, input int s, input int source, input int ptype,
                                      input int unsigned field);
    if (source > 17)
      return 1'b0;
    return table_sources[active_table][p][s][source] && (table_any[active_table][p][s] || table_type[active_table][p][s] == ptype)
           && ((field ^ table_value[active_table][p][s]) & table_mask[active_table][p][s]) == 0;
  endfunction

  function automatic void model_hit(input int p, input longint seq, input longint times [8], input int steps,
                                    input int at);
    expected_hits[p / 4].push_back(hit_text(p, seq, steps, times));
    expected_cycles[p / 4].push_back(at);
    if (table_trigger[active_table][p]) begin
      expected_triggers[p / 4].push_back($sformatf("seq %0d time %0d", seq, times[steps - 1]));
      expected_trigger_cycles[p / 4].push_back(at);
    end
  endfunction

  function automatic void model_start(input int p, input int i, input longint t);
    slot_busy[p][i]     = 1'b1;
    slot_step[p][i]     = 1;
    for (int s = 0; s < 8; s++)
      slot_times[p][i][s] = 0;
    slot_times[p][i][0] = t;
    slot_earliest[p][i] = t + table_min[active_table][p][1];
    slot_latest[p][i]   = t + table_max[active_table][p][1];
    slot_order[p][i]    = model_order;
    model_order++;
  endfunction

  function automatic void model_pattern(input int p, input longint seq, input int source, input int ptype,
                                        input int unsigned field, input longint t, input int at);
    int best;
    int victim;
    int free_slot;
    int s;

    for (int i = 0; i < 4; i++)
      if (slot_busy[p][i] && t > slot_latest[p][i])
        slot_busy[p][i] = 1'b0;

    best = -1;
    for (int i = 0; i < 4; i++)
      if (slot_busy[p][i] && t >= slot_earliest[p][i] && t <= slot_latest[p][i]
          && step_matches(p, slot_step[p][i], source, ptype, field)
          && (best < 0 || slot_order[p][i] < slot_order[p][best]))
        best = i;

    if (best >= 0) begin
      model_advances[p]++;
      s = slot_step[p][best];
      slot_times[p][best][s] = t;
      if (s == table_last[active_table][p]) begin
        model_hit(p, seq, slot_times[p][best], s + 1, at);
        slot_busy[p][best] = 1'b0;
      end else begin
        slot_step[p][best]     = s + 1;
        slot_earliest[p][best] = t + table_min[active_table][p][s + 1];
        slot_latest[p][best]   = t + table_max[active_table][p][s + 1];
      end
      return;
    end

    if (!table_enable[active_table][p] || !step_matches(p, 0, source, ptype, field))
      return;

    if (table_last[active_table][p] == 0) begin
      longint times [8];
      for (int k = 0; k < 8; k++)
        times[k] = 0;
      times[0] = t;
      model_hit(p, seq, times, 1, at);
      return;
    end

    free_slot = -1;
    for (int i = 3; i >= 0; i--)
      if (!slot_busy[p][i])
        free_slot = i;
    if (free_slot >= 0) begin
      model_start(p, free_slot, t);
      return;
    end

    overflow_events[p].push_back(at);
    victim = -1;
    if (table_min[active_table][p][1] == 0)
      for (int i = 0; i < 4; i++)
        if (slot_step[p][i] == 1 && (victim < 0 || slot_order[p][i] < slot_order[p][victim]))
          victim = i;
    if (victim >= 0)
      model_start(p, victim, t);
  endfunction

  function automatic void model_clear_slots();
    for (int p = 0; p < 64; p++)
      for (int i = 0; i < 4; i++)
        slot_busy[p][i] = 1'b0;
  endfunction

  function automatic void model_beat(input stream_t b, input int at);
    if (b.rec.source == SRC_SWAP) begin
      active_table = swap_table;
      model_clear_slots();
      return;
    end
    for (int p = 0; p < 64; p++)
      model_pattern(p, longint'(b.seq), int'(b.rec.source), int'(b.rec.ptype), b.rec.field,
                    longint'(b.rec.timestamp), at);
  endfunction

  // stream driver: beats at least four cycles apart, markers first
  localparam int BEAT_CAPACITY = 8192;
  stream_t     beat_store [BEAT_CAPACITY];
  int          beat_head = 0;
  int          beat_tail = 0;
  stream_t     marker_beat;
  bit          marker_queued = 1'b0;
  logic [31:0] next_seq = '0;
  int          beat_spacing = 4;
  int          since_beat = 100;
  bit          hold_stream = 1'b0;
  bit          hold_marker = 1'b0;
  int          beats_sent = 0;

  always @(posedge clk) begin
    if (!hold_stream)
      stream_valid <= 1'b0;
    since_beat++;
    if (since_beat >= beat_spacing && !hold_stream
        && (marker_queued || beat_head != beat_tail)) begin
      stream_t b;
      if (marker_queued) begin
        b             = marker_beat;
        marker_queued = 1'b0;
      end else begin
        b         = beat_store[beat_head % BEAT_CAPACITY];
        beat_head = beat_head + 1;
      end
      b.seq = next_seq;
      next_seq++;
      stream_valid <= 1'b1;
      stream       <= b;
      since_beat   = 0;
      if (verbose)
        $display("cycle %0d: beat source %0d field %h time %0d", cycle, b.rec.source, b.rec.field, b.rec.timestamp);
    end
  end

  always @(posedge clk)
    if (cycle > 0 && cycle % 200000 == 0)
      $display("cycle %0d: test %s, busy %0b pending %0b, queue %0d", cycle, test_name, build_busy,
               swap_pending, beat_tail - beat_head);

  // the model sees what the engines accept
  logic reset_seen = 1'b1;
  int   table_writes = 0;

  always @(posedge clk) begin
    if (domain_reset && !reset_seen && !device_reset) begin
      reset_start = int'(cycle);
      model_clear_slots();
    end
    reset_seen <= domain_reset;
    if (table_write_valid)
      table_writes++;
  end

  // accepted beats by the low sequence bits, for the trigger tags
  logic [47:0] accepted_time [256];
  logic [31:0] accepted_seq = '0;

  always @(posedge clk)
    if (stream_valid && !domain_reset) begin
      model_beat(stream, int'(cycle));
      accepted_time[stream.seq[7:0]] = stream.rec.timestamp;
      accepted_seq = stream.seq;
      beats_sent++;
    end

  // merge stub: pop the marker head and send it next
  always @(posedge clk) begin
    marker_pop <= 1'b0;
    if (marker_valid && !marker_pop && !hold_marker) begin
      stream_t m;
      m.seq = '0;
      m.rec = marker_record;
      marker_beat   = m;
      marker_queued = 1'b1;
      marker_pop <= 1'b1;
    end
  end

  // hit collector
  bit         collecting = 1'b0;
  int         framing_errors = 0;
  int         collect_engine;
  int         collect_pattern;
  longint     collect_seq;
  int         collect_steps;
  longint     collect_times [8];

  always @(posedge clk)
    if (domain_reset)
      collecting = 1'b0;
    else if (chain_valid[16]) begin
      if (chain_beat[16] == 4'd0) begin
        if (collecting)
          framing_errors++;
        collecting      = 1'b1;
        collect_seq     = longint'(chain_data[16][63:32]);
        collect_steps   = int'(chain_data[16][11:8]);
        collect_pattern = int'(chain_data[16][5:0]);
        collect_engine  = int'(chain_data[16][19:16]);
        if (chain_data[16][31:20] != 0 || chain_data[16][15:12] != 0 || chain_data[16][7:6] != 0
            || chain_data[16][5:2] != chain_data[16][19:16])
          framing_errors++;
      end else if (!collecting)
        framing_errors++;
      else begin
        collect_times[chain_beat[16] - 1] = longint'(chain_data[16][47:0]);
        if (chain_data[16][63:48] != 0)
          framing_errors++;
        if (chain_beat[16] == 4'd8) begin
          collecting = 1'b0;
          if (hit_total < HIT_CAPACITY) begin
            hit_engine[hit_total]  = collect_engine;
            hit_pattern[hit_total] = collect_pattern;
            hit_time[hit_total]    = collect_times;
            hit_key[hit_total]     = hit_text(collect_pattern, collect_seq, collect_steps, collect_times);
            hit_total++;
          end
        end
      end
    end else if (collecting)
      framing_errors++;

  // a tag names the latest accepted beat with those low bits
  always @(posedge clk)
    for (int e = 0; e < 16; e++)
      if (trigger_valid[e]) begin
        logic [TRIGGER_TAG_BITS-1:0] back;
        logic [31:0]                 seq;
        back = accepted_seq[TRIGGER_TAG_BITS-1:0] - trigger_tag[e];
        seq  = accepted_seq - 32'(back);
        observed_triggers[e].push_back($sformatf("seq %0d time %0d", seq, accepted_time[seq[7:0]]));
      end

  // host port drivers: the handshakes are decided in clocked blocks, which see
  // the values of the rising edge exactly as the loader does
  bit          descriptor_pending = 1'b0;
  bit          descriptor_accepted = 1'b0;
  bit          descriptor_answered = 1'b0;
  int          descriptor_accept_cycle = 0;
  logic [31:0] descriptor_answer;
  bit          command_pending = 1'b0;
  bit          command_accepted = 1'b0;
  bit          pending_commit;
  bit          pending_swap;

  always @(posedge clk) begin
    if (desc_request_valid && desc_request_ready) begin
      desc_request_valid <= 1'b0;
      descriptor_accepted     = 1'b1;
      descriptor_accept_cycle = int'(cycle);
    end else if (descriptor_pending && !desc_request_valid) begin
      desc_request_valid <= 1'b1;
      descriptor_pending = 1'b0;
    end
    if (desc_response_valid) begin
      descriptor_answered = 1'b1;
      descriptor_answer   = desc_response_rdata;
    end
  end

  always @(posedge clk)
    if (command_valid && command_ready) begin
      command_valid <= 1'b0;
      if (command_commit) begin
        load_table(next_table);
        committed_table = next_table;
        next_table      = (next_table + 1) % 8;
      end
      if (command_swap)
        swap_table = committed_table;
      command_accepted = 1'b1;
    end else if (command_pending && !command_valid) begin
      command_valid  <= 1'b1;
      command_commit <= pending_commit;
      command_swap   <= pending_swap;
      command_pending = 1'b0;
    end

  task automatic descriptor_write(input int p, input int s, input int w, input logic [31:0] data);
    desc_request_write   <= 1'b1;
    desc_request_address <= 12'(64 * p + 8 * s + w);
    desc_request_wdata   <= data;
    descriptor_accepted = 1'b0;
    descriptor_answered = 1'b0;
    descriptor_pending  = 1'b1;
    wait (descriptor_accepted);
    case (w)
      0:       descriptor[p][s][w] = data & 32'h007F_FFFF;
      5:       descriptor[p][s][w] = data & 32'h0000_0307;
      6, 7:    descriptor[p][s][w] = 32'd0;
      default: descriptor[p][s][w] = data;
    endcase
    wait (descriptor_answered);
  endtask

  task automatic descriptor_read(input int p, input int s, input int w, output logic [31:0] data);
    desc_request_write   <= 1'b0;
    desc_request_address <= 12'(64 * p + 8 * s + w);
    descriptor_accepted = 1'b0;
    descriptor_answered = 1'b0;
    descriptor_pending  = 1'b1;
    wait (descriptor_answered);
    data = descriptor_answer;
  endtask

  task automatic set_step(input int p, input int s, input logic [17:0] sources, input bit any,
                          input logic [3:0] ptype, input logic [31:0] value, input logic [31:0] mask,
                          input logic [31:0] min, input logic [31:0] max);
    descriptor_write(p, s, 0, {9'd0, any, ptype, sources});
    descriptor_write(p, s, 1, value);
    descriptor_write(p, s, 2, mask);
    descriptor_write(p, s, 3, min);
    descriptor_write(p, s, 4, max);
  endtask

  task automatic set_control(input int p, input int steps, input bit enable, input bit trigger);
    descriptor_write(p, 0, 5, {22'd0, trigger, enable, 5'd0, 3'(steps - 1)});
  endtask

  // accepted commands update the model's view of the tables
  task automatic command(input bit commit, input bit swap);
    pending_commit   = commit;
    pending_swap     = swap;
    command_accepted = 1'b0;
    command_pending  = 1'b1;
    wait (command_accepted);
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((build_busy || swap_pending || beat_head != beat_tail || marker_queued)
           && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    check(guard < 200000, "loader or stream did not go idle");
    repeat (300) @(posedge clk);
  endtask

  task automatic commit_and_swap();
    command(1'b1, 1'b1);
    wait_idle();
  endtask

  function automatic stream_t packet(input int source, input int ptype, input logic [31:0] field,
                                     input longint timestamp);
    stream_t b;
    b                   = '0;
    b.rec.source        = 5'(source);
    b.rec.ptype         = 4'(ptype);
    b.rec.field         = field;
    b.rec.timestamp     = 48'(timestamp);
    b.rec.decode_error  = 1'b0;
    return b;
  endfunction

  task automatic queue_beat(input stream_t b);
    beat_store[beat_tail % BEAT_CAPACITY] = b;
    beat_tail++;
  endtask

  task automatic send(input int source, input int ptype, input logic [31:0] field, input longint timestamp);
    queue_beat(packet(source, ptype, field, timestamp));
  endtask

  task automatic drain();
    while (beat_head != beat_tail || marker_queued)
      @(posedge clk);
    repeat (16 * 9 * 20) @(posedge clk);
  endtask

  task automatic start_test(input string name);
    test_name = name;
    $display("test %s at cycle %0d", name, cycle);
    device_reset <= 1'b1;
    domain_reset <= 1'b1;
    repeat (4) @(posedge clk);
    device_reset <= 1'b0;
    @(posedge clk);
    domain_reset <= 1'b0;
    clear_descriptors();
    load_table(0);
    active_table    = 0;
    committed_table = 0;
    swap_table      = 0;
    next_table      = 1;
    for (int p = 0; p < 64; p++) begin
      overflow_events[p].delete();
      model_advances[p] = 0;
    end
    model_clear_slots();
    model_order = 0;
    for (int e = 0; e < 16; e++) begin
      expected_hits[e].delete();
      expected_cycles[e].delete();
      expected_triggers[e].delete();
      expected_trigger_cycles[e].delete();
      observed_triggers[e].delete();
    end
    hit_total  = 0;
    beats_sent = 0;
    framing_errors = 0;
    reset_start    = -1000;
    beat_spacing   = 4;
    hold_marker    = 1'b0;
    hold_stream    = 1'b0;
    while (build_busy)
      @(posedge clk);
  endtask

  function automatic bit uncertain(input int at);
    return at >= reset_start - uncertain_cycles && at < reset_start;
  endfunction

  // delivered hits, per engine in order, against the model less counted drops
  task automatic compare_results(input bit drops_allowed);
    for (int e = 0; e < 16; e++) begin
      int next;
      int skipped;
      int delivered;
      next      = 0;
      skipped   = 0;
      delivered = 0;
      for (int k = 0; k < hit_total; k++) begin
        bit found;
        if (hit_engine[k] != e)
          continue;
        delivered++;
        found = 1'b0;
        while (next < expected_hits[e].size() && !found) begin
          if (expected_hits[e][next] == hit_key[k])
            found = 1'b1;
          else if (!uncertain(expected_cycles[e][next]))
            skipped++;
          next++;
        end
        if (!found) begin
          fail($sformatf("engine %0d delivered an unexpected hit: %s", e, hit_key[k]));

          break;
        end
      end
      while (next < expected_hits[e].size()) begin
        if (!uncertain(expected_cycles[e][next]))
          skipped++;
        next++;
      end
      check(int'(hit_drops[e]) == skipped,
            $sformatf("engine %0d: %0d model hits missing, %0d drops counted (delivered %0d, model %0d)",
                      e, skipped, hit_drops[e], delivered, expected_hits[e].size()));
      if (!drops_allowed)
        check(hit_drops[e] == 0, $sformatf("engine %0d dropped %0d hits", e, hit_drops[e]));

      next = 0;
      foreach (observed_triggers[e][k]) begin
        bit found;
        found = 1'b0;
        while (next < expected_triggers[e].size() && !found) begin
          if (expected_triggers[e][next] == observed_triggers[e][k])
            found = 1'b1;
          else
            check(uncertain(expected_trigger_cycles[e][next]),
                  $sformatf("engine %0d missed trigger %s", e, expected_triggers[e][next]));
          next++;
        end
        check(found, $sformatf("engine %0d raised an unexpected trigger %s", e, observed_triggers[e][k]));
      end
      while (next < expected_triggers[e].size()) begin
        check(uncertain(expected_trigger_cycles[e][next]),
              $sformatf("engine %0d missed trigger %s", e, expected_triggers[e][next]));
        next++;
      end

      for (int k = 0; k < 4; k++) begin
        int p;
        int certain;
        int maybe;
        p       = 4 * e + k;
        certain = 0;
        maybe   = 0;
        foreach (overflow_events[p][n])
          if (uncertain(overflow_events[p][n]))
            maybe++;
          else
            certain++;
        check(int'(pattern_overflow[e][k]) >= certain && int'(pattern_overflow[e][k]) <= certain + maybe,
              $sformatf("pattern %0d overflow %0d, model %0d (+%0d uncertain)", p,
                        pattern_overflow[e][k], certain, maybe));
      end
    end
    check(framing_errors == 0, $sformatf("%0d hit chain framing errors", framing_errors));
    summarize();
  endtask

  task automatic summarize();
    int model;
    int drops;
    int overflows;
    model     = 0;
    drops     = 0;
    overflows = 0;
    for (int e = 0; e < 16; e++) begin
      model += expected_hits[e].size();
      drops += int'(hit_drops[e]);
      for (int k = 0; k < 4; k++)
        overflows += int'(pattern_overflow[e][k]);
    end
    $display("  %s: %0d beats, %0d model hits, %0d delivered, %0d dropped, %0d overflows", test_name,
             beats_sent, model, hit_total, drops, overflows);
  endtask

  function automatic int hits_of(input int p);
    int n;
    n = 0;
    for (int k = 0; k < hit_total; k++)
      if (hit_pattern[k] == p)
        n++;
    return n;
  endfunction

  function automatic int delivered_of(input int e);
    int n;
    n = 0;
    for (int k = 0; k < hit_total; k++)
      if (hit_engine[k] == e)
        n++;
    return n;
  endfunction

  // step time of the n-th delivered hit of pattern p
  function automatic longint time_of(input int p, input int index, input int step);
    int n;
    n = 0;
    for (int k = 0; k < hit_total; k++)
      if (hit_pattern[k] == p) begin
        if (n == index)
          return hit_time[k][step];
        n++;
      end
    return -1;
  endfunction

  localparam logic [17:0] ALL_SOURCES = '1;

  `include "engine_tests.svh"

endmodule
