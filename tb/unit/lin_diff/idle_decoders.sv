// stand-ins for the decoders that LIN mode holds in reset, to speed up the long runs
module spi_decoder (
  input  logic        clk,
  input  logic        reset,
  input  logic [47:0] timestamp,
  input  logic [3:0]  role_even,
  input  logic [3:0]  role_odd,
  input  logic [31:0] timing0,
  input  logic [31:0] timing1,
  input  logic [31:0] options,
  input  logic [15:0] shared_count,
  output logic        shared_clear,
  output logic [1:0]  shared_load,
  output logic        shared_step,
  output logic        packet_valid,
  output logic        packet_gap,
  output logic        packet_lost,
  output logic [3:0]  packet_type,
  output logic        packet_error,
  output logic [31:0] packet_field,
  output logic [31:0] packet_aux,
  output logic [47:0] packet_timestamp
);
  assign {shared_clear, shared_load, shared_step, packet_valid, packet_gap, packet_lost} = '0;
  assign {packet_type, packet_error, packet_field, packet_aux, packet_timestamp} = '0;
endmodule

module i2c_decoder (
  input  logic        clk,
  input  logic        reset,
  input  logic [47:0] timestamp,
  input  logic [3:0]  role_even,
  input  logic [3:0]  role_odd,
  input  logic [31:0] timing0,
  input  logic [31:0] timing1,
  input  logic [31:0] options,
  input  logic [15:0] shared_count,
  input  logic [15:0] shared_next,
  output logic        shared_clear,
  output logic [1:0]  shared_load,
  output logic        shared_step,
  output logic        packet_valid,
  output logic        packet_gap,
  output logic        packet_lost,
  output logic [3:0]  packet_type,
  output logic        packet_error,
  output logic [31:0] packet_field,
  output logic [31:0] packet_aux,
  output logic [47:0] packet_timestamp
);
  assign {shared_clear, shared_load, shared_step, packet_valid, packet_gap, packet_lost} = '0;
  assign {packet_type, packet_error, packet_field, packet_aux, packet_timestamp} = '0;
endmodule

module can_fd_decoder (
  input  logic        clk,
  input  logic        reset,
  input  logic [47:0] timestamp,
  input  logic [3:0]  role_even,
  input  logic [3:0]  role_odd,
  input  logic [31:0] timing0,
  input  logic [31:0] timing1,
  input  logic [31:0] options,
  input  logic [9:0]  shared_count,
  output logic        shared_clear,
  output logic [1:0]  shared_load,
  output logic        shared_step,
  output logic        packet_valid,
  output logic [3:0]  packet_type,
  output logic        packet_error,
  output logic [31:0] packet_field,
  output logic [31:0] packet_aux,
  output logic [47:0] packet_timestamp
);
  assign {shared_clear, shared_load, shared_step, packet_valid} = '0;
  assign {packet_type, packet_error, packet_field, packet_aux, packet_timestamp} = '0;
endmodule
