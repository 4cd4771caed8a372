module can_bit_timing (
  input  logic        clk,
  input  logic        reset,
  input  logic [47:1] timestamp,
  input  logic        line_even,
  input  logic        line_odd,
  input  logic [31:0] timing0,
  input  logic [31:0] timing1,
  input  logic        switch_pending,
  input  logic        end_pending,
  input  logic        abort,
  output logic        bit_valid,
  output logic        bit_value,
  output logic        bit_first,
  output logic [47:0] bit_time
);

  // constants of one bit-timing phase
  typedef struct packed {
    logic [11:0] point;
    logic [11:0] point_minus_1;
    logic [12:0] two_minus_period;
    logic [11:0] lengthen_step;
    logic [11:0] shorten_step;
    logic [12:0] shorten_wrap;
    logic [7:0]  width;
    logic        width_zero;
    logic        width_one;
    logic        point_zero;
    logic        point_one;
  } phase_t;

  // the sample point, the jump width and their flags come from the setting itself at the swap
  typedef struct packed {
    logic [11:0] point_minus_1;
    logic [12:0] two_minus_period;
    logic [11:0] lengthen_step;
    logic [11:0] shorten_step;
    logic [12:0] shorten_wrap;
  } built_t;

  phase_t      active;
  built_t      other;
  logic [11:0] switch_odd, switch_even, switch_edge;
  logic        switch_edge_wraps;
  logic [15:0] integration;

  logic data_phase;

  // constant calculator
  // The constants of the phase not in use are built bit-serially, LSB first,
  // in the 16 cycles after every phase change. A phase lasts far longer, so
  // they are ready at the next switch. The start is registered to keep the
  // sample decision off the calculator's enables, so the build begins a cycle
  // after the change.
  logic        calc_busy;
  logic [3:0]  step;
  logic [15:0] select;
  logic [31:0] setting;
  logic [15:0] period_bits, point_bits, width_bits;
  logic        p, s, w;
  logic [2:0]  p_history;
  logic        two;

  assign setting     = data_phase ? timing0 : timing1;
  assign period_bits = {4'd0, setting[11:0]};
  assign point_bits  = {4'd0, setting[23:12]};
  assign width_bits  = {8'd0, setting[31:24]};
  assign p           = |(period_bits & select);
  assign s           = |(point_bits & select);
  assign w           = |(width_bits & select);
  assign two         = step == 4'd1;

  // one serial adder per constant, each a stream plus another stream or a
  // short constant, so every carry is a single bit
  logic [1:0] sum_point_m1, sum_two_m_p, sum_len, sum_sho, sum_wrap, sum_odd;
  logic [1:0] sum_even, sum_u, sum_edge, sum_z, sum_ten, sum_order;
  logic       carry_point_m1, carry_two_m_p, carry_len, carry_sho, carry_wrap, carry_odd;
  logic       carry_even, carry_u, carry_edge, carry_z, carry_ten, carry_order;
  logic       period_nonzero, point_below_period;
  logic       u_sign, z_sign, z_nonzero;

  assign sum_point_m1 = 2'(s) + 2'd1 + 2'(carry_point_m1);
  assign sum_two_m_p  = 2'(!p) + 2'(two) + 2'(carry_two_m_p);
  assign sum_len      = 2'(!w) + 2'(two) + 2'(carry_len);
  assign sum_sho      = 2'(w) + 2'(two) + 2'(carry_sho);
  assign sum_wrap     = 2'(w) + 2'(sum_two_m_p[0]) + 2'(carry_wrap);
  assign sum_odd      = 2'(s) + 2'(carry_odd);
  assign sum_even     = 2'(s) + 2'(two) + 2'(carry_even);
  assign sum_u        = 2'(s) + 2'(sum_two_m_p[0]) + 2'(carry_u);
  assign sum_edge     = 2'(s) + 2'(sum_sho[0]) + 2'(carry_edge);
  assign sum_z        = 2'(s) + 2'(sum_wrap[0]) + 2'(carry_z);
  assign sum_ten      = 2'(p_history[0]) + 2'(p_history[2]) + 2'(carry_ten);
  assign sum_order    = 2'(s) + 2'(!p) + 2'(carry_order);

  logic calc_start;

  always_ff @(posedge clk) begin
    if (calc_start) begin
      calc_busy <= 1'b1;
      step      <= 4'd0;
      select    <= 16'd1;
      p_history <= 3'd0;
      z_nonzero <= 1'b0;
      {carry_point_m1, carry_sho, carry_wrap, carry_even, carry_u} <= '0;
      {carry_edge, carry_z, carry_ten}                              <= '0;
      {carry_two_m_p, carry_len, carry_odd, carry_order}            <= '1;
      period_nonzero <= 1'b0;
    end else if (calc_busy) begin
      step      <= step + 4'd1;
      select    <= {select[14:0], 1'b0};
      p_history <= {p_history[1:0], p};
      if (step == 4'd15)
        calc_busy <= 1'b0;

      carry_point_m1 <= sum_point_m1[1];
      carry_two_m_p  <= sum_two_m_p[1];
      carry_len      <= sum_len[1];
      carry_sho      <= sum_sho[1];
      carry_wrap     <= sum_wrap[1];
      carry_odd      <= sum_odd[1];
      carry_even     <= sum_even[1];
      carry_u        <= sum_u[1];
      carry_edge     <= sum_edge[1];
      carry_z        <= sum_z[1];
      carry_ten      <= sum_ten[1];
      carry_order    <= sum_order[1];
      period_nonzero <= period_nonzero | p;
      if (step == 4'd12)
        point_below_period <= sum_order[0];

      if (step < 4'd12) begin
        other.point_minus_1 <= {sum_point_m1[0], other.point_minus_1[11:1]};
        other.lengthen_step <= {sum_len[0], other.lengthen_step[11:1]};
        other.shorten_step  <= {sum_sho[0], other.shorten_step[11:1]};
        switch_odd          <= {sum_odd[0], switch_odd[11:1]};
      end
      if (step < 4'd13) begin
        other.two_minus_period <= {sum_two_m_p[0], other.two_minus_period[12:1]};
        other.shorten_wrap     <= {sum_wrap[0], other.shorten_wrap[12:1]};
      end
      if (step < 4'd14) begin
        u_sign    <= sum_u[0];
        z_sign    <= sum_z[0];
        z_nonzero <= z_nonzero | sum_z[0];
      end
      if (data_phase)
        integration <= {sum_ten[0], integration[15:1]};
    end
  end

  // wrap of the even-tick value, and the three outcomes of an edge on the odd tick
  logic shift_twelve, fix_step;

  assign shift_twelve = calc_busy && !calc_start && step < 4'd12;
  assign fix_step     = calc_busy && !calc_start && step == 4'd14;

  always_ff @(posedge clk)
    if (fix_step && !u_sign)
      switch_even <= 12'd0;
    else if (shift_twelve)
      switch_even <= {sum_even[0], switch_even[11:1]};

  always_ff @(posedge clk)
    if (fix_step && !z_sign)
      switch_edge[11:1] <= 11'd0;
    else if (shift_twelve)
      switch_edge[11:1] <= {sum_edge[0], switch_edge[11:2]};

  always_ff @(posedge clk)
    if (fix_step && !z_sign)
      switch_edge[0] <= z_nonzero;
    else if (shift_twelve)
      switch_edge[0] <= switch_edge[1];

  always_ff @(posedge clk)
    if (fix_step)
      switch_edge_wraps <= !z_sign && z_nonzero;

  // a phase with a zero period or a sample point past the period is not used
  logic other_usable, nominal_usable;

  always_ff @(posedge clk) begin
    if (fix_step)
      other_usable <= period_nonzero && point_below_period;
    if (reset)
      nominal_usable <= 1'b0;
    else if (fix_step && data_phase)
      nominal_usable <= period_nonzero && point_below_period;
  end

  // bus state
  typedef enum logic [1:0] {BUS_WAIT, BUS_IDLE, BUS_FRAME} bus_t;

  bus_t        bus;
  logic [11:0] count;
  logic        synced;
  logic        last_bit;
  logic        first_pending;
  logic        line_last;
  logic [15:0] quiet;

  // edges and bus integration
  // quiet is the recessive run before the next even tick plus one, so the
  // odd tick compares it with the integration length and the even tick needs
  // it to be larger. It stops at 0xC000, which is above any integration length
  // (10 x 4095 ticks), so a short saturation test is enough.
  logic edge_even, edge_odd, in_frame;
  logic quiet_odd, quiet_even;

  assign edge_even  = line_last && !line_even;
  assign edge_odd   = line_even && !line_odd;
  assign in_frame   = bus == BUS_FRAME;
  assign quiet_odd  = !calc_busy && quiet >= integration;
  assign quiet_even = !calc_busy && {integration, 1'b1} < {quiet, 1'b0};

  // counter arithmetic
  logic        at_point, before_point, below_point;
  logic [11:0] plus_two, lengthened, shortened;
  logic [12:0] wrapped, shorten_wrapped;
  logic        near_last, at_last, below_width, wrap_any, wrap_two;

  // Each comparison with the sample point is a carry chain with no LUT behind
  // it, because an equality test takes three LUT levels at the head of the loop.
  // The appended bits keep the second chain apart, as synthesis would otherwise
  // share one subtraction and build the other result from an equality test.
  // The second term of below_width is the wrap of count + 2 - width in 13 bits
  // at the two top counts, kept so that the jump is the same as the sum gave.
  logic below_point_minus_1, above_point;

  assign below_point         = count < active.point;
  assign above_point         = {active.point, 1'b1} < {count, 1'b0};
  assign below_point_minus_1 = count < active.point_minus_1;
  assign at_point            = !below_point && !above_point;
  assign before_point        = !below_point_minus_1 && (below_point || active.point_zero);

  assign plus_two        = count + 12'd2;
  assign wrapped         = {1'b0, count} + active.two_minus_period;
  assign lengthened      = count + active.lengthen_step;
  assign shortened       = count + active.shorten_step;
  assign shorten_wrapped = {1'b0, count} + active.shorten_wrap;
  assign near_last       = !wrapped[12];
  assign at_last         = near_last && wrapped[0];
  assign below_width     = count < {4'd0, active.width}
                         || (&count[11:1] && (active.width_zero || (active.width_one && count[0])));
  assign wrap_any        = !shorten_wrapped[12];
  assign wrap_two        = wrap_any && shorten_wrapped[11:1] != 11'd0;

  // resynchronization, at most one edge per cycle and one per bit
  // A bit starts on a tick whose count is 0, which re-enables the jump. An edge
  // on the odd tick sees the even tick's sample, if any, as the last bit.
  logic synced_even, resync_even, resync_odd;

  assign synced_even = synced && count != 12'd0;
  assign resync_even = in_frame && edge_even && !synced_even && last_bit;
  assign resync_odd  = in_frame && edge_odd && (!synced_even || at_last) && (at_point || last_bit);

  // samples
  // A sample needs the count at the point or one below it, where the count's
  // zero test is a constant of the phase. The resync terms are taken for those
  // two counts alone, so the samples and the rate switch wait only for the
  // compare chains.
  logic sample_even, sample_odd;
  logic resync_even_at_point, resync_even_before, resync_odd_before;

  assign resync_even_at_point = in_frame && edge_even && last_bit && !(synced && !active.point_zero);
  assign resync_even_before   = in_frame && edge_even && last_bit && !(synced && !active.point_one);
  assign resync_odd_before    = in_frame && edge_odd && last_bit && (!(synced && !active.point_one) || at_last);

  assign sample_even = in_frame && at_point && !resync_even_at_point;
  assign sample_odd  = in_frame && ((at_point && resync_even_at_point && active.width_one)
                    || (before_point && !resync_even_before && !resync_odd_before));

`ifndef SYNTHESIS
  logic sample_even_full, sample_odd_full;

  assign sample_even_full = in_frame && !resync_even && at_point;
  assign sample_odd_full  = in_frame && (resync_even ? at_point && active.width_one : !resync_odd && before_point);

  always @(posedge clk)
    if (!reset && (sample_even != sample_even_full || sample_odd != sample_odd_full))
      $fatal(1, "can_bit_timing: split sample decision differs from the full condition");
`endif

  // bit rate switch at the BRS and CRC delimiter sample points
  logic switch_at_even, switch_at_odd;

  assign switch_at_even = sample_even && switch_pending && (data_phase || (line_even && other_usable));
  assign switch_at_odd  = sample_odd && switch_pending && (data_phase || (line_odd && other_usable));

  // frame boundaries
  // A recessive SOF sample is taken as a glitch and the bus is idle again.
  logic leave_even, leave_odd, idle_at_odd, sof_even, sof_odd, sof_data, swap;

  assign leave_even  = sample_even && (first_pending ? line_even : end_pending);
  assign leave_odd   = sample_odd && (first_pending ? line_odd : end_pending);
  assign idle_at_odd = bus == BUS_IDLE || (leave_even && line_even);
  assign sof_even    = nominal_usable && !in_frame && !line_even && (bus == BUS_IDLE ? line_last : quiet_even);
  assign sof_odd     = nominal_usable && !sof_even && edge_odd && (idle_at_odd || (bus == BUS_WAIT && quiet_odd));
  assign swap        = switch_at_even || switch_at_odd || sof_data;

  // An SOF in the data phase needs no sample of the same cycle, because a frame
  // always returns to the nominal phase before it ends. This keeps the sample
  // decision of the even tick off the swap and its wide enable.
  assign sof_data = data_phase && (sof_even || (nominal_usable && edge_odd
                    && (bus == BUS_IDLE || (bus == BUS_WAIT && quiet_odd))));

  always_ff @(posedge clk)
    if (reset)
      calc_start <= 1'b1;
    else
      calc_start <= swap;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!reset && sof_data != ((sof_even || sof_odd) && data_phase))
      $fatal(1, "can_bit_timing: shortened SOF swap differs from the full condition");
`endif

  // next count, one choice of the sums and constants
  // A jump that wraps keeps at most bit 0 of shorten_wrapped, because a larger value is a
  // jump to the bit end and restarts the count. The jump is formed for an edge on either
  // tick and chosen by the resync terms, which wait for the count's zero test. SOF and the
  // rate switch are applied last to keep their wide conditions off the sum selects.
  logic lengthen_even, lengthen_odd, constant_even, constant_odd;
  logic [11:0] shorten_value, jump_even, jump_odd, run_on, count_step, count_next;

  assign lengthen_even = !above_point;
  assign lengthen_odd  = below_point || at_last;
  assign constant_even = lengthen_even ? below_width : wrap_two;
  assign constant_odd  = lengthen_odd ? below_width || at_last : wrap_two;

  assign shorten_value = wrap_any ? {11'd0, shorten_wrapped[0]} : shortened;
  assign jump_even     = constant_even ? 12'd2 : lengthen_even ? lengthened : shorten_value;
  assign jump_odd      = constant_odd ? 12'd1 : lengthen_odd ? lengthened : shorten_value;
  assign run_on        = near_last ? wrapped[11:0] : plus_two;
  assign count_step    = resync_even ? jump_even : resync_odd ? jump_odd : run_on;

  always_comb
    if (sof_even || sof_odd)
      count_next = sof_even ? 12'd2 : 12'd1;
    else if (switch_at_even)
      count_next = edge_odd ? switch_edge : switch_even;
    else if (switch_at_odd)
      count_next = switch_odd;
    else
      count_next = count_step;

  always_ff @(posedge clk) begin
    line_last <= line_odd;

    if (!line_odd)
      quiet <= 16'd1;
    else if (!line_even)
      quiet <= 16'd2;
    else if (!(quiet[15] && quiet[14]))
      quiet <= quiet + 16'd2;

    count <= count_next;

    if (sample_odd)
      last_bit <= line_odd;
    else if (sample_even)
      last_bit <= line_even;

    // a jump that ends the bit on the edge tick starts a fresh bit
    if (resync_even)
      synced <= below_point || at_point || !(wrap_two || (wrap_any && shorten_wrapped[0]));
    else if (resync_odd)
      synced <= switch_at_even ? !switch_edge_wraps
              : (below_point || at_last || !(wrap_two || (wrap_any && shorten_wrapped[0])));
    else
      synced <= synced_even && !at_last;

    if (sample_even || sample_odd)
      first_pending <= 1'b0;

    if (in_frame) begin
      if ((leave_even && line_even) || (leave_odd && line_odd))
        bus <= BUS_IDLE;
      else if (leave_even || leave_odd)
        bus <= BUS_WAIT;
      if (abort)
        bus <= BUS_WAIT;
    end

    if (sof_even || sof_odd) begin
      bus           <= BUS_FRAME;
      synced        <= 1'b1;
      last_bit      <= 1'b0;
      first_pending <= 1'b1;
    end

    // the phase in use and the one being built trade places
    if (swap) begin
      active     <= {setting[23:12], other, setting[31:24], setting[31:24] == 8'd0, setting[31:24] == 8'd1,
                     setting[23:12] == 12'd0, setting[23:12] == 12'd1};
      data_phase <= !data_phase;
    end

    bit_valid <= (sample_even && !(first_pending && line_even))
              || (sample_odd && !(first_pending && line_odd));
    bit_value <= sample_odd ? line_odd : line_even;
    bit_first <= first_pending;
    bit_time  <= {timestamp, sample_odd};

    // after a reset the nominal constants are built first and taken at SOF
    if (reset) begin
      bus        <= BUS_WAIT;
      quiet      <= 16'd1;
      bit_valid  <= 1'b0;
      bit_time   <= '0;
      data_phase <= 1'b1;
    end
  end

endmodule
