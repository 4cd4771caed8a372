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
  output logic [LANES-1:0][31:0]      lane_config,
  output logic [LANES-1:0][31:0]      lane_timing0,
  output logic [LANES-1:0][31:0]      lane_timing1,
  output logic [LANES-1:0][31:0]      lane_options,
  output logic [31:0]                 par_config,
  output logic [31:0]                 par_address,
  output logic [31:0]                 par_data,
  output logic [31:0]                 par_filter,
  output logic [31:0]                 trigin_config,
  output logic [20:0]                 ring_pretrigger,
  output logic [31:0]                 ring_host_read,
  output logic [31:0]                 hit_read_index,
  output logic [SOURCES-1:0]          source_written,
  input  logic [SOURCES-1:0]          source_config_busy,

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
  input  logic [SOURCES-1:0][31:0]    counter_snapshot,
  input  logic [SOURCES-1:0]          counter_arrived,
  input  logic [SOURCES-1:0][1:0]     counter_arrived_tag,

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
  localparam logic [31:0] VERSION_VALUE = 32'h00010000;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    COMMAND_WAIT,
    HIT_WAIT,
    DESC_ISSUE,
    DESC_WAIT,
    OVERFLOW_WAIT,
    COUNTER_WAIT
  } state_t;

  state_t      state;

  assign register_idle = (state == IDLE);
  logic        write;
  logic [15:0] address;
  logic [31:0] wdata;
  logic [15:0] time_high;

  assign request_ready = (state == IDLE) && !hold_requests;

  logic request_taken;
  assign request_taken = request_valid && request_ready;

  // address classes
  logic in_lane, in_source_block, in_engine_drops, in_overflow, in_hits, in_descriptors;
  logic [3:0] lane;
  logic [2:0] offset;

  assign in_lane         = (address[15:7] == 9'h001);
  assign in_source_block = (address[15:4] == 12'h010);
  assign in_engine_drops = (address[15:4] == 12'h003);
  assign in_overflow     = (address[15:6] == 10'h001);
  assign in_hits         = (address[15:11] == 5'b00001);
  assign in_descriptors  = (address[15:12] == 4'h1);
  assign lane            = address[6:3];
  assign offset          = address[2:0];

  logic       read_mapped;
  logic       write_mapped;
  logic       shadowed;
  logic [4:0] source;

  always_comb begin
    source       = in_lane ? {1'b0, lane} : (address[3] ? 5'd17 : 5'd16);
    read_mapped  = 1'b1;
    write_mapped = 1'b0;

    if (in_lane || in_source_block)
      unique case (offset)
        3'd0: write_mapped = 1'b1;
        3'd1, 3'd2, 3'd3: begin
          read_mapped  = !(in_source_block && address[3]);
          write_mapped = read_mapped;
        end
        3'd4, 3'd5, 3'd6: ;
        default: read_mapped = 1'b0;
      endcase
    else if (!in_engine_drops && !in_overflow)
      unique case (address)
        16'h0000, 16'h0001, 16'h0003, 16'h0005, 16'h0006, 16'h0007, 16'h0008, 16'h0009, 16'h000A, 16'h000B,
        16'h0011, 16'h0012, 16'h0013, 16'h0014, 16'h0015, 16'h0018, 16'h0019, 16'h001A, 16'h001B,
        16'h0020, 16'h0022: ;
        16'h0002, 16'h0010, 16'h0016, 16'h0021: write_mapped = 1'b1;
        16'h0004: begin read_mapped = 1'b0; write_mapped = 1'b1; end
        default: read_mapped = 1'b0;
      endcase
  end

  // read-write words read back from a block RAM copy
  // Only words stored as written are copied. The copy is cleared while the device reset is asserted,
  // which lasts 255 oscillator cycles after both PLLs lock, several times the 128 match cycles needed.
  // wdata is held at 0 by the same reset.
  assign shadowed = ((in_lane || in_source_block) && !offset[2] && write_mapped)
                    || address == 16'h0002 || address == 16'h0016;

  logic [6:0] write_slot, request_slot;
  assign write_slot   = {address[7], address[8] ? {3'b100, address[3]} : address[6:3], address[1:0]};
  assign request_slot = {request_address[7], request_address[8] ? {3'b100, request_address[3]} : request_address[6:3],
                         request_address[1:0]};

  // power-up value, so that a four-state simulation clears the copy too
  /* verilator lint_off PROCASSINIT */
  logic [6:0] clear_slot = '0;
  /* verilator lint_on PROCASSINIT */
  logic       write_done;

  always_ff @(posedge clk)
    if (device_reset)
      clear_slot <= clear_slot + 7'd1;

  logic [31:0] shadow_word;

  ram_sdp #(.WIDTH(32), .ADDR_BITS(7)) shadow (
    .wr_clk  (clk),
    .wr_en   (device_reset || (write_done && shadowed)),
    .wr_addr (device_reset ? clear_slot : write_slot),
    .wr_data (wdata),
    .rd_clk  (clk),
    .rd_en   (request_taken && !device_reset),
    .rd_addr (request_slot),
    .rd_data (shadow_word)
  );

  // read-only words by a dense index
  //   0x00 engine drops, 0x40 full-width status words, 0x56 port words, 0x60 narrow words
  logic [6:0] request_index, read_index;
  logic [3:0] status_slot;

  // slots of the full-width status words, taken from address bits where they do not collide
  always_comb
    unique case (request_address[5:4])
      2'd0:    status_slot = request_address[3] ? {2'b11, request_address[1:0]} : {3'b011, request_address[1]};
      2'd1:    status_slot = request_address[3:0];
      default: status_slot = {request_address[1], request_address[1], 2'b00};
    endcase

  always_comb
    if (request_address[15:4] == 12'h003)
      request_index = {3'b000, request_address[3:0]};
    else if (request_address[5:0] == 6'h10)
      request_index = 7'h57;
    else if (request_address[5:0] == 6'h21)
      request_index = 7'h56;
    else if (request_address[5:0] == 6'h00 || request_address[5:0] == 6'h01 || request_address[5:0] == 6'h03
             || request_address[5:0] == 6'h06 || request_address[5:0] == 6'h08)
      request_index = {3'b110, request_address[3:0]};
    else
      request_index = {3'b100, status_slot};

  logic [15:0][31:0] status_words;
  logic [3:0][31:0]  group_value;

  assign status_words = {link_status, merge_stalls, swap_count, hit_buffer_drops,
                         trig_last_seq, trig_count, trig_latency_max, trig_latency_last,
                         swap_time[31:0], sync_timestamp[31:0], ring_overwrites, ring_drops,
                         ring_stop_seq, ring_trigger_seq, ring_next_seq, hit_write_index};

  register_select16 drops_group  (.select(read_index[3:0]), .words(engine_hit_drops), .value(group_value[0]));
  register_select16 status_group (.select(read_index[3:0]), .words(status_words), .value(group_value[1]));

  assign group_value[2] = read_index[0] ? {11'd0, ring_pretrigger} : hit_read_index;

  always_comb
    unique case (read_index[3:0])
      4'h0:    group_value[3] = ID_VALUE;
      4'h1:    group_value[3] = VERSION_VALUE;
      4'h3:    group_value[3] = {22'd0, match_pll_locked, probe_pll_locked, 2'd0, sdram_ready, trig_active,
                                 ring_stopped, ring_triggered, swap_pending, build_busy};
      4'h6:    group_value[3] = {16'd0, time_high};
      default: group_value[3] = {16'd0, swap_time[47:32]};
    endcase

  // pattern overflow at the engine's ring tap
  logic [3:0]  tap_engine;
  logic [31:0] tap_word;
  logic        tap_ready;

  assign tap_engine = address[$clog2(PATTERNS)-1:2];

  always_ff @(posedge clk) begin
    tap_word  <= overflow_tap[tap_engine];
    tap_ready <= overflow_tap_pattern[tap_engine] == address[1:0];
  end

  // source counters
  // The snapshot is a probe-domain register. It is sampled only in the cycle in which the handshake
  // delivers the wanted counter, the edge at which a handshake word of its own would be taken.
  logic in_counters;
  logic counter_ready;

  assign in_counters   = (in_lane || in_source_block) && offset[2] && offset[1:0] != 2'd3;
  assign counter_ready = counter_arrived[source] && counter_arrived_tag[source] == offset[1:0];

  // response word
  logic [2:0]  response_source;
  logic [31:0] response_word;

  always_comb
    unique case (state)
      HIT_WAIT:  response_source = 3'd5;
      DESC_WAIT: response_source = 3'd6;
      default:
        if (write || !read_mapped)
          response_source = 3'd7;
        else if (shadowed)
          response_source = 3'd4;
        else if (!read_index[6])
          response_source = 3'd0;
        else if (read_index[5])
          response_source = 3'd3;
        else
          response_source = read_index[4] ? 3'd2 : 3'd1;
    endcase

  register_select8 response_select (
    .select (response_source),
    .words  ({32'd0, desc_response_rdata, hit_read_data, shadow_word, group_value[3:0]}),
    .value  (response_word)
  );

  // hit read index, kept only while it stays within 128 of the write index
  logic [31:0] pending_after_write;
  logic        hit_index_in_range;
  assign pending_after_write = hit_write_index - wdata;
  assign hit_index_in_range  = pending_after_write[31:8] == 24'd0
                               && (!pending_after_write[7] || pending_after_write[6:0] == 7'd0);

  assign hit_read_address     = address[10:0];
  assign desc_request_write   = write;
  assign desc_request_address = address[11:0];
  assign desc_request_wdata   = wdata;

  logic config_stall;
  assign config_stall = write && write_mapped && (in_lane || in_source_block) && offset < 3'd4
                        && source_config_busy[source];
  assign write_done = (state == DECODE) && !config_stall && !in_hits && !in_descriptors && write && write_mapped;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      state                <= IDLE;
      write                <= 1'b0;
      address              <= '0;
      wdata                <= '0;
      read_index           <= '0;
      time_high            <= '0;
      response_valid       <= 1'b0;
      response_rdata       <= '0;
      response_bad_address <= 1'b0;
      control              <= '0;
      lane_config          <= '0;
      lane_timing0         <= '0;
      lane_timing1         <= '0;
      lane_options         <= '0;
      par_config           <= '0;
      par_address          <= '0;
      par_data             <= '0;
      par_filter           <= '0;
      trigin_config        <= '0;
      ring_pretrigger      <= '0;
      ring_host_read       <= '0;
      hit_read_index       <= '0;
      source_written       <= '0;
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
      source_written      <= '0;

      unique case (state)
        IDLE:
          if (request_valid && !hold_requests) begin
            write      <= request_write;
            address    <= request_address;
            wdata      <= request_wdata;
            read_index <= request_index;
            state      <= DECODE;
          end

        DECODE:
          if (config_stall) begin
            // the crossing still carries this source's previous words
          end else if (in_hits) begin
            if (write) begin
              response_rdata       <= response_word;
              response_bad_address <= 1'b1;
              response_valid       <= 1'b1;
              state                <= IDLE;
            end else begin
              hit_read_strobe <= 1'b1;
              state           <= HIT_WAIT;
            end
          end else if (in_descriptors) begin
            desc_request_valid <= 1'b1;
            state              <= DESC_ISSUE;
          end else if (write) begin
            response_rdata       <= response_word;
            response_bad_address <= !write_mapped;
            if (write_mapped) begin
              if ((in_lane || in_source_block) && offset < 3'd4)
                source_written[source] <= 1'b1;
              if (in_lane)
                unique case (offset)
                  3'd0: lane_config[lane]  <= wdata;
                  3'd1: lane_timing0[lane] <= wdata;
                  3'd2: lane_timing1[lane] <= wdata;
                  3'd3: lane_options[lane] <= wdata;
                  default: ;
                endcase
              else if (in_source_block && !address[3])
                unique case (offset)
                  3'd0: par_config  <= wdata;
                  3'd1: par_address <= wdata;
                  3'd2: par_data    <= wdata;
                  3'd3: par_filter  <= wdata;
                  default: ;
                endcase
              else if (in_source_block)
                trigin_config <= wdata;
              else
                unique case (address)
                  16'h0002: control         <= wdata;
                  16'h0010: ring_pretrigger <= wdata[20:0];
                  16'h0016: ring_host_read  <= wdata;
                  16'h0021: hit_read_index  <= hit_index_in_range ? wdata : hit_write_index;
                  default: ;
                endcase
            end
            if (write_mapped && address == 16'h0004) begin
              latency_clear       <= wdata[2];
              ring_rearm          <= wdata[3];
              request_probe_reset <= wdata[8];
              request_sdram_reset <= wdata[10];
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
            end else begin
              response_valid <= 1'b1;
              state          <= IDLE;
            end
          end else if (in_overflow)
            state <= OVERFLOW_WAIT;
          else if (in_counters)
            state <= COUNTER_WAIT;
          else begin
            if (address == 16'h0005)
              time_high <= sync_timestamp[47:32];
            response_rdata       <= response_word;
            response_bad_address <= !read_mapped;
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
            response_rdata       <= tap_word;
            response_bad_address <= 1'b0;
            response_valid       <= 1'b1;
            state                <= IDLE;
          end

        COUNTER_WAIT:
          if (counter_ready) begin
            response_rdata       <= counter_snapshot[source];
            response_bad_address <= 1'b0;
            response_valid       <= 1'b1;
            state                <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

endmodule

// The read selects are left to synthesis. Slice muxes (PFUMX, L6MUX21) would save about a third of
// their LUTs, but as clusters that fill whole PFUs, which the placer has to find free in a full device.
module register_select16 (
  input  logic [3:0]        select,
  input  logic [15:0][31:0] words,
  output logic [31:0]       value
);

  assign value = words[select];

endmodule

module register_select8 (
  input  logic [2:0]       select,
  input  logic [7:0][31:0] words,
  output logic [31:0]      value
);

  assign value = words[select];

endmodule
