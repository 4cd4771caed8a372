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

  function automatic logic [PAR_BITS-1:0] decode(logic [4:0] index);
    return PAR_BITS'(1) << index;
  endfunction

  // the decoder runs two cycles behind the port, and the loop and the field stage each take
  // the configuration as it stood when their samples arrived, so the records do not change
  logic reset_late;

  always_ff @(posedge clk)
    reset_late <= reset;

  // strobe pick
  logic [PAR_BITS-1:0] strobe_select;
  logic                level_even, level_odd;
  logic                active_even, active_odd;
  logic [PAR_BITS-1:0] sample_even, sample_odd;
  logic [TICK_BITS-1:0] sample_tick;

  always_ff @(posedge clk) begin
    strobe_select <= decode(strobe_bit);
    level_even    <= |(par_even & strobe_select);
    level_odd     <= |(par_odd & strobe_select);
    active_even   <= port_enabled && (|(par_even & strobe_select) != strobe_falling);
    active_odd    <= port_enabled && (|(par_odd & strobe_select) != strobe_falling);
    sample_even   <= par_even;
    sample_odd    <= par_odd;
    sample_tick   <= timestamp[TICK_BITS-1:0];
  end

  // filter limit
  logic [3:0] limit, limit_less;
  logic       limit_zero;

  always_ff @(posedge clk) begin
    limit      <= filter;
    limit_less <= filter - 1'b1;
    limit_zero <= filter == 0;
  end

  // strobe filter, two samples a cycle
  // the run is kept as its distance to the limit and the even step is folded into the odd
  // one, to keep the loop at four LUT levels
  logic                 level;
  logic [3:0]           distance;
  logic                 run_empty;
  logic [PAR_BITS-1:0]  first_sample;
  logic [TICK_BITS-1:0] first_tick;

  logic at_limit, near_limit;
  logic differs_even, differs_odd;
  logic flip_even, flip_odd;
  logic restart_even, restart_odd;
  logic capture_even, capture_odd;
  logic limit_odd;
  logic cycle_even, cycle_odd;

  assign at_limit     = distance == 0;
  assign near_limit   = distance == 1;
  assign differs_even = level_even != level;
  assign flip_even    = differs_even && at_limit;
  assign restart_even = !differs_even || at_limit;
  assign capture_even = differs_even && run_empty;
  assign differs_odd  = level_odd != (level ^ flip_even);
  assign limit_odd    = restart_even ? limit_zero : near_limit;
  assign flip_odd     = differs_odd && limit_odd;
  assign restart_odd  = !differs_odd || limit_odd;
  assign capture_odd  = differs_odd && restart_even;

  // at most one edge of the chosen polarity in a cycle
  assign cycle_even = flip_even && active_even;
  assign cycle_odd  = flip_odd && active_odd;

  logic [PAR_BITS-1:0]  even_sample;
  logic [TICK_BITS-1:0] even_tick;

  assign even_sample = capture_even ? sample_even : first_sample;
  assign even_tick   = capture_even ? sample_tick : first_tick;

  always_ff @(posedge clk)
    if (reset_late) begin
      level     <= level_odd;
      distance  <= limit;
      run_empty <= 1'b1;
    end else begin
      level     <= level ^ flip_even ^ flip_odd;
      distance  <= restart_odd ? limit : restart_even ? limit_less : distance - 4'd2;
      run_empty <= restart_odd;
    end

  always_ff @(posedge clk) begin
    first_sample <= capture_odd ? sample_odd : even_sample;
    first_tick   <= capture_odd ? sample_tick | TICK_BITS'(1) : even_tick;
  end

  // bus cycle found
  logic                 found;
  logic [PAR_BITS-1:0]  found_sample;
  logic [TICK_BITS-1:0] found_tick;

  always_ff @(posedge clk)
    if (reset_late)
      found <= 1'b0;
    else
      found <= cycle_even || cycle_odd;

  always_ff @(posedge clk) begin
    found_sample <= cycle_even || !capture_odd ? even_sample : sample_odd;
    found_tick   <= cycle_even || !capture_odd ? even_tick : sample_tick | TICK_BITS'(1);
  end

  // address and data fields, in two steps
  // A staged shift from the largest step down maps to fewer LUTs than one variable shift.
  typedef struct packed {
    logic [18:0] bits;
    logic [1:0]  shift;
    logic [4:0]  width;
  } field_t;

  function automatic field_t field_start(logic [PAR_BITS-1:0] sample, logic [9:0] place);
    logic [PAR_BITS+15:0] shifted;
    field_t               field;
    shifted = {16'b0, sample};
    if (place[4])
      shifted = shifted >> 16;
    if (place[3])
      shifted = shifted >> 8;
    if (place[2])
      shifted = shifted >> 4;
    field.bits  = shifted[18:0];
    field.shift = place[1:0];
    field.width = place[9:5];
    return field;
  endfunction

  function automatic logic [15:0] field_finish(field_t field);
    logic [15:0] shifted;
    logic [15:0] mask;
    shifted = 16'(field.bits >> field.shift);
    for (int i = 0; i < 16; i++)
      mask[i] = field.width > 5'(i);
    return shifted & mask;
  endfunction

  logic [PAR_BITS-1:0] direction_select;
  logic [9:0]          address_place, data_place;
  logic                direction_read, direction_level;

  always_ff @(posedge clk) begin
    direction_select <= decode(direction_bit);
    address_place    <= address_config;
    data_place       <= data_config;
    direction_read   <= direction_used;
    direction_level  <= read_level;
  end

  logic                 cycle_valid;
  logic                 cycle_read;
  field_t               cycle_address, cycle_data;
  logic [PAR_BITS-1:0]  cycle_sample;
  logic [TICK_BITS-1:0] cycle_tick;

  always_ff @(posedge clk)
    if (reset_late)
      cycle_valid <= 1'b0;
    else
      cycle_valid <= found;

  always_ff @(posedge clk) begin
    cycle_read    <= direction_read && (|(found_sample & direction_select) == direction_level);
    cycle_address <= field_start(found_sample, address_place);
    cycle_data    <= field_start(found_sample, data_place);
    cycle_sample  <= found_sample;
    cycle_tick    <= found_tick;
  end

  // record
  always_ff @(posedge clk)
    write <= cycle_valid;

  always_ff @(posedge clk) begin
    write_record               <= '0;
    write_record.timestamp     <= {cycle_tick > timestamp[TICK_BITS-1:0] ? timestamp_block_before
                                                                          : timestamp[TS_BITS-1:TICK_BITS],
                                   cycle_tick};
    write_record.source        <= SRC_PARALLEL;
    write_record.ptype         <= cycle_read ? PAR_READ : PAR_WRITE;
    write_record.field         <= {field_finish(cycle_address), field_finish(cycle_data)};
    write_record.aux           <= 32'(cycle_sample);
  end

endmodule
