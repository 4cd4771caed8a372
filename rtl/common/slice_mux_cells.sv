`ifdef SYNTHESIS
// The Yosys ECP5 black-box library leaves out the slice muxes, which read_slang needs to see declared.
(* blackbox *)
module PFUMX (input ALUT, BLUT, C0, output Z);
endmodule

(* blackbox *)
module L6MUX21 (input D0, D1, SD, output Z);
endmodule
`endif
