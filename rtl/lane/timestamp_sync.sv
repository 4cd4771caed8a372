module timestamp_sync
  import saltation_pkg::*;
(
  input  logic               probe_clk,
  input  logic               probe_device_reset,
  input  logic [TS_BITS-2:0] probe_cycle,

  input  logic               match_clk,
  input  logic               match_device_reset,
  output logic [TS_BITS-1:0] match_timestamp
);

  localparam int COUNT_BITS = TS_BITS - 1;
  localparam int UPPER_BITS = 24;
  localparam int LOWER_BITS = COUNT_BITS - UPPER_BITS;

  logic [COUNT_BITS-1:0] count_gray;

  always_ff @(posedge probe_clk or posedge probe_device_reset)
    if (probe_device_reset)
      count_gray <= '0;
    else
      count_gray <= probe_cycle ^ (probe_cycle >> 1);

  // synchronizer
  (* keep *) logic [COUNT_BITS-1:0] gray_meta, gray_sync;

  always_ff @(posedge match_clk or posedge match_device_reset)
    if (match_device_reset) begin
      gray_meta <= '0;
      gray_sync <= '0;
    end else begin
      gray_meta <= count_gray;
      gray_sync <= gray_meta;
    end

  // gray to binary in two stages, upper half first
  logic [UPPER_BITS-1:0] upper_gray, upper_chain, upper_binary;
  logic [LOWER_BITS-1:0] lower_gray;
  logic [COUNT_BITS-1:0] count_binary;

  assign upper_gray = gray_sync[COUNT_BITS-1:LOWER_BITS];

  // a running XOR from the top bit, so the stages share their terms
  assign upper_chain[UPPER_BITS-1] = upper_gray[UPPER_BITS-1];

  for (genvar i = 0; i < UPPER_BITS - 1; i++) begin : upper_gen
    assign upper_chain[i] = upper_chain[i+1] ^ upper_gray[i];
  end

  always_ff @(posedge match_clk or posedge match_device_reset)
    if (match_device_reset) begin
      upper_binary <= '0;
      lower_gray   <= '0;
    end else begin
      upper_binary <= upper_chain;
      lower_gray   <= gray_sync[LOWER_BITS-1:0];
    end

  assign count_binary[COUNT_BITS-1:LOWER_BITS] = upper_binary;

  for (genvar i = 0; i < LOWER_BITS; i++) begin : lower_gen
    assign count_binary[i] = count_binary[i+1] ^ lower_gray[i];
  end

  always_ff @(posedge match_clk or posedge match_device_reset)
    if (match_device_reset)
      match_timestamp <= '0;
    else
      match_timestamp <= {count_binary, 1'b0};

endmodule
