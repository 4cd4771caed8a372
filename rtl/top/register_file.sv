module register_file
  import saltation_pkg::*;
(
  input  logic                        clk,
  input  logic                        device_reset,
  input  logic                        hold_requests,
  output logic                        register_idle,

  // register bus
  input  logic                        request_valid,
  output logic                        request_ready,
  input  logic                        request_write,
  input  logic [15:0]                 request_address,
  input  logic [31:0]                 request_wdata,
  output logic                        response_valid,
  output logic [31:0]                 response_rdata,
  output logic                        response_bad_address,

  // read-write registers
  output logic [31:0]                 control,
  output logic [20:0]                 ring_pretrigger,
  output logic [31:0]                 ring_host_read,
  output logic [31:0]                 hit_read_index,

  // source transfer, held beside the sources until it is done
  output logic                        config_write,
  output logic                        counter_request,
  output logic [4:0]                  config_source,
  output logic [1:0]                  config_index,
  output logic [31:0]                 config_data,
  input  logic                        config_busy,
  input  logic                        counter_done,
  input  logic [31:0]                 counter_snapshot,

  // command pulses
  output logic                        command_valid,
  output logic                        command_commit,
  output logic                        command_swap,
  input  logic                        command_ready,
  output logic                        latency_clear,
  output logic                        ring_rearm,
  output logic                        request_probe_reset,
  output logic                        request_match_reset,
  output logic                        request_sdram_reset,

  // status
  input  logic                        build_busy,
  input  logic                        swap_pending,
  input  logic                        ring_triggered,
  input  logic                        ring_stopped,
  input  logic                        trig_active,
  input  logic                        sdram_ready,
  input  logic                        probe_pll_locked,
  input  logic                        match_pll_locked,

  // read-only values
  input  logic [TS_BITS-1:0]          sync_timestamp,
  input  logic [47:0]                 swap_time,
  input  logic [31:0]                 swap_count,
  input  logic [31:0]                 merge_stalls,
  input  logic [31:0]                 link_status,
  input  logic [31:0]                 ring_next_seq,
  input  logic [31:0]                 ring_trigger_seq,
  input  logic [31:0]                 ring_stop_seq,
  input  logic [31:0]                 ring_drops,
  input  logic [31:0]                 ring_overwrites,
  input  logic [31:0]                 trig_latency_last,
  input  logic [31:0]                 trig_latency_max,
  input  logic [31:0]                 trig_count,
  input  logic [31:0]                 trig_last_seq,
  input  logic [31:0]                 hit_write_index,
  input  logic [31:0]                 hit_buffer_drops,
  input  logic [ENGINES-1:0][31:0]    engine_hit_drops,
  input  logic [ENGINES-1:0][31:0]    overflow_tap,
  input  logic [ENGINES-1:0][1:0]     overflow_tap_pattern,

  // hit buffer window
  output logic                        hit_read_strobe,
  output logic [10:0]                 hit_read_address,
  input  logic [31:0]                 hit_read_data,
  input  logic                        hit_read_valid,

  // descriptor window
  output logic                        desc_request_valid,
  input  logic                        desc_request_ready,
  output logic                        desc_request_write,
  output logic [11:0]                 desc_request_address,
  output logic [31:0]                 desc_request_wdata,
  input  logic                        desc_response_valid,
  input  logic [31:0]                 desc_response_rdata
);

  localparam logic [31:0] ID_VALUE      = 32'h53415041;
  localparam logic [31:0] VERSION_VALUE = 32'h00020000;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    DISPATCH,
    APPLY,
    COMMAND_WAIT,
    HIT_WAIT,
    DESC_ISSUE,
    DESC_WAIT,
    OVERFLOW_WAIT,
    COUNTER_WAIT
  } state_t;

  state_t      state;
  logic        write;
  logic [11:0] address;
  logic [31:0] wdata;
  logic [15:0] time_high;

  assign register_idle = (state == IDLE);
  assign request_ready = (state == IDLE) && !hold_requests;

  logic request_taken;
  assign request_taken = request_valid && request_ready;

  // request decode, first half
  // Only zone compares and the table of the low words are taken from the request port. The rest is
  // decoded from these registers in DECODE, so that each half stays within about three LUTs.
  logic               request_in_lane, request_in_source_block;
  logic               request_low_read, request_low_write, request_low_narrow, request_low_port;
  logic               in_lane, in_source_block, in_engine_drops, in_overflow, in_hits, in_descriptors, in_low;
  logic               in_tables;
  logic               low_read_mapped, low_write_mapped, low_shadowed, low_narrow, low_port, time_low_read;
  logic               command_write;
  logic [ENGINES-1:0] engine_select;

  assign request_in_lane         = (request_address[15:7] == 9'h001);
  assign request_in_source_block = (request_address[15:4] == 12'h010);

  // words below 0x40 other than the engine drops
  always_comb begin
    request_low_read   = 1'b0;
    request_low_write  = 1'b0;
    request_low_narrow = 1'b0;
    request_low_port   = 1'b0;
    unique case (request_address[5:0])
      6'h00, 6'h01, 6'h03, 6'h06, 6'h08: begin request_low_read = 1'b1; request_low_narrow = 1'b1; end
      6'h05, 6'h07, 6'h09, 6'h0A, 6'h0B, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h18, 6'h19, 6'h1A, 6'h1B,
      6'h20, 6'h22: request_low_read = 1'b1;
      6'h02, 6'h16: begin request_low_read = 1'b1; request_low_write = 1'b1; end
      6'h10, 6'h21: begin request_low_read = 1'b1; request_low_write = 1'b1; request_low_port = 1'b1; end
      6'h04: request_low_write = 1'b1;
      default: ;
    endcase
  end

  // slots of the full-width status words, taken from address bits where they do not collide
  logic [3:0] status_slot;

  always_comb
    unique case (request_address[5:4])
      2'd0:    status_slot = request_address[3] ? {2'b11, request_address[1:0]} : {3'b011, request_address[1]};
      2'd1:    status_slot = request_address[3:0];
      default: status_slot = {request_address[1], request_address[1], 2'b00};
    endcase

  logic [15:0] drops_select, status_select;
  logic [4:0]  narrow_select;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      in_lane          <= 1'b0;
      in_source_block  <= 1'b0;
      in_engine_drops  <= 1'b0;
      in_overflow      <= 1'b0;
      in_hits          <= 1'b0;
      in_descriptors   <= 1'b0;
      in_tables        <= 1'b0;
      in_low           <= 1'b0;
      low_read_mapped  <= 1'b0;
      low_write_mapped <= 1'b0;
      low_shadowed     <= 1'b0;
      low_narrow       <= 1'b0;
      low_port         <= 1'b0;
      time_low_read    <= 1'b0;
      command_write    <= 1'b0;
      drops_select     <= '0;
      status_select    <= '0;
      narrow_select    <= '0;
      engine_select    <= '0;
    end else if (request_taken) begin
      in_lane          <= request_in_lane;
      in_source_block  <= request_in_source_block;
      in_engine_drops  <= (request_address[15:4] == 12'h003);
      in_overflow      <= (request_address[15:6] == 10'h001);
      in_hits          <= (request_address[15:11] == 5'b00001);
      in_descriptors   <= (request_address[15:12] == 4'h1);
      in_tables        <= (request_address[15:10] == 6'b001000);
      in_low           <= (request_address[15:6] == 10'h000);
      low_read_mapped  <= request_low_read;
      low_write_mapped <= request_low_write;
      low_shadowed     <= request_address[5:0] == 6'h02 || request_address[5:0] == 6'h16;
      low_narrow       <= request_low_narrow;
      low_port         <= request_low_port;
      time_low_read    <= !request_write && request_address == 16'h0005;
      command_write    <= request_write && request_address == 16'h0004;
      for (int e = 0; e < ENGINES; e++)
        engine_select[e] <= request_address[$clog2(PATTERNS)-1:2] == 4'(e);
      for (int k = 0; k < 16; k++) begin
        drops_select[k]  <= request_address[3:0] == 4'(k);
        status_select[k] <= status_slot == 4'(k);
      end
      narrow_select[0] <= request_address[3:0] == 4'h0;
      narrow_select[1] <= request_address[3:0] == 4'h1;
      narrow_select[2] <= request_address[3:0] == 4'h3;
      narrow_select[3] <= request_address[3:0] == 4'h6;
      narrow_select[4] <= request_address[3:0] == 4'h8;
    end

  // request decode, second half
  logic [2:0] offset;
  logic       lane_or_source, trigin_unmapped;
  logic       read_mapped_next, write_mapped_next, shadowed_next, counters_next;

  assign offset          = address[2:0];
  assign lane_or_source  = in_lane || in_source_block;
  assign trigin_unmapped = in_source_block && address[3] && offset != 3'd0 && !offset[2];

  always_comb
    if (lane_or_source) begin
      read_mapped_next  = offset != 3'd7 && !trigin_unmapped;
      write_mapped_next = !offset[2] && !trigin_unmapped;
    end else begin
      read_mapped_next  = in_engine_drops || in_overflow || in_tables || (in_low && low_read_mapped);
      write_mapped_next = in_tables || (in_low && low_write_mapped);
    end

  // read-write words read back from a block RAM copy
  // Only words stored as written are copied. The copy is cleared while the device reset is asserted,
  // which lasts over 255 oscillator cycles after both PLLs lock, several times the 128 match cycles needed.
  // wdata is held at 0 by the same reset.
  assign shadowed_next = (lane_or_source && !offset[2] && write_mapped_next) || (in_low && low_shadowed);
  // LIN length-table entries have no copy here and are read like counters
  assign counters_next = (lane_or_source && offset[2] && offset[1:0] != 2'd3) || in_tables;

  // Every write enable and every read select below is a one-hot register, so that no address
  // compare lies between this file and the registers it writes.
  logic                  in_counters, read_mapped, write_mapped, shadowed, config_word;
  logic                  control_select, pretrigger_select, host_read_select;
  logic                  hit_index_select;
  logic [3:0]            pick_group;
  logic                  pick_shadow, pick_hit, pick_desc, pick_tap, pick_counter;
  logic                  low_word_read;

  assign low_word_read = !write && in_low && low_read_mapped && !low_shadowed;

  always_ff @(posedge clk) begin
    in_counters  <= counters_next;
    read_mapped  <= read_mapped_next;
    write_mapped <= write_mapped_next;
    shadowed     <= shadowed_next;
    config_word  <= write && ((lane_or_source && !offset[2] && !trigin_unmapped) || in_tables);

    control_select    <= write && in_low && address[5:0] == 6'h02;
    pretrigger_select <= write && in_low && address[5:0] == 6'h10;
    host_read_select  <= write && in_low && address[5:0] == 6'h16;
    hit_index_select  <= write && in_low && address[5:0] == 6'h21;

    pick_group[0] <= !write && in_engine_drops;
    pick_group[1] <= low_word_read && !low_port && !low_narrow;
    pick_group[2] <= low_word_read && low_port;
    pick_group[3] <= low_word_read && low_narrow;
    pick_shadow   <= !write && shadowed_next;
    pick_hit      <= !write && in_hits;
    pick_desc     <= in_descriptors;
    pick_tap      <= !write && in_overflow;
    pick_counter  <= !write && counters_next;
  end

  logic [6:0] write_slot, request_slot;
  assign write_slot   = {address[7], address[8] ? {3'b100, address[3]} : address[6:3], address[1:0]};
  assign request_slot = {request_address[7], request_address[8] ? {3'b100, request_address[3]} : request_address[6:3],
                         request_address[1:0]};

  // power-up value, so that a four-state simulation clears the copy too
  /* verilator lint_off PROCASSINIT */
  logic [6:0] clear_slot = '0;
  /* verilator lint_on PROCASSINIT */
  logic       shadow_enable;

  always_ff @(posedge clk)
    if (device_reset)
      clear_slot <= clear_slot + 7'd1;

  logic [31:0] shadow_word, shadow_held;

  // capped filter fields read back as the cap
  // The I2C filter shares LANE_OPTIONS with other modes, so it is capped on read while the
  // lane's LANE_CONFIG holds I2C mode, and the trigger-input filter is capped as it is stored.
  localparam logic [7:0] I2C_FILTER_MAX     = 8'd19;
  localparam logic [7:0] TRIGGER_FILTER_MAX = 8'd20;

  // defined bits of the read-write words, the union over all modes for the source words
  localparam logic [31:0] CONTROL_BITS       = 32'h0000FF3F;
  localparam logic [31:0] LANE_CONFIG_BITS   = 32'hFFFFFF07;
  localparam logic [31:0] LANE_OPTIONS_BITS  = 32'h000003FF;
  localparam logic [31:0] PAR_CONFIG_BITS    = 32'h00003FFF;
  localparam logic [31:0] PAR_FIELD_BITS     = 32'h000003FF;
  localparam logic [31:0] PAR_FILTER_BITS    = 32'h0000000F;
  localparam logic [31:0] TRIGIN_CONFIG_BITS = 32'h00000FF3;

  // reserved bits cleared on the way into the copy
  // The mask is registered from the decode a cycle ahead of the write, so only an AND lies on the
  // copy's write data.
  logic [31:0] defined_bits;

  always_ff @(posedge clk)
    if (in_low)
      defined_bits <= address[4] ? '1 : CONTROL_BITS;
    else if (in_lane)
      unique case (offset[1:0])
        2'd0:    defined_bits <= LANE_CONFIG_BITS;
        2'd3:    defined_bits <= LANE_OPTIONS_BITS;
        default: defined_bits <= '1;
      endcase
    else if (address[3])
      defined_bits <= TRIGIN_CONFIG_BITS;
    else
      unique case (offset[1:0])
        2'd0:    defined_bits <= PAR_CONFIG_BITS;
        2'd3:    defined_bits <= PAR_FILTER_BITS;
        default: defined_bits <= PAR_FIELD_BITS;
      endcase

  logic [31:0]      shadow_data;
  logic [LANES-1:0] i2c_lanes;
  logic             filter_capped;

  always_comb begin
    shadow_data = wdata & defined_bits;
    if (in_source_block && address[3] && offset == 3'd0 && wdata[11:4] > TRIGGER_FILTER_MAX)
      shadow_data[11:4] = TRIGGER_FILTER_MAX;
    if (in_lane && offset == 3'd0 && !LIN_LANES[address[6:3]] && wdata[2:0] == MODE_LIN)
      shadow_data[2:0] = 3'd0;
  end

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset)
      i2c_lanes <= '0;
    else if (shadow_enable && in_lane && offset == 3'd0)
      i2c_lanes[address[6:3]] <= wdata[2:0] == MODE_I2C;

  assign filter_capped = in_lane && offset == 3'd3 && i2c_lanes[address[6:3]];

  ram_sdp #(.WIDTH(32), .ADDR_BITS(7)) shadow (
    .wr_clk  (clk),
    .wr_en   (device_reset || shadow_enable),
    .wr_addr (device_reset ? clear_slot : write_slot),
    .wr_data (shadow_data),
    .rd_clk  (clk),
    .rd_en   (request_taken && !device_reset),
    .rd_addr (request_slot),
    .rd_data (shadow_word)
  );

  // the block RAM has no output register of its own
  always_ff @(posedge clk) begin
    shadow_held <= shadow_word;
    if (filter_capped && shadow_word[7:0] > I2C_FILTER_MAX)
      shadow_held[7:0] <= I2C_FILTER_MAX;
  end

  // pll lock bits
  logic probe_locked, match_locked;

  sync_bit probe_lock_sync (.clk(clk), .d(probe_pll_locked), .q(probe_locked));
  sync_bit match_lock_sync (.clk(clk), .d(match_pll_locked), .q(match_locked));

  // read-only groups, registered on every edge
  logic [15:0][31:0] status_words;
  logic [3:0][31:0]  group_value, group_word;

  assign status_words = {link_status, merge_stalls, swap_count, hit_buffer_drops,
                         trig_last_seq, trig_count, trig_latency_max, trig_latency_last,
                         swap_time[31:0], sync_timestamp[31:0], ring_overwrites, ring_drops,
                         ring_stop_seq, ring_trigger_seq, ring_next_seq, hit_write_index};

  register_pick #(.WORDS(16), .WIDTH(32)) drops_group (
    .select(drops_select), .words(engine_hit_drops), .value(group_value[0]));
  register_pick #(.WORDS(16), .WIDTH(32)) status_group (
    .select(status_select), .words(status_words), .value(group_value[1]));

  assign group_value[2] = address[4] ? {11'd0, ring_pretrigger} : hit_read_index;

  register_pick #(.WORDS(5), .WIDTH(32)) narrow_group (
    .select (narrow_select),
    .words  ({{16'd0, swap_time[47:32]}, {16'd0, time_high},
              {22'd0, match_locked, probe_locked, 2'd0, sdram_ready, trig_active,
               ring_stopped, ring_triggered, swap_pending, build_busy},
              VERSION_VALUE, ID_VALUE}),
    .value  (group_value[3])
  );

  always_ff @(posedge clk)
    group_word <= group_value;

  // pattern overflow at the engine's ring tap
  logic [31:0] tap_value, tap_word;
  logic        tap_match, tap_ready;

  register_pick #(.WORDS(ENGINES), .WIDTH(32)) tap_select (
    .select(engine_select), .words(overflow_tap), .value(tap_value));

  logic [ENGINES-1:0] tap_hits;

  always_comb
    for (int e = 0; e < ENGINES; e++)
      tap_hits[e] = engine_select[e] && overflow_tap_pattern[e] == address[1:0];

  assign tap_match = |tap_hits;

  always_ff @(posedge clk) begin
    tap_word  <= tap_value;
    tap_ready <= tap_match;
  end

  // source counters
  // The snapshot is a probe-domain register that stands from its load until the next request, so
  // counter_word takes it on every edge and is answered once the transfer has been acknowledged.
  logic [31:0] counter_word;
  logic        counter_ready;

  always_ff @(posedge clk) begin
    counter_word  <= counter_snapshot;
    counter_ready <= counter_done;
  end

  // response word
  logic [31:0] response_word;

  register_pick #(.WORDS(9), .WIDTH(32)) response_select (
    .select ({pick_counter, pick_tap, pick_desc, pick_hit, pick_shadow, pick_group}),
    .words  ({counter_word, tap_word, desc_response_rdata, hit_read_data, shadow_held, group_word}),
    .value  (response_word)
  );

  // hit read index, kept only while it stays within 128 of the write index
  // The subtract takes two cycles, a half in each, so that its carry chain stays short. A clamp writes
  // the write index taken with the low half.
  logic [16:0] pending_low;
  // bit 0 only carries the borrow of the low half into the subtract
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] pending_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] pending_after_write, write_index_taken, write_index_checked;
  logic        hit_index_in_range;

  assign pending_high = {write_index_taken[31:16], 1'b0} - {wdata[31:16], pending_low[16]};

  always_ff @(posedge clk) begin
    pending_low         <= {1'b0, hit_write_index[15:0]} - {1'b0, wdata[15:0]};
    write_index_taken   <= hit_write_index;
    pending_after_write <= {pending_high[16:1], pending_low[15:0]};
    write_index_checked <= write_index_taken;
  end

  assign hit_index_in_range = pending_after_write[31:8] == 24'd0
                              && (!pending_after_write[7] || pending_after_write[6:0] == 7'd0);

  assign hit_read_address     = address[10:0];
  assign desc_request_write   = write;
  assign desc_request_address = address[11:0];
  assign desc_request_wdata   = wdata;

  // source transfer
  // The busy flag comes from beside the sources, so it is registered twice, and a request sees it two
  // cycles late. That is safe because the flag rises with the strobe from this file and stays up until
  // the transfer is done, and even the request taken right after a write samples it after the rise.
  // The word and its source stay in address and wdata until the next request is taken, which is
  // after the strobe.
  logic config_busy_seen, config_stall, config_table;

  always_ff @(posedge clk) begin
    config_busy_seen <= config_busy;
    config_stall     <= config_busy_seen;
    config_source    <= in_tables ? SRC_TABLES : in_lane ? {1'b0, address[6:3]}
                        : (address[3] ? SRC_TRIGGER : SRC_PARALLEL);
    config_table     <= in_tables;
  end

  // a table access carries the entry's address in place of data bits 15:6
  assign config_index = address[1:0];
  assign config_data  = {wdata[31:16], config_table ? address[9:0] : wdata[15:6], wdata[5:0]};

  // write enables, one cycle ahead of the registers
  logic control_enable, pretrigger_enable, host_read_enable;
  logic hit_index_enable;
  logic config_strobe, counter_strobe;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      state                <= IDLE;
      write                <= 1'b0;
      address              <= '0;
      wdata                <= '0;
      time_high            <= '0;
      response_valid       <= 1'b0;
      response_rdata       <= '0;
      response_bad_address <= 1'b0;
      control_enable       <= 1'b0;
      pretrigger_enable    <= 1'b0;
      host_read_enable     <= 1'b0;
      hit_index_enable     <= 1'b0;
      config_strobe        <= 1'b0;
      counter_strobe       <= 1'b0;
      shadow_enable        <= 1'b0;
      command_valid        <= 1'b0;
      command_commit       <= 1'b0;
      command_swap         <= 1'b0;
      latency_clear        <= 1'b0;
      ring_rearm           <= 1'b0;
      request_probe_reset  <= 1'b0;
      request_match_reset  <= 1'b0;
      request_sdram_reset  <= 1'b0;
      hit_read_strobe      <= 1'b0;
      desc_request_valid   <= 1'b0;
    end else begin
      response_valid      <= 1'b0;
      latency_clear       <= 1'b0;
      ring_rearm          <= 1'b0;
      request_probe_reset <= 1'b0;
      request_match_reset <= 1'b0;
      request_sdram_reset <= 1'b0;
      hit_read_strobe     <= 1'b0;
      control_enable      <= 1'b0;
      pretrigger_enable   <= 1'b0;
      host_read_enable    <= 1'b0;
      hit_index_enable    <= 1'b0;
      config_strobe       <= 1'b0;
      counter_strobe      <= 1'b0;
      shadow_enable       <= 1'b0;

      unique case (state)
        IDLE:
          if (request_valid && !hold_requests) begin
            write      <= request_write;
            address    <= request_address[11:0];
            wdata      <= request_wdata;
            state      <= DECODE;
          end

        // the read groups, the busy select and the hit index check take their registers here
        // COMMAND needs neither the busy check nor the copy, so it is acted on here, a cycle after the request.
        // A hit-buffer read starts here too, which lets a READ_BLOCK of hits take a word every five cycles.
        DECODE:
          if (command_write) begin
            response_rdata       <= '0;
            response_bad_address <= 1'b0;
            latency_clear        <= wdata[2];
            ring_rearm           <= wdata[3];
            request_probe_reset  <= wdata[8];
            request_sdram_reset  <= wdata[10];
            if (wdata[0] || wdata[1]) begin
              command_valid  <= 1'b1;
              command_commit <= wdata[0];
              command_swap   <= wdata[1];
              state          <= COMMAND_WAIT;
            end else begin
              request_match_reset <= wdata[9];
              response_valid      <= 1'b1;
              state               <= IDLE;
            end
          end else if (!write && in_hits) begin
            hit_read_strobe <= 1'b1;
            state           <= HIT_WAIT;
          end else begin
            if (time_low_read)
              time_high <= sync_timestamp[47:32];
            state <= DISPATCH;
          end

        DISPATCH:
          if (in_descriptors) begin
            desc_request_valid <= 1'b1;
            state              <= DESC_ISSUE;
          end else if (write) begin
            if (!write_mapped) begin
              response_rdata       <= response_word;
              response_bad_address <= 1'b1;
              response_valid       <= 1'b1;
              state                <= IDLE;
            end else if (!(config_word && config_stall)) begin
              control_enable    <= control_select;
              pretrigger_enable <= pretrigger_select;
              host_read_enable  <= host_read_select;
              hit_index_enable  <= hit_index_select;
              config_strobe     <= config_word;
              shadow_enable     <= shadowed;
              state             <= APPLY;
            end
            // while stalled the transfer still carries the previous word
          end else if (in_overflow)
            state <= OVERFLOW_WAIT;
          else if (in_counters) begin
            if (!config_stall) begin
              counter_strobe <= 1'b1;
              state          <= COUNTER_WAIT;
            end
          end else begin
            response_rdata       <= response_word;
            response_bad_address <= !read_mapped;
            response_valid       <= 1'b1;
            state                <= IDLE;
          end

        APPLY: begin
          response_rdata       <= response_word;
          response_bad_address <= 1'b0;
          response_valid       <= 1'b1;
          state                <= IDLE;
        end

        // a commit or swap that cannot be queued yet holds the bus
        COMMAND_WAIT:
          if (command_ready) begin
            command_valid       <= 1'b0;
            request_match_reset <= wdata[9];
            response_valid      <= 1'b1;
            state               <= IDLE;
          end

        HIT_WAIT:
          if (hit_read_valid) begin
            response_rdata       <= response_word;
            response_bad_address <= 1'b0;
            response_valid       <= 1'b1;
            state                <= IDLE;
          end

        DESC_ISSUE:
          if (desc_request_ready) begin
            desc_request_valid <= 1'b0;
            state              <= DESC_WAIT;
          end

        DESC_WAIT:
          if (desc_response_valid) begin
            response_rdata       <= response_word;
            response_bad_address <= 1'b0;
            response_valid       <= 1'b1;
            state                <= IDLE;
          end

        OVERFLOW_WAIT:
          if (tap_ready) begin
            response_rdata       <= response_word;
            response_bad_address <= 1'b0;
            response_valid       <= 1'b1;
            state                <= IDLE;
          end

        COUNTER_WAIT:
          if (counter_ready) begin
            response_rdata       <= response_word;
            response_bad_address <= 1'b0;
            response_valid       <= 1'b1;
            state                <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

  // read-write registers, written from registered enables and data
  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      control         <= '0;
      ring_pretrigger <= '0;
      ring_host_read  <= '0;
      hit_read_index  <= '0;
      config_write    <= 1'b0;
      counter_request <= 1'b0;
    end else begin
      if (control_enable)    control         <= wdata & CONTROL_BITS;
      if (pretrigger_enable) ring_pretrigger <= wdata[20:0];
      if (host_read_enable)  ring_host_read  <= wdata;
      if (hit_index_enable)  hit_read_index  <= hit_index_in_range ? wdata : write_index_checked;
      config_write    <= config_strobe;
      counter_request <= counter_strobe;
    end

endmodule

// one-hot select as an AND-OR tree
// Slice muxes (PFUMX, L6MUX21) are left out, because as clusters they fill whole PFUs, which the placer
// has to find free in a full device.
module register_pick #(
  parameter int WORDS = 16,
  parameter int WIDTH = 32
) (
  input  logic [WORDS-1:0]            select,
  input  logic [WORDS-1:0][WIDTH-1:0] words,
  output logic [WIDTH-1:0]            value
);

  for (genvar b = 0; b < WIDTH; b++) begin : bits
    logic [WORDS-1:0] column;

    for (genvar k = 0; k < WORDS; k++) begin : terms
      assign column[k] = words[k][b] && select[k];
    end

    assign value[b] = |column;
  end

endmodule
