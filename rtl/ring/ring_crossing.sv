module ring_crossing (
  input  logic        clk_match,
  input  logic        match_device_reset,
  input  logic        match_domain_reset,

  input  logic        ring_enable,
  input  logic        ring_streaming,
  input  logic [20:0] ring_pretrigger,
  input  logic [31:0] ring_host_read,
  input  logic        ring_rearm,
  input  logic        trigger_valid,
  input  logic [31:0] trigger_seq,

  input  logic        read_request_valid,
  input  logic [20:0] read_request_slot,
  input  logic [11:0] read_request_count,
  output logic        read_request_ready,
  input  logic        readout_flush_request,
  output logic        readout_flush_done,

  output logic [31:0] ring_next_seq,
  output logic [31:0] ring_trigger_seq,
  output logic [31:0] ring_stop_seq,
  output logic [31:0] ring_overwrites,
  output logic        ring_triggered,
  output logic        ring_stopped,
  output logic        sdram_ready,

  input  logic        clk_sdram,
  input  logic        sdram_device_reset,
  input  logic        sdram_domain_reset,

  output logic        enable,
  output logic        streaming,
  output logic [20:0] pretrigger,
  output logic [31:0] host_read,
  output logic        rearm,
  output logic        trigger,
  output logic [31:0] trigger_seq_out,
  output logic        request,
  output logic [20:0] request_slot,
  output logic [11:0] request_count,
  output logic        flush,
  input  logic        flush_done,

  input  logic [31:0] next_seq,
  input  logic [31:0] trigger_seq_in,
  input  logic [31:0] stop_seq,
  input  logic [31:0] overwrites,
  input  logic        triggered,
  input  logic        stopped,
  input  logic        ready
);

  typedef enum logic [2:0] {
    CONFIG_CONTROL, CONFIG_PRETRIGGER, CONFIG_HOST_READ, CONFIG_REARM, CONFIG_TRIGGER
  } config_tag_t;

  typedef enum logic [2:0] {
    STATUS_NEXT, STATUS_TRIGGER, STATUS_STOP, STATUS_OVERWRITES, STATUS_FLAGS
  } status_tag_t;

  // configuration and commands, match side
  // Triggers are kept in the order they came relative to a re-arm, so a
  // trigger that follows a re-arm is never taken as the trigger of the
  // previous arming.
  logic [1:0]  sent_control;
  logic [20:0] sent_pretrigger;
  logic [31:0] sent_host_read;
  logic        before_valid;
  logic [31:0] before_seq;
  logic        rearm_pending;
  logic        after_valid;
  logic [31:0] after_seq;
  logic [1:0]  rearm_epoch;

  logic        config_valid;
  logic        config_ready;
  config_tag_t config_tag;
  logic [31:0] config_data;

  always_comb begin
    config_valid = 1'b1;
    config_tag   = CONFIG_CONTROL;
    config_data  = {30'd0, ring_streaming, ring_enable};
    if ({ring_streaming, ring_enable} != sent_control) begin
      config_tag  = CONFIG_CONTROL;
    end else if (ring_pretrigger != sent_pretrigger) begin
      config_tag  = CONFIG_PRETRIGGER;
      config_data = {11'd0, ring_pretrigger};
    end else if (before_valid) begin
      config_tag  = CONFIG_TRIGGER;
      config_data = before_seq;
    end else if (rearm_pending) begin
      config_tag  = CONFIG_REARM;
      config_data = {30'd0, rearm_epoch};
    end else if (ring_host_read != sent_host_read) begin
      config_tag  = CONFIG_HOST_READ;
      config_data = ring_host_read;
    end else
      config_valid = 1'b0;
  end

  logic        next_before_valid;
  logic [31:0] next_before_seq;
  logic        next_rearm_pending;
  logic        next_after_valid;
  logic [31:0] next_after_seq;

  always_comb begin
    next_before_valid  = before_valid;
    next_before_seq    = before_seq;
    next_rearm_pending = rearm_pending;
    next_after_valid   = after_valid;
    next_after_seq     = after_seq;

    if (config_valid && config_ready && config_tag == CONFIG_TRIGGER)
      next_before_valid = 1'b0;
    else if (config_valid && config_ready && config_tag == CONFIG_REARM) begin
      next_before_valid  = after_valid;
      next_before_seq    = after_seq;
      next_after_valid   = 1'b0;
      next_rearm_pending = 1'b0;
    end

    // a trigger and a re-arm in one cycle count as trigger first
    if (trigger_valid) begin
      if (next_rearm_pending) begin
        if (!next_after_valid) begin
          next_after_valid = 1'b1;
          next_after_seq   = trigger_seq;
        end
      end else if (!next_before_valid) begin
        next_before_valid = 1'b1;
        next_before_seq   = trigger_seq;
      end
    end

    if (ring_rearm) begin
      if (next_rearm_pending)
        next_after_valid = 1'b0;
      next_rearm_pending = 1'b1;
    end
  end

  always_ff @(posedge clk_match or posedge match_device_reset)
    if (match_device_reset) begin
      sent_control    <= '0;
      sent_pretrigger <= '0;
      sent_host_read  <= '0;
      before_valid    <= 1'b0;
      before_seq      <= '0;
      rearm_pending   <= 1'b0;
      after_valid     <= 1'b0;
      after_seq       <= '0;
      rearm_epoch     <= '0;
    end else begin
      if (config_valid && config_ready)
        case (config_tag)
          CONFIG_CONTROL:    sent_control    <= config_data[1:0];
          CONFIG_PRETRIGGER: sent_pretrigger <= config_data[20:0];
          CONFIG_HOST_READ:  sent_host_read  <= config_data;
          default: ;
        endcase

      before_valid  <= next_before_valid;
      before_seq    <= next_before_seq;
      rearm_pending <= next_rearm_pending;
      after_valid   <= next_after_valid;
      after_seq     <= next_after_seq;
      if (ring_rearm)
        rearm_epoch <= rearm_epoch + 1'b1;
    end

  logic        config_arrived;
  logic [34:0] config_word;

  word_handshake #(.WIDTH(35)) config_handshake (
    .src_clk   (clk_match),
    .src_reset (match_domain_reset),
    .src_valid (config_valid),
    .src_data  ({config_tag, config_data}),
    .src_ready (config_ready),
    .dst_clk   (clk_sdram),
    .dst_reset (sdram_domain_reset),
    .dst_valid (config_arrived),
    .dst_data  (config_word)
  );

  // configuration, sdram side
  logic [1:0] arm_epoch;

  always_ff @(posedge clk_sdram or posedge sdram_device_reset)
    if (sdram_device_reset) begin
      enable          <= 1'b0;
      streaming       <= 1'b0;
      pretrigger      <= '0;
      host_read       <= '0;
      rearm           <= 1'b0;
      trigger         <= 1'b0;
      trigger_seq_out <= '0;
      arm_epoch       <= '0;
    end else begin
      rearm   <= 1'b0;
      trigger <= 1'b0;
      if (config_arrived)
        case (config_tag_t'(config_word[34:32]))
          CONFIG_CONTROL:    {streaming, enable} <= config_word[1:0];
          CONFIG_PRETRIGGER: pretrigger <= config_word[20:0];
          CONFIG_HOST_READ:  host_read  <= config_word[31:0];
          CONFIG_REARM: begin
            rearm     <= 1'b1;
            arm_epoch <= config_word[1:0];
          end
          CONFIG_TRIGGER: begin
            trigger         <= 1'b1;
            trigger_seq_out <= config_word[31:0];
          end
          default: ;
        endcase
    end

  // readout request and cancel
  logic [32:0] request_word;

  word_handshake #(.WIDTH(33)) request_handshake (
    .src_clk   (clk_match),
    .src_reset (match_domain_reset),
    .src_valid (read_request_valid),
    .src_data  ({read_request_slot, read_request_count}),
    .src_ready (read_request_ready),
    .dst_clk   (clk_sdram),
    .dst_reset (sdram_domain_reset),
    .dst_valid (request),
    .dst_data  (request_word)
  );

  assign {request_slot, request_count} = request_word;

  // readout cancel and its acknowledge
  logic flush_pending;
  logic flush_ready;

  always_ff @(posedge clk_match or posedge match_device_reset)
    if (match_device_reset)
      flush_pending <= 1'b0;
    else if (readout_flush_request)
      flush_pending <= 1'b1;
    else if (flush_ready)
      flush_pending <= 1'b0;

  /* verilator lint_off PINCONNECTEMPTY */
  word_handshake #(.WIDTH(1)) flush_handshake (
    .src_clk   (clk_match),
    .src_reset (match_domain_reset),
    .src_valid (flush_pending),
    .src_data  (1'b1),
    .src_ready (flush_ready),
    .dst_clk   (clk_sdram),
    .dst_reset (sdram_domain_reset),
    .dst_valid (flush),
    .dst_data  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic done_pending;
  logic done_ready;

  always_ff @(posedge clk_sdram or posedge sdram_device_reset)
    if (sdram_device_reset)
      done_pending <= 1'b0;
    else if (flush_done)
      done_pending <= 1'b1;
    else if (done_ready)
      done_pending <= 1'b0;

  /* verilator lint_off PINCONNECTEMPTY */
  word_handshake #(.WIDTH(1)) done_handshake (
    .src_clk   (clk_sdram),
    .src_reset (sdram_domain_reset),
    .src_valid (done_pending),
    .src_data  (1'b1),
    .src_ready (done_ready),
    .dst_clk   (clk_match),
    .dst_reset (match_domain_reset),
    .dst_valid (readout_flush_done),
    .dst_data  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // status, sdram side, every word in turn
  status_tag_t status_tag;
  logic [31:0] status_data;
  logic        status_ready;

  always_comb
    case (status_tag)
      STATUS_NEXT:       status_data = next_seq;
      STATUS_TRIGGER:    status_data = trigger_seq_in;
      STATUS_STOP:       status_data = stop_seq;
      STATUS_OVERWRITES: status_data = overwrites;
      default:           status_data = {27'd0, arm_epoch, ready, stopped, triggered};
    endcase

  always_ff @(posedge clk_sdram or posedge sdram_device_reset)
    if (sdram_device_reset)
      status_tag <= STATUS_NEXT;
    else if (status_ready)
      status_tag <= status_tag_t'((status_tag == STATUS_FLAGS) ? STATUS_NEXT : status_tag + 1'b1);

  logic        status_arrived;
  logic [34:0] status_word;

  word_handshake #(.WIDTH(35)) status_handshake (
    .src_clk   (clk_sdram),
    .src_reset (sdram_domain_reset),
    .src_valid (1'b1),
    .src_data  ({status_tag, status_data}),
    .src_ready (status_ready),
    .dst_clk   (clk_match),
    .dst_reset (match_domain_reset),
    .dst_valid (status_arrived),
    .dst_data  (status_word)
  );

  // status, match side
  logic [4:0] flags;

  always_ff @(posedge clk_match or posedge match_device_reset)
    if (match_device_reset) begin
      ring_next_seq    <= '0;
      ring_trigger_seq <= '0;
      ring_stop_seq    <= '0;
      ring_overwrites  <= '0;
      flags            <= '0;
    end else if (status_arrived)
      case (status_tag_t'(status_word[34:32]))
        STATUS_NEXT:       ring_next_seq    <= status_word[31:0];
        STATUS_TRIGGER:    ring_trigger_seq <= status_word[31:0];
        STATUS_STOP:       ring_stop_seq    <= status_word[31:0];
        STATUS_OVERWRITES: ring_overwrites  <= status_word[31:0];
        default:           flags            <= status_word[4:0];
      endcase

  // a re-arm clears the shown ring state at once instead of after the round trip
  assign ring_triggered = flags[0] && flags[4:3] == rearm_epoch;
  assign ring_stopped   = flags[1] && flags[4:3] == rearm_epoch;
  assign sdram_ready    = flags[2];

endmodule
