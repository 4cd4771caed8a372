// Each unit takes its own registered copy of a domain reset, so that no single flip-flop drives
// the reset of the whole die. The keep attribute stops synthesis from merging the copies.
module reset_copy (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  (* keep *) always_ff @(posedge clk)
    reset_out <= reset_in;

endmodule
