module bridge_pins_top (
  input  logic       usb_clk,
  inout  wire  [7:0] usb_data,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n
);

  // stand-ins for the fifos behind the port
  logic [31:0] lfsr = 32'h1;
  logic        reset = 1'b1;

  always_ff @(posedge usb_clk) begin
    lfsr  <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    reset <= 1'b0;
  end

  logic [7:0] data_out, command_byte;
  logic       data_oe, command_write, response_read, readout_read, bulk_done_toggle;

  usb_fifo_port bridge (
    .clk(usb_clk), .reset,
    .data_in(usb_data), .data_out, .data_oe,
    .rxf_n(usb_rxf_n), .txe_n(usb_txe_n), .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n),
    .command_write, .command_byte, .command_level(lfsr[9:0]),
    .response_empty(lfsr[10]), .response_entry(lfsr[20:11]), .response_read,
    .readout_empty(lfsr[21]), .readout_word(lfsr), .readout_read, .bulk_done_toggle
  );

  assign usb_data = data_oe ? data_out : 8'bz;

  // keeps the port's outputs from being trimmed
  logic sink;

  always_ff @(posedge usb_clk)
    sink <= ^{command_write, command_byte, response_read, readout_read, bulk_done_toggle};

  assign usb_siwu_n = sink;

endmodule
