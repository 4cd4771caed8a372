`timescale 1ns / 1ps
module tb_four_state;
  import saltation_pkg::*;

  logic clk_probe = 0, clk_match = 0;
  logic probe_device_reset = 1, probe_domain_reset = 1, match_device_reset = 1, match_domain_reset = 1;
  logic [63:0] probe_even = '0, probe_odd = '0;
  logic [23:0] par_even = '0, par_odd = '0;
  logic        trig_even = 0, trig_odd = 0;
  logic [LANES-1:0][31:0] lane_config = '0, lane_timing0 = '0, lane_timing1 = '0, lane_options = '0;
  logic [31:0] par_config = 0, par_address = 0, par_data = 0, par_filter = 0, trigin_config = 3;
  logic        capture_enable = 1;
  logic [SOURCES-1:0] source_written = '0;
  logic [SOURCES-1:0] source_config_busy;
  logic [SOURCES-1:0][31:0] source_packets, source_overflows, source_errors;
  logic [SOURCES-1:0][31:0] counter_snapshot;
  logic [SOURCES-1:0]       counter_arrived;
  logic [SOURCES-1:0][1:0]  counter_arrived_tag;
  logic [47:0]              sync_timestamp;
  record_t [SOURCES-1:0]    queue_head;
  logic [SOURCES-1:0]       queue_empty;
  logic [SOURCES-1:0]       queue_pop = '0;
  int unknown = 0;

  always #6.25 clk_probe = !clk_probe;
  always #6.667 clk_match = !clk_match;

  capture_sources dut (.*);

  `include "counter_copies.svh"

  initial begin
    lane_config[0] = {6'd3, 6'd2, 6'd1, 6'd0, 5'b0, MODE_SPI};
    lane_config[1] = {6'd0, 6'd0, 6'd9, 6'd8, 5'b0, MODE_I2C};
    lane_options[0] = 7 << 3;
    repeat (4) @(posedge clk_probe);
    #1 probe_device_reset = 0;
    @(posedge clk_probe) #1 probe_domain_reset = 0;
    @(posedge clk_match) #1 match_device_reset = 0;
    @(posedge clk_match) #1 match_domain_reset = 0;
    @(posedge clk_match) #1 source_written = '1;
    @(posedge clk_match) #1 source_written = '0;
    repeat (5) @(posedge clk_match);
    for (int c = 0; c < 400; c++) begin
      @(negedge clk_probe);
      trig_even = c[4];
      trig_odd  = c[4];
      probe_even[1] = c > 100;
      probe_odd[1]  = c > 100;
      @(negedge clk_match);
      queue_pop = ~queue_empty;
      if ($isunknown(queue_empty) || $isunknown(sync_timestamp) || $isunknown(source_config_busy)) unknown++;
      if ($isunknown(source_packets) || $isunknown(source_overflows) || $isunknown(source_errors)) unknown++;
      for (int s = 0; s < SOURCES; s++)
        if (!queue_empty[s] && $isunknown(queue_head[s])) unknown++;
    end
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
