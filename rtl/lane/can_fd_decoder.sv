module can_fd_decoder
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
  input  logic [9:0]  shared_count,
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

  logic unused_inputs;

  assign unused_inputs = ^{timestamp[0], role_even[3:1], role_odd[3:1], options};

  logic        bit_valid, bit_value, bit_first;
  logic [47:0] bit_time;
  logic        switch_pending, end_pending, abort;

  can_bit_timing timing (
    .clk            (clk),
    .reset          (reset),
    .timestamp      (timestamp[47:1]),
    .line_even      (role_even[0]),
    .line_odd       (role_odd[0]),
    .timing0        (timing0),
    .timing1        (timing1),
    .switch_pending (switch_pending),
    .end_pending    (end_pending),
    .abort          (abort),
    .bit_valid      (bit_valid),
    .bit_value      (bit_value),
    .bit_first      (bit_first),
    .bit_time       (bit_time)
  );

  // frame fields in order of arrival
  typedef enum logic [4:0] {
    F_IDLE, F_ID_BASE, F_SRR_RTR, F_IDE, F_ID_EXT, F_RTR, F_FDF, F_R0, F_RES,
    F_BRS, F_ESI, F_DLC, F_DATA, F_STUFF_COUNT, F_CRC, F_CRC_DELIM, F_ACK,
    F_ACK_DELIM, F_EOF
  } field_t;

  function automatic logic [14:0] crc15_step(input logic [14:0] crc, input logic bit_in);
    return {crc[13:0], 1'b0} ^ ((bit_in ^ crc[14]) ? 15'h4599 : 15'h0);
  endfunction

  function automatic logic [16:0] crc17_step(input logic [16:0] crc, input logic bit_in);
    return {crc[15:0], 1'b0} ^ ((bit_in ^ crc[16]) ? 17'h1685B : 17'h0);
  endfunction

  function automatic logic [20:0] crc21_step(input logic [20:0] crc, input logic bit_in);
    return {crc[19:0], 1'b0} ^ ((bit_in ^ crc[20]) ? 21'h102899 : 21'h0);
  endfunction

  // data field length in bits, minus one, which is the byte count minus one above three set bits
  function automatic logic [9:0] data_last(input logic [3:0] dlc, input logic fd, input logic remote);
    logic [6:0] bytes_less_1;
    if (!fd)
      bytes_less_1 = remote ? 7'h7F : (dlc > 4'd8) ? 7'd7 : {3'd0, dlc} - 7'd1;
    else
      case (dlc)
        4'd9:    bytes_less_1 = 7'd11;
        4'd10:   bytes_less_1 = 7'd15;
        4'd11:   bytes_less_1 = 7'd19;
        4'd12:   bytes_less_1 = 7'd23;
        4'd13:   bytes_less_1 = 7'd31;
        4'd14:   bytes_less_1 = 7'd47;
        4'd15:   bytes_less_1 = 7'd63;
        default: bytes_less_1 = {3'd0, dlc} - 7'd1;
      endcase
    return {bytes_less_1, 3'b111};
  endfunction

  // Synthesis leaves the field in binary unless told, and the decode of five
  // bits then sits in front of every error and end-of-field test.
  (* fsm_encoding = "one-hot" *)
  field_t      field;
  logic [9:0]  count;
  logic        last_of_field;
  logic [4:0]  head_count;
  logic        run_value;
  logic [2:0]  run_length;
  logic        stuff_active;
  logic        fixed_due;
  logic [1:0]  fixed_group;
  logic [2:0]  stuff_count;
  logic [2:0]  count_bits;
  logic        crc_region;
  logic [9:0]  bit_index;
  logic [14:0] crc15;
  logic [16:0] crc17;
  logic [20:0] crc21;
  logic [28:0] identifier;
  logic        rtr, ide, fdf, brs, esi, ack, crc_long, crc_bad;
  logic [3:0]  dlc;
  logic [7:0]  byte0, byte1, byte2;

  // bit classification
  logic       frame_bit, dynamic_stuff, stuff_slot;
  logic [3:0] expected_count;
  logic [3:0] error_code;

  assign frame_bit       = bit_valid && !bit_first && field != F_IDLE;
  assign dynamic_stuff  = stuff_active && run_length == 3'd5;
  assign stuff_slot     = dynamic_stuff || fixed_due;
  assign expected_count = {stuff_count ^ (stuff_count >> 1), ^(stuff_count ^ (stuff_count >> 1))};

  always_comb begin
    error_code = 4'd0;
    if (frame_bit) begin
      if (stuff_slot) begin
        if (bit_value == run_value)
          error_code = CAN_ERR_STUFF;
      end else
        case (field)
          F_STUFF_COUNT:
            if (last_of_field && {count_bits, bit_value} != expected_count)
              error_code = CAN_ERR_STUFF_COUNT;
          F_CRC_DELIM:
            if (!bit_value)
              error_code = CAN_ERR_FORM;
          F_ACK_DELIM:
            if (!bit_value)
              error_code = CAN_ERR_FORM;
            else if (crc_bad)
              error_code = CAN_ERR_CRC;
          F_EOF:
            if (!bit_value)
              error_code = CAN_ERR_FORM;
          default: ;
        endcase
    end
  end

  logic start, ordinary, stuffed;

  assign start    = bit_valid && bit_first;
  assign ordinary = frame_bit && !stuff_slot;
  assign stuffed  = frame_bit && dynamic_stuff;

  // end of the data field
  field_t     after_data;
  logic [9:0] after_data_count;
  logic [9:0] data_count;
  logic       data_end;

  assign after_data       = field_t'(fdf ? F_STUFF_COUNT : F_CRC);
  assign after_data_count = fdf ? 10'd3 : 10'd14;
  assign data_count       = data_last({dlc[2:0], bit_value}, fdf, rtr);
  assign data_end         = ordinary && last_of_field
                            && (field == F_DATA || (field == F_DLC && data_count == 10'h3FF));

  // bit handling
  // The SOF sample is always dominant, so the CRC registers start from the
  // values they hold after shifting in a 0.
  always_ff @(posedge clk)
    if (start)
      crc15 <= 15'h0;
    else if (ordinary && crc_region)
      crc15 <= crc15_step(crc15, bit_value);

  always_ff @(posedge clk)
    if (start)
      crc17 <= 17'h1685B;
    else if ((ordinary && crc_region) || stuffed)
      crc17 <= crc17_step(crc17, bit_value);

  always_ff @(posedge clk)
    if (start)
      crc21 <= 21'h102899;
    else if ((ordinary && crc_region) || stuffed)
      crc21 <= crc21_step(crc21, bit_value);

  // A received CRC bit that differs from the top of the register leaves a nonzero remainder,
  // so the check is a sticky flag instead of a test of the whole register.
  logic crc_top;

  assign crc_top = fdf ? (crc_long ? crc21[20] : crc17[16]) : crc15[14];

  always_ff @(posedge clk)
    if (start)
      crc_bad <= 1'b0;
    else if (ordinary && field == F_CRC && bit_value != crc_top)
      crc_bad <= 1'b1;

  // the fields of a data packet are cleared in reset, so that an idle decoder drives zeros to the lane
  logic clear;

  assign clear = start || reset;

  always_ff @(posedge clk)
    if (clear)
      identifier <= '0;
    else if (ordinary && (field == F_ID_BASE || field == F_ID_EXT))
      identifier <= {identifier[27:0], bit_value};

  always_ff @(posedge clk)
    if (start)
      head_count <= 5'd0;
    else if (ordinary && field == F_DATA && head_count != 5'd24)
      head_count <= head_count + 5'd1;

  always_ff @(posedge clk)
    if (clear)
      byte0 <= 8'd0;
    else if (ordinary && field == F_DATA && head_count[4:3] == 2'd0)
      byte0 <= {byte0[6:0], bit_value};

  always_ff @(posedge clk)
    if (clear)
      byte1 <= 8'd0;
    else if (ordinary && field == F_DATA && head_count[4:3] == 2'd1)
      byte1 <= {byte1[6:0], bit_value};

  always_ff @(posedge clk)
    if (clear)
      byte2 <= 8'd0;
    else if (ordinary && field == F_DATA && head_count[4:3] == 2'd2)
      byte2 <= {byte2[6:0], bit_value};

  always_ff @(posedge clk)
    if (clear)
      dlc <= 4'd0;
    else if (ordinary && field == F_DLC)
      dlc <= {dlc[2:0], bit_value};

  always_ff @(posedge clk)
    if (clear)
      {rtr, ide, fdf, brs, esi, ack} <= '0;
    else if (ordinary)
      case (field)
        F_SRR_RTR, F_RTR: rtr <= bit_value;
        F_IDE:            ide <= bit_value;
        F_FDF:            fdf <= bit_value;
        F_BRS:            brs <= bit_value;
        F_ESI:            esi <= bit_value;
        F_ACK:            ack <= !bit_value;
        default: ;
      endcase

  // bits received with SOF and the current bit included, as error packets report
  // it, kept in the lane's shared counter. A frame ends well within 1024 bits, so
  // the count never reaches the saturation limit of the packet field.
  assign bit_index    = shared_count;
  assign shared_clear = start;
  assign shared_load  = 2'd2;
  assign shared_step  = frame_bit;

  always_ff @(posedge clk)
    if (start)
      stuff_count <= 3'd0;
    else if (stuffed)
      stuff_count <= stuff_count + 3'd1;

  always_ff @(posedge clk)
    if (ordinary && field == F_STUFF_COUNT)
      count_bits <= {count_bits[1:0], bit_value};

  // stuffing state
  logic fixed_region;

  assign fixed_region = fdf && (field == F_STUFF_COUNT || field == F_CRC);

  always_ff @(posedge clk) begin
    if (start) begin
      run_value  <= 1'b0;
      run_length <= 3'd1;
    end else if (frame_bit) begin
      run_value  <= bit_value;
      run_length <= (stuff_slot || bit_value != run_value) ? 3'd1 : run_length + 3'd1;
    end

    if (start)
      fixed_group <= 2'd0;
    else if (ordinary && fixed_region)
      fixed_group <= fixed_group + 2'd1;

    if (start)
      fixed_due <= 1'b0;
    else if (data_end && fdf)
      fixed_due <= 1'b1;
    else if (frame_bit && fixed_due)
      fixed_due <= 1'b0;
    else if (ordinary && fixed_region && fixed_group == 2'd3)
      fixed_due <= 1'b1;
  end

  // field sequence
  always_ff @(posedge clk) begin
    abort <= frame_bit && error_code != 4'd0;

    if (start) begin
      field         <= F_ID_BASE;
      count         <= 10'd10;
      last_of_field <= 1'b0;
      stuff_active  <= 1'b1;
      crc_region    <= 1'b1;
    end else if (frame_bit && error_code != 4'd0)
      field <= F_IDLE;
    else if (ordinary) begin
      count         <= count - 10'd1;
      last_of_field <= count == 10'd1;
      case (field)
        F_ID_BASE:
          if (last_of_field)
            field <= F_SRR_RTR;
        F_SRR_RTR:
          field <= F_IDE;
        F_IDE: begin
          field         <= field_t'(bit_value ? F_ID_EXT : F_FDF);
          count         <= 10'd17;
          last_of_field <= 1'b0;
        end
        F_ID_EXT:
          if (last_of_field)
            field <= F_RTR;
        F_RTR:
          field <= F_FDF;
        F_FDF: begin
          field         <= field_t'(bit_value ? F_RES : ide ? F_R0 : F_DLC);
          count         <= 10'd3;
          last_of_field <= 1'b0;
        end
        F_R0: begin
          field         <= F_DLC;
          count         <= 10'd3;
          last_of_field <= 1'b0;
        end
        F_RES:
          field <= F_BRS;
        F_BRS:
          field <= F_ESI;
        F_ESI: begin
          field         <= F_DLC;
          count         <= 10'd3;
          last_of_field <= 1'b0;
        end
        F_DLC:
          if (last_of_field) begin
            crc_long      <= fdf && {dlc[2:0], bit_value} > 4'd10;
            field         <= F_DATA;
            count         <= data_count;
            last_of_field <= 1'b0;
          end
        F_DATA: ;
        F_STUFF_COUNT:
          if (last_of_field) begin
            field         <= F_CRC;
            count         <= crc_long ? 10'd20 : 10'd16;
            last_of_field <= 1'b0;
          end
        F_CRC:
          if (last_of_field) begin
            field      <= F_CRC_DELIM;
            crc_region <= 1'b0;
          end
        F_CRC_DELIM: begin
          field        <= F_ACK;
          stuff_active <= 1'b0;
        end
        F_ACK:
          field <= F_ACK_DELIM;
        F_ACK_DELIM: begin
          field         <= F_EOF;
          count         <= 10'd6;
          last_of_field <= 1'b0;
        end
        F_EOF:
          if (last_of_field)
            field <= F_IDLE;
        default:
          field <= F_IDLE;
      endcase
      if (data_end) begin
        field         <= after_data;
        count         <= after_data_count;
        last_of_field <= 1'b0;
        stuff_active  <= !fdf;
      end
    end

    if (reset) begin
      field <= F_IDLE;
      abort <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!reset && field != F_IDLE && last_of_field != (count == 10'd0))
      $fatal(1, "can_fd_decoder: last-of-field flag differs from the count");
`endif

  // hand-off to the bit timing
  // These reach the timing three cycles after the sample they follow, so sample
  // points must be at least 8 ticks apart. Periods of 16 ticks or more with a
  // jump width up to min(sample point, period - sample point) give that.
  always_ff @(posedge clk) begin
    switch_pending <= (field == F_BRS && !dynamic_stuff) || (field == F_CRC_DELIM && fdf && brs);
    end_pending    <= field == F_EOF && last_of_field;
  end

  // packet, formed from the registered bit
  logic frame_error, frame_end;

  assign frame_error = frame_bit && error_code != 4'd0;
  assign frame_end   = frame_bit && !stuff_slot && field == F_ACK_DELIM;

  assign packet_valid     = !reset && (frame_error || frame_end);
  assign packet_type      = frame_error ? CAN_ERROR : fdf ? CAN_FD_DATA : rtr ? CAN_REMOTE : CAN_DATA;
  assign packet_error     = frame_error || (frame_end && !ack);
  assign packet_field     = frame_error ? {6'd0, bit_index, 12'd0, error_code} : {rtr, fdf, ide, identifier};
  assign packet_aux       = frame_error ? {3'd0, identifier} : {byte2, byte1, byte0, 1'b0, ack, esi, brs, dlc};
  assign packet_timestamp = bit_time;

endmodule
