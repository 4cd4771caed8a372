`ifdef SYNTHESIS
// Yosys's ECP5 black-box library leaves out the LUT, which read_slang needs to see declared where
// the design places LUTs by hand.
(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);
endmodule
`endif
