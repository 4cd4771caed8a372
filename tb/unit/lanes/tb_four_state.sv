`timescale 1ns / 1ps
module tb_four_state;
  import saltation_pkg::*;

  logic clk_probe = 0, clk_match = 0;
  logic probe_device_reset = 1, probe_domain_reset = 1, match_device_reset = 1, match_domain_reset = 1;
  logic [63:0] probe_even = '0, probe_odd = '0;
  logic [23:0] par_even = '0, par_odd = '0;
  logic        trig_even = 0, trig_odd = 0;
  logic        capture_enable = 1;
  logic [47:0]              sync_timestamp;
  record_t [SOURCES-1:0]    queue_head;
  logic [SOURCES-1:0]       queue_empty;
  logic [SOURCES-1:0]       queue_pop = '0;
  int unknown = 0;

  always #6.25 clk_probe = !clk_probe;
  always #6.667 clk_match = !clk_match;

  `include "config_writes.svh"

  capture_sources dut (.*);

  initial begin
    repeat (4) @(posedge clk_probe);
    #1 probe_device_reset = 0;
    @(posedge clk_probe) #1 probe_domain_reset = 0;
    @(posedge clk_match) #1 match_device_reset = 0;
    @(posedge clk_match) #1 match_domain_reset = 0;
    write_word(0, 0, {6'd3, 6'd2, 6'd1, 6'd0, 5'b0, MODE_SPI});
    write_word(1, 0, {6'd0, 6'd0, 6'd9, 6'd8, 5'b0, MODE_I2C});
    write_word(0, 3, 7 << 3);
    write_word(SRC_TRIGGER, 0, 3);
    repeat (5) @(posedge clk_match);
    for (int c = 0; c < 400; c++) begin
      @(negedge clk_probe);
      trig_even = c[4];
      trig_odd  = c[4];
      probe_even[1] = c > 100;
      probe_odd[1]  = c > 100;
      @(negedge clk_match);
      queue_pop = ~queue_empty;
      if ($isunknown(queue_empty) || $isunknown(sync_timestamp) || $isunknown(config_busy)) unknown++;
      if ($isunknown(counter_done) || $isunknown(counter_snapshot)) unknown++;
      for (int s = 0; s < SOURCES; s++)
        if (!queue_empty[s] && $isunknown(queue_head[s])) unknown++;
    end
    read_counters();
    if ($isunknown(source_packets) || $isunknown(source_overflows) || $isunknown(source_errors)) unknown++;
    $display("%0d cycles with an unknown queue flag, head, counter or timestamp; trigger records %0d", unknown,
             source_packets[SRC_TRIGGER]);
    if (unknown != 0 || source_packets[SRC_TRIGGER] == 0 || $isunknown(source_packets[SRC_TRIGGER])) begin
      $display("RESULT FAIL");
      $fatal(1);
    end
    $display("RESULT PASS");
    $finish;
  end

endmodule
