module trigger_unit
  import saltation_pkg::*;
  import engine_pkg::TRIGGER_TAG_BITS;
#(
  // ts_sync trails the pins by less than 23 ticks at the output register edge, so the
  // reported latency is never below the real one
  parameter int SYNC_LAG = 23
) (
  input  logic                             clk,
  input  logic                             device_reset,
  input  logic                             domain_reset,

  input  logic                             tap_valid,
  input  logic [SEQ_BITS-1:0]              tap_seq,
  input  logic [TS_BITS-1:0]               tap_timestamp,

  input  logic [ENGINES-1:0]               engine_trigger_valid,
  input  logic [ENGINES-1:0][TRIGGER_TAG_BITS-1:0] engine_trigger_tag,

  input  logic [TS_BITS-1:0]               ts_sync,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                      control,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                             latency_clear,

  output logic                             trig_out,
  output logic                             trig_active,

  output logic [31:0]                      trig_count,
  output logic [SEQ_BITS-1:0]              trig_last_seq,
  output logic [31:0]                      trig_latency_last,
  output logic [31:0]                      trig_latency_max,

  output logic                             ring_trigger_valid,
  output logic [SEQ_BITS-1:0]              ring_trigger_seq
);

  localparam int PAYLOAD = SEQ_BITS + TS_BITS;

  typedef logic [PAYLOAD-1:0] payload_t;

  // recent packets by tag
  (* ram_style = "distributed" *) payload_t recent [2**TRIGGER_TAG_BITS];

  always_ff @(posedge clk)
    if (tap_valid)
      recent[tap_seq[TRIGGER_TAG_BITS-1:0]] <= {tap_seq, tap_timestamp};

  // OR tree
  // All valid inputs of one cycle belong to one packet and carry the same
  // tag, so a plain AND-OR gathers it.
  logic                        gathered_valid;
  logic [TRIGGER_TAG_BITS-1:0] gathered_tag;
  logic                        tree_valid;
  payload_t                    tree_payload;
  logic [SEQ_BITS-1:0]         tree_seq;
  logic [TS_BITS-1:0]          tree_timestamp;

  always_ff @(posedge clk)
    if (domain_reset) begin
      gathered_valid <= 1'b0;
      tree_valid     <= 1'b0;
    end else begin
      gathered_valid <= |engine_trigger_valid;
      tree_valid     <= gathered_valid;
    end

  always_ff @(posedge clk) begin
    logic [TRIGGER_TAG_BITS-1:0] gathered;
    gathered = '0;
    for (int e = 0; e < ENGINES; e++)
      gathered |= {TRIGGER_TAG_BITS{engine_trigger_valid[e]}} & engine_trigger_tag[e];
    gathered_tag <= gathered;
    tree_payload <= recent[gathered_tag];
  end

  assign {tree_seq, tree_timestamp} = tree_payload;

  // accept
  // Patterns that complete on the same packet make one trigger, so a packet
  // is counted once and restarts the pulse once.
  logic arm;
  logic active_low;
  logic fire;
  logic last_known;

  assign arm        = control[4];
  assign active_low = control[5];
  assign fire       = tree_valid && arm && !(last_known && tree_seq == trig_last_seq);

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      trig_count    <= '0;
      trig_last_seq <= '0;
      last_known    <= 1'b0;
    end else if (fire && !domain_reset) begin
      trig_count    <= trig_count + 1'b1;
      trig_last_seq <= tree_seq;
      last_known    <= 1'b1;
    end

  // pulse
  logic [11:0] remaining;
  logic        active_next;

  assign active_next = fire || remaining != '0;

  always_ff @(posedge clk)
    if (domain_reset || !arm) begin
      remaining   <= '0;
      trig_active <= 1'b0;
      trig_out    <= active_low;
    end else begin
      if (fire)
        remaining <= {control[15:8], 4'hf};
      else if (remaining != '0)
        remaining <= remaining - 1'b1;
      trig_active <= active_next;
      trig_out    <= active_next ^ active_low;
    end

  // ring handoff
  always_ff @(posedge clk)
    if (domain_reset)
      ring_trigger_valid <= 1'b0;
    else
      ring_trigger_valid <= fire;

  always_ff @(posedge clk)
    if (fire)
      ring_trigger_seq <= tree_seq;

  // latency
  logic                latency_due;
  logic                latency_new;
  logic [TS_BITS-1:0]  edge_time;
  logic [TS_BITS-1:0]  packet_time;
  logic [TS_BITS:0]    latency_full;

  always_ff @(posedge clk)
    if (domain_reset)
      latency_due <= 1'b0;
    else
      latency_due <= fire;

  always_ff @(posedge clk)
    if (fire) begin
      edge_time   <= ts_sync + TS_BITS'(SYNC_LAG);
      packet_time <= tree_timestamp;
    end

  assign latency_full = {1'b0, edge_time} - {1'b0, packet_time};

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      trig_latency_last <= '0;
      latency_new       <= 1'b0;
    end else begin
      latency_new <= latency_due && !domain_reset;
      if (latency_due && !domain_reset) begin
        if (latency_full[TS_BITS])
          trig_latency_last <= '0;
        else if (|latency_full[TS_BITS-1:32])
          trig_latency_last <= '1;
        else
          trig_latency_last <= latency_full[31:0];
      end
    end

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset)
      trig_latency_max <= '0;
    else if (latency_clear)
      trig_latency_max <= '0;
    else if (latency_new && trig_latency_last > trig_latency_max)
      trig_latency_max <= trig_latency_last;

endmodule
