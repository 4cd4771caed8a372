module delay_probe (
  input  logic       usb_clk,
  input  logic [7:0] usb_data,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_siwu_n
);

  logic [9:0] pins, delayed, captured;

  assign pins = {usb_txe_n, usb_rxf_n, usb_data};

  for (genvar i = 0; i < 10; i++) begin : g_in
`ifdef DYNAMIC
    DELAYF #(`DELAY_PARAMETERS) delay (.A(pins[i]), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed[i]), .CFLAG());
`else
    DELAYG #(`DELAY_PARAMETERS) delay (.A(pins[i]), .Z(delayed[i]));
`endif
    if (i < 8) begin : g_data
      IFS1P3DX capture (.D(delayed[i]), .SP(1'b1), .SCLK(usb_clk), .CD(1'b0), .Q(captured[i]));
    end else begin : g_flag
      IFS1P3BX capture (.D(delayed[i]), .SP(1'b1), .SCLK(usb_clk), .PD(1'b0), .Q(captured[i]));
    end
  end

  logic sink;

  always_ff @(posedge usb_clk)
    sink <= ^captured;

  assign usb_siwu_n = sink;

endmodule
