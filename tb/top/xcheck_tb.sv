`timescale 1ps / 1ps

module xcheck_tb;

  import saltation_pkg::crc16_step;

  logic        osc_25m = 1'b0;
  logic        usb_clk = 1'b0;
  logic [63:0] probe = '0;
  logic [23:0] par = '0;
  logic        trig_in = 1'b0;
  logic        usb_rxf_n = 1'b1;
  logic        usb_txe_n = 1'b0;
  logic        host_drive = 1'b0;
  logic [7:0]  host_data = '0;
  wire         trig_out, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0]  usb_data;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba, sdram_dqm;
  wire  [12:0] sdram_a;
  wire  [15:0] sdram_dq;

  assign usb_data = host_drive ? host_data : 8'bz;

  saltation_top dut (
    .osc_25m, .probe, .par, .trig_in, .trig_out,
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  sdram_model memory (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  // The queue heads and the swap marker record start at zero, as the block RAM output registers and the
  // fabric registers do after configuration. They have no reset, and the merge compares the timestamp of
  // an empty head below its empty flag, so left unknown they make every compare unknown, and the record
  // credit with it, and nothing is ever merged.
  for (genvar source = 0; source < saltation_pkg::SOURCES; source++) begin : zero_heads
    initial begin
      force dut.sources.queue_gen[source].queue.fifo.mem_data = '0;
      force dut.sources.queue_gen[source].queue.fifo.rd_data = '0;
      #1;
      release dut.sources.queue_gen[source].queue.fifo.mem_data;
      release dut.sources.queue_gen[source].queue.fifo.rd_data;
    end
  end

  initial begin
    force dut.loader.marker_record = '0;
    #1 release dut.loader.marker_record;
  end

  always #20000 osc_25m = ~osc_25m;
  always #8333 usb_clk = ~usb_clk;

  // watched outputs
  localparam int WATCHED = 12;

  wire [WATCHED-1:0] controls = {usb_siwu_n, sdram_dqm, sdram_we_n, sdram_cas_n, sdram_ras_n, sdram_cs_n,
                                 sdram_cke, usb_oe_n, usb_wr_n, usb_rd_n, trig_out};

  function automatic string name(input int i);
    case (i)
      0: return "trig_out";
      1: return "usb_rd_n";
      2: return "usb_wr_n";
      3: return "usb_oe_n";
      4: return "sdram_cke";
      5: return "sdram_cs_n";
      6: return "sdram_ras_n";
      7: return "sdram_cas_n";
      8: return "sdram_we_n";
      9: return "sdram_dqm[0]";
      10: return "sdram_dqm[1]";
      default: return "usb_siwu_n";
    endcase
  endfunction

  // Outside the device reset the controller never deselects the SDRAM, and usb_siwu_n is tied high,
  // so these two are checked for their level instead of a change.
  localparam int CHIP_SELECT = 5, HELD_HIGH = WATCHED - 1;

  function automatic logic held_level(input int i);
    return i == HELD_HIGH;
  endfunction

  bit      armed = 0;
  int      unknowns = 0;
  int      failures = 0;
  longint  checks = 0;
  int      changes [WATCHED];
  logic [WATCHED-1:0] previous;

  task automatic inspect();
    checks++;
    for (int i = 0; i < WATCHED; i++) begin
      if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
        unknowns++;
        if (unknowns <= 20)
          $display("xcheck: %s is %b at %0t ps", name(i), controls[i], $time);
      end else if (controls[i] !== previous[i])
        changes[i]++;
      if ((i == HELD_HIGH || i == CHIP_SELECT) && controls[i] !== held_level(i) && failures++ < 20)
        $display("xcheck: FAIL, %s is %b at %0t ps", name(i), controls[i], $time);
    end
    previous = controls;
  endtask

  always @(controls)
    if (armed)
      inspect();

  // a value that stays unknown never changes, so sample on every sdram and usb edge as well
  always @(posedge sdram_clk or posedge usb_clk)
    if (armed)
      inspect();

  function automatic void fail(input string message);
    failures++;
    $display("xcheck: FAIL, %s at %0t ps", message, $time);
  endfunction

  // bridge: 245 synchronous FIFO, outputs 3 ns after the rising edge
  byte unsigned to_device [$];
  byte unsigned from_device [$];

  always @(posedge usb_clk) begin
    if (!usb_rd_n && !usb_rxf_n && to_device.size() != 0)
      void'(to_device.pop_front());
    if (usb_wr_n === 1'b0 && !usb_txe_n) begin
      if ($isunknown(usb_data))
        fail($sformatf("the bridge took byte %b", usb_data));
      from_device.push_back(usb_data);
    end
    #3000;
    usb_rxf_n  = to_device.size() == 0;
    host_drive = usb_oe_n === 1'b0;
    host_data  = to_device.size() == 0 ? 8'h00 : to_device[0];
  end

  // host side of the link
  localparam byte unsigned OPCODE_WRITE = 8'h01, OPCODE_READ = 8'h02, OPCODE_RING_READ = 8'h04,
                           OPCODE_RESYNC = 8'h05;
  localparam real RESPONSE_TIMEOUT_US = 400.0;

  byte unsigned sequence_number = 0;
  byte unsigned payload [$];

  task automatic send_command(input byte unsigned number, input byte unsigned opcode,
                              input logic [15:0] address, input logic [31:0] data);
    byte unsigned frame [12];
    logic [15:0] crc = 16'hFFFF;

    frame = '{8'hA5, number, opcode, 8'h00, address[7:0], address[15:8],
              data[7:0], data[15:8], data[23:16], data[31:24], 8'h00, 8'h00};
    for (int i = 0; i < 10; i++)
      crc = crc16_step(crc, frame[i]);
    frame[10] = crc[15:8];
    frame[11] = crc[7:0];
    foreach (frame[i])
      to_device.push_back(frame[i]);
  endtask

  task automatic wait_bytes(input int count, output bit timed_out);
    realtime limit = $realtime + RESPONSE_TIMEOUT_US * 1.0e6;
    timed_out = 0;
    while (from_device.size() < count && !timed_out) begin
      @(posedge usb_clk);
      timed_out = $realtime > limit;
    end
  endtask

  // one response frame into payload; the header must match and the status must be OK
  task automatic receive(input byte unsigned number, input byte unsigned opcode, output bit ok);
    byte unsigned header [6];
    logic [15:0] crc = 16'hFFFF;
    int length;
    bit timed_out;

    ok = 0;
    payload.delete();
    wait_bytes(6, timed_out);
    if (timed_out) begin
      fail($sformatf("no response to opcode %0d", opcode));
      return;
    end
    for (int i = 0; i < 6; i++)
      header[i] = from_device[i];
    length = {header[5], header[4]};
    wait_bytes(8 + length, timed_out);
    if (timed_out) begin
      fail($sformatf("response to opcode %0d cut short", opcode));
      return;
    end
    for (int i = 0; i < 6 + length; i++)
      crc = crc16_step(crc, from_device[i]);
    if (crc != {from_device[6 + length], from_device[7 + length]}) begin
      fail($sformatf("response to opcode %0d has a bad crc", opcode));
      return;
    end
    if (header[0] != 8'h5A || header[1] != number || header[2] != opcode || header[3] != 8'h00) begin
      fail($sformatf("response %h %h %h status %0d to sequence %0d opcode %0d", header[0], header[1], header[2],
                     header[3], number, opcode));
      return;
    end
    for (int i = 0; i < length; i++)
      payload.push_back(from_device[6 + i]);
    repeat (8 + length)
      void'(from_device.pop_front());
    ok = 1;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    bit ok;
    send_command(sequence_number, OPCODE_WRITE, address, data);
    receive(sequence_number, OPCODE_WRITE, ok);
    sequence_number++;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit ok;
    send_command(sequence_number, OPCODE_READ, address, 32'd0);
    receive(sequence_number, OPCODE_READ, ok);
    sequence_number++;
    data = ok && payload.size() == 4 ? {payload[3], payload[2], payload[1], payload[0]} : 'x;
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input real limit_us,
                             input string what);
    logic [31:0] status;
    realtime limit = $realtime + limit_us * 1.0e6;
    do begin
      #(5.0e6);
      read_register(16'h0003, status);
    end while ((status & mask) !== value && $realtime < limit);
    if ((status & mask) !== value)
      fail($sformatf("%s not seen within %0.0f us, STATUS %h", what, limit_us, status));
  endtask

  // register addresses
  localparam logic [15:0] ID = 16'h0000, CONTROL = 16'h0002, COMMAND = 16'h0004, RING_NEXT_SEQ = 16'h0011,
                          TRIG_COUNT = 16'h001A, TRIGIN_CONFIG = 16'h0108, DESCRIPTORS = 16'h1000;

  // planted fault: an unknown in a control register that nothing reloads after initialization
  real plant_us = 0.0;

  initial
    if ($value$plusargs("plant_unknown_us=%f", plant_us)) begin
      wait (dut.ring.sdram_ready === 1'b1);
      #(plant_us * 1.0e6);
      $display("xcheck: unknown planted in the sdram controller's cke register at %0t ps", $time);
      force dut.ring.core.controller.cke = 1'bx;
      #1000 release dut.ring.core.controller.cke;
    end

  real watch_us = 20.0;

  initial begin
    logic [31:0] value;
    logic [31:0] next_seq;
    bit ok;
    realtime reset_end, trigger_at, limit;
    byte unsigned first_source, second_source;

    void'($value$plusargs("watch_us=%f", watch_us));
    wait (dut.clocks.probe_device_reset === 1'b0 && dut.clocks.match_device_reset === 1'b0 &&
          dut.clocks.sdram_device_reset === 1'b0 && dut.clocks.usb_device_reset === 1'b0);
    $display("xcheck: device reset ended at %0t ps", $time);
    $fflush();
    reset_end = $realtime;
    previous = controls;
    armed = 1;
    inspect();

    // link up and resync
    wait (dut.link.link_down === 1'b0);
    send_command(8'h00, OPCODE_RESYNC, 16'h0000, 32'h5EED_0001);
    receive(8'h00, OPCODE_RESYNC, ok);
    if (ok && (payload.size() != 8 || {payload[3], payload[2], payload[1], payload[0]} != 32'h5EED_0001 ||
               payload[4] != 8'h00 || payload[5] != 8'hFF))
      fail("RESYNC echo differs");
    read_register(ID, value);
    if (value !== 32'h5341_5041)
      fail($sformatf("ID reads %h", value));

    // SDRAM initialization, STATUS bit 5
    poll_status(32'h20, 32'h20, 400.0, "SDRAM ready");
    $display("xcheck: SDRAM ready at %0t ps", $time);
    $fflush();

    // one-step trigger pattern on a rising edge of the trigger input
    write_register(TRIGIN_CONFIG, 32'h0000_0001);
    write_register(DESCRIPTORS + 0, (32'd1 << 22) | (32'd1 << 17));
    write_register(DESCRIPTORS + 1, 32'd0);
    write_register(DESCRIPTORS + 2, 32'd0);
    write_register(DESCRIPTORS + 5, 32'h0000_0300);
    write_register(CONTROL, 32'h0000_0017);
    write_register(COMMAND, 32'h0000_0003);
    poll_status(32'h3, 32'h0, 2000.0, "commit and swap done");
    $display("xcheck: commit and swap done at %0t ps", $time);
    $fflush();

    // trigger
    trig_in = 1'b1;
    trigger_at = $realtime;
    fork
      wait (trig_out === 1'b1);
      #(20.0e6);
    join_any
    disable fork;
    if (trig_out !== 1'b1)
      fail("trig_out not asserted within 20 us of the trigger input");
    else
      $display("xcheck: trig_out asserted %0.3f us after the trigger input", ($realtime - trigger_at) / 1.0e6);
    #(2.0e6);
    trig_in = 1'b0;
    read_register(TRIG_COUNT, value);
    if (value !== 32'd1)
      fail($sformatf("TRIG_COUNT reads %h", value));

    // ring readout of every record written: the swap marker, then the trigger-input edge
    limit = $realtime + 100.0e6;
    do begin
      #(5.0e6);
      read_register(RING_NEXT_SEQ, next_seq);
    end while (next_seq !== 32'd2 && $realtime < limit);
    if (next_seq !== 32'd2)
      fail($sformatf("RING_NEXT_SEQ reads %h", next_seq));
    else begin
      send_command(sequence_number, OPCODE_RING_READ, 16'd2, 32'd0);
      receive(sequence_number, OPCODE_RING_READ, ok);
      sequence_number++;
      if (ok && payload.size() != 32)
        fail($sformatf("RING_READ returned %0d bytes", payload.size()));
      else if (ok) begin
        first_source  = payload[6] & 8'h1F;
        second_source = payload[22] & 8'h1F;
        if (first_source != 8'd18 || second_source != 8'd17)
          fail($sformatf("ring records from sources %0d and %0d", first_source, second_source));
      end
    end

    #(watch_us * 1.0e6);
    for (int i = 0; i < WATCHED; i++) begin
      $display("xcheck: %-12s %0d changes", name(i), changes[i]);
      if (i != HELD_HIGH && i != CHIP_SELECT && changes[i] == 0)
        fail($sformatf("%s never changed", name(i)));
    end
    $display("xcheck: %0d samples over %0.1f us, %0d unknown control values, %0d failures", checks,
             ($realtime - reset_end) / 1.0e6, unknowns, failures);
    if (unknowns != 0 || failures != 0 || checks == 0)
      $display("xcheck: FAIL");
    else
      $display("xcheck: PASS");
    $finish;
  end

  initial begin
    #(3000.0e6);
    $display("xcheck: FAIL, the run did not finish within 3 ms");
    $finish;
  end

endmodule
