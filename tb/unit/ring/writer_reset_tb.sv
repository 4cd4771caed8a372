module writer_reset_tb;
  import saltation_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RECORDS = 240;

  logic clk_match = 1'b0;
  logic clk_sdram = 1'b0;

  always #6.667 clk_match = ~clk_match;
  always #4 clk_sdram = ~clk_sdram;

  logic match_device_reset = 1'b1;
  logic sdram_device_reset = 1'b1;
  logic sdram_domain_reset = 1'b0;
  logic writer_reset, fifo_reset;

  reset_copy writer_reset_copy (.clk(clk_sdram), .reset_in(sdram_domain_reset), .reset_out(writer_reset));
  reset_copy fifo_reset_copy   (.clk(clk_sdram), .reset_in(sdram_domain_reset), .reset_out(fifo_reset));

  // record fifo as in record_path
  logic       fifo_write = 1'b0;
  stream_t    fifo_data;
  logic       fifo_full;
  logic [9:0] fifo_level;
  logic       record_read, record_empty;
  stream_t    record_data;

  async_fifo #(.WIDTH($bits(stream_t)), .ADDR_BITS(9), .OUTPUT_STAGE(1'b1)) record_fifo (
    .wr_clk(clk_match), .wr_device_reset(match_device_reset), .wr_reset(1'b0), .wr_clear(1'b0),
    .wr_en(fifo_write), .wr_data(fifo_data), .wr_full(fifo_full), .wr_level(fifo_level),
    .rd_clk(clk_sdram), .rd_device_reset(sdram_device_reset), .rd_reset(fifo_reset), .rd_clear(1'b0),
    .rd_en(record_read), .rd_data(record_data), .rd_empty(record_empty)
  );

  logic        group_valid;
  logic        group_done = 1'b0;
  logic [18:0] group_base;
  logic [2:0]  group_count;
  logic [7:0]  group_offsets;
  logic [4:0]  write_index = '0;
  logic [15:0] write_data;
  logic [31:0] next_seq, trigger_seq, stop_seq, overwrites;
  logic        triggered, stopped;

  ring_writer writer (
    .clk(clk_sdram), .device_reset(sdram_device_reset), .domain_reset(writer_reset),
    .record_data, .record_empty, .record_read,
    .ring_enable(1'b1), .streaming(1'b1), .pretrigger(21'd0), .host_read(32'd0), .rearm(1'b0),
    .trigger(1'b0), .trigger_seq_in(32'd0),
    .next_seq, .trigger_seq, .stop_seq, .overwrites, .triggered, .stopped,
    .write_group_valid(group_valid), .write_group_base(group_base), .write_group_count(group_count),
    .write_group_offsets(group_offsets), .write_group_done(group_done), .write_index, .write_data
  );

  // controller stand-in, a group written 20 cycles after it is offered
  int busy = 0;
  int grouped = 0;

  always @(posedge clk_sdram) begin
    group_done <= 1'b0;
    if (busy > 0) begin
      busy <= busy - 1;
      if (busy == 1)
        group_done <= 1'b1;
    end else if (group_valid && !group_done && !writer_reset) begin
      busy    <= 20;
      grouped <= grouped + int'(group_count);
    end
  end

  // checks
  int copies [RECORDS];
  int errors = 0;

  initial
    for (int i = 0; i < RECORDS; i++)
      copies[i] = 0;

  always @(posedge clk_sdram) begin
    if (record_read && fifo_reset) begin
      $display("FAIL at %0t: the writer pops seq %0d while the fifo read port is in reset", $time, record_data.seq);
      errors++;
    end
    if (writer.copy_done) begin
      if (copies[record_data.seq] != 0) begin
        $display("FAIL at %0t: seq %0d taken into a group a second time", $time, record_data.seq);
        errors++;
      end
      copies[record_data.seq]++;
    end
  end

  // records at the match clock
  initial begin
    fifo_data = '0;
    repeat (4) @(posedge clk_match);
    match_device_reset = 1'b0;
    for (int i = 0; i < RECORDS; i++) begin
      @(posedge clk_match);
      while (fifo_full) @(posedge clk_match);
      #1;
      fifo_write             = 1'b1;
      fifo_data              = '0;
      fifo_data.seq          = i;
      fifo_data.rec.timestamp = i;
      @(posedge clk_match);
      #1 fifo_write = 1'b0;
    end
  end

  // one sdram domain reset for each cycle of a record copy, twice over
  int resets = 0;

  initial begin
    repeat (6) @(posedge clk_sdram);
    sdram_device_reset = 1'b0;
    for (int round = 0; round < 18; round++) begin
      @(posedge clk_sdram);
      while (!(writer.step == 1'b1 && writer.word == 3'd0)) @(posedge clk_sdram);
      repeat (round % 9) @(posedge clk_sdram);
      @(negedge clk_sdram);
      sdram_domain_reset = 1'b1;
      repeat (16) @(posedge clk_sdram);
      #1 sdram_domain_reset = 1'b0;
      resets++;
      repeat (40) @(posedge clk_sdram);
    end
    repeat (4000) @(posedge clk_sdram);

    for (int i = 0; i < RECORDS; i++)
      if (copies[i] != 1) begin
        $display("FAIL: seq %0d taken %0d times", i, copies[i]);
        errors++;
      end
    if (grouped + int'(writer.fill_count) != RECORDS) begin
      $display("FAIL: %0d records offered in groups and %0d in the open group, %0d sent", grouped, writer.fill_count,
               RECORDS);
      errors++;
    end
    $display("%0d records, %0d domain resets, %0d grouped, %0d errors", RECORDS, resets, grouped, errors);
    if (errors == 0)
      $display("PASS writer_reset");
    else
      $display("FAIL writer_reset");
    $finish;
  end

endmodule
