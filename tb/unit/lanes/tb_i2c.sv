module tb_i2c;
  import saltation_pkg::*;

  `include "decoder_harness.svh"

  i2c_decoder dut (
    .clk (clk), .reset (reset), .timestamp (timestamp),
    .role_even (role_even), .role_odd (role_odd),
    .timing0 ('0), .timing1 ('0), .options (options),
    .shared_count (shared_count[15:0]), .shared_clear (shared_clear), .shared_load (shared_load),
    .shared_step (shared_step), .shared_next (shared_next[15:0]),
    .packet_valid (packet_valid), .packet_gap (packet_gap), .packet_lost (packet_lost),
    .packet_type (packet_type), .packet_error (packet_error),
    .packet_field (packet_field), .packet_aux (packet_aux), .packet_timestamp (packet_timestamp)
  );

  logic packet_gap, packet_lost;

  // gap flags of the delivered packets and lost pulses, sampled as run_case samples the packets
  bit gaps[$];
  int lost_pulses;

  always @(posedge clk) begin
    #1;
    if (packet_valid)
      gaps.push_back(packet_gap);
    lost_pulses += int'(packet_lost);
  end

  // a case with `lost` packets lost and the gap flag on delivered packet `flagged` alone
  task automatic run_counted(string name, int lost = 0, int flagged = -1);
    int failures_at_start = failures;
    gaps.delete();
    lost_pulses = 0;
    run_case(name);
    if (lost_pulses != lost) begin
      $display("FAIL %s: %0d packets counted as lost, expected %0d", name, lost_pulses, lost);
      failures++;
    end
    foreach (gaps[i])
      if (gaps[i] != (i == flagged)) begin
        $display("FAIL %s: delivered packet %0d has lane_overflow %0d", name, i, gaps[i]);
        failures++;
      end
    if (flagged >= gaps.size()) begin
      $display("FAIL %s: packet %0d to carry the gap flag was not delivered", name, flagged);
      failures++;
    end
    if (failures != failures_at_start)
      $display("FAIL %s: lost packets or gap flags", name);
  endtask

  int half = 6;
  int glitch = 0;
  int byte_index;
  bit repeated;
  bit in_transfer;

  function automatic void scl(bit v); level[0] = v; endfunction
  function automatic void sda(bit v); level[1] = v; endfunction

  // a line pulse shorter than the filter, placed inside a stable phase
  function automatic void hold_with_glitch(int ticks, int line);
    if (glitch == 0) begin
      hold(ticks);
      return;
    end
    if (ticks < 2 * glitch + 2) $fatal(1, "phase of %0d ticks too short for a %0d-tick glitch", ticks, glitch);
    hold(glitch + 1);
    level[line] = !level[line];
    hold(glitch);
    level[line] = !level[line];
    hold(ticks - 2 * glitch - 1);
  endfunction

  function automatic void idle_bus();
    level = 4'b0011;
    hold(3 * half);
    in_transfer = 0;
  endfunction

  function automatic int start_condition();
    int tick;
    if (level[0]) begin
      sda(1); hold(half);
    end else begin
      sda(1); hold_with_glitch(half, 1);
      scl(1); hold(half);
    end
    sda(0);
    tick = wave.size();
    hold_with_glitch(half, 0);
    scl(0); hold(half);
    repeated = in_transfer;
    in_transfer = 1;
    byte_index = 0;
    return tick;
  endfunction

  function automatic int stop_condition();
    int tick;
    sda(0); hold_with_glitch(half, 1);
    scl(1); hold_with_glitch(half, 0);
    sda(1);
    tick = wave.size();
    hold(half);
    in_transfer = 0;
    return tick;
  endfunction

  function automatic int send_bit(bit b);
    int tick;
    sda(b); hold_with_glitch(half, 1);
    scl(1);
    tick = wave.size();
    hold_with_glitch(half, b ? 0 : 1);
    scl(0);
    return tick;
  endfunction

  function automatic int send_byte(logic [7:0] value, bit nack);
    int tick;
    for (int i = 7; i >= 0; i--) void'(send_bit(value[i]));
    tick = send_bit(nack);
    return tick;
  endfunction

  // transaction helpers with their expected packets
  function automatic void address7(logic [6:0] address, bit read, bit nack);
    int tick = send_byte({address, read}, nack);
    expect_packet(I2C_ADDR7, 0, 32'({repeated, nack, read, address}), 32'(byte_index), tick);
    byte_index++;
  endfunction

  function automatic void data(logic [7:0] value, bit nack);
    int tick = send_byte(value, nack);
    expect_packet(I2C_DATA, 0, 32'({nack, value}), 32'(byte_index), tick);
    byte_index++;
  endfunction

  function automatic void start();
    void'(start_condition());
  endfunction

  function automatic void stop();
    int count = byte_index;
    int tick = stop_condition();
    expect_packet(I2C_STOP, 0, 0, 32'(count), tick);
  endfunction

  task automatic transfers(string name);
    idle_bus();
    start(); address7(7'h50, 0, 0); data(8'h12, 0); data(8'h34, 1); stop();
    run_counted({name, "7-bit write, nack"});

    idle_bus();
    start(); address7(7'h50, 0, 0); data(8'h01, 0);
    start(); address7(7'h50, 1, 0); data(8'hA5, 0); data(8'h5A, 1); stop();
    run_counted({name, "repeated start, 7-bit read"});

    // 10-bit write, then a read of the same device after a repeated start
    idle_bus();
    start();
    void'(send_byte(8'b1111_0100, 0));
    byte_index++;
    begin
      int tick = send_byte(8'h5C, 1);
      expect_packet(I2C_ADDR10, 0, 32'({1'b0, 1'b1, 1'b0, 2'b10, 8'h5C}), 1, tick);
      byte_index++;
    end
    data(8'h77, 0);
    start();
    begin
      int tick = send_byte(8'b1111_0101, 0);
      expect_packet(I2C_ADDR10, 0, 32'({1'b1, 1'b0, 1'b1, 2'b10, 8'h5C}), 0, tick);
      byte_index++;
    end
    data(8'hC3, 1);
    stop();
    run_counted({name, "10-bit write and read"});

    // 10-bit read form without a repeated start is a 7-bit address
    idle_bus();
    start(); address7(7'b1111_011, 1, 0); stop();
    run_counted({name, "10-bit read byte after a plain start"});

    // hs master code, then a repeated start
    idle_bus();
    start();
    begin
      int tick = send_byte(8'b0000_1011, 1);
      expect_packet(I2C_HS_CODE, 0, 32'({1'b1, 5'b0, 3'b011}), 0, tick);
      byte_index++;
    end
    start(); address7(7'h2A, 0, 0); data(8'h99, 0); stop();
    run_counted({name, "hs master code"});

    // stop and start inside a byte
    idle_bus();
    start(); address7(7'h10, 0, 0);
    for (int i = 0; i < 3; i++) void'(send_bit(1'b1));
    begin
      int tick = stop_condition();
      expect_packet(I2C_BUS_ERR, 1, 32'({1'b1, 4'd3}), 1, tick);
    end
    start(); address7(7'h11, 0, 0);
    for (int i = 0; i < 7; i++) void'(send_bit(1'b0));
    begin
      int tick;
      sda(1); hold(half); scl(1); hold(half);
      sda(0); tick = wave.size(); hold(half); scl(0); hold(half);
      expect_packet(I2C_BUS_ERR, 1, 32'({1'b0, 4'd7}), 1, tick);
      repeated = 1; byte_index = 0;
    end
    address7(7'h12, 1, 1); stop();
    run_counted({name, "bus errors"});
  endtask

  initial begin
    void'($urandom(11));

    options = 0; half = 6; glitch = 0;
    transfers("filter 0: ");

    half = 3;
    transfers("filter 0, odd half period: ");

    options = 4; half = 10; glitch = 4;
    transfers("filter 4 with 4-tick glitches: ");

    options = 8; half = 19; glitch = 8;
    transfers("filter 8 with 8-tick glitches: ");

    // a filter one shorter than the glitches lets them through, which must break the transfers
    if ($test$plusargs("short_filter")) begin
      options = 3; half = 10; glitch = 4;
      transfers("filter 3 with 4-tick glitches (expected to fail): ");
    end

    // a 1-tick pulse passes an unfiltered line: sda low for one tick with scl high is start then stop
    options = 0; half = 4; glitch = 0;
    idle_bus();
    sda(0); hold(1); sda(1);
    expect_packet(I2C_STOP, 0, 0, 0, wave.size());
    hold(4);
    run_counted("one-tick pulse, filter 0");

    // ninth clock edge on an even tick and stop on the next odd tick
    options = 0; half = 4;
    idle_bus();
    start(); address7(7'h33, 0, 0);
    for (int i = 0; i < 8; i++) void'(send_bit(1'b0));
    sda(0); hold(2);
    align_even();
    scl(1);
    expect_packet(I2C_DATA, 0, 32'h000, 1, wave.size());
    hold(1);
    sda(1);
    expect_packet(I2C_STOP, 0, 0, 2, wave.size());
    hold(4);
    run_counted("byte and stop in one cycle");

    // A cycle with a byte and a stop fills both slots, so a stop on the odd tick of the next cycle
    // finds the late slot still waiting and is lost. It is counted, and the next packet is flagged.
    idle_bus();
    start(); address7(7'h33, 0, 0);
    for (int i = 0; i < 8; i++) void'(send_bit(1'b0));
    sda(0); hold(2);
    align_even();
    scl(1);
    expect_packet(I2C_DATA, 0, 32'h000, 1, wave.size());
    hold(1);
    sda(1);
    expect_packet(I2C_STOP, 0, 0, 2, wave.size());
    hold(1);
    sda(0); hold(1);
    sda(1); hold(half);
    in_transfer = 0;
    start(); address7(7'h34, 1, 0); stop();
    run_counted("byte and stop, then start and stop in the next cycle", 1, 3);

    // the same after a bus error on the even tick
    idle_bus();
    start(); address7(7'h35, 0, 0);
    for (int i = 0; i < 3; i++) void'(send_bit(1'b1));
    sda(1); hold(half); scl(1); hold(half);
    align_even();
    sda(0);
    expect_packet(I2C_BUS_ERR, 1, 32'({1'b0, 4'd3}), 1, wave.size());
    hold(1);
    sda(1);
    expect_packet(I2C_STOP, 0, 0, 0, wave.size());
    hold(1);
    sda(0); hold(1);
    sda(1); hold(half);
    in_transfer = 0;
    start(); address7(7'h36, 0, 1); stop();
    run_counted("bus error and stop, then start and stop in the next cycle", 1, 3);

    // SDA toggling with SCL high loses only the first stop that meets both slots full
    idle_bus();
    start(); address7(7'h37, 0, 0);
    for (int i = 0; i < 8; i++) void'(send_bit(1'b1));
    sda(0); hold(2);
    align_even();
    scl(1);
    expect_packet(I2C_DATA, 0, 32'h0FF, 1, wave.size());
    hold(1);
    for (int i = 0; i < 4; i++) begin
      sda(1);
      if (i != 1)
        expect_packet(I2C_STOP, 0, 0, i == 0 ? 2 : 0, wave.size());
      hold(1);
      sda(0); hold(1);
    end
    sda(1); hold(half);
    expect_packet(I2C_STOP, 0, 0, 0, wave.size() - half);
    in_transfer = 0;
    start(); address7(7'h38, 0, 0); stop();
    run_counted("sda toggling on every tick after a byte", 1, 3);

    // one tick later the late slot has emitted, so nothing is lost
    idle_bus();
    start(); address7(7'h39, 0, 0);
    for (int i = 0; i < 8; i++) void'(send_bit(1'b0));
    sda(0); hold(2);
    align_even();
    scl(1);
    expect_packet(I2C_DATA, 0, 32'h000, 1, wave.size());
    hold(1);
    sda(1);
    expect_packet(I2C_STOP, 0, 0, 2, wave.size());
    hold(3);
    sda(0); hold(1);
    sda(1);
    expect_packet(I2C_STOP, 0, 0, 0, wave.size());
    hold(half);
    in_transfer = 0;
    start(); address7(7'h3A, 0, 0); stop();
    run_counted("byte and stop, then start and stop two cycles later");

    // the largest filter, and a larger setting that must act as it
    options = 19; half = 41; glitch = 19;
    transfers("filter 19 with 19-tick glitches: ");

    options = 255;
    transfers("filter 255, capped at 19, with 19-tick glitches: ");

    // the stop on the odd decision tick waits behind the byte, the worst latency at filter 19
    options = 19; half = 41; glitch = 0;
    idle_bus();
    start(); address7(7'h33, 0, 0);
    for (int i = 0; i < 8; i++) void'(send_bit(1'b0));
    sda(0); hold(half);
    align_even();
    hold(1);
    scl(1);
    expect_packet(I2C_DATA, 0, 32'h000, 1, wave.size());
    hold(1);
    sda(1);
    expect_packet(I2C_STOP, 0, 0, 2, wave.size());
    hold(4);
    run_counted("filter 19, byte and stop in one decision cycle");

    report_and_finish();
  end

endmodule
