module i2c_decoder
  import saltation_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [47:0] timestamp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  role_even,
  input  logic [3:0]  role_odd,
  input  logic [31:0] timing0,
  input  logic [31:0] timing1,
  input  logic [31:0] options,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] shared_count,
  input  logic [15:0] shared_next,
  output logic        shared_clear,
  output logic [1:0]  shared_load,
  output logic        shared_step,
  output logic        packet_valid,
  output logic        packet_gap,
  output logic        packet_lost,
  output logic [3:0]  packet_type,
  output logic        packet_error,
  output logic [31:0] packet_field,
  output logic [31:0] packet_aux,
  output logic [47:0] packet_timestamp
);

  // filter, capped so that the packet still meets the decoder latency bound
  localparam logic [7:0] FILTER_MAX = 8'd19;

  logic [7:0] filter;
  logic       filter_off, filter_one;

  always_ff @(posedge clk)
    filter <= options[7:0] > FILTER_MAX ? FILTER_MAX : options[7:0];

  assign filter_off = filter == 8'd0;
  assign filter_one = filter == 8'd1;

  // glitch filter, both ticks of a cycle
  // A run of differing samples is counted in cycles, offset by the tick it began on and the
  // filter's low bit, so that one compare with filter[7:1] finds the last sample on either tick.
  typedef struct packed {
    logic       level;
    logic       active;
    logic       began_odd;
    logic [6:0] count;
  } line_t;

  typedef struct packed {
    logic  level_even;
    line_t line;
  } filtered_t;

  function automatic filtered_t filter_cycle(line_t line, logic even, logic odd, logic [7:0] limit,
                                             logic limit_zero, logic limit_one);
    filtered_t result;
    logic      at_limit, differ_even, flip_even, run_even, differ_odd, flip_odd;
    at_limit    = line.count == limit[7:1];
    differ_even = even != line.level;
    if (line.active)
      flip_even = differ_even && at_limit && limit[0] == line.began_odd;
    else
      flip_even = differ_even && limit_zero;
    run_even   = differ_even && !flip_even;
    differ_odd = odd != (line.level ^ flip_even);
    if (!run_even)
      flip_odd = differ_odd && limit_zero;
    else if (line.active)
      flip_odd = differ_odd && at_limit && limit[0] != line.began_odd;
    else
      flip_odd = differ_odd && limit_one;
    result.level_even = line.level ^ flip_even;
    result.line.level = line.level ^ flip_even ^ flip_odd;
    result.line.active    = differ_odd && !flip_odd;
    result.line.began_odd = run_even ? line.began_odd && line.active : 1'b1;
    if (!run_even)
      result.line.count = 7'(!limit[0]);
    else if (line.active)
      result.line.count = line.count + 7'd1;
    else
      result.line.count = 7'd1;
    return result;
  endfunction

  line_t     scl_line, sda_line;
  filtered_t scl_next, sda_next;

  assign scl_next = filter_cycle(scl_line, role_even[0], role_odd[0], filter, filter_off, filter_one);
  assign sda_next = filter_cycle(sda_line, role_even[1], role_odd[1], filter, filter_off, filter_one);

  // filtered levels of both ticks, dated filter ticks earlier
  logic        levels_valid;
  logic [1:0]  level_even, level_odd;
  logic [47:0] level_time;

  // lines follow the raw samples during reset to give the first tick a real previous level
  always_ff @(posedge clk)
    if (reset) begin
      levels_valid <= 1'b0;
      scl_line     <= {role_odd[0], 9'd0};
      sda_line     <= {role_odd[1], 9'd0};
    end else begin
      levels_valid <= 1'b1;
      scl_line     <= scl_next.line;
      sda_line     <= sda_next.line;
    end

  always_ff @(posedge clk) begin
    level_even <= {sda_next.level_even, scl_next.level_even};
    level_odd  <= {sda_next.line.level, scl_next.line.level};
    level_time <= timestamp;
  end

  // bus conditions
  // A clock edge and a data change on the same tick count as a bit, never as a start or stop.
  logic [1:0] level_last;
  logic       rise_even, fall_even, start_even, stop_even;
  logic       rise_odd, fall_odd, start_odd, stop_odd;

  always_ff @(posedge clk)
    if (reset)
      level_last <= {role_odd[1], role_odd[0]};
    else if (levels_valid)
      level_last <= level_odd;

  assign rise_even  = levels_valid && !level_last[0] && level_even[0];
  assign fall_even  = levels_valid && level_last[0] && !level_even[0];
  assign start_even = levels_valid && level_last[0] && level_even[0] && level_last[1] && !level_even[1];
  assign stop_even  = levels_valid && level_last[0] && level_even[0] && !level_last[1] && level_even[1];
  assign rise_odd   = levels_valid && !level_even[0] && level_odd[0];
  assign fall_odd   = levels_valid && level_even[0] && !level_odd[0];
  assign start_odd  = levels_valid && level_even[0] && level_odd[0] && level_even[1] && !level_odd[1];
  assign stop_odd   = levels_valid && level_even[0] && level_odd[0] && !level_even[1] && level_odd[1];

  // transfer state, with the byte count in the lane's shared counter
  logic        in_transfer;
  logic        repeated;
  logic        bit_this_phase;
  logic [3:0]  bit_count;
  logic [7:0]  shift;
  logic [15:0] bytes_done;
  logic        address10_wait;
  logic [1:0]  address10_high;
  logic [7:0]  address10_low;

  assign bytes_done = shared_count;

  // A cycle holds an even-tick condition or a clock rise, then an odd-tick condition. A rise on
  // the even tick always follows a fall, so bit_this_phase is clear there and an odd-tick
  // condition withdraws exactly the bit just taken.
  logic        condition_even, condition_odd;
  logic        bit_taken, bit_level, bit_shifted, byte_done;
  logic [3:0]  bits_held;
  logic [15:0] bytes_next;
  logic        bytes_full;
  logic        transfer_middle;
  logic [3:0]  bits_middle;
  logic [15:0] bytes_middle;

  assign condition_even = start_even || stop_even;
  assign condition_odd  = start_odd || stop_odd;
  assign bit_taken      = !condition_even && (rise_even || rise_odd) && in_transfer;
  assign bit_level      = rise_even ? level_even[1] : level_odd[1];
  assign byte_done      = bit_taken && bit_count == 4'd8;
  assign bit_shifted    = bit_taken && bit_count != 4'd8;
  assign bits_held      = bit_count - 4'(bit_this_phase);
  assign bytes_full     = &bytes_done;
  assign bytes_next     = bytes_full ? bytes_done : shared_next;

  assign transfer_middle = condition_even ? start_even : in_transfer;
  assign bits_middle     = (condition_even || byte_done) ? 4'd0 : bits_held;
  assign bytes_middle    = start_even ? 16'd0 : byte_done ? bytes_next : bytes_done;

  // address byte kinds
  logic hs_code, address10_first, address10_read;

  assign hs_code         = shift[7:3] == 5'b00001;
  assign address10_first = shift[7:3] == 5'b11110 && !shift[0];
  assign address10_read  = shift[7:3] == 5'b11110 && repeated;

  always_ff @(posedge clk)
    if (reset) begin
      in_transfer    <= 1'b0;
      repeated       <= 1'b0;
      bit_this_phase <= 1'b0;
      bit_count      <= '0;
      shift          <= '0;
      address10_wait <= 1'b0;
      address10_high <= '0;
      address10_low  <= '0;
    end else begin
      in_transfer <= condition_odd ? start_odd : transfer_middle;
      if (start_odd)
        repeated <= transfer_middle;
      else if (start_even)
        repeated <= in_transfer;
      bit_this_phase <= !(condition_odd || fall_odd)
                        && (bit_shifted || (bit_this_phase && !(condition_even || fall_even)));
      if (condition_even || condition_odd || byte_done)
        bit_count <= '0;
      else if (bit_shifted)
        bit_count <= bit_count + 1'b1;
      if (bit_shifted)
        shift <= {shift[6:0], bit_level};
      address10_wait <= !(condition_even || condition_odd)
                        && (byte_done ? bytes_done == 0 && address10_first : address10_wait);
      if (byte_done && bytes_done == 0)
        address10_high <= shift[2:1];
      if (byte_done && bytes_done != 0 && address10_wait)
        address10_low <= shift;
    end

  assign shared_clear = reset || start_even || start_odd;
  assign shared_load  = 2'd0;
  assign shared_step  = byte_done && !bytes_full;

  // packet of the even tick or the clock edge
  logic        main_found;
  logic [3:0]  main_type;
  logic [12:0] main_field;

  always_comb begin
    main_found = 1'b0;
    main_type  = I2C_DATA;
    main_field = '0;
    if (condition_even) begin
      main_found = in_transfer && (bits_held != 0 || stop_even);
      main_type  = bits_held != 0 ? I2C_BUS_ERR : I2C_STOP;
      main_field = bits_held != 0 ? 13'({stop_even, bits_held}) : '0;
    end else if (byte_done) begin
      main_found = 1'b1;
      if (bytes_done == 0) begin
        if (hs_code) begin
          main_type  = I2C_HS_CODE;
          main_field = {4'b0, bit_level, 5'b0, shift[2:0]};
        end else if (address10_first) begin
          main_found = 1'b0;
        end else if (address10_read) begin
          main_type  = I2C_ADDR10;
          main_field = {1'b1, bit_level, 1'b1, shift[2:1], address10_low};
        end else begin
          main_type  = I2C_ADDR7;
          main_field = {3'b0, repeated, bit_level, shift[0], shift[7:1]};
        end
      end else if (address10_wait) begin
        main_type  = I2C_ADDR10;
        main_field = {repeated, bit_level, 1'b0, address10_high, shift};
      end else
        main_field = {4'b0, bit_level, shift};
    end
  end

  // packet of an odd-tick condition, a bus error or a stop
  logic late_found, late_error;

  assign late_found = condition_odd && transfer_middle && (bits_middle != 0 || stop_odd);
  assign late_error = bits_middle != 0;

  // pending slots, oldest first
  // A packet that finds its slot still waiting is lost. Only a stop on an odd tick, in the cycle
  // after one that found a byte or bus error and a stop, can do that, which takes SDA changing on
  // three ticks in a row with SCL high. The loss is counted, and the next packet carries the gap.
  logic        main_valid, late_valid, late_older;
  logic [3:0]  main_slot_type;
  logic [12:0] main_slot_field;
  logic [15:0] main_slot_aux;
  logic        late_slot_error;
  logic [4:0]  late_slot_field;
  logic [15:0] late_slot_aux;
  logic [47:0] main_tick, late_tick;
  logic        emit_main, emit_late, load_main, load_late;

  assign emit_main = main_valid && (!late_valid || !late_older);
  assign emit_late = late_valid && !emit_main;
  assign load_main = main_found && (!main_valid || emit_main);
  assign load_late = late_found && (!late_valid || emit_late);

  // a packet of the main slot is older than a late one found in the same cycle
  logic main_lost, late_lost, gap_waiting, main_gap, late_gap;

  assign main_lost   = main_found && !load_main;
  assign late_lost   = late_found && !load_late;
  assign packet_lost = !reset && (main_lost || late_lost);

  always_ff @(posedge clk)
    if (reset) begin
      gap_waiting <= 1'b0;
      main_gap    <= 1'b0;
      late_gap    <= 1'b0;
    end else begin
      gap_waiting <= (gap_waiting && !load_main && !load_late) || late_lost || (main_lost && !load_late);
      if (load_main)
        main_gap <= gap_waiting;
      if (load_late)
        late_gap <= (gap_waiting && !load_main) || main_lost;
    end

  always_ff @(posedge clk)
    if (reset) begin
      main_valid <= 1'b0;
      late_valid <= 1'b0;
      late_older <= 1'b0;
    end else begin
      main_valid <= load_main || (main_valid && !emit_main);
      late_valid <= load_late || (late_valid && !emit_late);
      late_older <= !load_late && (load_main || late_older);
    end

  // Slots are cleared in reset, so that an idle decoder drives zeros to the lane. The fields are
  // also cleared once emitted: a packet that waits behind the other slot is always a stop, so
  // the two fields merge without a multiplexer. The filter delay is taken off the dates as they
  // are loaded, which keeps the subtraction off the queue write.
  always_ff @(posedge clk)
    if (reset) begin
      main_slot_type <= '0;
      main_slot_aux  <= '0;
      main_tick      <= '0;
    end else if (load_main) begin
      main_slot_type <= main_type;
      main_slot_aux  <= bytes_done;
      main_tick      <= (level_time | 48'(!(condition_even || rise_even))) - 48'(filter);
    end

  always_ff @(posedge clk)
    if (reset || (emit_main && !load_main))
      main_slot_field <= '0;
    else if (load_main)
      main_slot_field <= main_field;

  always_ff @(posedge clk)
    if (reset) begin
      late_slot_error <= 1'b0;
      late_slot_aux   <= '0;
      late_tick       <= '0;
    end else if (load_late) begin
      late_slot_error <= late_error;
      late_slot_aux   <= bytes_middle;
      late_tick       <= (level_time | 48'd1) - 48'(filter);
    end

  always_ff @(posedge clk)
    if (reset || (emit_late && !load_late))
      late_slot_field <= '0;
    else if (load_late)
      late_slot_field <= late_error ? {stop_odd, bits_middle} : '0;

  // packet, straight from the slots
  assign packet_valid     = !reset && (emit_main || emit_late);
  assign packet_gap       = (emit_main && main_gap) || (emit_late && late_gap);
  assign packet_type      = !emit_late ? main_slot_type : late_slot_error ? I2C_BUS_ERR : I2C_STOP;
  assign packet_error     = packet_type == I2C_BUS_ERR;
  assign packet_field     = 32'(main_slot_field | 13'(late_slot_field));
  assign packet_aux       = 32'(emit_main ? main_slot_aux : late_slot_aux);
  assign packet_timestamp = emit_main ? main_tick : late_tick;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!reset) begin
      if (emit_main && late_valid)
        assert (late_slot_field == 0)
          else $error("bus error waits behind another packet");
      if (emit_late && main_valid)
        assert (main_slot_field == 0)
          else $error("packet other than a stop waits behind a late condition");
    end
`endif

endmodule
