module uart_decoder
  import saltation_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [47:0] timestamp,
  input  logic [3:0]  role_even,
  input  logic [3:0]  role_odd,
  input  logic [31:0] timing0,
  input  logic [31:0] timing1,
  input  logic [31:0] options,
  input  logic [18:0] shared_next,
  output logic        shared_clear,
  output logic [1:0]  shared_load,
  output logic        shared_step,
  output logic        packet_valid,
  output logic [3:0]  packet_type,
  output logic        packet_error,
  output logic [31:0] packet_field,
  output logic [31:0] packet_aux,
  output logic [47:0] packet_timestamp,

  // LIN character layer
  input  logic        lin,
  input  logic        lin_hold,
  input  logic        lin_force,
  input  logic        lin_measured,
  input  logic [19:0] lin_period,
  output logic        lin_sample,
  output logic        lin_sample_odd,
  output logic        lin_char,
  output logic        lin_break,
  output logic        lin_stop_high,
  output logic        lin_start,
  output logic        lin_edge,
  output logic        lin_edge_odd,
  output logic [7:0]  lin_byte,
  output logic [3:0]  lin_index,
  output logic [6:1]  lin_cycle
);

  // character format, registered from the static configuration
  // In LIN mode a character is 8N1, and the period comes from bits 25:0 of timing0 or from the
  // sync byte, so that 1 kb/s fits.
  logic [25:0] period;
  logic [3:0]  data_bits;
  logic        parity_on;
  logic        parity_odd;
  logic [3:0]  parity_index;
  logic [3:0]  first_stop;
  logic [3:0]  last_index;
  logic [3:0]  break_last;

  logic [3:0] data_bits_set;
  logic [3:0] break_threshold;

  // data lengths outside 5 to 9 are clamped to the nearest supported one
  always_comb begin
    data_bits_set = options[3:0];
    if (data_bits_set < 4'd5)
      data_bits_set = 4'd5;
    else if (data_bits_set > 4'd9)
      data_bits_set = 4'd9;
    if (lin)
      data_bits_set = 4'd8;
    break_threshold = timing1[3:0] < 4'd10 ? 4'd11 : timing1[3:0];
  end

  always_ff @(posedge clk) begin
    if (!lin)
      period <= {2'd0, timing0[23:0]};
    else if (lin_measured)
      period <= {lin_period, 6'd0};
    else
      period <= timing0[25:0];
    data_bits    <= data_bits_set;
    parity_on    <= !lin && (options[5] ^ options[4]);
    parity_odd   <= options[5];
    parity_index <= data_bits_set + 4'd1;
    first_stop   <= data_bits_set + {3'd0, !lin && (options[5] ^ options[4])} + 4'd1;
    last_index   <= data_bits_set + {3'd0, !lin && (options[5] ^ options[4])} + {3'd0, !lin && options[6]} + 4'd1;
    break_last   <= break_threshold - 4'd1;
  end

  logic unused_inputs;

  assign unused_inputs = ^{timestamp[0], role_even[3:1], role_odd[3:1], timing0[31:26], timing1[31:4], options[31:8]};

  // input stage
  // The reset is delayed with the samples, and the packet leaves without an output register.
  logic        line_even, line_odd;
  logic        line_last;
  logic [47:1] sample_time;
  logic        run_reset;

  always_ff @(posedge clk) begin
    line_even   <= role_even[0] ^ options[7];
    line_odd    <= role_odd[0] ^ options[7];
    sample_time <= reset ? '0 : timestamp[47:1];
    run_reset   <= reset;
  end

  // sample schedule
  // accumulator holds (2k + 1) * period, so bits 28:9 are the ticks from the start edge to bit k.
  // After a start on an odd tick, a sample that falls on an even tick is found one cycle early and
  // taken from the next cycle. Periods below 0x400 (4 ticks) are not supported, because the first
  // sample would fall in the start cycle. The cycle count ahead by one is the lane's shared
  // counter, which the lane loads one higher than asked, so that match compares registers only.
  // In LIN mode the line is sampled on between characters, so at every sample the whole cycles are
  // taken out of the accumulator and the counter restarts. The next match is then found a cycle
  // later than in UART mode, which needs periods of at least 0x800 (8 ticks).
  logic        busy;
  logic        open;
  logic        start_odd;
  logic [3:0]  bit_index;
  logic [28:0] accumulator;
  logic        late;

  logic match, early, hit, hit_odd, sample;
  logic [28:0] accumulator_next;

  // match is registered, worked out a cycle ahead for both outcomes of hit
  assign accumulator_next = {lin ? 19'd0 : accumulator[28:10], accumulator[9:0]} + {2'd0, period, 1'b0};
  assign early   = start_odd && accumulator[9];
  assign hit     = (match && !early) || late;
  assign hit_odd = !late && (accumulator[9] ^ start_odd);
  assign sample  = hit_odd ? line_odd : line_even;

  // character state
  logic [8:0] data;
  logic       parity_sum;
  logic       seen_high;
  logic       stop_low;

  logic is_data, is_parity, is_stop, is_last, false_start;

  assign is_data     = bit_index != 4'd0 && bit_index <= data_bits;
  assign is_parity   = parity_on && bit_index == parity_index;
  assign is_stop     = bit_index >= first_stop;
  assign is_last     = bit_index == last_index;
  assign false_start = bit_index == 4'd0 && sample;

  // LIN outcome of a sample
  // A character whose samples up to its stop bit are all 0 is a break candidate and stays closed
  // until it samples a 1 or reaches the break threshold.
  logic lin_candidate, char_end, break_end, resolved, done;

  assign lin_candidate = !seen_high && bit_index >= 4'd9;
  assign char_end      = !open && ((bit_index == 4'd9 && seen_high) || (lin_candidate && sample));
  assign break_end     = !open && lin_candidate && !sample && bit_index == break_last;
  assign resolved      = !open && (false_start || char_end || break_end);
  assign done          = lin ? resolved : is_last || false_start;

  // start detection
  logic free, blocked, done_even, start_even, start_odd_tick, start;

  assign free           = !busy || (lin && (open || lin_force));
  assign blocked        = lin && lin_hold;
  assign done_even      = hit && !hit_odd && done;
  assign start_even     = free && !blocked && line_last && !line_even;
  assign start_odd_tick = (free || done_even) && !blocked && !start_even && line_even && !line_odd;
  assign start          = start_even || start_odd_tick;

  always_ff @(posedge clk) begin
    line_last <= line_odd;

    if (start) begin
      busy        <= 1'b1;
      open        <= 1'b0;
      start_odd   <= start_odd_tick;
      bit_index   <= 4'd0;
      accumulator <= {3'd0, period};
      data        <= '0;
      parity_sum  <= 1'b0;
      seen_high   <= 1'b0;
      stop_low    <= 1'b0;
    end else begin
      if (hit) begin
        bit_index   <= lin && &bit_index ? bit_index : bit_index + 4'd1;
        accumulator <= accumulator_next;
        seen_high   <= seen_high | sample;
        // data_bits is at least 5, so bits 3:0 only shift
        if (is_data)
          data <= {data_bits == 4'd9 && sample, data_bits == 4'd8 ? sample : data[8],
                   data_bits == 4'd7 ? sample : data[7], data_bits == 4'd6 ? sample : data[6],
                   data_bits == 4'd5 ? sample : data[5], data[4:1]};
        if (is_data || is_parity)
          parity_sum <= parity_sum ^ sample;
        if (is_stop && !sample)
          stop_low <= 1'b1;
        if (lin && resolved)
          open <= 1'b1;
        if (!lin && (is_last || false_start))
          busy <= 1'b0;
      end
    end

    late <= match && early && !(start || run_reset);
    if (run_reset) begin
      busy <= 1'b0;
      open <= 1'b0;
    end

    // the packet outputs are cleared in reset, so that an idle decoder drives zeros to the lane
    if (reset) begin
      start_odd         <= 1'b0;
      accumulator[28:9] <= '0;
      data              <= '0;
    end
  end

  always_ff @(posedge clk)
    if (run_reset)
      match <= 1'b0;
    else if (start)
      match <= period[25:10] == 16'd1;
    else if (hit)
      match <= !lin && !(is_last || false_start) && accumulator_next[28:10] == shared_next;
    else
      match <= busy && accumulator[28:10] == shared_next;

  // cycle count from the start edge, or in LIN mode from the last sample
  assign shared_clear = start || (lin && hit);
  assign shared_load  = {!start && late, start || !late};
  assign shared_step  = 1'b1;

  // packet
  logic last_stop_low, all_low, parity_bad, uart_valid;

  assign last_stop_low = stop_low || !sample;
  assign all_low       = !seen_high && !sample;
  assign parity_bad    = parity_on && (parity_sum ^ parity_odd);
  assign uart_valid    = !lin && hit && is_last && !run_reset;

  assign packet_valid     = uart_valid;
  assign packet_type      = !uart_valid ? UART_DATA : all_low ? UART_BREAK : last_stop_low ? UART_FRAME_ERR
                          : parity_bad ? UART_PARITY_ERR : UART_DATA;
  assign packet_error     = uart_valid && (all_low || last_stop_low || parity_bad);
  assign packet_field     = lin ? '0 : {23'd0, data};
  assign packet_aux       = lin ? '0 : {12'd0, accumulator[28:9]};
  assign packet_timestamp = lin ? '0 : {sample_time, hit_odd};

  // character events for the LIN layer
  // A sample at or after the tick of a start edge belongs to the new character and is dropped.
  assign lin_sample     = lin && hit && !run_reset && !start_even && !(start_odd_tick && hit_odd);
  assign lin_sample_odd = hit_odd;
  assign lin_char       = lin_sample && char_end;
  assign lin_break      = lin_sample && break_end;
  assign lin_stop_high  = bit_index == 4'd9 && sample;
  assign lin_start      = lin && start && !run_reset;
  assign lin_edge       = lin && !run_reset && ((line_last && !line_even) || (line_even && !line_odd));
  assign lin_edge_odd   = !(line_last && !line_even);
  assign lin_byte       = data[7:0];
  assign lin_index      = bit_index;
  assign lin_cycle      = sample_time[6:1];

endmodule
