module usb_fifo_port
  import saltation_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // pins, registered in and out
  input  logic [7:0]  data_in,
  output logic [7:0]  data_out,
  output logic        data_oe,
  input  logic        rxf_n,
  input  logic        txe_n,
  output logic        rd_n,
  output logic        wr_n,
  output logic        oe_n,

  // command bytes towards the match domain
  output logic        command_write,
  output logic [7:0]  command_byte,
  input  logic [9:0]  command_level,

  // response entries from the match domain
  input  logic        response_empty,
  input  logic [9:0]  response_entry,
  output logic        response_read,

  // ring records from the sdram domain
  input  logic        readout_empty,
  input  logic [31:0] readout_word,
  output logic        readout_read,
  output logic        bulk_done_toggle
);

  // response entry kinds
  localparam logic [1:0] ENTRY_LAST  = 2'd1;
  localparam logic [1:0] ENTRY_BULK  = 2'd2;

  logic [7:0] data_sampled;
  logic       rxf_sampled;

  always_ff @(posedge clk) begin
    data_sampled <= data_in;
    rxf_sampled  <= rxf_n;
  end

  // transmit byte source: response bytes, bulk records, crc
  typedef enum logic [2:0] {
    SOURCE_RESPONSE,
    SOURCE_BULK_COUNT,
    SOURCE_BULK,
    SOURCE_CRC_HIGH,
    SOURCE_CRC_LOW
  } source_t;

  source_t     source;
  logic [15:0] crc;
  logic [7:0]  bulk_low;
  logic [17:0] bulk_bytes;
  logic [1:0]  word_byte;
  logic        byte_ready;
  logic [7:0]  next_byte;
  logic        take_byte;
  logic        bulk_low_pop, bulk_high_pop;

  always_comb begin
    byte_ready = 1'b0;
    next_byte  = '0;
    unique case (source)
      SOURCE_RESPONSE: begin
        byte_ready = !response_empty && response_entry[9:8] != ENTRY_BULK;
        next_byte  = response_entry[7:0];
      end
      SOURCE_BULK: begin
        byte_ready = !readout_empty;
        next_byte  = readout_word[8*word_byte +: 8];
      end
      SOURCE_CRC_HIGH: begin
        byte_ready = 1'b1;
        next_byte  = crc[15:8];
      end
      SOURCE_CRC_LOW: begin
        byte_ready = 1'b1;
        next_byte  = crc[7:0];
      end
      default: ;
    endcase
  end

  // the fifos are popped in the cycle in which their head is used
  assign bulk_low_pop  = (source == SOURCE_RESPONSE) && !response_empty && response_entry[9:8] == ENTRY_BULK;
  assign bulk_high_pop = (source == SOURCE_BULK_COUNT) && !response_empty;
  assign response_read = bulk_low_pop || bulk_high_pop || (take_byte && source == SOURCE_RESPONSE);
  assign readout_read  = take_byte && source == SOURCE_BULK && word_byte == 2'd3;

  // bus phases
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_READ_ENABLE,
    PHASE_READ,
    PHASE_READ_END,
    PHASE_WRITE
  } phase_t;

  phase_t phase;
  logic   rd_pending;
  logic   room;
  logic   read_wanted;
  logic   byte_waiting;

  assign room        = (command_level < 10'd500);
  assign read_wanted = !rxf_sampled && room;

  // A byte on the bus moves at the edge where wr_n and txe_n are both low. The decision to hold or
  // replace it uses txe_n straight from the pin, because a registered copy is one edge late and
  // would lose or repeat a byte whenever the bridge fills.
  assign byte_waiting = !wr_n && txe_n;
  assign take_byte    = (phase == PHASE_WRITE) && !byte_waiting && !read_wanted && byte_ready;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      phase         <= PHASE_IDLE;
      rd_n          <= 1'b1;
      oe_n          <= 1'b1;
      wr_n          <= 1'b1;
      data_oe       <= 1'b0;
      data_out      <= '0;
      rd_pending    <= 1'b0;
      command_write <= 1'b0;
      command_byte  <= '0;
      source        <= SOURCE_RESPONSE;
      crc           <= 16'hFFFF;
      bulk_low      <= '0;
      bulk_bytes    <= '0;
      word_byte     <= '0;
      bulk_done_toggle <= 1'b0;
    end else begin
      command_write <= 1'b0;

      // receive: a byte moved at the edge where rd_n was low and rxf_n was low
      rd_pending <= !rd_n;
      if (rd_pending && !rxf_sampled) begin
        command_write <= 1'b1;
        command_byte  <= data_sampled;
      end

      // bulk count entries
      if (bulk_low_pop) begin
        bulk_low <= response_entry[7:0];
        source   <= SOURCE_BULK_COUNT;
      end else if (bulk_high_pop) begin
        bulk_bytes <= {response_entry[7:0], bulk_low, 2'b00} << 2;
        word_byte  <= '0;
        if ({response_entry[7:0], bulk_low} == 16'd0)
          source <= SOURCE_CRC_HIGH;
        else
          source <= SOURCE_BULK;
      end

      unique case (phase)
        PHASE_IDLE: begin
          wr_n    <= 1'b1;
          data_oe <= 1'b0;
          if (read_wanted) begin
            oe_n  <= 1'b0;
            phase <= PHASE_READ_ENABLE;
          end else if (byte_ready) begin
            data_oe <= 1'b1;
            phase   <= PHASE_WRITE;
          end
        end

        PHASE_READ_ENABLE: begin
          rd_n  <= 1'b0;
          phase <= PHASE_READ;
        end

        PHASE_READ:
          if (rxf_sampled || !room) begin
            rd_n  <= 1'b1;
            phase <= PHASE_READ_END;
          end

        PHASE_READ_END: begin
          oe_n  <= 1'b1;
          phase <= PHASE_IDLE;
        end

        // a byte refused by the bridge stays on the bus until it is taken
        PHASE_WRITE:
          if (!byte_waiting) begin
            if (take_byte) begin
              data_out <= next_byte;
              wr_n     <= 1'b0;
            end else begin
              wr_n <= 1'b1;
              if (read_wanted) begin
                data_oe <= 1'b0;
                phase   <= PHASE_IDLE;
              end
            end
          end

        default: phase <= PHASE_IDLE;
      endcase

      // advance the byte source
      if (take_byte && source == SOURCE_BULK && bulk_bytes == 18'd1)
        bulk_done_toggle <= ~bulk_done_toggle;
      if (take_byte) begin
        unique case (source)
          SOURCE_RESPONSE: begin
            crc <= crc16_step(crc, next_byte);
            if (response_entry[9:8] == ENTRY_LAST)
              source <= SOURCE_CRC_HIGH;
          end
          SOURCE_BULK: begin
            crc        <= crc16_step(crc, next_byte);
            word_byte  <= word_byte + 2'd1;
            bulk_bytes <= bulk_bytes - 18'd1;
            if (bulk_bytes == 18'd1)
              source <= SOURCE_CRC_HIGH;
          end
          SOURCE_CRC_HIGH:
            source <= SOURCE_CRC_LOW;
          SOURCE_CRC_LOW: begin
            source <= SOURCE_RESPONSE;
            crc    <= 16'hFFFF;
          end
          default: ;
        endcase
      end
    end

endmodule
