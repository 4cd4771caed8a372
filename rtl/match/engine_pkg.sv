package engine_pkg;

  // table write bus selects
  localparam logic [2:0] TABLE_LOOKUP_LOW  = 3'd0;  // chunks 0 to 2, source
  localparam logic [2:0] TABLE_LOOKUP_HIGH = 3'd1;  // chunks 3 to 5, type
  localparam logic [2:0] TABLE_WINDOW_SPAN = 3'd2;  // address bit 7 set when empty
  localparam logic [2:0] TABLE_WINDOW_MAX  = 3'd3;
  localparam logic [2:0] TABLE_CONTROL     = 3'd4;

  // lookup table numbers within each lookup RAM
  localparam logic [1:0] LOOKUP_SOURCE = 2'd3;
  localparam logic [1:0] LOOKUP_TYPE   = 2'd3;

  // pattern control word on the table write bus
  typedef struct packed {
    logic       first_min_zero;  // step 1 window minimum is 0
    logic       trigger_enable;
    logic       enable;
    logic [2:0] last_step;       // steps minus 1
  } pattern_control_t;

  // cycles from a swap marker entering the engines until the old bank is no
  // longer read by packets ahead of it
  localparam int ENGINE_DRAIN_CYCLES = 16;

  // Engines name the completing packet by the low bits of its sequence
  // number. The merge emits at most one packet per four cycles, and a packet
  // is read in the trigger unit at most 18 cycles after it leaves the
  // merge, so five packets are in flight and eight tags are enough.
  localparam int TRIGGER_TAG_BITS = 3;

  // hit chain header fields
  function automatic logic [63:0] hit_header(input logic [31:0] seq, input logic [3:0] engine,
                                             input logic [3:0] steps, input logic [5:0] pattern);
    return {seq, 12'd0, engine, 4'd0, steps, 2'd0, pattern};
  endfunction

endpackage
