module serial_lane
  import saltation_pkg::*;
#(
  parameter int LANE = 0,
  parameter int TICK_BITS = 7,
  parameter bit LIN = 1'b1
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         enable,
  input  logic                         config_changed,
  input  logic [TS_BITS-1:0]           timestamp,
  input  logic [TS_BITS-1:TICK_BITS]   timestamp_block_before,
  input  logic [3:0]                   role_even,
  input  logic [3:0]                   role_odd,
  input  logic [2:0]                   mode,
  input  logic [31:0]                  timing0,
  input  logic [31:0]                  timing1,
  input  logic [31:0]                  options,
  output logic                         lookup_request,
  output logic [5:0]                   lookup_id,
  input  logic                         lookup_valid,
  input  logic [3:0]                   lookup_lane,
  input  logic [4:0]                   lookup_entry,
  output logic                         write,
  output logic                         write_lost,
  output record_t                      write_record
);

  typedef struct packed {
    logic                 valid;
    logic                 gap;
    logic [3:0]           ptype;
    logic                 error;
    logic [31:0]          field;
    logic [31:0]          aux;
    logic [TS_BITS-1:0]   timestamp;
  } packet_t;

  // decoder resets, registered to keep the fanout off the sample path
  logic    spi_reset, uart_reset, i2c_reset, can_reset, lin_reset;
  logic    lane_reset;
  logic    [2:0] active_mode;
  logic    lin_mode;
  packet_t spi_packet, uart_packet, i2c_packet, can_packet, lin_packet;
  logic    spi_lost, i2c_lost;

  logic    [2:0] lane_mode;

  assign lane_reset = reset || config_changed || !enable;

  // a lane built without LIN takes mode 5 as mode 0
  assign lane_mode = !LIN && mode == MODE_LIN ? 3'd0 : mode;

  always_ff @(posedge clk) begin
    spi_reset   <= lane_reset || lane_mode != MODE_SPI;
    uart_reset  <= lane_reset || (lane_mode != MODE_UART && lane_mode != MODE_LIN);
    i2c_reset   <= lane_reset || lane_mode != MODE_I2C;
    can_reset   <= lane_reset || lane_mode != MODE_CANFD;
    lin_reset   <= lane_reset || lane_mode != MODE_LIN;
    active_mode <= lane_mode;
    lin_mode    <= lane_mode == MODE_LIN;
  end

  // shared counter
  // Only the decoder of the active mode steers it, and every decoder loads or clears it before
  // it reads a count, so a value left from another mode is never seen.
  // The UART decoder reads the count as its next cycle's, so its loads are taken one higher.
  logic [18:0] shared_count, shared_next;
  logic        shared_clear, shared_step;
  logic [1:0]  shared_load;
  logic        spi_clear, uart_clear, i2c_clear, can_clear;
  logic        spi_step, uart_step, i2c_step, can_step;
  logic [1:0]  spi_load, uart_load, i2c_load, can_load;

  assign shared_next = shared_count + 19'd1;

  always_comb begin
    shared_clear = 1'b0;
    shared_load  = 2'd0;
    shared_step  = 1'b0;
    unique case (active_mode)
      MODE_SPI:   {shared_clear, shared_load, shared_step} = {spi_clear, spi_load, spi_step};
      MODE_UART,
      MODE_LIN:   {shared_clear, shared_load, shared_step} = {uart_clear, uart_load + 2'd1, uart_step};
      MODE_I2C:   {shared_clear, shared_load, shared_step} = {i2c_clear, i2c_load, i2c_step};
      MODE_CANFD: {shared_clear, shared_load, shared_step} = {can_clear, can_load, can_step};
      default: ;
    endcase
  end

  always_ff @(posedge clk)
    if (shared_clear)
      shared_count <= 19'(shared_load);
    else if (shared_step)
      shared_count <= shared_next;

  spi_decoder spi (
    .clk              (clk),
    .reset            (spi_reset),
    .timestamp        (timestamp),
    .role_even        (role_even),
    .role_odd         (role_odd),
    .timing0          (timing0),
    .timing1          (timing1),
    .options          (options),
    .shared_count     (shared_count[15:0]),
    .shared_clear     (spi_clear),
    .shared_load      (spi_load),
    .shared_step      (spi_step),
    .packet_valid     (spi_packet.valid),
    .packet_gap       (spi_packet.gap),
    .packet_lost      (spi_lost),
    .packet_type      (spi_packet.ptype),
    .packet_error     (spi_packet.error),
    .packet_field     (spi_packet.field),
    .packet_aux       (spi_packet.aux),
    .packet_timestamp (spi_packet.timestamp)
  );

  assign uart_packet.gap = 1'b0;

  // LIN character events and the layer's controls of the sampler
  logic        lin_sample, lin_sample_odd, lin_char, lin_break, lin_stop_high, lin_start, lin_edge, lin_edge_odd;
  logic [7:0]  lin_byte;
  logic [3:0]  lin_index;
  logic [6:1]  lin_cycle;
  logic        lin_hold, lin_force, lin_measured;
  logic [19:0] lin_period;

  uart_decoder uart (
    .clk              (clk),
    .reset            (uart_reset),
    .timestamp        (timestamp),
    .role_even        (role_even),
    .role_odd         (role_odd),
    .timing0          (timing0),
    .timing1          (timing1),
    .options          (options),
    .shared_next      (shared_count),
    .shared_clear     (uart_clear),
    .shared_load      (uart_load),
    .shared_step      (uart_step),
    .packet_valid     (uart_packet.valid),
    .packet_type      (uart_packet.ptype),
    .packet_error     (uart_packet.error),
    .packet_field     (uart_packet.field),
    .packet_aux       (uart_packet.aux),
    .packet_timestamp (uart_packet.timestamp),
    .lin              (lin_mode),
    .lin_hold         (lin_hold),
    .lin_force        (lin_force),
    .lin_measured     (lin_measured),
    .lin_period       (lin_period),
    .lin_sample       (lin_sample),
    .lin_sample_odd   (lin_sample_odd),
    .lin_char         (lin_char),
    .lin_break        (lin_break),
    .lin_stop_high    (lin_stop_high),
    .lin_start        (lin_start),
    .lin_edge         (lin_edge),
    .lin_edge_odd     (lin_edge_odd),
    .lin_byte         (lin_byte),
    .lin_index        (lin_index),
    .lin_cycle        (lin_cycle)
  );

  assign lin_packet.gap = 1'b0;
  assign lin_packet.timestamp[TS_BITS-1:7] = '0;

  if (LIN) begin : lin_gen
    lin_frame lin (
      .clk            (clk),
      .reset          (lin_reset),
      .options        (options[2:0]),
      .sample         (lin_sample),
      .sample_odd     (lin_sample_odd),
      .char_done      (lin_char),
      .break_done     (lin_break),
      .stop_high      (lin_stop_high),
      .start          (lin_start),
      .edge_seen      (lin_edge),
      .edge_odd       (lin_edge_odd),
      .data           (lin_byte),
      .index          (lin_index),
      .cycle          (lin_cycle),
      .hold           (lin_hold),
      .force_start    (lin_force),
      .measured       (lin_measured),
      .period         (lin_period),
      .lookup_request (lookup_request),
      .lookup_id      (lookup_id),
      .lookup_valid   (lookup_valid && lookup_lane == 4'(LANE)),
      .lookup_entry   (lookup_entry),
      .packet_valid   (lin_packet.valid),
      .packet_type    (lin_packet.ptype),
      .packet_error   (lin_packet.error),
      .packet_field   (lin_packet.field),
      .packet_aux     (lin_packet.aux),
      .packet_tick    (lin_packet.timestamp[6:0])
    );
  end else begin : no_lin_gen
    assign lin_packet.valid          = 1'b0;
    assign lin_packet.ptype          = '0;
    assign lin_packet.error          = 1'b0;
    assign lin_packet.field          = '0;
    assign lin_packet.aux            = '0;
    assign lin_packet.timestamp[6:0] = '0;
    assign lin_hold                  = 1'b0;
    assign lin_force                 = 1'b0;
    assign lin_measured              = 1'b0;
    assign lin_period                = '0;
    assign lookup_request            = 1'b0;
    assign lookup_id                 = '0;
  end

  i2c_decoder i2c (
    .clk              (clk),
    .reset            (i2c_reset),
    .timestamp        (timestamp),
    .role_even        (role_even),
    .role_odd         (role_odd),
    .timing0          (timing0),
    .timing1          (timing1),
    .options          (options),
    .shared_count     (shared_count[15:0]),
    .shared_next      (shared_next[15:0]),
    .shared_clear     (i2c_clear),
    .shared_load      (i2c_load),
    .shared_step      (i2c_step),
    .packet_valid     (i2c_packet.valid),
    .packet_gap       (i2c_packet.gap),
    .packet_lost      (i2c_lost),
    .packet_type      (i2c_packet.ptype),
    .packet_error     (i2c_packet.error),
    .packet_field     (i2c_packet.field),
    .packet_aux       (i2c_packet.aux),
    .packet_timestamp (i2c_packet.timestamp)
  );

  assign can_packet.gap = 1'b0;

  can_fd_decoder can (
    .clk              (clk),
    .reset            (can_reset),
    .timestamp        (timestamp),
    .role_even        (role_even),
    .role_odd         (role_odd),
    .timing0          (timing0),
    .timing1          (timing1),
    .options          (options),
    .shared_count     (shared_count[9:0]),
    .shared_clear     (can_clear),
    .shared_load      (can_load),
    .shared_step      (can_step),
    .packet_valid     (can_packet.valid),
    .packet_type      (can_packet.ptype),
    .packet_error     (can_packet.error),
    .packet_field     (can_packet.field),
    .packet_aux       (can_packet.aux),
    .packet_timestamp (can_packet.timestamp)
  );

  // packet to the queue
  // The idle decoders drive zeros, so their packets are merged by OR. Only the valid flag
  // follows the mode at once, because a decoder clears its outputs a cycle or two into its
  // reset, and no decoder can emit that soon after its own reset.
  packet_t packet;

  always_comb begin
    packet = spi_packet | uart_packet | i2c_packet | can_packet | lin_packet;
    unique case (active_mode)
      MODE_SPI:   packet.valid = spi_packet.valid;
      MODE_UART:  packet.valid = uart_packet.valid;
      MODE_I2C:   packet.valid = i2c_packet.valid;
      MODE_CANFD: packet.valid = can_packet.valid;
      MODE_LIN:   packet.valid = lin_packet.valid;
      default:    packet.valid = 1'b0;
    endcase
  end

  // output register
  // The packet is registered once, so that the queue's full, drop and counter logic and its
  // block RAM write start from a flip-flop instead of the end of a decoder's error logic. This
  // costs one cycle of the decoder latency budget. Only the low tick bits are kept, and every
  // packet is written well within 2^TICK_BITS ticks of its date.
  typedef struct packed {
    logic                 valid;
    logic                 gap;
    logic [3:0]           ptype;
    logic                 error;
    logic [31:0]          field;
    logic [31:0]          aux;
    logic [TICK_BITS-1:0] tick;
  } held_t;

  held_t held;

  always_ff @(posedge clk) begin
    held.valid <= packet.valid;
    held.gap   <= packet.gap;
    held.ptype <= packet.ptype;
    held.error <= packet.error;
    held.field <= packet.field;
    held.aux   <= packet.aux;
    held.tick  <= packet.timestamp[TICK_BITS-1:0];
    write_lost <= spi_lost || i2c_lost;
  end

  // full tick, from the low bits and the lane timestamp
  logic wrapped;

  assign wrapped = held.tick > timestamp[TICK_BITS-1:0];
  assign write   = held.valid;

  always_comb begin
    write_record               = '0;
    write_record.timestamp     = {wrapped ? timestamp_block_before : timestamp[TS_BITS-1:TICK_BITS], held.tick};
    write_record.source        = 5'(LANE);
    write_record.ptype         = held.ptype;
    write_record.decode_error  = held.error;
    write_record.lane_overflow = held.gap;
    write_record.field         = held.field;
    write_record.aux           = held.aux;
  end

`ifndef SYNTHESIS
  // every decoder emits its packet within 12 probe cycles of the cycle of its completing sample
  logic [TICK_BITS-1:0] packet_age;

  assign packet_age = timestamp[TICK_BITS-1:0] - {packet.timestamp[TICK_BITS-1:1], 1'b0};

  always @(posedge clk)
    if (packet.valid && !lane_reset)
      assert (packet_age <= TICK_BITS'(2 * 12))
        else $error("lane %0d: packet of tick %0d left its decoder %0d ticks after its cycle", LANE,
                    packet.timestamp[TICK_BITS-1:0], packet_age);
`endif

endmodule

module lin_frame
  import saltation_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [2:0]  options,

  // character events of the UART decoder
  input  logic        sample,
  input  logic        sample_odd,
  input  logic        char_done,
  input  logic        break_done,
  input  logic        stop_high,
  input  logic        start,
  input  logic        edge_seen,
  input  logic        edge_odd,
  input  logic [7:0]  data,
  input  logic [3:0]  index,
  input  logic [6:1]  cycle,
  output logic        hold,
  output logic        force_start,
  output logic        measured,
  output logic [19:0] period,

  // length table
  output logic        lookup_request,
  output logic [5:0]  lookup_id,
  input  logic        lookup_valid,
  input  logic [4:0]  lookup_entry,

  output logic        packet_valid,
  output logic [3:0]  packet_type,
  output logic        packet_error,
  output logic [31:0] packet_field,
  output logic [31:0] packet_aux,
  output logic [6:0]  packet_tick
);

  typedef enum logic [2:0] {
    OUTSIDE,
    PULSE,
    BREAK_WAIT,
    SYNC,
    TIMING,
    IDENT,
    RESPONSE
  } state_t;

  logic       autobaud;
  logic [1:0] tolerance;

  assign autobaud  = options[0];
  assign tolerance = options[2:1];

  // events, registered once to keep the sampler off the frame logic
  logic       got_sample, got_odd, got_char, got_break, got_stop_high, got_start, got_edge, got_edge_odd;
  logic [7:0] got_byte;
  logic [3:0] got_index;
  logic [6:1] got_cycle;

  always_ff @(posedge clk) begin
    got_sample    <= sample && !reset;
    got_odd       <= sample_odd;
    got_char      <= char_done;
    got_break     <= break_done;
    got_stop_high <= stop_high;
    got_start     <= start && !reset;
    got_edge      <= edge_seen && !reset;
    got_edge_odd  <= edge_odd;
    got_byte      <= data;
    got_index     <= index;
    got_cycle     <= cycle;
  end

  state_t           state;
  logic [7:0]       periods;
  logic [7:0]       limit_last;
  logic [3:0]       position;
  logic [3:0]       last_position;
  logic [9:0][7:0]  slots;
  logic             tail_written;
  logic [7:0]       sum;
  logic             carry;
  logic             waiting;
  logic [2:0]       edges;
  logic [19:0]      total;
  logic [17:0]      margin;
  logic [20:0]      distance, distance_start;

  // checksum, the carry out of bit 7 is added with the next byte
  logic [8:0] sum_next;
  logic       checksum_good;

  assign sum_next      = 9'(({1'b0, sum, 1'b1} + {1'b0, got_byte, carry}) >> 1);
  assign checksum_good = sum_next == 9'h0FF;

  // protected identifier
  logic parity_good;

  assign parity_good = got_byte[6] == (got_byte[0] ^ got_byte[1] ^ got_byte[2] ^ got_byte[4])
                       && got_byte[7] == !(got_byte[1] ^ got_byte[3] ^ got_byte[4] ^ got_byte[5]);

  // sync intervals against the first one
  // margin counts the wraps of the first interval I1, which total times until the first edge, so it
  // ends at floor(I1 / 2^(n + 2)). distance counts up to I1 + margin over the first interval and then
  // down from there over each later one, so an interval within the bound closes with distance
  // between 0 and twice the margin.
  logic        wrap, in_window, first_interval;
  logic [20:0] distance_next;

  assign wrap           = &total[1:0] && (tolerance < 2'd1 || total[2]) && (tolerance < 2'd2 || total[3])
                          && (tolerance < 2'd3 || total[4]);
  assign first_interval = edges == 3'd1 && !got_edge;
  assign distance_next  = distance + (first_interval ? {19'd0, wrap, !wrap} : '1);
  assign in_window      = !distance[20] && distance[19:0] <= {1'b0, margin, 1'b0};

  // outcome of the events of one cycle, the sample first and then the edge
  logic       reached;
  state_t     state_next;
  logic       emit, emit_at_edge, emit_tail, emit_break, wipe, store, step, header, reload;
  logic       limit_short, limit_header, timing_start, timing_done;
  logic [3:0] emit_type;

  assign reached = got_sample && state != OUTSIDE && periods == limit_last;

  always_comb begin
    state_next   = state;
    emit         = 1'b0;
    emit_type    = LIN_HEADER;
    emit_at_edge = 1'b0;
    emit_tail    = 1'b0;
    emit_break   = 1'b0;
    wipe         = 1'b0;
    store        = 1'b0;
    step         = 1'b0;
    header       = 1'b0;
    reload       = 1'b0;
    limit_short  = 1'b0;
    limit_header = 1'b0;
    timing_start = 1'b0;
    timing_done  = 1'b0;

    if (got_sample && got_break) begin
      reload      = 1'b1;
      limit_short = 1'b1;
      emit        = 1'b1;
      state_next  = BREAK_WAIT;
      if (state == SYNC || state == TIMING || state == IDENT || state == RESPONSE) begin
        emit_type  = state == RESPONSE && position == 4'd1 ? LIN_NO_RESPONSE : LIN_CUT_SHORT;
        emit_tail  = tail_written;
        emit_break = 1'b1;
      end else
        emit_type = LIN_BREAK;
    end else if (got_sample && got_char && (state == OUTSIDE || state == SYNC || (state == IDENT && !waiting)
                                            || state == RESPONSE)) begin
      store = 1'b1;
      unique case (state)
        OUTSIDE: begin
          reload      = 1'b1;
          limit_short = 1'b1;
          state_next  = PULSE;
        end
        SYNC:
          if (got_byte == 8'h55 && got_stop_high) begin
            state_next = IDENT;
            if (reached) begin
              emit       = 1'b1;
              emit_type  = LIN_UNFINISHED;
              state_next = OUTSIDE;
            end
          end
          else begin
            emit       = 1'b1;
            emit_type  = LIN_SYNC_ERR;
            state_next = OUTSIDE;
          end
        IDENT: begin
          emit       = 1'b1;
          state_next = OUTSIDE;
          if (!got_stop_high)
            emit_type = LIN_FRAMING_ERR;
          else if (!parity_good)
            emit_type = LIN_PARITY_ERR;
          else begin
            emit_type  = LIN_HEADER;
            header     = 1'b1;
            state_next = RESPONSE;
          end
        end
        default:
          if (!got_stop_high || position == last_position) begin
            emit       = 1'b1;
            emit_type  = !got_stop_high ? LIN_FRAMING_ERR : checksum_good ? LIN_FRAME : LIN_CHECKSUM_ERR;
            emit_tail  = tail_written || position[3];
            state_next = OUTSIDE;
          end else begin
            step = 1'b1;
            if (reached) begin
              emit       = 1'b1;
              emit_type  = LIN_UNFINISHED;
              emit_tail  = tail_written || position[3];
              state_next = OUTSIDE;
            end
          end
      endcase
    end else if (reached) begin
      emit       = 1'b1;
      state_next = OUTSIDE;
      if (state == PULSE || state == BREAK_WAIT) begin
        emit_type = LIN_WAKE_UP;
        wipe      = 1'b1;
      end else if (state == RESPONSE && position == 4'd1)
        emit_type = LIN_NO_RESPONSE;
      else begin
        emit_type = LIN_UNFINISHED;
        emit_tail = tail_written;
      end
    end

    if (got_start && state_next == PULSE) begin
      emit         = 1'b1;
      emit_type    = LIN_STRAY;
      emit_at_edge = 1'b1;
      state_next   = OUTSIDE;
    end else if (got_start && state_next == BREAK_WAIT) begin
      limit_header = 1'b1;
      state_next   = state_t'(autobaud ? TIMING : SYNC);
    end

    // The counters start from the state alone to keep the sample logic off their enables. A start
    // that the sample of the same cycle has already ended in a wake-up loads them unused.
    timing_start = got_start && state == BREAK_WAIT && autobaud;

    if (got_edge && state == TIMING && state_next == TIMING && edges != 3'd1) begin
      if (!in_window) begin
        emit         = 1'b1;
        emit_type    = LIN_SYNC_ERR;
        emit_at_edge = 1'b1;
        state_next   = OUTSIDE;
      end else if (edges == 3'd4) begin
        timing_done = 1'b1;
        state_next  = IDENT;
      end
    end
  end

  // response limit, ceil(1.4 (34 + 10 (N + 1))) - 1 for N bytes
  logic [3:0] length;
  logic [7:0] response_last;

  assign length = lookup_entry[3:0] > 4'd8 ? 4'd8 : lookup_entry[3:0];

  always_comb
    unique case (length)
      4'd0:    response_last = 8'd61;
      4'd1:    response_last = 8'd75;
      4'd2:    response_last = 8'd89;
      4'd3:    response_last = 8'd103;
      4'd4:    response_last = 8'd117;
      4'd5:    response_last = 8'd131;
      4'd6:    response_last = 8'd145;
      4'd7:    response_last = 8'd159;
      default: response_last = 8'd173;
    endcase

  // frame state
  logic emitted_clear;

  always_ff @(posedge clk)
    if (reset) begin
      state          <= OUTSIDE;
      periods        <= '0;
      limit_last     <= '0;
      position       <= '0;
      last_position  <= '0;
      lookup_request <= 1'b0;
      waiting        <= 1'b0;
      measured       <= 1'b0;
      period         <= '0;
      edges          <= '0;
    end else begin
      state <= state_next;

      // period count
      if (got_sample)
        periods <= reload ? 8'(got_index) + 8'd1 : periods + 8'd1;
      if (limit_short)
        limit_last <= 8'd28;
      else if (limit_header)
        limit_last <= 8'd47;

      // byte position of the sequence
      if (header)
        position <= 4'd1;
      else if (step)
        position <= position + 4'd1;
      else if (state_next != RESPONSE)
        position <= 4'd0;

      // length table entry, asked for once per header
      if (header)
        lookup_request <= 1'b1;
      else if (lookup_request && lookup_valid) begin
        lookup_request <= 1'b0;
        last_position  <= length + 4'd1;
        limit_last     <= response_last;
        if (length == 4'd0)
          state <= OUTSIDE;
      end

      // identifier start after a timed sync byte, taken even while the old character runs
      if (timing_done)
        waiting <= 1'b1;
      else if (got_start || state != IDENT)
        waiting <= 1'b0;

      // sync byte timing, in probe cycles from the first falling edge
      if (timing_start) begin
        total    <= 20'd1;
        margin   <= '0;
        distance <= 21'd1;
        edges    <= 3'd1;
      end else if (state == TIMING) begin
        total <= total + 20'd1;
        if (got_edge)
          edges <= edges + 3'd1;
        if (first_interval && wrap)
          margin <= margin + 18'd1;
        if (got_edge && edges != 3'd1)
          distance <= distance_start;
        else
          distance <= distance_next;
        if (got_edge && edges == 3'd1)
          distance_start <= distance_next;
      end
      if (timing_done) begin
        measured <= 1'b1;
        period   <= total;
      end
    end

  assign hold        = state == TIMING;
  assign force_start = waiting && !got_start;
  assign lookup_id   = slots[0][5:0];

  // checksum over the protected identifier and the response
  always_ff @(posedge clk)
    if (reset || (state != IDENT && state != RESPONSE))
      {carry, sum} <= '0;
    else if (lookup_request && lookup_valid && (!lookup_entry[4] || slots[0][5:1] == 5'b11110))
      {carry, sum} <= '0;
    else if (store && (header || step || state == RESPONSE))
      {carry, sum} <= sum_next;

  // outcome, registered before the record so that the decision logic drives only local flip-flops
  logic       decided, decided_tail, decided_break;
  logic [3:0] decided_type;
  logic [6:0] decided_tick;

  always_ff @(posedge clk) begin
    decided       <= emit && !reset;
    decided_type  <= emit_type;
    decided_tail  <= emit_tail;
    decided_break <= emit_break;
    decided_tick  <= {got_cycle, emit_at_edge ? got_edge_odd : got_odd};
  end

  // records, with a tail or a break record in the cycles after
  logic out_valid, tail_pending, break_pending, clear_pending;
  logic [3:0] out_type;

  assign emitted_clear = out_valid && !tail_pending && clear_pending;

  always_ff @(posedge clk)
    if (reset) begin
      out_valid     <= 1'b0;
      out_type      <= '0;
      packet_tick   <= '0;
      tail_pending  <= 1'b0;
      break_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      if (decided) begin
        out_valid     <= 1'b1;
        out_type      <= decided_type;
        packet_tick   <= decided_tick;
        tail_pending  <= decided_tail;
        break_pending <= decided_break;
        clear_pending <= decided_type != LIN_HEADER;
      end else if (out_valid && tail_pending) begin
        out_valid    <= 1'b1;
        out_type     <= LIN_TAIL;
        tail_pending <= 1'b0;
      end else if (emitted_clear) begin
        clear_pending <= 1'b0;
        if (break_pending) begin
          out_valid     <= 1'b1;
          out_type      <= LIN_BREAK;
          break_pending <= 1'b0;
        end
      end
    end

  // byte slots
  always_ff @(posedge clk)
    if (reset || wipe || emitted_clear || (lookup_request && lookup_valid && length == 4'd0)) begin
      slots        <= '0;
      tail_written <= 1'b0;
    end else if (out_valid && tail_pending) begin
      slots        <= {64'd0, slots[9], slots[8]};
      tail_written <= 1'b0;
    end else if (store) begin
      slots[position] <= got_byte;
      if (position == 4'd8)
        tail_written <= 1'b1;
    end

  assign packet_valid = out_valid;
  assign packet_type  = out_type;
  assign packet_error = out_type[3] || (out_type[2] && out_type[1]);
  assign packet_field = {slots[3], slots[2], slots[1], slots[0]};
  assign packet_aux   = {slots[7], slots[6], slots[5], slots[4]};

endmodule
