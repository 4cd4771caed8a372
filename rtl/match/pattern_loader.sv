module pattern_loader
  import saltation_pkg::*;
  import engine_pkg::*;
(
  input  logic        clk,
  input  logic        device_reset,
  input  logic        domain_reset,

  input  logic        desc_request_valid,
  output logic        desc_request_ready,
  input  logic        desc_request_write,
  input  logic [11:0] desc_request_address,
  input  logic [31:0] desc_request_wdata,
  output logic        desc_response_valid,
  output logic [31:0] desc_response_rdata,

  input  logic        command_valid,
  input  logic        command_commit,
  input  logic        command_swap,
  output logic        command_ready,
  output logic        build_busy,
  output logic        swap_pending,

  input  logic [47:0] sync_timestamp,
  output logic        marker_valid,
  output record_t     marker_record,
  input  logic        marker_pop,

  input  logic        stream_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  stream_t     stream,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [47:0] swap_time,
  output logic [31:0] swap_count,

  output logic        table_write_valid,
  output logic [3:0]  table_write_engine,
  output logic [2:0]  table_write_select,
  output logic [7:0]  table_write_address,
  output logic [31:0] table_write_data
);

  localparam int FLUSH_CYCLES = 8;

  typedef enum logic [2:0] {
    BUILD_IDLE,
    BUILD_FILL,
    BUILD_EMIT,
    BUILD_WINDOW_READ,
    BUILD_WINDOW_WAIT,
    BUILD_WINDOW_MAX,
    BUILD_WINDOW_CONTROL,
    BUILD_FLUSH
  } build_state_t;

  typedef enum logic [2:0] {
    SWAP_IDLE,
    SWAP_WAIT_BUILD,
    SWAP_PRESENT,
    SWAP_IN_FLIGHT,
    SWAP_DRAIN
  } swap_state_t;

  // descriptor RAM clear after the device reset
  logic       clearing;
  logic [8:0] clear_row;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      clearing  <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 9'd1;
      if (&clear_row)
        clearing <= 1'b0;
    end

  // host port
  logic       build_running;
  logic       commit_waiting;
  logic       host_write;
  logic       host_read;
  logic [8:0] host_row;
  logic [2:0] host_word;

  assign build_busy         = clearing || build_running || commit_waiting;
  assign desc_request_ready = !domain_reset && !clearing && !(desc_request_write && build_busy);
  assign host_write         = desc_request_valid && desc_request_ready && desc_request_write;
  assign host_read          = desc_request_valid && desc_request_ready && !desc_request_write;
  assign host_row           = desc_request_address[11:3];
  assign host_word          = desc_request_address[2:0];

  // descriptor RAM with one row per step. STEP_MATCH and PATTERN_CONTROL
  // share the first RAM in separate 9-bit byte lanes.
  // A read meets a write to the same row only while the RAM is cleared or
  // the host writes, and neither uses the read latches, so no_rw_check keeps
  // Yosys from adding bypass logic for the collision.
  (* ram_style = "block", no_rw_check *) logic [35:0] step_match [512];
  (* ram_style = "block", no_rw_check *) logic [31:0] step_value [512];
  (* ram_style = "block", no_rw_check *) logic [31:0] step_mask  [512];
  (* ram_style = "block", no_rw_check *) logic [31:0] step_min   [512];
  (* ram_style = "block", no_rw_check *) logic [31:0] step_max   [512];

  logic [8:0]  write_row;
  logic [5:0]  write_word;
  logic [31:0] write_value;
  logic [8:0]  build_row;
  logic [8:0]  read_row;
  logic        host_access;
  logic [35:0] match_read;
  logic [31:0] value_read;
  logic [31:0] mask_read;
  logic [31:0] min_read;
  logic [31:0] max_read;

  assign write_row   = clearing ? clear_row : host_row;
  assign write_value = clearing ? 32'd0 : desc_request_wdata;
  assign read_row    = host_read ? host_row : build_row;
  assign host_access = host_read || host_write;

  always_comb
    for (int w = 0; w < 6; w++)
      write_word[w] = clearing || (host_write && host_word == 3'(w));

  // A host access clears the read latch of every RAM that it does not read,
  // so the response is the OR of the five. Host writes clear all of them and
  // are never accepted during a build, which needs the latches.
  always_ff @(posedge clk) begin
    if (write_word[0])
      step_match[write_row][26:0] <= {4'd0, write_value[22:0]};
    if (write_word[5])
      step_match[write_row][35:27] <= {4'd0, write_value[9:8], write_value[2:0]};
    if (host_access && !(host_read && (host_word == 3'd0 || host_word == 3'd5)))
      match_read <= '0;
    else
      match_read <= step_match[read_row];
  end

  always_ff @(posedge clk) begin
    if (write_word[1])
      step_value[write_row] <= write_value;
    if (host_access && !(host_read && host_word == 3'd1))
      value_read <= '0;
    else
      value_read <= step_value[read_row];
  end

  always_ff @(posedge clk) begin
    if (write_word[2])
      step_mask[write_row] <= write_value;
    if (host_access && !(host_read && host_word == 3'd2))
      mask_read <= '0;
    else
      mask_read <= step_mask[read_row];
  end

  always_ff @(posedge clk) begin
    if (write_word[3])
      step_min[write_row] <= write_value;
    if (host_access && !(host_read && host_word == 3'd3))
      min_read <= '0;
    else
      min_read <= step_min[read_row];
  end

  always_ff @(posedge clk) begin
    if (write_word[4])
      step_max[write_row] <= write_value;
    if (host_access && !(host_read && host_word == 3'd4))
      max_read <= '0;
    else
      max_read <= step_max[read_row];
  end

  // host responses, two cycles after the request
  logic        response_pending;
  logic        response_fifth;
  logic [31:0] match_word;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      response_pending    <= 1'b0;
      desc_response_valid <= 1'b0;
    end else if (domain_reset) begin
      response_pending    <= 1'b0;
      desc_response_valid <= 1'b0;
    end else begin
      response_pending    <= host_read || host_write;
      desc_response_valid <= response_pending;
    end

  always_ff @(posedge clk)
    response_fifth <= host_word == 3'd5;

  // padding bits of the match RAM are written as 0 and read back with it
  assign match_word = response_fifth ? {18'd0, match_read[35:30], 5'd0, match_read[29:27]}
                                     : {5'd0, match_read[26:0]};

  always_ff @(posedge clk)
    desc_response_rdata <= match_word | value_read | mask_read | min_read | max_read;

  // commands
  swap_state_t swap_state;
  logic        commit_first;
  logic        command_accept;
  logic        commit_start;
  logic        swap_go;
  logic        marker_seen;
  logic [4:0]  drain_count;

  assign swap_pending   = swap_state != SWAP_IDLE;
  assign command_ready  = !domain_reset && !(command_commit && commit_waiting)
                          && !(command_swap && swap_pending);
  assign command_accept = command_valid && command_ready;
  assign commit_start   = commit_waiting && !build_running && !clearing
                          && (!swap_pending || commit_first);
  assign swap_go        = swap_state == SWAP_WAIT_BUILD && !build_running && !clearing
                          && !(commit_waiting && commit_first);
  assign marker_seen    = stream_valid && !domain_reset && stream.rec.source == SRC_SWAP;
  assign marker_valid   = swap_state == SWAP_PRESENT && !domain_reset;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      commit_waiting <= 1'b0;
      commit_first   <= 1'b0;
    end else if (commit_start) begin
      commit_waiting <= 1'b0;
      commit_first   <= 1'b0;
    end else if (command_accept) begin
      if (command_commit)
        commit_waiting <= 1'b1;
      if (command_swap)
        commit_first <= commit_waiting || command_commit;
    end

  // a marker lost in the stream pipeline by a domain reset is presented again
  // with a fresh timestamp, which keeps it after every packet already merged
  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      swap_state  <= SWAP_IDLE;
      drain_count <= '0;
    end else
      case (swap_state)
        SWAP_IDLE:
          if (command_accept && command_swap)
            swap_state <= SWAP_WAIT_BUILD;
        SWAP_WAIT_BUILD:
          if (swap_go)
            swap_state <= SWAP_PRESENT;
        SWAP_PRESENT:
          if (marker_valid && marker_pop)
            swap_state <= SWAP_IN_FLIGHT;
        SWAP_IN_FLIGHT:
          if (domain_reset)
            swap_state <= SWAP_WAIT_BUILD;
          else if (marker_seen) begin
            swap_state  <= SWAP_DRAIN;
            drain_count <= 5'(ENGINE_DRAIN_CYCLES - 1);
          end
        default: begin
          drain_count <= drain_count - 5'd1;
          if (drain_count == 5'd0)
            swap_state <= SWAP_IDLE;
        end
      endcase

  always_ff @(posedge clk)
    if (swap_go) begin
      marker_record.aux           <= 32'd0;
      marker_record.field         <= swap_count + 32'd1;
      marker_record.lap           <= 4'd0;
      marker_record.ring_gap      <= 1'b0;
      marker_record.lane_overflow <= 1'b0;
      marker_record.decode_error  <= 1'b0;
      marker_record.ptype         <= SWAP_MARKER;
      marker_record.source        <= SRC_SWAP;
      marker_record.timestamp     <= sync_timestamp;
    end

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      swap_count <= '0;
      swap_time  <= '0;
    end else if (marker_seen) begin
      swap_count <= swap_count + 32'd1;
      swap_time  <= stream.rec.timestamp;
    end

  // table build
  build_state_t      build_state;
  logic [3:0]        build_engine;
  logic [3:0]        build_pass;
  logic [5:0]        issue_step;
  logic [5:0]        return_count;
  logic [5:0]        emit_index;
  logic [5:0]        emit_last;
  logic [3:0]        flush_count;
  logic              build_read;
  logic              build_return;
  logic [31:0][11:0] column;
  logic [11:0]       column_entry;
  logic [31:0]       entry;
  logic [2:0]        entry_select;
  logic [7:0]        entry_address;
  logic [31:0]       window_max;
  logic              window_empty;
  logic [31:0]       window_span;
  logic              first_min_zero;
  logic [4:0]        pattern_bits;
  logic [5:0]        source_base;

  assign build_row  = {build_engine, issue_step[4:0]};
  assign build_read = !host_read
                      && ((build_state == BUILD_FILL && !issue_step[5])
                          || build_state == BUILD_WINDOW_READ);

  // engines take a window as its span, with a borrow when the minimum is
  // above the maximum
  assign {window_empty, window_span} = {1'b0, max_read} - {1'b0, min_read};

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset)
      build_return <= 1'b0;
    else
      build_return <= build_read && !domain_reset;

  always_comb
    case (build_pass)
      4'd0:    column_entry = {mask_read[5:0], value_read[5:0]};
      4'd1:    column_entry = {mask_read[11:6], value_read[11:6]};
      4'd2:    column_entry = {mask_read[17:12], value_read[17:12]};
      4'd3:    column_entry = {mask_read[23:18], value_read[23:18]};
      4'd4:    column_entry = {mask_read[29:24], value_read[29:24]};
      4'd5:    column_entry = {4'd0, mask_read[31:30], 4'd0, value_read[31:30]};
      4'd6:    column_entry = {~match_read[5:0], 6'd0};
      4'd7:    column_entry = {~match_read[11:6], 6'd0};
      4'd8:    column_entry = {~match_read[17:12], 6'd0};
      default: column_entry = {match_read[22] ? 6'd0 : 6'b001111, 2'd0, match_read[21:18]};
    endcase

  always_ff @(posedge clk)
    if (build_return && build_state == BUILD_FILL)
      column <= {column_entry, column[31:1]};

  // every pass emits masked compares of the entry index with each step's
  // column entry; a source group is emitted at one-hot indices
  // against the inverted source set, so an entry matches when its bit is set
  logic [5:0] emit_value;

  assign emit_value = build_pass >= 4'd6 && build_pass < 4'd9 ? 6'd1 << emit_index[2:0] : emit_index;

  for (genvar j = 0; j < 32; j++) begin : compares
    assign entry[j] = ((emit_value ^ column[j][5:0]) & column[j][11:6]) == 6'd0;
  end

  always_comb begin
    entry_select  = TABLE_LOOKUP_LOW;
    entry_address = {build_pass[1:0], emit_index};
    emit_last     = 6'd63;
    case (build_pass)
      4'd3, 4'd4: begin
        entry_select  = TABLE_LOOKUP_HIGH;
        entry_address = {build_pass[1:0] + 2'd1, emit_index};
      end
      4'd5: begin
        entry_select  = TABLE_LOOKUP_HIGH;
        entry_address = {2'd2, emit_index};
        emit_last     = 6'd3;
      end
      4'd6, 4'd7, 4'd8: begin
        entry_address = {LOOKUP_SOURCE, source_base + emit_index};
        emit_last     = 6'd5;
      end
      4'd9: begin
        entry_select  = TABLE_LOOKUP_HIGH;
        entry_address = {LOOKUP_TYPE, emit_index};
        emit_last     = 6'd15;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      build_running       <= 1'b0;
      build_state         <= BUILD_IDLE;
      build_engine        <= '0;
      build_pass          <= '0;
      issue_step          <= '0;
      return_count        <= '0;
      emit_index          <= '0;
      source_base         <= '0;
      flush_count         <= '0;
      window_max          <= '0;
      pattern_bits        <= '0;
      first_min_zero      <= 1'b0;
      table_write_valid   <= 1'b0;
      table_write_engine  <= '0;
      table_write_select  <= '0;
      table_write_address <= '0;
      table_write_data    <= '0;
    end else if (domain_reset) begin
      build_state       <= BUILD_IDLE;
      table_write_valid <= 1'b0;
    end else begin
      table_write_valid  <= 1'b0;
      table_write_engine <= build_engine;
      if (commit_start)
        build_running <= 1'b1;

      case (build_state)
        BUILD_IDLE:
          if (build_running) begin
            build_state  <= BUILD_FILL;
            build_engine <= 4'd0;
            build_pass   <= 4'd0;
            issue_step   <= '0;
            return_count <= '0;
            source_base  <= '0;
          end

        BUILD_FILL: begin
          if (build_read)
            issue_step <= issue_step + 6'd1;
          if (build_return)
            return_count <= return_count + 6'd1;
          if (return_count == 6'd32) begin
            build_state <= BUILD_EMIT;
            emit_index  <= '0;
          end
        end

        BUILD_EMIT: begin
          table_write_valid   <= 1'b1;
          table_write_select  <= entry_select;
          table_write_address <= entry_address;
          table_write_data    <= entry;
          emit_index          <= emit_index + 6'd1;
          if (emit_index == emit_last) begin
            issue_step   <= '0;
            return_count <= '0;
            if (build_pass >= 4'd6)
              source_base <= source_base + 6'd6;
            if (build_pass == 4'd9)
              build_state <= BUILD_WINDOW_READ;
            else begin
              build_pass  <= build_pass + 4'd1;
              build_state <= BUILD_FILL;
            end
          end
        end

        BUILD_WINDOW_READ:
          if (build_read)
            build_state <= BUILD_WINDOW_WAIT;

        BUILD_WINDOW_WAIT:
          if (build_return) begin
            table_write_valid   <= 1'b1;
            table_write_select  <= TABLE_WINDOW_SPAN;
            table_write_address <= {window_empty, 2'd0, issue_step[4:0]};
            table_write_data    <= window_span;
            window_max          <= max_read;
            if (issue_step[2:0] == 3'd0)
              pattern_bits <= match_read[31:27];
            first_min_zero <= min_read == 32'd0;
            build_state    <= BUILD_WINDOW_MAX;
          end

        BUILD_WINDOW_MAX: begin
          table_write_valid   <= 1'b1;
          table_write_select  <= TABLE_WINDOW_MAX;
          table_write_address <= {3'd0, issue_step[4:0]};
          table_write_data    <= window_max;
          if (issue_step[2:0] == 3'd1)
            build_state <= BUILD_WINDOW_CONTROL;
          else begin
            build_state <= BUILD_WINDOW_READ;
            issue_step  <= issue_step + 6'd1;
          end
          if (issue_step[2:0] != 3'd1 && issue_step[4:0] == 5'd31) begin
            issue_step  <= '0;
            if (build_engine == 4'd15)
              build_state <= BUILD_FLUSH;
            else
              build_state <= BUILD_FILL;
            build_pass   <= 4'd0;
            source_base  <= '0;
            build_engine <= build_engine + 4'd1;
            return_count <= '0;
            flush_count  <= 4'(FLUSH_CYCLES - 1);
          end
        end

        BUILD_WINDOW_CONTROL: begin
          table_write_valid   <= 1'b1;
          table_write_select  <= TABLE_CONTROL;
          table_write_address <= {6'd0, issue_step[4:3]};
          table_write_data    <= {26'd0, first_min_zero, pattern_bits[4:3], pattern_bits[2:0]};
          issue_step          <= issue_step + 6'd1;
          build_state         <= BUILD_WINDOW_READ;
        end

        default: begin
          flush_count <= flush_count - 4'd1;
          if (flush_count == 4'd0) begin
            build_state   <= BUILD_IDLE;
            build_running <= 1'b0;
          end
        end
      endcase
    end

endmodule
