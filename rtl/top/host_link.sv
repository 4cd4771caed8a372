module host_link
  import saltation_pkg::*;
(
  input  logic        clk,
  input  logic        device_reset,

  // command bytes from the usb domain
  input  logic        command_empty,
  input  logic [7:0]  command_byte,
  output logic        command_read,
  output logic        command_clear,

  // response entries towards the usb domain
  input  logic        response_full,
  input  logic [10:0] response_level,
  output logic        response_write,
  output logic [9:0]  response_entry,
  output logic        response_clear,

  // register bus
  output logic        register_valid,
  input  logic        register_ready,
  output logic        register_write,
  output logic [15:0] register_address,
  output logic [31:0] register_wdata,
  input  logic        register_response_valid,
  input  logic [31:0] register_rdata,
  input  logic        register_bad_address,

  // ring readout
  output logic        read_request_valid,
  input  logic        read_request_ready,
  output logic [20:0] read_request_slot,
  output logic [11:0] read_request_count,
  output logic        readout_flush_request,
  input  logic        readout_flush_done,

  // records of the last RING_READ all sent, usb domain
  input  logic        bulk_done_toggle,

  // clock-loss detector
  input  logic        usb_alive_toggle,
  output logic        usb_clock_lost,

  output logic [31:0] link_status
);

  localparam logic [7:0] OPCODE_WRITE      = 8'h01;
  localparam logic [7:0] OPCODE_READ       = 8'h02;
  localparam logic [7:0] OPCODE_READ_BLOCK = 8'h03;
  localparam logic [7:0] OPCODE_RING_READ  = 8'h04;
  localparam logic [7:0] OPCODE_RESYNC     = 8'h05;

  localparam logic [7:0] STATUS_OK           = 8'd0;
  localparam logic [7:0] STATUS_REPEAT       = 8'd1;
  localparam logic [7:0] STATUS_SEQUENCE     = 8'd2;
  localparam logic [7:0] STATUS_BAD_ARGUMENT = 8'd3;
  localparam logic [7:0] STATUS_BAD_ADDRESS  = 8'd4;

  localparam logic [1:0] ENTRY_BYTE = 2'd0;
  localparam logic [1:0] ENTRY_LAST = 2'd1;
  localparam logic [1:0] ENTRY_BULK = 2'd2;

  // clock-loss detector
  logic       executing;
  logic       alive_seen, alive_last;
  logic [5:0] quiet_count;
  logic [3:0] return_count;
  logic       link_down;
  logic [4:0] release_count;
  logic       flush_outstanding;
  logic [15:0] loss_count;

  sync_bit alive_sync (.clk(clk), .d(usb_alive_toggle), .q(alive_seen));

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      alive_last        <= 1'b0;
      quiet_count       <= '0;
      return_count      <= '0;
      link_down         <= 1'b1;
      usb_clock_lost    <= 1'b1;
      release_count     <= '0;
      flush_outstanding <= 1'b0;
      loss_count        <= '0;
    end else begin
      alive_last <= alive_seen;

      if (alive_seen != alive_last) begin
        quiet_count <= '0;
        if (return_count != 4'd15)
          return_count <= return_count + 4'd1;
      end else if (quiet_count != 6'd63)
        quiet_count <= quiet_count + 6'd1;

      if (readout_flush_done)
        flush_outstanding <= 1'b0;

      if (!link_down && quiet_count == 6'd32) begin
        link_down         <= 1'b1;
        usb_clock_lost    <= 1'b1;
        return_count      <= '0;
        release_count     <= '0;
        flush_outstanding <= 1'b1;
        loss_count        <= loss_count + 16'd1;
      end else if (link_down) begin
        if (quiet_count >= 6'd32)
          return_count <= '0;
        if (usb_clock_lost && return_count >= 4'd8 && !flush_outstanding)
          usb_clock_lost <= 1'b0;
        // the usb side leaves reset three of its cycles after the release
        if (!usb_clock_lost && release_count != 5'd31)
          release_count <= release_count + 5'd1;
        if (!usb_clock_lost && release_count == 5'd31 && !executing)
          link_down <= 1'b0;
      end
    end

  // the first loss after the device reset is the clock not yet running, and is not counted
  assign readout_flush_request = (!link_down && quiet_count == 6'd32);
  assign command_clear  = link_down;
  assign response_clear = link_down;

  // ring readout in progress
  // A RING_READ is held until the usb side has sent every record of the previous one, because the
  // ring readout takes one request at a time.
  logic bulk_done_seen, bulk_done_last, ring_outstanding, ring_issued;

  sync_bit bulk_done_sync (.clk(clk), .d(bulk_done_toggle), .q(bulk_done_seen));

  assign ring_issued = read_request_valid && read_request_ready;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      bulk_done_last   <= 1'b0;
      ring_outstanding <= 1'b0;
    end else begin
      bulk_done_last <= bulk_done_seen;
      if (link_down || bulk_done_seen != bulk_done_last)
        ring_outstanding <= 1'b0;
      else if (ring_issued)
        ring_outstanding <= 1'b1;
    end

  // sliding frame window
  logic [11:0][7:0] window;
  logic [3:0]       window_count;
  logic             window_check;
  logic             frame_found;
  logic [15:0]      window_crc;

  // rolling crc of window[0:9]
  // Each shift adds window[10] and removes window[0]. The removed byte's share is its own CRC from a
  // zero start, carried through ten zero bytes, and the constant cancels the extra step that the
  // shift gives the 0xFFFF start.
  function automatic logic [15:0] crc16_zero_bytes(input logic [15:0] value, input int count);
    logic [15:0] next;
    next = value;
    for (int i = 0; i < count; i++)
      next = crc16_step(next, 8'h00);
    return next;
  endfunction

  localparam logic [15:0] CRC_EMPTY_WINDOW = crc16_zero_bytes(16'hFFFF, 10);
  localparam logic [15:0] CRC_ROLL_CONSTANT = crc16_zero_bytes(16'hFFFF, 10) ^ crc16_zero_bytes(16'hFFFF, 11);

  logic [15:0] window_crc_rolled;
  assign window_crc_rolled = crc16_step(window_crc, window[10])
                             ^ crc16_zero_bytes(crc16_step(16'h0000, window[0]), 10) ^ CRC_ROLL_CONSTANT;

  assign frame_found = window_check && window_count == 4'd12 && window[0] == 8'hA5 && window[3] == 8'h00
                       && window_crc == {window[10], window[11]};

  // response fifo room
  // The write is registered, so the entry written in this cycle is not yet in the level. One free
  // entry is kept for it, and an entry can then be written in every cycle.
  logic response_room;
  assign response_room = !response_full && response_level != 11'd1023;

  // readable register addresses, as the register file answers them
  function automatic logic register_readable(input logic [15:0] a);
    logic [2:0] offset;
    offset = a[2:0];
    if (a[15:12] == 4'h1 || a[15:11] == 5'b00001 || a[15:6] == 10'h001 || a[15:4] == 12'h003
        || a[15:10] == 6'b001000)
      return 1'b1;
    if (a[15:7] == 9'h001)
      return offset != 3'd7;
    if (a[15:4] == 12'h010)
      return offset != 3'd7 && !(a[3] && offset != 3'd0 && !offset[2]);
    if (a[15:6] == 10'h000)
      unique case (a[5:0])
        6'h00, 6'h01, 6'h02, 6'h03, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09, 6'h0A, 6'h0B,
        6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16, 6'h18, 6'h19, 6'h1A, 6'h1B,
        6'h20, 6'h21, 6'h22: return 1'b1;
        default: return 1'b0;
      endcase
    return 1'b0;
  endfunction

  // execution
  typedef enum logic [3:0] {
    FRAME,
    DECIDE,
    REGISTER_ISSUE,
    REGISTER_WAIT,
    RING_ISSUE,
    HEADER,
    PAYLOAD,
    BULK_LOW,
    BULK_HIGH,
    CHECK,
    BLOCK
  } state_t;

  state_t      state;
  logic [7:0]  sequence_number, opcode;
  logic [15:0] address;
  logic [31:0] data;
  logic [7:0]  expected, last_executed;
  logic        any_executed;
  logic [7:0]  status;
  logic [7:0]  last_status;
  logic        first_execution;
  logic        execute;
  logic [8:0]  words_left;
  logic [15:0] check_address;
  logic [8:0]  check_left;
  logic [5:0]  block_end;
  logic [15:0] payload_length;
  logic [2:0]  header_index;
  logic [31:0] payload_word;
  logic [1:0]  payload_byte;
  logic [7:0]  payload_bytes;

  // 2 KB zone of the last word of a READ_BLOCK
  assign block_end = 6'(({1'b0, address} + {8'd0, data[8:0]} - 17'd1) >> 11);

  // READ_BLOCK words, read once each and sent from a buffer of two
  // A request stays raised while the access before it runs, so the register file takes it in the
  // cycle in which it answers, and a hit-buffer word takes five cycles.
  logic [8:0]  requests_left;
  logic        outstanding;
  logic [1:0]  buffer_count;
  logic [31:0] buffer_head, buffer_next;
  logic [15:0] answer_address;
  logic        block_take, block_answer, block_send, block_pop;
  logic        outstanding_after;
  logic [1:0]  buffer_after;
  logic [8:0]  requests_after;

  assign block_take        = state == BLOCK && register_valid && register_ready;
  assign block_answer      = state == BLOCK && register_response_valid;
  assign block_send        = state == BLOCK && !link_down && buffer_count != 2'd0 && response_room;
  assign block_pop         = block_send && payload_byte == 2'd3;
  assign outstanding_after = block_take || (outstanding && !block_answer);
  assign buffer_after      = buffer_count + 2'(block_answer) - 2'(block_pop);
  assign requests_after    = requests_left - 9'(block_take);

  assign executing = (state == REGISTER_WAIT) || outstanding;

  assign link_status = {loss_count, any_executed ? last_executed : 8'hFF, expected};

  assign read_request_slot  = data[20:0];
  assign read_request_count = address[11:0];

  logic [7:0] header_byte;
  always_comb
    unique case (header_index)
      3'd0: header_byte = 8'h5A;
      3'd1: header_byte = sequence_number;
      3'd2: header_byte = opcode;
      3'd3: header_byte = status;
      3'd4: header_byte = payload_length[7:0];
      default: header_byte = payload_length[15:8];
    endcase

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      state              <= FRAME;
      window             <= '0;
      window_crc         <= CRC_EMPTY_WINDOW;
      window_count       <= '0;
      window_check       <= 1'b0;
      command_read       <= 1'b0;
      expected           <= '0;
      last_executed      <= '0;
      any_executed       <= 1'b0;
      sequence_number    <= '0;
      opcode             <= '0;
      address            <= '0;
      data               <= '0;
      status             <= '0;
      last_status        <= '0;
      first_execution    <= 1'b0;
      execute            <= 1'b0;
      words_left         <= '0;
      check_address      <= '0;
      check_left         <= '0;
      requests_left      <= '0;
      outstanding        <= 1'b0;
      buffer_count       <= '0;
      answer_address     <= '0;
      payload_length     <= '0;
      header_index       <= '0;
      payload_word       <= '0;
      payload_byte       <= '0;
      payload_bytes      <= '0;
      register_valid     <= 1'b0;
      register_write     <= 1'b0;
      register_address   <= '0;
      register_wdata     <= '0;
      read_request_valid <= 1'b0;
      response_write     <= 1'b0;
      response_entry     <= '0;
    end else begin
      command_read   <= 1'b0;
      window_check   <= 1'b0;
      response_write <= 1'b0;

      unique case (state)
        // one byte every two cycles: shift, then check
        FRAME:
          if (link_down) begin
            window_count <= '0;
          end else if (frame_found) begin
            window_count    <= '0;
            sequence_number <= window[1];
            opcode          <= window[2];
            address         <= {window[5], window[4]};
            data            <= {window[9], window[8], window[7], window[6]};
            state           <= DECIDE;
          end else if (!command_empty && !command_read && !window_check) begin
            command_read <= 1'b1;
            window       <= {command_byte, window[11:1]};
            window_crc   <= window_crc_rolled;
            window_count <= (window_count == 4'd12) ? 4'd12 : window_count + 4'd1;
            window_check <= 1'b1;
          end

        DECIDE: begin
          header_index   <= '0;
          payload_length <= '0;
          payload_bytes  <= '0;
          execute        <= 1'b0;
          first_execution <= 1'b0;
          if (opcode == OPCODE_RESYNC) begin
            status          <= STATUS_OK;
            payload_length  <= 16'd8;
            payload_bytes   <= 8'd8;
            state           <= HEADER;
          end else if (sequence_number == expected || (any_executed && sequence_number == last_executed)) begin
            status  <= (sequence_number == expected) ? STATUS_OK : STATUS_REPEAT;
            execute <= 1'b1;
            if (sequence_number == expected) begin
              expected        <= expected + 8'd1;
              last_executed   <= sequence_number;
              any_executed    <= 1'b1;
              first_execution <= 1'b1;
              last_status     <= STATUS_OK;
            end
            unique case (opcode)
              OPCODE_WRITE: begin
                if (sequence_number == expected) begin
                  register_write   <= 1'b1;
                  register_address <= address;
                  register_wdata   <= data;
                  register_valid   <= 1'b1;
                  state            <= REGISTER_ISSUE;
                end else begin
                  // a repeated write answers with the status of its first execution
                  status <= (last_status == STATUS_OK) ? STATUS_REPEAT : last_status;
                  state  <= HEADER;
                end
              end
              OPCODE_READ: begin
                words_left       <= 9'd1;
                payload_length   <= 16'd4;
                register_write   <= 1'b0;
                register_address <= address;
                register_valid   <= 1'b1;
                state            <= REGISTER_ISSUE;
              end
              OPCODE_READ_BLOCK:
                if (data[8:0] == 9'd0 || data[31:9] != 23'd0 || data[8:0] > 9'd256) begin
                  status      <= STATUS_BAD_ARGUMENT;
                  last_status <= (sequence_number == expected) ? STATUS_BAD_ARGUMENT : last_status;
                  state  <= HEADER;
                end else begin
                  // the header status comes from the address map, so each word is read only once
                  words_left       <= data[8:0];
                  requests_left    <= data[8:0];
                  payload_length   <= {5'd0, data[8:0], 2'b00};
                  register_write   <= 1'b0;
                  register_address <= address;
                  answer_address   <= address;
                  check_address    <= address;
                  check_left       <= data[8:0];
                  // a block wholly inside the hit buffer or the descriptor RAM needs no check
                  if (block_end == {1'b0, address[15:11]} && (address[15:11] == 5'b00001 || address[15:12] == 4'h1))
                    state <= HEADER;
                  else
                    state <= CHECK;
                end
              OPCODE_RING_READ:
                if (address[11:0] == 12'd0 || address[15:12] != 4'd0) begin
                  status      <= STATUS_BAD_ARGUMENT;
                  last_status <= (sequence_number == expected) ? STATUS_BAD_ARGUMENT : last_status;
                  state  <= HEADER;
                end else begin
                  payload_length <= {address[11:0], 4'd0};
                  state          <= RING_ISSUE;
                end
              default: begin
                status      <= STATUS_BAD_ARGUMENT;
                  last_status <= (sequence_number == expected) ? STATUS_BAD_ARGUMENT : last_status;
                state  <= HEADER;
              end
            endcase
          end else begin
            status         <= STATUS_SEQUENCE;
            payload_length <= 16'd1;
            payload_bytes  <= 8'd1;
            state          <= HEADER;
          end
        end

        // one address a cycle
        CHECK: begin
          if (!register_readable(check_address)) begin
            if (status == STATUS_OK)
              status <= STATUS_BAD_ADDRESS;
            if (first_execution)
              last_status <= STATUS_BAD_ADDRESS;
          end
          check_address <= check_address + 16'd1;
          check_left    <= check_left - 9'd1;
          if (check_left == 9'd1)
            state <= HEADER;
        end

        REGISTER_ISSUE:
          if (register_ready) begin
            register_valid <= 1'b0;
            state          <= REGISTER_WAIT;
          end

        // single reads and writes finish here before the header, so their status is known
        REGISTER_WAIT:
          if (register_response_valid) begin
            if (register_bad_address && status == STATUS_OK)
              status <= STATUS_BAD_ADDRESS;
            // the status of a first execution is kept even if its answer is lost with the cable
            if (register_bad_address && first_execution)
              last_status <= STATUS_BAD_ADDRESS;
            payload_word  <= register_rdata;
            payload_bytes <= (opcode == OPCODE_READ) ? 8'd4 : 8'd0;
            payload_byte  <= '0;
            state         <= HEADER;
          end

        RING_ISSUE:
          if (link_down) begin
            read_request_valid <= 1'b0;
            state              <= FRAME;
          end
          else if (read_request_ready && !read_request_valid && !ring_outstanding)
            read_request_valid <= 1'b1;
          else if (ring_issued) begin
            read_request_valid <= 1'b0;
            state              <= HEADER;
          end

        HEADER:
          if (link_down)
            state <= FRAME;
          else if (response_room) begin
            response_write <= 1'b1;
            response_entry <= {(header_index == 3'd5 && payload_length == 16'd0) ? ENTRY_LAST : ENTRY_BYTE, header_byte};
            header_index <= header_index + 3'd1;
            if (header_index == 3'd5) begin
              payload_byte <= '0;
              if (opcode == OPCODE_RING_READ && execute && payload_length != 16'd0)
                state <= BULK_LOW;
              else if (payload_length == 16'd0)
                state <= FRAME;
              else if (opcode == OPCODE_READ_BLOCK && execute && status != STATUS_SEQUENCE) begin
                register_valid <= 1'b1;
                buffer_count   <= '0;
                state          <= BLOCK;
              end else begin
                if (opcode == OPCODE_RESYNC)
                  payload_word <= data;
                else if (status == STATUS_SEQUENCE)
                  payload_word <= {24'd0, expected};
                state           <= PAYLOAD;
              end
            end
          end

        PAYLOAD:
          if (link_down)
            state <= FRAME;
          else if (response_room) begin
            // resync: nonce, expected, last executed, two zero bytes; read: the word; sequence: expected
            logic [7:0] value;
            if (opcode == OPCODE_RESYNC)
              unique case (payload_bytes)
                8'd8: value = data[7:0];
                8'd7: value = data[15:8];
                8'd6: value = data[23:16];
                8'd5: value = data[31:24];
                8'd4: value = expected;
                8'd3: value = any_executed ? last_executed : 8'hFF;
                default: value = 8'h00;
              endcase
            else
              value = payload_word[8*(3'd4 - payload_bytes[2:0]) +: 8];
            if (status == STATUS_SEQUENCE && opcode != OPCODE_RESYNC)
              value = expected;
            response_write <= 1'b1;
            response_entry <= {(payload_bytes == 8'd1) ? ENTRY_LAST : ENTRY_BYTE, value};
            payload_bytes  <= payload_bytes - 8'd1;
            if (payload_bytes == 8'd1)
              state <= FRAME;
          end

        // requests, answers and bytes of the block words, each in its own cycle
        BLOCK: begin
          if (block_take) begin
            register_address <= register_address + 16'd1;
            requests_left    <= requests_after;
          end
          outstanding    <= outstanding_after;
          register_valid <= !link_down && requests_after != 9'd0 && 3'(buffer_after) + 3'(outstanding_after) < 3'd2;

          if (block_answer)
            answer_address <= answer_address + 16'd1;

          // the buffer head moves on when its last byte is sent
          if (block_pop)
            buffer_head <= (buffer_count == 2'd1) ? register_rdata : buffer_next;
          else if (block_answer && buffer_count == 2'd0)
            buffer_head <= register_rdata;
          if (block_answer && buffer_count == (block_pop ? 2'd2 : 2'd1))
            buffer_next <= register_rdata;
          buffer_count <= buffer_after;

          if (block_send) begin
            response_write <= 1'b1;
            response_entry <= {(payload_byte == 2'd3 && words_left == 9'd1) ? ENTRY_LAST : ENTRY_BYTE,
                               buffer_head[8*payload_byte +: 8]};
            payload_byte   <= payload_byte + 2'd1;
          end
          if (block_pop)
            words_left <= words_left - 9'd1;

          // on a loss the access in flight still ends here, and the rest of the block is dropped
          if (link_down ? !outstanding_after : (block_pop && words_left == 9'd1)) begin
            register_valid <= 1'b0;
            state          <= FRAME;
          end
        end

        BULK_LOW:
          if (link_down)
            state <= FRAME;
          else if (response_room) begin
            response_write <= 1'b1;
            response_entry <= {ENTRY_BULK, address[7:0]};
            state          <= BULK_HIGH;
          end

        BULK_HIGH:
          if (link_down)
            state <= FRAME;
          else if (response_room) begin
            response_write <= 1'b1;
            response_entry <= {ENTRY_BULK, 4'd0, address[11:8]};
            state          <= FRAME;
          end

        default: state <= FRAME;
      endcase
    end

`ifndef SYNTHESIS
  // the address map above must answer as the register file does
  always @(posedge clk)
    if (!device_reset && block_answer)
      assert (register_bad_address == !register_readable(answer_address))
        else $error("register_readable(%h) disagrees with the register file", answer_address);
`endif

endmodule
