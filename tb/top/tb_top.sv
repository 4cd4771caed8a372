`timescale 1ps / 1ps

module tb_top (
  input  logic        osc_25m,
  input  logic        usb_clk,
  input  logic [63:0] probe,
  input  logic [23:0] par,
  input  logic        trig_in,
  output logic        trig_out,

  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  input  logic        host_drive,
  input  logic [7:0]  host_data,
  output logic [7:0]  usb_bus,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,

  output logic [15:0] lin_lanes
);

  assign lin_lanes = saltation_pkg::LIN_LANES;

  wire  [7:0]  usb_data;
  wire  [15:0] sdram_dq;
  logic        sdram_clk;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [1:0]  sdram_dqm;

  assign usb_data = host_drive ? host_data : 8'bz;
  assign usb_bus  = usb_data;

  saltation_top dut (
    .osc_25m, .probe, .par, .trig_in, .trig_out,
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  sdram_model memory (
    .clk   (sdram_clk),
    .cke   (sdram_cke),
    .cs_n  (sdram_cs_n),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .ba    (sdram_ba),
    .a     (sdram_a),
    .dqm   (sdram_dqm),
    .dq    (sdram_dq)
  );

endmodule
