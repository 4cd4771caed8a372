`timescale 1ns/1ps

module tb_bridge;
  import saltation_pkg::*;

  localparam logic [1:0] ENTRY_DATA = 2'd0, ENTRY_LAST = 2'd1, ENTRY_BULK = 2'd2;

  // bridge model: TXE# and RXF# change this long after the clock edge, within t4, t5 and t11
  localparam real BRIDGE_DELAY = 4.0;
  localparam int  TX_CAPACITY  = 6;

  logic clk = 1'b0;
  always #8.333 clk = ~clk;

  logic        reset = 1'b1;
  logic [7:0]  data_in, data_out;
  logic        data_oe;
  logic        rxf_n = 1'b1, txe_n = 1'b1;
  logic        rd_n, wr_n, oe_n;
  logic        command_write;
  logic [7:0]  command_byte;
  logic [9:0]  command_level = '0;
  logic        response_empty = 1'b1;
  logic [9:0]  response_entry = '0;
  logic        response_read;
  logic        readout_empty = 1'b1;
  logic [31:0] readout_word = '0;
  logic        readout_read;
  logic        bulk_done_toggle;

  usb_fifo_port dut (
    .clk, .reset,
    .data_in, .data_out, .data_oe, .rxf_n, .txe_n, .rd_n, .wr_n, .oe_n,
    .command_write, .command_byte, .command_level,
    .response_empty, .response_entry, .response_read,
    .readout_empty, .readout_word, .readout_read, .bulk_done_toggle
  );

  // response and readout fifos, show-ahead
  logic [9:0]  responses [$];
  logic [31:0] words [$];

  always @(posedge clk) begin
    if (response_read) begin
      if (responses.size() == 0) fail("response_read while the response fifo is empty");
      else void'(responses.pop_front());
    end
    if (readout_read) begin
      if (words.size() == 0) fail("readout_read while the readout fifo is empty");
      else void'(words.pop_front());
    end
  end

  always @(negedge clk) begin
    response_empty = responses.size() == 0;
    response_entry = response_empty ? 10'h3FF : responses[0];
    readout_empty  = words.size() == 0;
    readout_word   = readout_empty ? 32'hDEAD_BEEF : words[0];
  end

  // scoreboard
  int          errors = 0;
  logic [7:0]  expected_tx [$];
  logic [7:0]  expected_rx [$];
  logic [7:0]  host_queue [$];
  int          frame_received = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 10)
      $display("FAIL at %0t: %s", $realtime, text);
  endtask

  // FT232H-style synchronous fifo (FT232H Single Channel Hi-Speed USB to Multipurpose UART/FIFO IC
  // Datasheet, section 4.4): a byte moves at the rising edge where WR# and TXE# are low (device to
  // host), or RD# and RXF# are low (host to device). TXE# has no minimum high time.
  int   tx_level = 0;
  int   force_at = -1;
  int   force_cycles = 0;
  int   forced_high = 0;
  real  drain = 0.5;
  logic [7:0] host_byte;

  // TXE# shapes beside the buffer level, one bit a cycle
  typedef enum int {TXE_STEADY, TXE_PULSES, TXE_BACK_TO_BACK, TXE_ALTERNATING, TXE_MIXED} txe_pattern_t;

  txe_pattern_t txe_pattern = TXE_STEADY;
  bit           txe_shape [$];
  bit           pattern_high = 0;

  task automatic add_shape(int high, int low);
    repeat (high) txe_shape.push_back(1'b1);
    repeat (low) txe_shape.push_back(1'b0);
  endtask

  // one-cycle pulses, about one cycle in twenty
  task automatic add_pulse();
    add_shape(1, $urandom_range(37, 1));
  endtask

  // two to six one-cycle pulses with one or two cycles between them
  task automatic add_back_to_back();
    repeat ($urandom_range(6, 2)) add_shape(1, $urandom_range(2, 1));
    add_shape(0, $urandom_range(30, 5));
  endtask

  task automatic add_alternating();
    repeat ($urandom_range(30, 4)) add_shape(1, 1);
    add_shape(0, $urandom_range(30, 5));
  endtask

  task automatic next_shape();
    unique case (txe_pattern)
      TXE_PULSES:       add_pulse();
      TXE_BACK_TO_BACK: add_back_to_back();
      TXE_ALTERNATING:  add_alternating();
      TXE_MIXED:
        case ($urandom_range(4))
          0:       add_pulse();
          1:       add_back_to_back();
          2:       add_alternating();
          3:       add_shape($urandom_range(120, 2), $urandom_range(3, 1));
          default: add_shape(0, $urandom_range(40, 1));
        endcase
      default:          add_shape(0, 1);
    endcase
  endtask

  // coverage of the cases the bench is for
  int refused_writes = 0, rises_at_write = 0, rxf_rises_in_read = 0, rxf_falls_in_write = 0;
  int reads = 0, writes = 0;
  int pulse_refusals = 0, pulse_follows = 0;
  logic [1:0] txe_history = 2'b00, wr_history = 2'b11;

  always @(posedge clk) begin
    if (!reset) begin
      if (!wr_n && !oe_n) fail("WR# low while OE# is low");
      if (!rd_n && oe_n) fail("RD# low while OE# is high");
      if (data_oe && !oe_n) fail("device drives the bus while OE# is low");
      if (!wr_n && !data_oe) fail("WR# low with the device's drivers off");

      if (!wr_n && !txe_n) begin
        writes++;
        tx_level++;
        frame_received++;
        if (expected_tx.size() == 0)
          fail($sformatf("byte %02h taken with none expected", data_out));
        else begin
          logic [7:0] want;
          want = expected_tx.pop_front();
          if (data_out != want)
            fail($sformatf("byte %0d of the frame is %02h, expected %02h", frame_received - 1, data_out, want));
        end
      end
      if (!wr_n && txe_n) refused_writes++;

      // a write refused by a one-cycle pulse, and a write in the cycle after it
      if (!txe_history[1] && txe_history[0] && !txe_n && !wr_history[0]) begin
        pulse_refusals++;
        if (!wr_n) pulse_follows++;
      end

      if (!rd_n && !rxf_n) begin
        reads++;
        void'(host_queue.pop_front());
      end
      if (!rd_n && rxf_n && host_queue.size() == 0) rxf_rises_in_read++;
    end

    txe_history = {txe_history[0], txe_n};
    wr_history  = {wr_history[0], wr_n};
    if (tx_level > 0 && $urandom_range(999) < int'(drain * 1000))
      tx_level--;

    #(BRIDGE_DELAY);
    if (forced_high > 0)
      forced_high--;
    // TXE# rises in the cycle of the chosen write, with the byte already on the bus
    if (force_at >= 0 && !wr_n && frame_received == force_at) begin
      forced_high = force_cycles;
      force_at = -1;
      rises_at_write++;
    end
    if (txe_shape.size() == 0)
      next_shape();
    pattern_high = txe_shape.pop_front();
    txe_n = tx_level >= TX_CAPACITY || forced_high > 0 || pattern_high;
    if (rxf_n && host_queue.size() != 0 && data_oe) rxf_falls_in_write++;
    rxf_n = host_queue.size() == 0;
    host_byte = host_queue.size() == 0 ? 8'h00 : host_queue[0];
  end

  // the bus: the device, the bridge or nobody, which reads as changing junk
  logic [7:0] junk;

  always @(negedge clk) junk = 8'($urandom);

  assign data_in = data_oe ? data_out : !oe_n ? host_byte : junk;

  always @(posedge clk)
    if (command_write) begin
      if (expected_rx.size() == 0)
        fail($sformatf("command byte %02h with none sent", command_byte));
      else begin
        logic [7:0] want;
        want = expected_rx.pop_front();
        if (command_byte != want) fail($sformatf("command byte %02h, expected %02h", command_byte, want));
      end
    end

  // host to device traffic in bursts, so RXF# rises and falls around reads
  bit host_traffic = 0;

  always @(negedge clk)
    if (host_traffic && $urandom_range(99) < 6) begin
      int length;
      length = $urandom_range(4, 1);
      for (int i = 0; i < length; i++) begin
        logic [7:0] value;
        value = 8'($urandom);
        host_queue.push_back(value);
        expected_rx.push_back(value);
      end
    end

  // frames
  task automatic push_response(int length);
    logic [15:0] crc = 16'hFFFF;
    for (int i = 0; i < length; i++) begin
      logic [7:0] value;
      value = 8'($urandom);
      responses.push_back({i == length - 1 ? ENTRY_LAST : ENTRY_DATA, value});
      expected_tx.push_back(value);
      crc = crc16_step(crc, value);
    end
    expected_tx.push_back(crc[15:8]);
    expected_tx.push_back(crc[7:0]);
  endtask

  task automatic push_readout(int header, int records);
    logic [15:0] crc = 16'hFFFF;
    for (int i = 0; i < header; i++) begin
      logic [7:0] value;
      value = 8'($urandom);
      responses.push_back({ENTRY_DATA, value});
      expected_tx.push_back(value);
      crc = crc16_step(crc, value);
    end
    responses.push_back({ENTRY_BULK, 8'(records)});
    responses.push_back({ENTRY_DATA, 8'(records >> 8)});
    for (int i = 0; i < 4 * records; i++) begin
      logic [31:0] word;
      word = $urandom;
      words.push_back(word);
      for (int b = 0; b < 4; b++) begin
        expected_tx.push_back(word[8*b +: 8]);
        crc = crc16_step(crc, word[8*b +: 8]);
      end
    end
    expected_tx.push_back(crc[15:8]);
    expected_tx.push_back(crc[7:0]);
  endtask

  // one frame with TXE# raised in the cycle that writes its byte at the given index
  task automatic run_frame(int kind, int at, int high);
    int waited = 0;
    frame_received = 0;
    force_at = at;
    force_cycles = high;
    if (kind == 0) push_response(1);
    else if (kind == 1) push_response(5);
    else if (kind == 2) push_readout(2, 0);
    else push_readout(3, 2);
    while ((expected_tx.size() != 0 || responses.size() != 0) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (expected_tx.size() != 0)
      fail($sformatf("frame kind %0d, TXE# at byte %0d: %0d bytes never sent", kind, at, expected_tx.size()));
    if (force_at >= 0)
      fail($sformatf("frame kind %0d: no write at byte %0d", kind, at));
    repeat ($urandom_range(6, 1)) @(posedge clk);
    expected_tx.delete();
  endtask

  // frames back to back under a TXE# pattern, led by a 64-record ring readout
  task automatic run_stream(txe_pattern_t shape, int frames);
    int waited = 0;
    int sent;
    frame_received = 0;
    txe_pattern = shape;
    txe_shape.delete();
    push_readout(12, 64);
    for (int i = 0; i < frames; i++)
      if ($urandom_range(1)) push_response($urandom_range(16, 1));
      else push_readout($urandom_range(12, 1), $urandom_range(4));
    sent = expected_tx.size();
    while ((expected_tx.size() != 0 || responses.size() != 0 || words.size() != 0) && waited < 40 * sent) begin
      @(posedge clk);
      waited++;
    end
    if (expected_tx.size() != 0)
      fail($sformatf("pattern %s: %0d of %0d bytes never sent", shape.name(), expected_tx.size(), sent));
    txe_pattern = TXE_STEADY;
    txe_shape.delete();
    repeat (8) @(posedge clk);
    expected_tx.delete();
    responses.delete();
    words.delete();
  endtask

  // cycles from the first to the last byte of a 64-record readout with TXE# low
  task automatic measure_rate(output int bytes, output int cycles);
    int start = -1;
    int count = 0;
    drain = 1.0;
    frame_received = 0;
    push_readout(12, 64);
    bytes = expected_tx.size();
    while (expected_tx.size() != 0 && count < 8 * bytes) begin
      @(posedge clk);
      count++;
      if (start < 0 && frame_received > 0)
        start = count;
    end
    cycles = count - start + 1;
    repeat (8) @(posedge clk);
    expected_tx.delete();
  endtask

  int frame_length [4] = '{3, 7, 4, 37};
  int cases = 0;
  int rate_bytes, rate_cycles;

  initial begin
    repeat (4) @(posedge clk);
    reset = 1'b0;
    repeat (4) @(posedge clk);

    for (int pass = 0; pass < 2; pass++) begin
      host_traffic = pass == 1;
      for (int kind = 0; kind < 4; kind++)
        for (int at = 0; at < frame_length[kind]; at++) begin
          drain = (at % 3 == 2) ? 0.2 : 0.9;
          run_frame(kind, at, 1 + (at + pass) % 5);
          cases++;
        end
    end

    host_traffic = 0;
    measure_rate(rate_bytes, rate_cycles);
    // one byte a cycle, less a few cycles where the frame's sources change
    if (rate_cycles > rate_bytes + 8)
      fail($sformatf("%0d bytes took %0d cycles with TXE# low", rate_bytes, rate_cycles));

    for (int pass = 0; pass < 2; pass++) begin
      host_traffic = pass == 1;
      drain = 0.9;
      for (txe_pattern_t shape = TXE_PULSES; shape <= TXE_MIXED; shape = txe_pattern_t'(shape + 1)) begin
        run_stream(shape, 12);
        cases++;
      end
    end

    host_traffic = 0;
    repeat (200) @(posedge clk);
    if (expected_rx.size() != 0)
      fail($sformatf("%0d command bytes never received", expected_rx.size()));
    if (rxf_rises_in_read == 0) fail("RXF# never rose during a read");
    if (rxf_falls_in_write == 0) fail("RXF# never fell during a write phase");
    if (pulse_refusals < 100) fail($sformatf("only %0d writes refused by a one-cycle TXE# pulse", pulse_refusals));

    $display("cases %0d, bytes to host %0d, writes refused %0d, TXE# raised at a write %0d", cases, writes,
             refused_writes, rises_at_write);
    $display("bytes from host %0d, RXF# high under RD# %0d, RXF# falling in a write phase %0d", reads,
             rxf_rises_in_read, rxf_falls_in_write);
    $display("writes refused by a one-cycle TXE# pulse %0d, with a write in the next cycle %0d", pulse_refusals,
             pulse_follows);
    $display("bytes %0d in %0d cycles with TXE# low, %.1f MB/s at 60 MHz", rate_bytes, rate_cycles,
             60.0 * rate_bytes / rate_cycles);
    $display("RESULT %s, %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("RESULT FAIL, time-out");
    $finish;
  end

endmodule
