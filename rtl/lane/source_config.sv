module source_config #(
  parameter int CONFIG_BITS = 128
) (
  input  logic                   match_clk,
  input  logic                   match_device_reset,
  input  logic                   match_domain_reset,
  input  logic                   match_written,
  input  logic [CONFIG_BITS-1:0] match_config,
  output logic                   match_busy,
  output logic [31:0]            match_snapshot,
  output logic                   match_counter_arrived,
  output logic [1:0]             match_counter_tag,

  input  logic                   probe_clk,
  input  logic                   probe_device_reset,
  input  logic                   probe_domain_reset,
  output logic [CONFIG_BITS-1:0] probe_config,
  output logic                   probe_config_changed,
  input  logic [31:0]            probe_packets,
  input  logic [31:0]            probe_overflows,
  input  logic [31:0]            probe_errors
);

  // configuration, match to probe
  // Only the request crosses. The probe side copies match_config straight from the register
  // file, which holds every further write to this source while match_busy is set.
  logic pending;
  logic request_ready;
  logic settling;
  logic arrived;

  always_ff @(posedge match_clk or posedge match_device_reset)
    if (match_device_reset) begin
      pending  <= 1'b0;
      settling <= 1'b0;
    end else begin
      pending  <= match_written || (pending && !request_ready);
      settling <= !request_ready;
    end

  // one cycle beyond the acknowledge covers the probe-side copy, which lands a cycle after it
  assign match_busy = match_written || pending || !request_ready || settling;

  /* verilator lint_off PINCONNECTEMPTY */
  word_handshake #(.WIDTH(1)) config_crossing (
    .src_clk   (match_clk),
    .src_reset (match_domain_reset),
    .src_valid (pending),
    .src_data  (1'b0),
    .src_ready (request_ready),
    .dst_clk   (probe_clk),
    .dst_reset (probe_domain_reset),
    .dst_valid (arrived),
    .dst_data  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge probe_clk or posedge probe_device_reset)
    if (probe_device_reset) begin
      probe_config         <= '0;
      probe_config_changed <= 1'b0;
    end else begin
      probe_config_changed <= arrived;
      if (arrived)
        probe_config <= match_config;
    end

  // counter snapshots, probe to match, one counter per transfer
  // Only the counter number crosses. A reader samples the snapshot register in the cycle in
  // which the transfer arrives. The register stands still from the request until two cycles
  // after the acknowledge returns.
  logic [1:0]  counter_tag;
  logic [31:0] counter_value;
  logic [31:0] snapshot;
  logic [1:0]  gap;
  logic        counter_ready;
  logic        counter_send;

  always_comb
    unique case (counter_tag)
      2'd0:    counter_value = probe_packets;
      2'd1:    counter_value = probe_overflows;
      default: counter_value = probe_errors;
    endcase

  assign counter_send = gap == 2'd0;

  always_ff @(posedge probe_clk or posedge probe_device_reset)
    if (probe_device_reset) begin
      counter_tag <= 2'd0;
      gap         <= 2'd0;
    end else if (counter_ready) begin
      if (counter_send) begin
        counter_tag <= (counter_tag == 2'd2) ? 2'd0 : counter_tag + 2'd1;
        gap         <= 2'd2;
      end else
        gap <= gap - 2'd1;
    end

  always_ff @(posedge probe_clk)
    if (counter_ready && counter_send)
      snapshot <= counter_value;

  word_handshake #(.WIDTH(2)) counter_crossing (
    .src_clk   (probe_clk),
    .src_reset (probe_domain_reset),
    .src_valid (counter_send),
    .src_data  (counter_tag),
    .src_ready (counter_ready),
    .dst_clk   (match_clk),
    .dst_reset (match_domain_reset),
    .dst_valid (match_counter_arrived),
    .dst_data  (match_counter_tag)
  );

  assign match_snapshot = snapshot;

`ifndef SYNTHESIS
  // the copied word must be the one that stood when the request left
  logic [CONFIG_BITS-1:0] requested;

  always @(posedge match_clk)
    if (pending && request_ready)
      requested <= match_config;

  always @(posedge probe_clk)
    if (arrived && !probe_device_reset)
      assert (match_config == requested)
        else $error("source configuration changed between request and capture");

  // no newer snapshot may be loaded before the transfer that carries it arrives
  int unsigned counters_sent;
  int unsigned counters_arrived;

  initial begin
    counters_sent    = 0;
    counters_arrived = 0;
  end

  always @(posedge probe_clk)
    if (counter_ready && counter_send)
      counters_sent <= counters_sent + 1;

  always @(posedge match_clk)
    if (match_counter_arrived) begin
      counters_arrived <= counters_arrived + 1;
      assert (counters_sent == counters_arrived + 1)
        else $error("counter snapshot reloaded before its transfer arrived");
    end
`endif

endmodule
