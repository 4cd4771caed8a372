module serial_lane
  import saltation_pkg::*;
#(
  parameter int LANE = 0,
  parameter int TICK_BITS = 7
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         enable,
  input  logic                         config_changed,
  input  logic [TS_BITS-1:0]           timestamp,
  input  logic [TS_BITS-1:TICK_BITS]   timestamp_block_before,
  input  logic [3:0]                   role_even,
  input  logic [3:0]                   role_odd,
  input  logic [2:0]                   mode,
  input  logic [31:0]                  timing0,
  input  logic [31:0]                  timing1,
  input  logic [31:0]                  options,
  output logic                         write,
  output record_t                      write_record
);

  typedef struct packed {
    logic                 valid;
    logic [3:0]           ptype;
    logic                 error;
    logic [31:0]          field;
    logic [31:0]          aux;
    logic [TS_BITS-1:0]   timestamp;
  } packet_t;

  // decoder resets, registered to keep the fanout off the sample path
  logic    spi_reset, uart_reset, i2c_reset, can_reset;
  logic    lane_reset;
  logic    [2:0] active_mode;
  packet_t spi_packet, uart_packet, i2c_packet, can_packet;

  assign lane_reset = reset || config_changed || !enable;

  always_ff @(posedge clk) begin
    spi_reset   <= lane_reset || mode != MODE_SPI;
    uart_reset  <= lane_reset || mode != MODE_UART;
    i2c_reset   <= lane_reset || mode != MODE_I2C;
    can_reset   <= lane_reset || mode != MODE_CANFD;
    active_mode <= mode;
  end

  spi_decoder spi (
    .clk              (clk),
    .reset            (spi_reset),
    .timestamp        (timestamp),
    .role_even        (role_even),
    .role_odd         (role_odd),
    .timing0          (timing0),
    .timing1          (timing1),
    .options          (options),
    .packet_valid     (spi_packet.valid),
    .packet_type      (spi_packet.ptype),
    .packet_error     (spi_packet.error),
    .packet_field     (spi_packet.field),
    .packet_aux       (spi_packet.aux),
    .packet_timestamp (spi_packet.timestamp)
  );

  uart_decoder uart (
    .clk              (clk),
    .reset            (uart_reset),
    .timestamp        (timestamp),
    .role_even        (role_even),
    .role_odd         (role_odd),
    .timing0          (timing0),
    .timing1          (timing1),
    .options          (options),
    .packet_valid     (uart_packet.valid),
    .packet_type      (uart_packet.ptype),
    .packet_error     (uart_packet.error),
    .packet_field     (uart_packet.field),
    .packet_aux       (uart_packet.aux),
    .packet_timestamp (uart_packet.timestamp)
  );

  i2c_decoder i2c (
    .clk              (clk),
    .reset            (i2c_reset),
    .timestamp        (timestamp),
    .role_even        (role_even),
    .role_odd         (role_odd),
    .timing0          (timing0),
    .timing1          (timing1),
    .options          (options),
    .packet_valid     (i2c_packet.valid),
    .packet_type      (i2c_packet.ptype),
    .packet_error     (i2c_packet.error),
    .packet_field     (i2c_packet.field),
    .packet_aux       (i2c_packet.aux),
    .packet_timestamp (i2c_packet.timestamp)
  );

  can_fd_decoder can (
    .clk              (clk),
    .reset            (can_reset),
    .timestamp        (timestamp),
    .role_even        (role_even),
    .role_odd         (role_odd),
    .timing0          (timing0),
    .timing1          (timing1),
    .options          (options),
    .packet_valid     (can_packet.valid),
    .packet_type      (can_packet.ptype),
    .packet_error     (can_packet.error),
    .packet_field     (can_packet.field),
    .packet_aux       (can_packet.aux),
    .packet_timestamp (can_packet.timestamp)
  );

  // shared packet register
  // Only the low tick bits are kept, so the decoders' timestamp registers above them are
  // trimmed away. Every packet is written well within 2^TICK_BITS ticks of its date.
  packet_t packet;

  // The idle decoders drive zeros, so their packets are merged by OR. Only the valid flag
  // follows the mode at once, because a decoder clears its outputs a cycle or two into its
  // reset, and no decoder can emit that soon after its own reset.
  always_comb begin
    packet = spi_packet | uart_packet | i2c_packet | can_packet;
    unique case (active_mode)
      MODE_SPI:   packet.valid = spi_packet.valid;
      MODE_UART:  packet.valid = uart_packet.valid;
      MODE_I2C:   packet.valid = i2c_packet.valid;
      MODE_CANFD: packet.valid = can_packet.valid;
      default:    packet.valid = 1'b0;
    endcase
  end

  logic                 held_valid;
  logic [3:0]           held_type;
  logic                 held_error;
  logic [31:0]          held_field;
  logic [31:0]          held_aux;
  logic [TICK_BITS-1:0] held_tick;

  always_ff @(posedge clk)
    if (reset)
      held_valid <= 1'b0;
    else
      held_valid <= packet.valid;

  always_ff @(posedge clk) begin
    held_type  <= packet.ptype;
    held_error <= packet.error;
    held_field <= packet.field;
    held_aux   <= packet.aux;
    held_tick  <= packet.timestamp[TICK_BITS-1:0];
  end

  // full tick, from the low bits and the lane timestamp
  logic wrapped;

  assign wrapped = held_tick > timestamp[TICK_BITS-1:0];
  assign write   = held_valid;

  always_comb begin
    write_record              = '0;
    write_record.timestamp    = {wrapped ? timestamp_block_before : timestamp[TS_BITS-1:TICK_BITS], held_tick};
    write_record.source       = 5'(LANE);
    write_record.ptype        = held_type;
    write_record.decode_error = held_error;
    write_record.field        = held_field;
    write_record.aux          = held_aux;
  end

endmodule
