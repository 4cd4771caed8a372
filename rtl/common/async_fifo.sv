// Gray-pointer FIFO with a first-word-fall-through read port. The synchronized
// pointers are converted to binary in a register stage of their own, which
// makes full and empty one cycle more cautious.
// With OUTPUT_STAGE set, the word read from the memory passes through one more
// register in the fabric before rd_data, so the reader's logic starts at a
// flip-flop instead of the block RAM's slow output; a word becomes visible one
// read cycle later, and back-to-back reads still take one word per cycle.
// Pointers are cleared by each side's device reset or synchronous clear only.
// A side in domain reset neither writes nor reads; the other side carries on.
module async_fifo #(
  parameter int WIDTH        = 128,
  parameter int ADDR_BITS    = 9,
  parameter bit OUTPUT_STAGE = 1'b0
) (
  input  logic             wr_clk,
  input  logic             wr_device_reset,
  input  logic             wr_reset,
  input  logic             wr_clear,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [ADDR_BITS:0] wr_level,

  input  logic             rd_clk,
  input  logic             rd_device_reset,
  input  logic             rd_reset,
  input  logic             rd_clear,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << ADDR_BITS;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] g);
    logic [ADDR_BITS:0] b;
    b[ADDR_BITS] = g[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--)
      b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR_BITS:0] wr_bin, wr_gray;
  logic [ADDR_BITS:0] rd_bin, rd_gray;

  // write side
  (* keep *) logic [ADDR_BITS:0] rd_gray_meta, rd_gray_sync;
  logic [ADDR_BITS:0] rd_bin_at_wr;
  logic               wr_accept;

  assign wr_level     = wr_bin - rd_bin_at_wr;
  assign wr_full      = wr_reset || (wr_level[ADDR_BITS] == 1'b1);
  assign wr_accept    = wr_en && !wr_full && !wr_clear;

  always_ff @(posedge wr_clk)
    if (wr_accept)
      storage[wr_bin[ADDR_BITS-1:0]] <= wr_data;

  always_ff @(posedge wr_clk or posedge wr_device_reset)
    if (wr_device_reset) begin
      wr_bin       <= '0;
      wr_gray      <= '0;
      rd_gray_meta <= '0;
      rd_gray_sync <= '0;
      rd_bin_at_wr <= '0;
    end else begin
      rd_gray_meta <= rd_gray;
      rd_gray_sync <= rd_gray_meta;
      rd_bin_at_wr <= from_gray(rd_gray_sync);
      if (wr_clear) begin
        wr_bin  <= '0;
        wr_gray <= '0;
      end else if (wr_accept) begin
        wr_bin  <= wr_bin + 1'b1;
        wr_gray <= to_gray(wr_bin + 1'b1);
      end
    end

  // read side: one memory read ahead, held in the memory's read register and,
  // with OUTPUT_STAGE, moved on into a fabric register
  (* keep *) logic [ADDR_BITS:0] wr_gray_meta, wr_gray_sync;
  logic [ADDR_BITS:0] fetch_bin;
  logic [ADDR_BITS:0] wr_bin_at_rd;
  logic               out_valid;
  logic               stored;
  logic               fetch;
  logic               take;
  logic [WIDTH-1:0]   mem_data;
  logic               move;

  assign stored   = (fetch_bin != wr_bin_at_rd);
  assign rd_empty = rd_reset || !out_valid;
  assign take     = rd_en && !rd_reset && out_valid;

  always_ff @(posedge rd_clk)
    if (fetch)
      mem_data <= storage[fetch_bin[ADDR_BITS-1:0]];

  if (OUTPUT_STAGE) begin : output_stage
    logic mem_valid;

    // the memory register refills whenever its word moves on
    assign move  = mem_valid && (!out_valid || take);
    assign fetch = stored && (!mem_valid || move) && !rd_clear;

    always_ff @(posedge rd_clk)
      if (move)
        rd_data <= mem_data;

    always_ff @(posedge rd_clk or posedge rd_device_reset)
      if (rd_device_reset)
        mem_valid <= 1'b0;
      else if (rd_clear)
        mem_valid <= 1'b0;
      else if (fetch)
        mem_valid <= 1'b1;
      else if (move)
        mem_valid <= 1'b0;
  end else begin : memory_output
    assign move      = fetch;
    assign fetch     = stored && (!out_valid || (rd_en && !rd_reset)) && !rd_clear;
    assign rd_data   = mem_data;
  end

  always_ff @(posedge rd_clk or posedge rd_device_reset)
    if (rd_device_reset) begin
      rd_bin       <= '0;
      rd_gray      <= '0;
      fetch_bin    <= '0;
      out_valid    <= 1'b0;
      wr_gray_meta <= '0;
      wr_gray_sync <= '0;
      wr_bin_at_rd <= '0;
    end else begin
      wr_gray_meta <= wr_gray;
      wr_gray_sync <= wr_gray_meta;
      wr_bin_at_rd <= from_gray(wr_gray_sync);
      if (rd_clear) begin
        rd_bin    <= '0;
        rd_gray   <= '0;
        fetch_bin <= '0;
        out_valid <= 1'b0;
      end else begin
        if (take) begin
          rd_bin  <= rd_bin + 1'b1;
          rd_gray <= to_gray(rd_bin + 1'b1);
        end
        if (fetch)
          fetch_bin <= fetch_bin + 1'b1;
        if (move)
          out_valid <= 1'b1;
        else if (rd_en && !rd_reset)
          out_valid <= 1'b0;
      end
    end

endmodule
