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
  output logic [47:0] packet_timestamp
);

  // character format
  logic [23:0] period;
  logic [3:0]  data_bits;
  logic        parity_on;
  logic        parity_odd;
  logic [3:0]  parity_index;
  logic [3:0]  last_index;

  assign period     = timing0[23:0];
  assign parity_on  = options[5] ^ options[4];
  assign parity_odd = options[5];

  // data lengths outside 5 to 9 are clamped to the nearest supported one
  always_comb begin
    data_bits = options[3:0];
    if (data_bits < 4'd5)
      data_bits = 4'd5;
    else if (data_bits > 4'd9)
      data_bits = 4'd9;
  end

  assign parity_index = data_bits + 4'd1;
  assign last_index   = data_bits + {3'd0, parity_on} + {3'd0, options[6]} + 4'd1;

  logic unused_inputs;

  assign unused_inputs = ^{timestamp[0], role_even[3:1], role_odd[3:1], timing0[31:24], timing1, options[31:8]};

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
  // accumulator holds (2k + 1) * period, so bits 28:9 are the ticks from the
  // start edge to bit k. After a start on an odd tick, a sample that falls on
  // an even tick is found one cycle early and taken from the next cycle.
  // Periods below 0x400 (4 ticks) are not supported, because the first sample
  // would fall in the start cycle. The cycle count is the lane's shared counter.
  logic        busy;
  logic        start_odd;
  logic [3:0]  bit_index;
  logic [28:0] accumulator;
  logic        late;

  logic match, early, hit, hit_odd, sample;
  logic [28:0] accumulator_next;
  logic [18:0] cycles_next;

  // match is registered, worked out a cycle ahead for both outcomes of hit
  assign accumulator_next = accumulator + {4'd0, period, 1'b0};
  assign cycles_next      = shared_next;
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
  assign is_stop     = bit_index > data_bits + {3'd0, parity_on};
  assign is_last     = bit_index == last_index;
  assign false_start = bit_index == 4'd0 && sample;

  // start detection
  logic done_even, start_even, start_odd_tick;

  assign done_even      = hit && !hit_odd && (is_last || false_start);
  assign start_even     = !busy && line_last && !line_even;
  assign start_odd_tick = (!busy || done_even) && !start_even && line_even && !line_odd;

  always_ff @(posedge clk) begin
    line_last <= line_odd;

    if (start_even || start_odd_tick) begin
      busy        <= 1'b1;
      start_odd   <= start_odd_tick;
      bit_index   <= 4'd0;
      accumulator <= {5'd0, period};
      data        <= '0;
      parity_sum  <= 1'b0;
      seen_high   <= 1'b0;
      stop_low    <= 1'b0;
    end else begin
      if (hit) begin
        bit_index   <= bit_index + 4'd1;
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
        if (is_last || false_start)
          busy <= 1'b0;
      end
    end

    late <= match && early && !(start_even || start_odd_tick || run_reset);
    if (run_reset)
      busy <= 1'b0;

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
    else if (start_even || start_odd_tick)
      match <= period[23:10] == 14'd1;
    else if (hit)
      match <= !(is_last || false_start) && accumulator_next[28:10] == cycles_next;
    else
      match <= busy && accumulator[28:10] == cycles_next;

  // cycle count from the start edge
  assign shared_clear = start_even || start_odd_tick;
  assign shared_load  = 2'd1;
  assign shared_step  = 1'b1;

  // packet
  logic last_stop_low, all_low, parity_bad;

  assign last_stop_low = stop_low || !sample;
  assign all_low       = !seen_high && !sample;
  assign parity_bad    = parity_on && (parity_sum ^ parity_odd);

  assign packet_valid     = hit && is_last && !run_reset;
  assign packet_type      = !packet_valid ? UART_DATA : all_low ? UART_BREAK : last_stop_low ? UART_FRAME_ERR
                          : parity_bad ? UART_PARITY_ERR : UART_DATA;
  assign packet_error     = packet_valid && (all_low || last_stop_low || parity_bad);
  assign packet_field     = {23'd0, data};
  assign packet_aux       = {12'd0, accumulator[28:9]};
  assign packet_timestamp = {sample_time, hit_odd};

endmodule
