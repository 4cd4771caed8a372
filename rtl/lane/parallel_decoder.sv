module parallel_decoder
  import saltation_pkg::*;
#(
  parameter int TICK_BITS = 7
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic [TS_BITS-1:0]           timestamp,
  input  logic [TS_BITS-1:TICK_BITS]   timestamp_block_before,
  input  logic [PAR_BITS-1:0] par_even,
  input  logic [PAR_BITS-1:0] par_odd,
  input  logic [13:0]         port_config,
  input  logic [9:0]          address_config,
  input  logic [9:0]          data_config,
  input  logic [3:0]          filter,
  output logic                write,
  output record_t             write_record
);

  logic [4:0] strobe_bit;
  logic       strobe_falling;
  logic [4:0] direction_bit;
  logic       direction_used;
  logic       read_level;
  logic       port_enabled;

  assign strobe_bit     = port_config[4:0];
  assign strobe_falling = port_config[5];
  assign direction_bit  = port_config[10:6];
  assign direction_used = port_config[11];
  assign read_level     = port_config[12];
  assign port_enabled   = port_config[13];

  function automatic logic pick(logic [PAR_BITS-1:0] sample, logic [4:0] index);
    return index < 5'(PAR_BITS) ? sample[index] : 1'b0;
  endfunction

  // strobe filter, keeping the first sample of each run at the new level
  typedef struct packed {
    logic                level;
    logic [3:0]          run;
    logic [PAR_BITS-1:0] first_sample;
    logic [TICK_BITS-1:0] first_tick;
  } strobe_t;

  typedef struct packed {
    strobe_t line;
    logic    flipped;
  } step_t;

  function automatic step_t strobe_step(strobe_t line, logic [PAR_BITS-1:0] sample,
                                        logic [TICK_BITS-1:0] tick, logic [4:0] select,
                                        logic [3:0] limit);
    step_t next;
    logic  level;
    next.line    = line;
    next.flipped = 1'b0;
    level        = pick(sample, select);
    if (level == line.level)
      next.line.run = '0;
    else begin
      if (line.run == 0) begin
        next.line.first_sample = sample;
        next.line.first_tick   = tick;
      end
      if (line.run == limit) begin
        next.line.level = level;
        next.line.run   = '0;
        next.flipped    = 1'b1;
      end else
        next.line.run = line.run + 1'b1;
    end
    return next;
  endfunction

  strobe_t strobe;
  step_t   step_even, step_odd;
  logic    flip_even, flip_odd;
  logic    cycle_even, cycle_odd;

  assign step_even   = strobe_step(strobe, par_even, timestamp[TICK_BITS-1:0], strobe_bit, filter);
  assign step_odd    = strobe_step(step_even.line, par_odd, timestamp[TICK_BITS-1:0] | TICK_BITS'(1), strobe_bit,
                                   filter);
  assign flip_even   = step_even.flipped;
  assign flip_odd    = step_odd.flipped;

  // at most one edge of the chosen polarity in a cycle
  assign cycle_even = flip_even && (step_even.line.level != strobe_falling);
  assign cycle_odd  = flip_odd && (step_odd.line.level != strobe_falling);

  always_ff @(posedge clk)
    if (reset) begin
      strobe       <= '0;
      strobe.level <= pick(par_odd, strobe_bit);
    end else
      strobe <= step_odd.line;

  // bus cycle found
  logic                found;
  logic [PAR_BITS-1:0] found_sample;
  logic [TICK_BITS-1:0] found_tick;

  always_ff @(posedge clk)
    if (reset)
      found <= 1'b0;
    else
      found <= port_enabled && (cycle_even || cycle_odd);

  always_ff @(posedge clk) begin
    found_sample <= cycle_even ? step_even.line.first_sample : step_odd.line.first_sample;
    found_tick   <= cycle_even ? step_even.line.first_tick : step_odd.line.first_tick;
  end

  // address and data fields
  // A staged shift from the largest step down maps to fewer LUTs than one variable shift.
  function automatic logic [15:0] extract(logic [PAR_BITS-1:0] sample, logic [9:0] place);
    logic [PAR_BITS+15:0] shifted;
    logic [15:0]          mask;
    shifted = {16'b0, sample};
    if (place[4])
      shifted = shifted >> 16;
    if (place[3])
      shifted = shifted >> 8;
    if (place[2])
      shifted = shifted >> 4;
    if (place[1])
      shifted = shifted >> 2;
    if (place[0])
      shifted = shifted >> 1;
    for (int i = 0; i < 16; i++)
      mask[i] = place[9:5] > 5'(i);
    return shifted[15:0] & mask;
  endfunction

  always_ff @(posedge clk)
    if (reset)
      write <= 1'b0;
    else
      write <= found;

  always_ff @(posedge clk) begin
    write_record               <= '0;
    write_record.timestamp     <= {found_tick > timestamp[TICK_BITS-1:0] ? timestamp_block_before
                                                                          : timestamp[TS_BITS-1:TICK_BITS],
                                   found_tick};
    write_record.source        <= SRC_PARALLEL;
    write_record.ptype         <= (direction_used && pick(found_sample, direction_bit) == read_level)
                                  ? PAR_READ : PAR_WRITE;
    write_record.field         <= {extract(found_sample, address_config), extract(found_sample, data_config)};
    write_record.aux           <= 32'(found_sample);
  end

endmodule
