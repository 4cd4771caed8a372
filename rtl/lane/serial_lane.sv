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
  output logic                         write_lost,
  output record_t                      write_record
);

  typedef struct packed {
    logic                 valid;
    logic                 gap;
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
  logic    spi_lost, i2c_lost;

  assign lane_reset = reset || config_changed || !enable;

  always_ff @(posedge clk) begin
    spi_reset   <= lane_reset || mode != MODE_SPI;
    uart_reset  <= lane_reset || mode != MODE_UART;
    i2c_reset   <= lane_reset || mode != MODE_I2C;
    can_reset   <= lane_reset || mode != MODE_CANFD;
    active_mode <= mode;
  end

  // shared counter
  // Only the decoder of the active mode steers it, and every decoder loads or clears it before
  // it reads a count, so a value left from another mode is never seen.
  logic [18:0] shared_count, shared_next;
  logic        shared_clear, shared_step;
  logic [1:0]  shared_load;
  logic        spi_clear, uart_clear, i2c_clear, can_clear;
  logic        spi_step, uart_step, i2c_step, can_step;
  logic [1:0]  spi_load, uart_load, i2c_load, can_load;

  assign shared_next = shared_count + 19'd1;

  always_comb begin
    shared_clear = 1'b0;
    shared_load  = 2'd0;
    shared_step  = 1'b0;
    unique case (active_mode)
      MODE_SPI:   {shared_clear, shared_load, shared_step} = {spi_clear, spi_load, spi_step};
      MODE_UART:  {shared_clear, shared_load, shared_step} = {uart_clear, uart_load, uart_step};
      MODE_I2C:   {shared_clear, shared_load, shared_step} = {i2c_clear, i2c_load, i2c_step};
      MODE_CANFD: {shared_clear, shared_load, shared_step} = {can_clear, can_load, can_step};
      default: ;
    endcase
  end

  always_ff @(posedge clk)
    if (shared_clear)
      shared_count <= 19'(shared_load);
    else if (shared_step)
      shared_count <= shared_next;

  spi_decoder spi (
    .clk              (clk),
    .reset            (spi_reset),
    .timestamp        (timestamp),
    .role_even        (role_even),
    .role_odd         (role_odd),
    .timing0          (timing0),
    .timing1          (timing1),
    .options          (options),
    .shared_count     (shared_count[15:0]),
    .shared_clear     (spi_clear),
    .shared_load      (spi_load),
    .shared_step      (spi_step),
    .packet_valid     (spi_packet.valid),
    .packet_gap       (spi_packet.gap),
    .packet_lost      (spi_lost),
    .packet_type      (spi_packet.ptype),
    .packet_error     (spi_packet.error),
    .packet_field     (spi_packet.field),
    .packet_aux       (spi_packet.aux),
    .packet_timestamp (spi_packet.timestamp)
  );

  assign uart_packet.gap = 1'b0;

  uart_decoder uart (
    .clk              (clk),
    .reset            (uart_reset),
    .timestamp        (timestamp),
    .role_even        (role_even),
    .role_odd         (role_odd),
    .timing0          (timing0),
    .timing1          (timing1),
    .options          (options),
    .shared_next      (shared_next),
    .shared_clear     (uart_clear),
    .shared_load      (uart_load),
    .shared_step      (uart_step),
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
    .shared_count     (shared_count[15:0]),
    .shared_next      (shared_next[15:0]),
    .shared_clear     (i2c_clear),
    .shared_load      (i2c_load),
    .shared_step      (i2c_step),
    .packet_valid     (i2c_packet.valid),
    .packet_gap       (i2c_packet.gap),
    .packet_lost      (i2c_lost),
    .packet_type      (i2c_packet.ptype),
    .packet_error     (i2c_packet.error),
    .packet_field     (i2c_packet.field),
    .packet_aux       (i2c_packet.aux),
    .packet_timestamp (i2c_packet.timestamp)
  );

  assign can_packet.gap = 1'b0;

  can_fd_decoder can (
    .clk              (clk),
    .reset            (can_reset),
    .timestamp        (timestamp),
    .role_even        (role_even),
    .role_odd         (role_odd),
    .timing0          (timing0),
    .timing1          (timing1),
    .options          (options),
    .shared_count     (shared_count[9:0]),
    .shared_clear     (can_clear),
    .shared_load      (can_load),
    .shared_step      (can_step),
    .packet_valid     (can_packet.valid),
    .packet_type      (can_packet.ptype),
    .packet_error     (can_packet.error),
    .packet_field     (can_packet.field),
    .packet_aux       (can_packet.aux),
    .packet_timestamp (can_packet.timestamp)
  );

  // packet to the queue
  // The idle decoders drive zeros, so their packets are merged by OR. Only the valid flag
  // follows the mode at once, because a decoder clears its outputs a cycle or two into its
  // reset, and no decoder can emit that soon after its own reset.
  packet_t packet;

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

  // output register
  // The packet is registered once, so that the queue's full, drop and counter logic and its
  // block RAM write start from a flip-flop instead of the end of a decoder's error logic. This
  // costs one cycle of the decoder latency budget. Only the low tick bits are kept, and every
  // packet is written well within 2^TICK_BITS ticks of its date.
  typedef struct packed {
    logic                 valid;
    logic                 gap;
    logic [3:0]           ptype;
    logic                 error;
    logic [31:0]          field;
    logic [31:0]          aux;
    logic [TICK_BITS-1:0] tick;
  } held_t;

  held_t held;

  always_ff @(posedge clk) begin
    held.valid <= packet.valid;
    held.gap   <= packet.gap;
    held.ptype <= packet.ptype;
    held.error <= packet.error;
    held.field <= packet.field;
    held.aux   <= packet.aux;
    held.tick  <= packet.timestamp[TICK_BITS-1:0];
    write_lost <= spi_lost || i2c_lost;
  end

  // full tick, from the low bits and the lane timestamp
  logic wrapped;

  assign wrapped = held.tick > timestamp[TICK_BITS-1:0];
  assign write   = held.valid;

  always_comb begin
    write_record               = '0;
    write_record.timestamp     = {wrapped ? timestamp_block_before : timestamp[TS_BITS-1:TICK_BITS], held.tick};
    write_record.source        = 5'(LANE);
    write_record.ptype         = held.ptype;
    write_record.decode_error  = held.error;
    write_record.lane_overflow = held.gap;
    write_record.field         = held.field;
    write_record.aux           = held.aux;
  end

endmodule
