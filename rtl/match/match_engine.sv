module match_engine
  import saltation_pkg::*;
  import engine_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic             clk,
  input  logic             device_reset,
  input  logic             domain_reset,

  input  logic             stream_valid,
  input  stream_t          stream,

  input  logic             table_write_valid,
  input  logic [3:0]       table_write_engine,
  input  logic [2:0]       table_write_select,
  input  logic [7:0]       table_write_address,
  input  logic [31:0]      table_write_data,

  input  logic             chain_in_valid,
  input  logic [3:0]       chain_in_beat,
  input  logic [3:0]       chain_in_owner,
  input  logic [63:0]      chain_in_data,
  output logic             chain_out_valid,
  output logic [3:0]       chain_out_beat,
  output logic [3:0]       chain_out_owner,
  output logic [63:0]      chain_out_data,

  output logic             trigger_valid,
  output logic [TRIGGER_TAG_BITS-1:0] trigger_tag,

  output logic [31:0]      hit_drops,
  output logic [31:0]      overflow_tap,
  output logic [1:0]       overflow_tap_pattern
);

  localparam logic [3:0]  ENGINE_ID = 4'(ENGINE);
  localparam logic [15:0] UPSTREAM  = 16'((32'd2 << ENGINE) - 32'd1);

  typedef struct packed {
    logic        marker;
    logic [31:0] seq;
    logic [47:0] timestamp;
    logic [31:0] field;
    logic [4:0]  source;
    logic [3:0]  ptype;
  } beat_t;

  // slot age order, bit n set when the lower slot of pair n started first,
  // for pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3). Bit 4a + b of the matrix is
  // set when slot a started before slot b.
  function automatic logic [15:0] age_matrix(input logic [5:0] older);
    logic [15:0] earlier;
    earlier = '0;
    earlier[1]  = older[0];
    earlier[2]  = older[1];
    earlier[3]  = older[2];
    earlier[6]  = older[3];
    earlier[7]  = older[4];
    earlier[11] = older[5];
    for (int a = 1; a < 4; a++)
      for (int b = 0; b < a; b++)
        earlier[4 * a + b] = !earlier[4 * b + a];
    return earlier;
  endfunction

  function automatic logic [3:0] oldest_onehot(input logic [3:0] candidates, input logic [5:0] older);
    logic [15:0] earlier;
    logic [3:0]  leads;
    earlier = age_matrix(older);
    for (int a = 0; a < 4; a++) begin
      leads[a] = candidates[a];
      for (int b = 0; b < 4; b++)
        if (b != a && candidates[b] && !earlier[4 * a + b])
          leads[a] = 1'b0;
    end
    return leads;
  endfunction

  // Pointer steps are written as gates, because a carry chain this short
  // costs more cells once nextpnr has added its carry feed-in and feed-out.
  function automatic logic [4:0] incremented(input logic [4:0] value);
    logic [4:0] result;
    logic       carry;
    carry = 1'b1;
    for (int i = 0; i < 5; i++) begin
      result[i] = value[i] ^ carry;
      carry     = carry & value[i];
    end
    return result;
  endfunction

  // table write bus
  logic        write_valid;
  logic [2:0]  write_select;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset)
      write_valid <= 1'b0;
    else
      write_valid <= table_write_valid && table_write_engine == ENGINE_ID && !domain_reset;

  always_ff @(posedge clk) begin
    write_select  <= table_write_select;
    write_address <= table_write_address;
    write_data    <= table_write_data;
  end

  // active bank
  // Every commit writes the shadow bank of every engine, so a marker changes banks only
  // when table writes have arrived since the previous marker. A swap without a commit
  // then keeps the active table.
  logic beat_in;
  logic beat_marker;
  logic bank;
  logic shadow_written;

  assign beat_in     = stream_valid && !domain_reset;
  assign beat_marker = stream.rec.source == SRC_SWAP;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      bank           <= 1'b0;
      shadow_written <= 1'b0;
    end else if (beat_in && beat_marker) begin
      bank           <= bank ^ shadow_written;
      shadow_written <= 1'b0;
    end else if (write_valid)
      shadow_written <= 1'b1;

  // ring stage 0 holds pattern `phase`
  // Stage 1 gets a registered copy of its pattern number, which keeps the
  // control and window reads off the phase decode.
  logic [1:0] phase;
  logic [1:0] decide_pattern;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      phase          <= 2'd0;
      decide_pattern <= 2'd3;
    end else begin
      phase          <= phase + 2'd1;
      decide_pattern <= phase;
    end

  // input hold until the lookup start phase
  beat_t incoming;
  beat_t held;
  logic  held_valid;
  logic  start_phase;

  assign incoming.marker    = beat_marker;
  assign incoming.seq       = stream.seq;
  assign incoming.timestamp = stream.rec.timestamp;
  assign incoming.field     = stream.rec.field;
  assign incoming.source    = stream.rec.source;
  assign incoming.ptype     = stream.rec.ptype;

  assign start_phase = phase == 2'd3;

  always_ff @(posedge clk)
    if (stream_valid)
      held <= incoming;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset)
      held_valid <= 1'b0;
    else if (domain_reset)
      held_valid <= 1'b0;
    else if (beat_in)
      held_valid <= 1'b1;
    else if (start_phase)
      held_valid <= 1'b0;

  // lookups of tables n and 4 + n in the cycle after phase n - 1
  beat_t       lookup_beat;
  logic        lookup_valid;
  logic        lookup_bank;
  logic        address_bank;
  logic [1:0]  lookup_table;
  logic [5:0]  low_index;
  logic [5:0]  high_index;
  logic [31:0] low_entry;
  logic [31:0] high_entry;
  logic [31:0] match_partial;
  logic [31:0] match_vector;

  // A read never meets a write to the same word in these RAMs, nor in the
  // window and step timestamp RAMs below. Table writes reach a bank only after
  // the swap drain, and a timestamp row is not written while its hit is sent.
  // no_rw_check keeps Yosys from adding bypass logic for the collision.
  (* ram_style = "block", no_rw_check *) logic [31:0] lookup_low  [512];
  (* ram_style = "block", no_rw_check *) logic [31:0] lookup_high [512];

  assign address_bank  = start_phase ? bank : lookup_bank;
  assign lookup_table  = phase + 2'd1;

  always_comb
    case (lookup_table)
      2'd0: begin
        low_index  = held.field[5:0];
        high_index = held.field[23:18];
      end
      2'd1: begin
        low_index  = lookup_beat.field[11:6];
        high_index = lookup_beat.field[29:24];
      end
      2'd2: begin
        low_index  = lookup_beat.field[17:12];
        high_index = {4'd0, lookup_beat.field[31:30]};
      end
      default: begin
        low_index  = {1'b0, lookup_beat.source};
        high_index = {2'd0, lookup_beat.ptype};
      end
    endcase

  always_ff @(posedge clk) begin
    if (write_valid && write_select == TABLE_LOOKUP_LOW)
      lookup_low[{!bank, write_address}] <= write_data;
    low_entry <= lookup_low[{address_bank, lookup_table, low_index}];
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_select == TABLE_LOOKUP_HIGH)
      lookup_high[{!bank, write_address}] <= write_data;
    high_entry <= lookup_high[{address_bank, lookup_table, high_index}];
  end

  always_ff @(posedge clk)
    if (start_phase) begin
      lookup_beat <= held;
      lookup_bank <= bank;
    end

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset)
      lookup_valid <= 1'b0;
    else if (domain_reset)
      lookup_valid <= 1'b0;
    else if (start_phase)
      lookup_valid <= held_valid;

  assign match_vector = match_partial & low_entry & high_entry;

  always_ff @(posedge clk)
    match_partial <= phase == 2'd0 ? low_entry & high_entry : match_vector;

  // packet under update, patterns 0 to 3 in phases 0 to 3
  logic        packet_valid;
  logic        packet_marker;
  logic        packet_gap;
  logic [15:0] last_upper;
  logic [15:0] upper_step;
  logic        packet_bank;
  logic [47:0] packet_timestamp;
  logic [31:0] packet_seq;
  logic [31:16] packet_vector;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset)
      packet_valid <= 1'b0;
    else if (domain_reset)
      packet_valid <= 1'b0;
    else if (start_phase)
      packet_valid <= lookup_valid;

  // When timestamp bits 47:32 advance by two or more, more than 2^32 ticks
  // have passed since the previous packet and every slot has expired. When
  // they advance by one or less, less than 2^33 ticks have passed and the
  // 34-bit window compares are exact, so no 48-bit difference is needed.
  assign upper_step = lookup_beat.timestamp[47:32] - last_upper;

  always_ff @(posedge clk)
    if (start_phase && lookup_valid && !lookup_beat.marker)
      last_upper <= lookup_beat.timestamp[47:32];

  always_ff @(posedge clk)
    if (start_phase) begin
      packet_gap       <= |(upper_step & ~16'd1);
      packet_marker    <= lookup_beat.marker;
      packet_bank      <= lookup_bank;
      packet_timestamp <= lookup_beat.timestamp;
      packet_seq       <= lookup_beat.seq;
    end

  // The slot state ring holds one pattern per stage. A slot keeps its latest
  // tick modulo 2^34 and the span from its earliest to its latest tick. Every
  // packet visits every pattern, so a live slot's latest tick is never before
  // the previous packet and at most 2^32 - 1 after it. Against a packet less
  // than 2^33 ticks later the difference fits in 34 signed bits, and a longer
  // gap expires every slot. A packet that has not passed the latest tick is
  // less than 2^32 ticks before it, so it has reached the earliest tick when
  // that distance is at most the span.
  logic [3:0]       ring_busy     [4];
  logic [3:0][2:0]  ring_step     [4];
  logic [3:0][4:0]  ring_row      [4];
  logic [5:0]       ring_older    [4];

  // Windows are written in stage 2 and compared in stage 0. They are kept in
  // LUT RAM rather than flip-flops, because slices for flip-flops are scarcer
  // than LUTs in this device.
  logic [33:0]      new_latest;
  logic [32:0]      new_span;
  logic             window_write;
  logic [3:0]       window_slot;
  logic [1:0]       window_pattern;
  logic [3:0][33:0] slot_latest;
  logic [3:0][32:0] slot_span;

  assign window_pattern = phase + 2'd2;

  // Stage 0 reads its pattern asynchronously. Stage 2 wrote that pattern two
  // cycles earlier and writes another pattern in the read cycle, so no read
  // register is needed.
  for (genvar i = 0; i < 4; i++) begin : slot_windows
    (* ram_style = "distributed" *) logic [66:0] ticks [4];

    always_ff @(posedge clk)
      if (window_write && window_slot[i])
        ticks[window_pattern] <= {new_latest, new_span};

    assign {slot_latest[i], slot_span[i]} = ticks[phase];
  end

  // step bits of the pattern in stage 0, selected a cycle ahead
  logic [7:0] step_bits;

  // The finished vector is in match_vector during phase 3 and in
  // match_partial during phase 0. Its upper half is kept in packet_vector for
  // the selects in phases 1 and 2.
  always_ff @(posedge clk)
    if (phase == 2'd0)
      packet_vector <= match_partial[31:16];

  always_ff @(posedge clk)
    case (phase)
      2'd3:    step_bits <= match_vector[7:0];
      2'd0:    step_bits <= match_partial[15:8];
      2'd1:    step_bits <= packet_vector[23:16];
      default: step_bits <= packet_vector[31:24];
    endcase

  // stage 0 window compares
  logic             packet_active;
  logic [3:0]       fits;
  logic [3:0]       expired;
  logic [3:0]       early;
  logic [3:0][33:0] until_latest;
  logic [3:0][32:0] span_left;

  assign packet_active = packet_valid && !packet_marker;

  for (genvar i = 0; i < 4; i++) begin : compares
    assign until_latest[i] = slot_latest[i] - packet_timestamp[33:0];
    assign span_left[i]    = {1'b0, slot_span[i][31:0]} - {1'b0, until_latest[i][31:0]};
    assign early[i]   = slot_span[i][32] || until_latest[i][32] || span_left[i][32];
    assign expired[i] = packet_active && ring_busy[0][i] && (packet_gap || until_latest[i][33]);
    assign fits[i]    = packet_active && ring_busy[0][i] && !packet_gap && !until_latest[i][33]
                        && !early[i] && step_bits[ring_step[0][i]];
  end

  // Fits, expiries and the step 0 match already carry the packet's valid bit.
  // They are cleared during the domain reset, and the stage 1 results that
  // outlast the reset are cleared where they are registered, so the reset
  // stays out of the decision logic.
  logic [3:0]  first_fits;
  logic [3:0]  first_expired;
  logic        first_step0;
  logic        first_bank;
  logic [3:0]  first_slot;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      first_fits    <= '0;
      first_expired <= '0;
      first_step0   <= 1'b0;
    end else if (domain_reset) begin
      first_fits    <= '0;
      first_expired <= '0;
      first_step0   <= 1'b0;
    end else begin
      first_fits    <= fits;
      first_expired <= expired;
      first_step0   <= packet_active && step_bits[0];
    end

  always_ff @(posedge clk) begin
    first_bank <= packet_bank;
    for (int i = 0; i < 4; i++)
      first_slot[i] <= ring_step[0][i] == 3'd1;
  end

  // pattern control, read in stage 0 for stage 1
  // Only the enable bits are reset. The other fields are written together
  // with them and are not used while a pattern is disabled, so they can live
  // in LUT RAM.
  (* ram_style = "distributed" *) logic [4:0] control_fields [8];
  logic [7:0]       control_enable;
  pattern_control_t control;

  always_ff @(posedge clk)
    if (write_valid && write_select == TABLE_CONTROL)
      control_fields[{!bank, write_address[1:0]}] <= {write_data[5:4], write_data[2:0]};

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset)
      control_enable <= '0;
    else if (write_valid && write_select == TABLE_CONTROL)
      control_enable[{!bank, write_address[1:0]}] <= write_data[3];

  always_ff @(posedge clk) begin
    {control.first_min_zero, control.trigger_enable, control.last_step} <= control_fields[{packet_bank, phase}];
    control.enable <= control_enable[{packet_bank, phase}];
  end

  // stage 1 decision
  // Slots are selected one-hot. The age order is consistent among live slots,
  // so at most one candidate leads.
  logic [3:0] live;
  logic       advance;
  logic [3:0] advance_slot;
  logic [3:0] last_slot;
  logic [3:0] free_slot;
  logic [3:0] replace_slot;
  logic [3:0] new_slot;
  logic [3:0] slot;
  logic [2:0] done_step;
  logic [2:0] next_step;
  logic [3:0][2:0] step_after;
  logic       completes;
  logic       start;
  logic       single;
  logic       has_free;
  logic       start_slot_ok;
  logic       latch;
  logic       hit;
  logic       overflow;
  logic [3:0] decide_busy;
  logic [3:0][2:0] decide_step;
  logic [5:0] decide_older;

  assign live         = ring_busy[1] & ~first_expired;
  assign advance      = |first_fits;
  assign advance_slot = oldest_onehot(first_fits, ring_older[1]);
  assign single       = control.last_step == 3'd0;
  assign start        = !advance && first_step0 && control.enable;
  assign has_free     = !(&live);

  always_comb
    for (int i = 0; i < 4; i++) begin
      last_slot[i]  = ring_step[1][i] == control.last_step;
      free_slot[i]  = !live[i];
      for (int j = 0; j < i; j++)
        if (!live[j])
          free_slot[i] = 1'b0;
      step_after[i] = ring_step[1][i] + 3'd1;
    end

  // a replacement only happens with every slot live, so the busy bits can be
  // taken as they are
  assign replace_slot  = oldest_onehot(first_slot, ring_older[1]);
  assign new_slot      = has_free ? free_slot : replace_slot;
  assign slot          = advance ? advance_slot : new_slot;
  assign completes     = |(advance_slot & last_slot);
  assign start_slot_ok = start && !single && (has_free || (control.first_min_zero && |first_slot));
  assign overflow      = start && !single && !has_free;
  assign latch         = (advance && !completes) || start_slot_ok;
  assign hit           = (advance && completes) || (start && single);

  always_comb begin
    done_step = '0;
    next_step = advance ? 3'd0 : 3'd1;
    for (int i = 0; i < 4; i++)
      if (advance_slot[i]) begin
        done_step = done_step | ring_step[1][i];
        next_step = next_step | step_after[i];
      end
  end

  // the step of a slot that completes is left as don't care, because the
  // slot is freed
  always_comb
    for (int i = 0; i < 4; i++) begin
      decide_busy[i] = advance_slot[i] ? !completes : live[i] || (start_slot_ok && new_slot[i]);
      decide_step[i] = advance_slot[i] ? step_after[i]
                     : start_slot_ok && new_slot[i] ? 3'd1 : ring_step[1][i];
    end

  always_comb begin
    int pair;
    decide_older = ring_older[1];
    pair = 0;
    for (int a = 0; a < 4; a++)
      for (int b = a + 1; b < 4; b++) begin
        if (start_slot_ok && new_slot[b])
          decide_older[pair] = 1'b1;
        else if (start_slot_ok && new_slot[a])
          decide_older[pair] = 1'b0;
        pair++;
      end
  end

  // overflow counters travel with their pattern so one incrementer serves all
  // four, and a reader takes a count while its pattern is in stage 3
  // The overflow flag is registered before the incrementer to keep the
  // decision logic off its carry chain.
  logic [31:0] ring_overflow [4];
  logic        overflow_add;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset)
      overflow_add <= 1'b0;
    else if (domain_reset)
      overflow_add <= 1'b0;
    else
      overflow_add <= overflow;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset)
      for (int s = 0; s < 4; s++)
        ring_overflow[s] <= '0;
    else begin
      ring_overflow[1] <= ring_overflow[0];
      ring_overflow[2] <= ring_overflow[1];
      ring_overflow[3] <= ring_overflow[2] + {31'd0, overflow_add};
      ring_overflow[0] <= ring_overflow[3];
    end

  assign overflow_tap         = ring_overflow[3];
  assign overflow_tap_pattern = phase + 2'd1;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset)
      trigger_valid <= 1'b0;
    else if (domain_reset)
      trigger_valid <= 1'b0;
    else
      trigger_valid <= hit && control.trigger_enable;

  // windows, read for the slot that starts or advances
  // The span word is maximum less minimum, with bit 32 set when the minimum
  // is above the maximum.
  (* ram_style = "block", no_rw_check *) logic [32:0] window_span [64];
  (* ram_style = "block", no_rw_check *) logic [31:0] window_max [64];
  logic [32:0] window_span_read;
  logic [31:0] window_max_read;

  always_ff @(posedge clk) begin
    if (write_valid && write_select == TABLE_WINDOW_SPAN)
      window_span[{!bank, write_address[4:0]}] <= {write_address[7], write_data};
    window_span_read <= window_span[{first_bank, decide_pattern, next_step}];
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_select == TABLE_WINDOW_MAX)
      window_max[{!bank, write_address[4:0]}] <= write_data;
    window_max_read <= window_max[{first_bank, decide_pattern, next_step}];
  end

  logic        second_latch;
  logic        second_hit;
  logic        second_single;
  logic        second_time_write;
  logic [3:0]  second_slot;
  logic [2:0]  second_step;
  logic [2:0]  second_last_step;
  logic [4:0]  second_row;
  logic [47:0] second_timestamp;
  logic [31:0] second_seq;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      second_latch      <= 1'b0;
      second_hit        <= 1'b0;
      second_time_write <= 1'b0;
    end else if (domain_reset) begin
      second_latch      <= 1'b0;
      second_hit        <= 1'b0;
      second_time_write <= 1'b0;
    end else begin
      second_latch      <= latch;
      second_hit        <= hit;
      second_time_write <= advance || start_slot_ok || (start && single);
    end

  always_ff @(posedge clk) begin
    second_single    <= single;
    second_slot      <= slot;
    second_step      <= done_step;
    second_last_step <= control.last_step;
  end

  // stage 2 still sees the rows of stage 1 in ring_row[2]
  always_comb begin
    second_row = '0;
    for (int i = 0; i < 4; i++)
      if (second_slot[i])
        second_row = second_row | ring_row[2][i];
  end

  // The packet registers hold from phase 0 to 3, so stage 2 takes its copy at
  // the end of phase 1 and keeps it until pattern 3 has left stage 2.
  always_ff @(posedge clk)
    if (phase == 2'd1) begin
      second_timestamp <= packet_timestamp;
      second_seq       <= packet_seq;
    end

  assign trigger_tag = second_seq[TRIGGER_TAG_BITS-1:0];

  // stage 2 hit push and step timestamp write
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        fifo_full;
  logic        fifo_empty;
  logic        push;
  logic [4:0]  free_row;
  logic [4:0]  push_row;
  logic [1:0]  push_pattern;
  logic        first_lap;
  logic [4:0]  entry_row [16];
  logic [41:0] hit_entries [16];
  (* ram_style = "block", no_rw_check *) logic [47:0] step_times [256];

  // at most 16 entries are held, so the pointers differ only in bit 4 when full
  assign fifo_full    = (write_pointer ^ read_pointer) == 5'b10000;
  assign fifo_empty   = write_pointer == read_pointer;
  assign push         = second_hit && !fifo_full && !domain_reset;
  assign push_pattern = phase - 2'd2;

  // Entry e starts with row 16 + e. The entry rows are LUT RAM without a
  // reset, so on the first lap after the device reset the free row is taken
  // from the write pointer instead of the RAM.
  assign free_row = first_lap ? {1'b1, write_pointer[3:0]} : entry_row[write_pointer[3:0]];
  assign push_row = second_single ? free_row : second_row;

  always_ff @(posedge clk)
    if (push) begin
      hit_entries[write_pointer[3:0]] <= {push_row, push_pattern, second_last_step, second_seq};
      entry_row[write_pointer[3:0]]   <= push_row;
    end

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset)
      first_lap <= 1'b1;
    else if (push && &write_pointer[3:0])
      first_lap <= 1'b0;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      write_pointer <= '0;
      hit_drops     <= '0;
    end else if (second_hit && !domain_reset) begin
      if (fifo_full)
        hit_drops <= hit_drops + 32'd1;
      else
        write_pointer <= incremented(write_pointer);
    end

  always_ff @(posedge clk)
    if (second_time_write && !(second_single && fifo_full) && !domain_reset)
      step_times[{push_row, second_step}] <= second_timestamp;

  // window latch
  assign window_write = second_latch;
  assign window_slot  = second_slot;
  assign new_latest   = second_timestamp[33:0] + {2'd0, window_max_read};
  assign new_span     = window_span_read;

  // ring registers
  always_ff @(posedge clk or posedge device_reset)
    if (device_reset)
      for (int s = 0; s < 4; s++)
        ring_busy[s] <= '0;
    else if (domain_reset)
      for (int s = 0; s < 4; s++)
        ring_busy[s] <= '0;
    else begin
      ring_busy[1] <= packet_valid && packet_marker ? 4'd0 : ring_busy[0];
      ring_busy[2] <= decide_busy;
      ring_busy[3] <= ring_busy[2];
      ring_busy[0] <= ring_busy[3];
    end

  always_ff @(posedge clk) begin
    ring_step[1]  <= ring_step[0];
    ring_step[2]  <= decide_step;
    ring_step[3]  <= ring_step[2];
    ring_step[0]  <= ring_step[3];

    ring_older[1] <= ring_older[0];
    ring_older[2] <= decide_older;
    ring_older[3] <= ring_older[2];
    ring_older[0] <= ring_older[3];
  end

  // A slot that completes takes the free row one stage later, on the way
  // from ring stage 3 to 0, to keep the FIFO full flag off the row registers.
  // No stage reads the row in between.
  logic       row_swap;
  logic [3:0] row_slot;
  logic [4:0] row_free;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset)
      row_swap <= 1'b0;
    else
      row_swap <= push && !second_single;

  always_ff @(posedge clk) begin
    row_slot <= second_slot;
    row_free <= free_row;
  end

  // rows are a permutation of the 32 timestamp rows, so only the device reset
  // sets them
  always_ff @(posedge clk or posedge device_reset)
    if (device_reset)
      for (int s = 0; s < 4; s++)
        for (int i = 0; i < 4; i++)
          ring_row[s][i] <= 5'(4 * s + i);
    else begin
      ring_row[1] <= ring_row[0];
      ring_row[2] <= ring_row[1];
      ring_row[3] <= ring_row[2];
      for (int i = 0; i < 4; i++)
        ring_row[0][i] <= row_swap && row_slot[i] ? row_free : ring_row[3][i];
    end

  // hit chain stage
  logic [41:0] head;
  logic [4:0]  head_row;
  logic [47:0] step_time_read;
  logic        sending;
  logic        offer;
  logic        claim;
  logic [3:0]  head_steps;

  assign head       = hit_entries[read_pointer[3:0]];
  assign head_row   = head[41:37];
  assign head_steps = {1'b0, head[34:32]} + 4'd1;
  assign offer      = !sending && !fifo_empty && !chain_in_valid && chain_in_beat == 4'd0
                      && UPSTREAM[chain_in_owner];
  assign claim      = offer && !domain_reset;

  always_ff @(posedge clk)
    if (chain_in_beat > {1'b0, head[34:32]})
      step_time_read <= '0;
    else
      step_time_read <= step_times[{head_row, chain_in_beat[2:0]}];

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      sending      <= 1'b0;
      read_pointer <= '0;
    end else if (domain_reset)
      sending <= 1'b0;
    else if (claim)
      sending <= 1'b1;
    else if (sending && chain_in_beat == 4'd8) begin
      sending      <= 1'b0;
      read_pointer <= incremented(read_pointer);
    end

  // an idle beat number is sent during the domain reset, so that no stage
  // sees stale beat-0 framing when the chain starts again
  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      chain_out_valid <= 1'b0;
      chain_out_beat  <= 4'hF;
    end else if (domain_reset) begin
      chain_out_valid <= 1'b0;
      chain_out_beat  <= 4'hF;
    end else begin
      chain_out_valid <= chain_in_valid || claim || sending;
      chain_out_beat  <= chain_in_beat;
    end

  always_ff @(posedge clk) begin
    chain_out_owner <= chain_in_owner;
    if (offer)
      chain_out_data <= hit_header(head[31:0], ENGINE_ID, head_steps, {ENGINE_ID, head[36:35]});
    else if (sending)
      chain_out_data <= {16'd0, step_time_read};
    else
      chain_out_data <= chain_in_data;
  end

endmodule
