package saltation_pkg;

  // sizes
  localparam int LANES        = 16;
  localparam int PROBES       = 64;
  localparam int PAR_BITS     = 24;
  localparam int SOURCES      = 18;   // merged queues: 16 lanes, parallel port, trigger input
  localparam int ENGINES      = 16;
  localparam int PATTERNS     = 64;
  localparam int TS_BITS      = 48;
  localparam int SEQ_BITS     = 32;
  localparam int HIT_ENTRIES  = 128;
  localparam int QUEUE_DEPTH  = 512;
  localparam int RECORD_FIFO_DEPTH = 512;

  // lanes that decode LIN
  localparam logic [LANES-1:0] LIN_LANES = 16'h0F00;

  // source numbers
  localparam logic [4:0] SRC_PARALLEL = 5'd16;
  localparam logic [4:0] SRC_TRIGGER  = 5'd17;
  localparam logic [4:0] SRC_SWAP     = 5'd18;
  localparam logic [4:0] SRC_TABLES   = 5'd31;  // LIN length tables on the source transfer

  // lane modes
  localparam logic [2:0] MODE_SPI   = 3'd1;
  localparam logic [2:0] MODE_UART  = 3'd2;
  localparam logic [2:0] MODE_I2C   = 3'd3;
  localparam logic [2:0] MODE_CANFD = 3'd4;
  localparam logic [2:0] MODE_LIN   = 3'd5;

  // packet types, per mode
  localparam logic [3:0] SPI_WORD        = 4'd0;
  localparam logic [3:0] SPI_FIRST       = 4'd1;
  localparam logic [3:0] SPI_END         = 4'd2;

  localparam logic [3:0] UART_DATA       = 4'd0;
  localparam logic [3:0] UART_PARITY_ERR = 4'd1;
  localparam logic [3:0] UART_FRAME_ERR  = 4'd2;
  localparam logic [3:0] UART_BREAK      = 4'd3;

  localparam logic [3:0] I2C_ADDR7       = 4'd0;
  localparam logic [3:0] I2C_ADDR10      = 4'd1;
  localparam logic [3:0] I2C_DATA        = 4'd2;
  localparam logic [3:0] I2C_STOP        = 4'd3;
  localparam logic [3:0] I2C_HS_CODE     = 4'd4;
  localparam logic [3:0] I2C_BUS_ERR     = 4'd5;

  localparam logic [3:0] CAN_DATA        = 4'd0;
  localparam logic [3:0] CAN_REMOTE      = 4'd1;
  localparam logic [3:0] CAN_FD_DATA     = 4'd2;
  localparam logic [3:0] CAN_ERROR       = 4'd3;

  localparam logic [3:0] LIN_HEADER       = 4'd0;
  localparam logic [3:0] LIN_FRAME        = 4'd1;
  localparam logic [3:0] LIN_TAIL         = 4'd2;
  localparam logic [3:0] LIN_NO_RESPONSE  = 4'd3;
  localparam logic [3:0] LIN_BREAK        = 4'd4;
  localparam logic [3:0] LIN_WAKE_UP      = 4'd5;
  localparam logic [3:0] LIN_STRAY        = 4'd6;
  localparam logic [3:0] LIN_SYNC_ERR     = 4'd7;
  localparam logic [3:0] LIN_PARITY_ERR   = 4'd8;
  localparam logic [3:0] LIN_CHECKSUM_ERR = 4'd9;
  localparam logic [3:0] LIN_CUT_SHORT    = 4'd10;
  localparam logic [3:0] LIN_UNFINISHED   = 4'd11;
  localparam logic [3:0] LIN_FRAMING_ERR  = 4'd12;

  localparam logic [3:0] PAR_WRITE       = 4'd0;
  localparam logic [3:0] PAR_READ        = 4'd1;

  localparam logic [3:0] TRIG_RISE       = 4'd0;
  localparam logic [3:0] TRIG_FALL       = 4'd1;

  localparam logic [3:0] SWAP_MARKER     = 4'd0;

  // CAN error codes, field[3:0] of CAN_ERROR
  localparam logic [3:0] CAN_ERR_STUFF   = 4'd1;
  localparam logic [3:0] CAN_ERR_FORM    = 4'd2;
  localparam logic [3:0] CAN_ERR_CRC     = 4'd3;
  localparam logic [3:0] CAN_ERR_STUFF_COUNT = 4'd4;

  // packet record, identical in queues, merged stream, ring and readout
  typedef struct packed {
    logic [31:0] aux;
    logic [31:0] field;
    logic [3:0]  lap;
    logic        ring_gap;
    logic        lane_overflow;
    logic        decode_error;
    logic [3:0]  ptype;
    logic [4:0]  source;
    logic [47:0] timestamp;
  } record_t;

  // one beat of the merged stream
  typedef struct packed {
    logic [SEQ_BITS-1:0] seq;
    record_t             rec;
  } stream_t;

  // register bus, match domain
  typedef struct packed {
    logic        write;
    logic        read;
    logic [15:0] addr;
    logic [31:0] wdata;
  } regbus_req_t;

  // link frame crc: polynomial 0x1021, msb first
  function automatic logic [15:0] crc16_step(input logic [15:0] value, input logic [7:0] data);
    logic [15:0] next;
    next = value;
    for (int i = 7; i >= 0; i--)
      next = {next[14:0], 1'b0} ^ ((next[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    return next;
  endfunction

endpackage
