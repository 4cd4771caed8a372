// simple dual-port RAM, one write port and one registered read port
module ram_sdp #(
  parameter int WIDTH     = 36,
  parameter int ADDR_BITS = 9
) (
  input  logic                 wr_clk,
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [WIDTH-1:0]     wr_data,
  input  logic                 rd_clk,
  input  logic                 rd_en,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic [WIDTH-1:0]     rd_data
);

  logic [WIDTH-1:0] storage [1 << ADDR_BITS];

  always_ff @(posedge wr_clk)
    if (wr_en)
      storage[wr_addr] <= wr_data;

  always_ff @(posedge rd_clk)
    if (rd_en)
      rd_data <= storage[rd_addr];

endmodule
