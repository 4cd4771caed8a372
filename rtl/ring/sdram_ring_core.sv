module sdram_ring_core
  import saltation_pkg::*;
#(
  parameter int POWER_UP_CYCLES = 25000,
  parameter int READ_LATENCY    = 8
) (
  input  logic        clk_match,
  input  logic        match_device_reset,
  input  logic        match_domain_reset,
  input  logic        ring_enable,
  input  logic        ring_streaming,
  input  logic [20:0] ring_pretrigger,
  input  logic [31:0] ring_host_read,
  input  logic        ring_rearm,
  input  logic        trigger_valid,
  input  logic [31:0] trigger_seq,
  input  logic        read_request_valid,
  input  logic [20:0] read_request_slot,
  input  logic [11:0] read_request_count,
  output logic        read_request_ready,
  input  logic        readout_flush_request,
  output logic        readout_flush_done,
  output logic [31:0] ring_next_seq,
  output logic [31:0] ring_trigger_seq,
  output logic [31:0] ring_stop_seq,
  output logic [31:0] ring_overwrites,
  output logic        ring_triggered,
  output logic        ring_stopped,
  output logic        sdram_ready,

  input  logic        clk_sdram,
  input  logic        sdram_device_reset,
  input  logic        sdram_domain_reset,
  output logic        record_rd_en,
  input  stream_t     record_rd_data,
  input  logic        record_rd_empty,

  input  logic        clk_usb,
  input  logic        usb_device_reset,
  input  logic        usb_domain_reset,
  input  logic        readout_rd_en,
  output logic [31:0] readout_rd_data,
  output logic        readout_rd_empty,

  output logic        cke,
  output logic        cs_n,
  output logic        ras_n,
  output logic        cas_n,
  output logic        we_n,
  output logic [1:0]  ba,
  output logic [12:0] a,
  output logic [1:0]  dqm,
  output logic [15:0] dq_write,
  output logic        dq_write_enable,
  input  logic [15:0] dq_read
);

  // sdram domain reset, one registered copy per unit
  logic crossing_reset, writer_reset, readout_reset, fifo_reset, controller_reset;

  reset_copy crossing_reset_copy   (.clk(clk_sdram), .reset_in(sdram_domain_reset), .reset_out(crossing_reset));
  reset_copy writer_reset_copy     (.clk(clk_sdram), .reset_in(sdram_domain_reset), .reset_out(writer_reset));
  reset_copy readout_reset_copy    (.clk(clk_sdram), .reset_in(sdram_domain_reset), .reset_out(readout_reset));
  reset_copy fifo_reset_copy       (.clk(clk_sdram), .reset_in(sdram_domain_reset), .reset_out(fifo_reset));
  reset_copy controller_reset_copy (.clk(clk_sdram), .reset_in(sdram_domain_reset), .reset_out(controller_reset));

  // crossings
  logic        enable, streaming, rearm, trigger, request, flush, flush_done;
  logic [20:0] pretrigger, request_slot;
  logic [31:0] host_read, trigger_seq_sdram;
  logic [11:0] request_count;
  logic [31:0] next_seq, trigger_seq_held, stop_seq, overwrites;
  logic        triggered, stopped, ready;

  ring_crossing crossing (
    .clk_match, .match_device_reset, .match_domain_reset,
    .ring_enable, .ring_streaming, .ring_pretrigger, .ring_host_read, .ring_rearm,
    .trigger_valid, .trigger_seq,
    .read_request_valid, .read_request_slot, .read_request_count, .read_request_ready,
    .readout_flush_request, .readout_flush_done,
    .ring_next_seq, .ring_trigger_seq, .ring_stop_seq, .ring_overwrites,
    .ring_triggered, .ring_stopped, .sdram_ready,
    .clk_sdram, .sdram_device_reset, .sdram_domain_reset (crossing_reset),
    .enable, .streaming, .pretrigger, .host_read, .rearm, .trigger,
    .trigger_seq_out (trigger_seq_sdram),
    .request, .request_slot, .request_count, .flush, .flush_done,
    .next_seq, .trigger_seq_in (trigger_seq_held), .stop_seq, .overwrites,
    .triggered, .stopped, .ready
  );

  // ring writer
  logic        write_group_valid, write_group_done;
  logic [18:0] write_group_base;
  logic [2:0]  write_group_count;
  logic [7:0]  write_group_offsets;
  logic [4:0]  write_index;

  ring_writer writer (
    .clk (clk_sdram), .device_reset (sdram_device_reset), .domain_reset (writer_reset),
    .record_data (record_rd_data), .record_empty (record_rd_empty), .record_read (record_rd_en),
    .ring_enable (enable), .streaming, .pretrigger, .host_read, .rearm, .trigger,
    .trigger_seq_in (trigger_seq_sdram),
    .next_seq, .trigger_seq (trigger_seq_held), .stop_seq, .overwrites, .triggered, .stopped,
    .write_group_valid, .write_group_base, .write_group_count, .write_group_offsets,
    .write_group_done, .write_index, .write_data (dq_write)
  );

  // readout
  logic        read_group_valid, read_group_accept, read_busy;
  logic [18:0] read_group_base;
  logic [1:0]  read_group_first;
  logic [2:0]  read_group_count;
  logic        read_word_valid;
  logic [2:0]  read_word_index;
  logic [15:0] read_word;
  logic        fifo_write, fifo_clear, fifo_full;
  logic [31:0] fifo_data;
  logic [9:0]  fifo_level;

  ring_readout readout (
    .clk (clk_sdram), .device_reset (sdram_device_reset), .domain_reset (readout_reset),
    .request, .request_slot, .request_count, .flush, .flush_done,
    .read_group_valid, .read_group_base, .read_group_first, .read_group_count,
    .read_group_accept, .read_busy, .read_word_valid, .read_word_index, .read_word,
    .fifo_write, .fifo_data, .fifo_clear, .fifo_full, .fifo_level
  );

  async_fifo #(.WIDTH(32), .ADDR_BITS(9)) readout_fifo (
    .wr_clk (clk_sdram), .wr_device_reset (sdram_device_reset), .wr_reset (fifo_reset),
    .wr_clear (fifo_clear), .wr_en (fifo_write), .wr_data (fifo_data),
    .wr_full (fifo_full), .wr_level (fifo_level),
    .rd_clk (clk_usb), .rd_device_reset (usb_device_reset), .rd_reset (usb_domain_reset),
    .rd_clear (1'b0), .rd_en (readout_rd_en), .rd_data (readout_rd_data), .rd_empty (readout_rd_empty)
  );

  // command scheduler
  sdram_controller #(
    .POWER_UP_CYCLES (POWER_UP_CYCLES),
    .READ_LATENCY    (READ_LATENCY)
  ) controller (
    .clk (clk_sdram), .device_reset (sdram_device_reset), .domain_reset (controller_reset),
    .ready,
    .write_group_valid, .write_group_base, .write_group_count, .write_group_offsets,
    .write_group_done, .write_index,
    .read_group_valid, .read_group_base, .read_group_first, .read_group_count,
    .read_group_accept, .read_busy, .read_word_valid, .read_word_index, .read_word,
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq_write_enable, .dq_read
  );

endmodule
