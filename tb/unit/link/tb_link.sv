`timescale 1ns/1ps

// host_link alone, with the cable loss placed on every cycle of the two windows that the pins cannot reach
module tb_link;
  import saltation_pkg::*;

  localparam logic [7:0] OP_WRITE = 8'h01, OP_READ = 8'h02, OP_RING_READ = 8'h04, OP_RESYNC = 8'h05;
  localparam logic [7:0] ST_OK = 8'd0, ST_REPEAT = 8'd1, ST_BAD_ADDRESS = 8'd4;
  localparam logic [1:0] ENTRY_LAST = 2'd1, ENTRY_BULK = 2'd2;

  // cases
  localparam int WRITE_AFTER_REFUSED = 0;  // window from DECIDE to the end of the access
  localparam int REFUSED_WRITE       = 1;
  localparam int READ_TAKEN          = 2;
  localparam int RING_ALONE          = 3;  // window of RING_ISSUE
  localparam int RING_BEHIND_RECORDS = 4;  // RING_ISSUE waits for the records of the one before
  localparam int READ_HELD           = 5;  // the register file takes the read 250 cycles late
  localparam int CASES               = 6;

  string case_names [CASES] = '{"write after a refused write", "refused write", "read", "RING_READ alone",
                                "RING_READ behind records", "read held by the register file"};

  logic clk = 1'b0;
  always #6.667 clk = ~clk;

  logic        device_reset = 1'b1;
  logic        command_empty, command_read, command_clear;
  logic [7:0]  command_byte;
  logic        response_write, response_clear;
  logic [9:0]  response_entry;
  logic        register_valid, register_ready, register_write;
  logic [15:0] register_address;
  logic [31:0] register_wdata, register_rdata;
  logic        register_response_valid, register_bad_address;
  logic        read_request_valid, read_request_ready;
  logic [20:0] read_request_slot;
  logic [11:0] read_request_count;
  logic        readout_flush_request, readout_flush_done;
  logic        bulk_done_toggle, usb_alive_toggle, usb_clock_lost;
  logic [31:0] link_status;

  host_link dut (
    .clk, .device_reset,
    .command_empty, .command_byte, .command_read, .command_clear,
    .response_full(1'b0), .response_level(11'd0), .response_write, .response_entry, .response_clear,
    .register_valid, .register_ready, .register_write, .register_address, .register_wdata,
    .register_response_valid, .register_rdata, .register_bad_address,
    .read_request_valid, .read_request_ready, .read_request_slot, .read_request_count,
    .readout_flush_request, .readout_flush_done,
    .bulk_done_toggle, .usb_alive_toggle, .usb_clock_lost, .link_status
  );

  int cycle;
  int failures = 0;
  string context_name;

  task automatic fail(input string message);
    failures++;
    if (failures <= 40)
      $display("FAIL %s: %s", context_name, message);
  endtask

  always @(posedge clk)
    cycle <= device_reset ? 0 : cycle + 1;

  // command fifo, match side
  logic [7:0] command_queue [$];

  assign command_empty = command_queue.size() == 0;
  assign command_byte  = command_queue.size() != 0 ? command_queue[0] : 8'h00;

  always @(posedge clk)
    if (device_reset || command_clear)
      command_queue.delete();
    else if (command_read && command_queue.size() != 0)
      void'(command_queue.pop_front());

  // register file: ready 3 cycles after the request (or ready_delay), answer 4 cycles after the accept
  logic [31:0] registers [256];
  int          applied [256];
  int          ready_wait, answer_wait, ready_delay;
  logic [31:0] answer_data;
  logic        answer_bad;

  function automatic logic [31:0] register_reset_value(input int address);
    return 32'h5A000000 | address;
  endfunction

  assign register_ready = register_valid && ready_wait == 0;

  always @(posedge clk) begin
    register_response_valid <= 1'b0;
    if (device_reset) begin
      ready_wait  <= ready_delay;
      answer_wait <= 0;
      for (int a = 0; a < 256; a++) begin
        registers[a] <= register_reset_value(a);
        applied[a]   <= 0;
      end
    end else begin
      if (register_valid && ready_wait != 0)
        ready_wait <= ready_wait - 1;
      if (register_valid && register_ready) begin
        ready_wait  <= 3;
        answer_wait <= 4;
        answer_bad  <= register_address >= 16'h0100 || (register_write && register_address == 16'h0001);
        answer_data <= register_address < 16'h0100 ? registers[register_address[7:0]] : 32'd0;
        if (register_write && register_address < 16'h0100 && register_address != 16'h0001) begin
          registers[register_address[7:0]] <= register_wdata;
          applied[register_address[7:0]]   <= applied[register_address[7:0]] + 1;
        end
      end
      if (answer_wait != 0) begin
        answer_wait <= answer_wait - 1;
        if (answer_wait == 1)
          register_response_valid <= 1'b1;
      end
    end
  end

  assign register_rdata       = answer_data;
  assign register_bad_address = answer_bad;

  // ring readout behind ring_crossing: one request at a time, one record every other cycle. The flush
  // toggle leaves one edge after the flush request, so a request taken up to that edge reaches the
  // sdram side no later than the flush and is cancelled, and one taken while the flush runs is dropped
  // there. The readout fifo is emptied five cycles after the flush request.
  typedef struct packed {
    logic [31:0] taken_at;
    logic [20:0] slot;
    logic [15:0] left;
    logic        cancelled;
  } request_t;

  typedef struct packed {
    logic [31:0] taken_at;
    logic [20:0] slot;
  } record_t;

  request_t requests [$];
  record_t  readout_fifo [$];
  int       request_hold, flush_wait, produce_phase;
  int       requests_taken, flush_edge;

  assign read_request_ready = request_hold == 0;

  always @(posedge clk) begin
    readout_flush_done <= 1'b0;
    if (device_reset) begin
      requests.delete();
      readout_fifo.delete();
      request_hold        <= 0;
      flush_wait          <= 0;
      produce_phase       <= 0;
      requests_taken      <= 0;
      flush_edge          <= -10;
    end else begin
      if (request_hold != 0)
        request_hold <= request_hold - 1;
      if (read_request_valid && read_request_ready) begin
        request_t request;
        request.taken_at  = 32'(cycle);
        request.slot      = read_request_slot;
        request.left      = read_request_count;
        request.cancelled = flush_wait != 0 || cycle <= flush_edge + 1;
        requests.push_back(request);
        request_hold   <= 3;
        requests_taken <= requests_taken + 1;
        if (dut.link_down && cycle > flush_edge + 1) begin
          fail($sformatf("readout request for slot 0x%06h taken at cycle %0d while the link is down", read_request_slot, cycle));
        end
      end
      if (readout_flush_request) begin
        foreach (requests[i])
          requests[i].cancelled = 1'b1;
        flush_wait <= 5;
        flush_edge <= cycle;
      end
      if (flush_wait != 0) begin
        flush_wait <= flush_wait - 1;
        if (flush_wait == 1) begin
          readout_fifo.delete();
          readout_flush_done <= 1'b1;
        end
      end

      produce_phase <= produce_phase ^ 1;
      if (produce_phase == 1 && flush_wait == 0) begin
        while (requests.size() != 0 && (requests[0].cancelled || requests[0].left == 0))
          void'(requests.pop_front());
        if (requests.size() != 0 && readout_fifo.size() < 64) begin
          record_t record;
          record.taken_at = requests[0].taken_at;
          record.slot     = requests[0].slot;
          readout_fifo.push_back(record);
          requests[0].slot = requests[0].slot + 1;
          requests[0].left = requests[0].left - 1;
        end
      end
    end
  end

  // response fifo and the usb side, which frames the entries, inserts the records and toggles when a
  // RING_READ payload has gone out
  class frame_t;
    logic [7:0] bytes [$];
    record_t    records [$];
    int         at;
    bit         cut;
  endclass

  logic [9:0] response_queue [$];
  frame_t     received [$];
  frame_t     building = new;
  bit         building_open;
  int         usb_step, bulk_left;
  logic [7:0] bulk_low;

  task automatic close_frame(input bit cut);
    building.at  = cycle;
    building.cut = cut;
    received.push_back(building);
    building = new;
    building_open = 1'b0;
  endtask

  always @(posedge clk) begin
    if (device_reset) begin
      response_queue.delete();
      received.delete();
      building         = new;
      building_open    = 1'b0;
      usb_step         <= 0;
      bulk_done_toggle <= 1'b0;
    end else begin
      if (response_clear)
        response_queue.delete();
      else if (response_write)
        response_queue.push_back(response_entry);

      if (usb_clock_lost) begin
        if (building_open)
          close_frame(1'b1);
        response_queue.delete();
        usb_step         <= 0;
        bulk_done_toggle <= 1'b0;
      end else
        case (usb_step)
          0:
            if (response_queue.size() != 0) begin
              logic [9:0] entry;
              entry = response_queue.pop_front();
              if (entry[9:8] == ENTRY_BULK) begin
                bulk_low <= entry[7:0];
                usb_step <= 1;
              end else begin
                building.bytes.push_back(entry[7:0]);
                building_open = 1'b1;
                if (entry[9:8] == ENTRY_LAST)
                  close_frame(1'b0);
              end
            end
          1:
            if (response_queue.size() != 0) begin
              logic [9:0] entry;
              entry = response_queue.pop_front();
              bulk_left <= {entry[3:0], bulk_low};
              usb_step  <= {entry[3:0], bulk_low} == 0 ? 0 : 2;
              if ({entry[3:0], bulk_low} == 0)
                close_frame(1'b0);
            end
          default:
            if (readout_fifo.size() != 0) begin
              building.records.push_back(readout_fifo.pop_front());
              bulk_left <= bulk_left - 1;
              if (bulk_left == 1) begin
                close_frame(1'b0);
                bulk_done_toggle <= ~bulk_done_toggle;
                usb_step         <= 0;
              end
            end
        endcase
    end
  end

  // bridge clock as the alive toggle: every 4 cycles while running, and once at the stop cycle
  int alive_stop, alive_restart;

  always @(negedge clk)
    if (device_reset)
      usb_alive_toggle <= 1'b0;
    else if ((cycle < alive_stop && cycle % 4 == 0) || cycle == alive_stop || (cycle >= alive_restart && cycle % 4 == 0))
      usb_alive_toggle <= ~usb_alive_toggle;

  // host
  task automatic send(input logic [7:0] sequence_number, input logic [7:0] opcode, input logic [15:0] address,
                      input logic [31:0] data);
    logic [7:0] bytes [12];
    logic [15:0] crc;
    bytes = '{8'hA5, sequence_number, opcode, 8'h00, address[7:0], address[15:8],
              data[7:0], data[15:8], data[23:16], data[31:24], 8'h00, 8'h00};
    crc = 16'hFFFF;
    for (int i = 0; i < 10; i++)
      crc = crc16_step(crc, bytes[i]);
    bytes[10] = crc[15:8];
    bytes[11] = crc[7:0];
    @(negedge clk);
    foreach (bytes[i])
      command_queue.push_back(bytes[i]);
  endtask

  task automatic next_frame(output frame_t frame, output bit found, input int limit);
    int deadline;
    deadline = cycle + limit;
    found = 1'b0;
    while (received.size() == 0 && cycle < deadline)
      @(negedge clk);
    if (received.size() != 0) begin
      frame = received.pop_front();
      found = 1'b1;
    end
  endtask

  function automatic int frame_length(input frame_t frame);
    return frame.bytes.size() >= 6 ? int'({frame.bytes[5], frame.bytes[4]}) : -1;
  endfunction

  // one answer: header, status and payload length; records all from requests taken after the command was sent
  task automatic expect_answer(input string what, input logic [7:0] sequence_number, input logic [7:0] opcode,
                               input logic [7:0] status, input int sent_at, input logic [20:0] slot, input int records,
                               input logic [31:0] data);
    frame_t frame;
    bit     found;
    next_frame(frame, found, 2000);
    if (!found) begin
      fail($sformatf("%s: no answer", what));
      return;
    end
    if (frame.cut || frame.bytes.size() < 6 || frame.bytes[0] != 8'h5A || frame.bytes[1] != sequence_number ||
        frame.bytes[2] != opcode || frame.bytes[3] != status) begin
      fail($sformatf("%s: answer %p, expected sequence %0d opcode %0d status %0d", what, frame.bytes, sequence_number,
                     opcode, status));
      return;
    end
    if (opcode == OP_RING_READ) begin
      if (frame_length(frame) != 16 * records || frame.records.size() != records)
        fail($sformatf("%s: length %0d with %0d records, expected %0d records", what, frame_length(frame),
                       frame.records.size(), records));
      foreach (frame.records[i])
        if (frame.records[i].taken_at < sent_at || frame.records[i].slot != slot + i)
          fail($sformatf("%s: record %0d is slot 0x%06h of a request taken at cycle %0d, the command was sent at %0d",
                         what, i, frame.records[i].slot, frame.records[i].taken_at, sent_at));
    end else if (opcode == OP_READ) begin
      if (frame.bytes.size() != 10 || {frame.bytes[9], frame.bytes[8], frame.bytes[7], frame.bytes[6]} != data)
        fail($sformatf("%s: read answer %p, expected data 0x%08h", what, frame.bytes, data));
    end else if (frame.bytes.size() != 6 || frame_length(frame) != 0)
      fail($sformatf("%s: answer %p carries a payload", what, frame.bytes));
  endtask

  // the bring-up, the commands before the one aimed at, and the one aimed at
  int target_sent;

  task automatic start_case(input int kind, input int loss_at);
    device_reset = 1'b1;
    ready_delay   = kind == READ_HELD ? 250 : 3;
    alive_stop    = loss_at < 0 ? 32'h7FFFFFFF : loss_at - loss_lag;
    alive_restart = loss_at < 0 ? 32'h7FFFFFFF : loss_at + 80;
    repeat (8) @(negedge clk);
    device_reset = 1'b0;
    wait (!dut.link_down);
    repeat (60) @(negedge clk);

    case (kind)
      WRITE_AFTER_REFUSED: begin
        send(8'd0, OP_WRITE, 16'h0001, 32'h0);
        expect_answer("refused write before the loss", 8'd0, OP_WRITE, ST_BAD_ADDRESS, 0, 0, 0, 0);
        target_sent = cycle;
        send(8'd1, OP_WRITE, 16'h0010, 32'hC0DE0010);
      end
      REFUSED_WRITE: begin
        send(8'd0, OP_WRITE, 16'h0010, 32'hC0DE0010);
        expect_answer("write before the loss", 8'd0, OP_WRITE, ST_OK, 0, 0, 0, 0);
        target_sent = cycle;
        send(8'd1, OP_WRITE, 16'h0001, 32'h0);
      end
      READ_TAKEN, READ_HELD: begin
        target_sent = cycle;
        send(8'd0, OP_READ, 16'h0020, 32'h0);
      end
      RING_ALONE: begin
        target_sent = cycle;
        send(8'd0, OP_RING_READ, 16'd1, 32'h000200);
      end
      default: begin
        send(8'd0, OP_RING_READ, 16'd40, 32'h000100);
        target_sent = cycle;
        send(8'd1, OP_RING_READ, 16'd1, 32'h000200);
      end
    endcase
  endtask

  // cycles in which the command aimed at is in the window, from a run without a loss
  int window_first, window_last;

  // host_link states DECIDE 1, REGISTER_ISSUE 2, REGISTER_WAIT 3, RING_ISSUE 4
  function automatic logic [7:0] target_sequence(input int kind);
    return (kind == READ_TAKEN || kind == READ_HELD || kind == RING_ALONE) ? 8'd0 : 8'd1;
  endfunction

  function automatic bit in_window(input int kind);
    if (dut.sequence_number != target_sequence(kind))
      return 1'b0;
    if (kind <= READ_TAKEN || kind == READ_HELD)
      return dut.state == 4'd1 || dut.state == 4'd2 || dut.state == 4'd3;
    return dut.state == 4'd4;
  endfunction

  task automatic find_window(input int kind);
    int limit;
    context_name = $sformatf("%s without a loss", case_names[kind]);
    start_case(kind, -1);
    window_first = -1;
    limit = cycle + 2000;
    while (cycle < limit && (window_first < 0 || in_window(kind))) begin
      if (window_first < 0 && in_window(kind) && cycle > target_sent)
        window_first = cycle;
      window_last = cycle;
      @(negedge clk);
    end
    if (window_first < 0)
      fail("the command never reached its window");
  endtask

  // the cycle from which link_down reads 1, counted from the last alive toggle
  int loss_lag = 0;
  int discarded;

  task automatic calibrate();
    int last_toggle;
    context_name = "calibration";
    loss_lag = 0;
    start_case(READ_TAKEN, 400);
    last_toggle = alive_stop;
    wait (dut.link_down);
    loss_lag = cycle - last_toggle;
    $display("link_down reads 1 %0d cycles after the last alive toggle", loss_lag);
    if (loss_lag < 33 || loss_lag > 40)
      fail($sformatf("detection lag of %0d cycles", loss_lag));
  endtask

  // the loss lands on one cycle, then the resync and the answers that the rules require
  task automatic lost_in_window(input int kind, input int loss_at);
    frame_t frame;
    bit     found;
    int     sent_at, flushed;
    logic [7:0] expected_next, last_executed, target;
    logic [31:0] nonce;

    context_name = $sformatf("%s, loss at window cycle %0d", case_names[kind], loss_at - window_first);
    start_case(kind, loss_at);
    while (cycle < loss_at - 1)
      @(negedge clk);
    if (dut.link_down)
      fail("link_down was set before the cycle aimed at");
    @(negedge clk);
    if (!dut.link_down)
      fail($sformatf("link_down is not set at cycle %0d", cycle));
    if (!in_window(kind))
      fail($sformatf("the loss at cycle %0d found host_link in state %0d, outside the window", cycle, dut.state));

    // RING_ISSUE drops its request when it leaves on a loss
    @(negedge clk);
    @(negedge clk);
    if (read_request_valid)
      fail("read_request_valid is still raised two cycles after the loss");

    wait (!dut.link_down);
    nonce = 32'h5EED0000 | loss_at;
    sent_at = cycle;
    send(8'd0, OP_RESYNC, 16'h0, nonce);
    do begin
      next_frame(frame, found, 4000);
      discarded += found;
    end while (found && !(frame.bytes.size() == 14 && !frame.cut && frame.bytes[2] == OP_RESYNC &&
                          {frame.bytes[9], frame.bytes[8], frame.bytes[7], frame.bytes[6]} == nonce));
    if (!found) begin
      fail("no RESYNC echo");
      return;
    end
    discarded--;

    // the command aimed at was taken at DECIDE
    target = target_sequence(kind);
    expected_next = frame.bytes[10];
    last_executed = frame.bytes[11];
    if (expected_next != target + 1 || last_executed != target)
      fail($sformatf("echo shows next expected %0d and last executed %0d, the rule gives %0d and %0d", expected_next,
                     last_executed, target + 1, target));

    // the host repeats the newest command shown as executed, then goes on
    sent_at = cycle;
    case (kind)
      WRITE_AFTER_REFUSED: begin
        send(8'd1, OP_WRITE, 16'h0010, 32'hC0DE0010);
        expect_answer("repeated write", 8'd1, OP_WRITE, ST_REPEAT, sent_at, 0, 0, 0);
        sent_at = cycle;
        send(8'd2, OP_READ, 16'h0010, 32'h0);
        expect_answer("read after the repeat", 8'd2, OP_READ, ST_OK, sent_at, 0, 0, 32'hC0DE0010);
        if (applied[16] != 1)
          fail($sformatf("the write was applied %0d times", applied[16]));
      end
      REFUSED_WRITE: begin
        send(8'd1, OP_WRITE, 16'h0001, 32'h0);
        expect_answer("repeated refused write", 8'd1, OP_WRITE, ST_BAD_ADDRESS, sent_at, 0, 0, 0);
        sent_at = cycle;
        send(8'd2, OP_READ, 16'h0010, 32'h0);
        expect_answer("read after the repeat", 8'd2, OP_READ, ST_OK, sent_at, 0, 0, 32'hC0DE0010);
        if (applied[16] != 1)
          fail($sformatf("the write before the loss was applied %0d times", applied[16]));
      end
      READ_TAKEN, READ_HELD: begin
        send(8'd0, OP_READ, 16'h0020, 32'h0);
        expect_answer("repeated read", 8'd0, OP_READ, ST_REPEAT, sent_at, 0, 0, register_reset_value(32));
        sent_at = cycle;
        send(8'd1, OP_READ, 16'h0021, 32'h0);
        expect_answer("read after the repeat", 8'd1, OP_READ, ST_OK, sent_at, 0, 0, register_reset_value(33));
      end
      RING_ALONE: begin
        send(8'd0, OP_RING_READ, 16'd1, 32'h000200);
        expect_answer("repeated RING_READ", 8'd0, OP_RING_READ, ST_REPEAT, sent_at, 21'h000200, 1, 0);
        sent_at = cycle;
        send(8'd1, OP_RING_READ, 16'd2, 32'h000300);
        expect_answer("RING_READ after the repeat", 8'd1, OP_RING_READ, ST_OK, sent_at, 21'h000300, 2, 0);
      end
      default: begin
        send(8'd1, OP_RING_READ, 16'd1, 32'h000200);
        expect_answer("repeated RING_READ", 8'd1, OP_RING_READ, ST_REPEAT, sent_at, 21'h000200, 1, 0);
        sent_at = cycle;
        send(8'd2, OP_RING_READ, 16'd2, 32'h000300);
        expect_answer("RING_READ after the repeat", 8'd2, OP_RING_READ, ST_OK, sent_at, 21'h000300, 2, 0);
      end
    endcase

    // nothing more may arrive, and no readout may start
    flushed = requests_taken;
    repeat (600) @(negedge clk);
    if (received.size() != 0)
      fail($sformatf("%0d frames arrived after the last answer", received.size()));
    if (readout_fifo.size() != 0 || requests_taken != flushed)
      fail("a readout record or request followed the last answer");
  endtask

  initial begin
    int offsets = 0;
    calibrate();
    for (int kind = 0; kind < CASES; kind++) begin
      int case_failures;
      case_failures = failures;
      discarded = 0;
      find_window(kind);
      if (window_first < 0)
        continue;
      $display("%s: window of %0d cycles, %0d to %0d", case_names[kind], window_last - window_first + 1,
               window_first, window_last);
`ifdef WIDE_WINDOW
      // a planted error: the sweep starts two cycles before DECIDE, where the command is not yet taken
      window_first = window_first - 2;
`endif
      for (int loss_at = window_first; loss_at <= window_last; loss_at++) begin
        lost_in_window(kind, loss_at);
        offsets++;
      end
      if (failures == case_failures)
        $display("pass %s, loss on each of %0d cycles, %0d frames discarded before the echo", case_names[kind],
                 window_last - window_first + 1, discarded);
      else
        $display("FAIL %s", case_names[kind]);
    end
    if (failures == 0 && offsets != 0)
      $display("RESULT PASS %0d losses", offsets);
    else
      $display("RESULT FAIL %0d failures in %0d losses", failures, offsets);
    $finish;
  end

  initial begin
    #50ms;
    $display("RESULT FAIL time-out");
    $finish;
  end

endmodule
