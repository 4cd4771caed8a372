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

  // bridge inputs
  // RXF# and the data inputs pass the input delay of their i/o cell at its largest value and are taken
  // by fabric flip-flops. The delay and the route from it to the flip-flop together cover the clock
  // network's insertion, which the delay alone cannot (doc/io_timing.rst). nextpnr writes DEL_VALUE
  // as seven bits and drops higher bits silently.
  localparam int INPUT_DELAY_TAPS = 127;

  // TXE# decides the write at the edge where it holds, so it enters the fabric unregistered through a
  // shorter delay that the hold of its fabric paths needs (doc/io_timing.rst)
  localparam int TXE_DELAY_TAPS = 63;

  if (INPUT_DELAY_TAPS < 0 || INPUT_DELAY_TAPS > 127) begin : g_delay_range
    $error("INPUT_DELAY_TAPS %0d is outside the 7-bit delay range", INPUT_DELAY_TAPS);
  end

  if (TXE_DELAY_TAPS < 0 || TXE_DELAY_TAPS > 127) begin : g_txe_delay_range
    $error("TXE_DELAY_TAPS %0d is outside the 7-bit delay range", TXE_DELAY_TAPS);
  end

  logic [7:0] data_sampled;
  logic       rxf_sampled, txe_level;

  logic [7:0] data_delayed;
  logic       rxf_delayed;

`ifdef SYNTHESIS
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(INPUT_DELAY_TAPS)) rxf_delay (.A(rxf_n), .Z(rxf_delayed));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(TXE_DELAY_TAPS)) txe_delay (.A(txe_n), .Z(txe_level));

  for (genvar i = 0; i < 8; i++) begin : g_data_in
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(INPUT_DELAY_TAPS)) data_delay (.A(data_in[i]), .Z(data_delayed[i]));
  end
`else
  assign rxf_delayed  = rxf_n;
  assign data_delayed = data_in;
  assign txe_level    = txe_n;
`endif

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      rxf_sampled  <= 1'b1;
      data_sampled <= '0;
    end else begin
      rxf_sampled  <= rxf_delayed;
      data_sampled <= data_delayed;
    end

  // transmit queue
  // Two entries sit between the fifos and the pins, so that the fifo pops depend on registers
  // only and never on txe_n. An entry is a byte or a mark that sends the crc in two bytes.
  typedef struct packed {
    logic       crc_mark;
    logic       bulk_end;
    logic [7:0] data;
  } entry_t;

  entry_t     queue_head, queue_next, produced;
  logic [1:0] queue_count;
  logic       queue_space;
  logic       push;
  (* keep *) logic pop;
  logic       crc_low;
  logic [15:0] crc;

  assign queue_space = !queue_count[1];

  // queue fill from the response entries and the ring records
  typedef enum logic [1:0] {
    SOURCE_RESPONSE,
    SOURCE_BULK_COUNT,
    SOURCE_BULK,
    SOURCE_CRC
  } source_t;

  source_t     source;
  logic [7:0]  bulk_low;
  logic [17:0] bulk_bytes;
  logic        bulk_last;
  logic [1:0]  word_byte;
  logic        bulk_low_pop, bulk_high_pop;
  logic        response_byte, bulk_byte;

  assign bulk_low_pop  = source == SOURCE_RESPONSE && !response_empty && response_entry[9:8] == ENTRY_BULK;
  assign bulk_high_pop = source == SOURCE_BULK_COUNT && !response_empty;
  assign response_byte = source == SOURCE_RESPONSE && !response_empty && response_entry[9:8] != ENTRY_BULK && queue_space;
  assign bulk_byte     = source == SOURCE_BULK && !readout_empty && queue_space;
  assign push          = response_byte || bulk_byte || (source == SOURCE_CRC && queue_space);
  assign response_read = bulk_low_pop || bulk_high_pop || response_byte;
  assign readout_read  = bulk_byte && word_byte == 2'd3;

  always_comb begin
    produced = '0;
    unique case (source)
      SOURCE_BULK: begin
        produced.data     = readout_word[8*word_byte +: 8];
        produced.bulk_end = bulk_last;
      end
      SOURCE_CRC: produced.crc_mark = 1'b1;
      default:    produced.data = response_entry[7:0];
    endcase
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      source     <= SOURCE_RESPONSE;
      bulk_low   <= '0;
      bulk_bytes <= '0;
      bulk_last  <= 1'b0;
      word_byte  <= '0;
    end else
      unique case (source)
        SOURCE_RESPONSE:
          if (bulk_low_pop) begin
            bulk_low <= response_entry[7:0];
            source   <= SOURCE_BULK_COUNT;
          end else if (response_byte && response_entry[9:8] == ENTRY_LAST)
            source <= SOURCE_CRC;

        SOURCE_BULK_COUNT:
          if (bulk_high_pop) begin
            bulk_bytes <= {response_entry[7:0], bulk_low, 2'b00} << 2;
            bulk_last  <= 1'b0;
            word_byte  <= '0;
            if ({response_entry[7:0], bulk_low} == 16'd0)
              source <= SOURCE_CRC;
            else
              source <= SOURCE_BULK;
          end

        SOURCE_BULK:
          if (bulk_byte) begin
            word_byte  <= word_byte + 2'd1;
            bulk_bytes <= bulk_bytes - 18'd1;
            bulk_last  <= bulk_bytes == 18'd2;
            if (bulk_last)
              source <= SOURCE_CRC;
          end

        default:
          if (queue_space)
            source <= SOURCE_RESPONSE;
      endcase

  // queue entries, the head is sent first
  logic       byte_ready;
  (* keep *) logic [7:0] next_byte;
  (* keep *) logic take_byte;

  assign byte_ready = queue_count != 2'd0;
  assign next_byte  = !queue_head.crc_mark ? queue_head.data : crc_low ? crc[7:0] : crc[15:8];

  always_ff @(posedge clk or posedge reset)
    if (reset)
      queue_count <= '0;
    else
      queue_count <= queue_count + 2'(push) - 2'(pop);

  // the head is prepared with and without a pop, so that the pop, which TXE# decides, selects last
  (* keep *) entry_t head_if_pop, head_if_hold;

  assign head_if_pop  = (push && queue_count == 2'd1) ? produced : queue_next;
  assign head_if_hold = (push && queue_count == 2'd0) ? produced : queue_head;

  always_ff @(posedge clk) begin
    queue_head <= pop ? head_if_pop : head_if_hold;
    if (push && !(queue_count == 2'd0 || (queue_count == 2'd1 && pop)))
      queue_next <= produced;
  end

  // bus phases
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_READ_ENABLE,
    PHASE_READ,
    PHASE_READ_END,
    PHASE_WRITE
  } phase_t;

  phase_t     phase;
  logic       rd_held, wr_held, oe_held;
  logic       rd_next, wr_next, oe_next;
  logic [7:0] data_held, data_next;
  logic       rd_pending;
  logic       room;
  logic       read_wanted;

  // the command level is compared a cycle late, which the 12 spare entries cover
  always_ff @(posedge clk or posedge reset)
    if (reset)
      room <= 1'b0;
    else
      room <= command_level < 10'd500;

  assign read_wanted = !rxf_sampled && room;

  // transmit
  // The byte in data_held is on the bus while wr_held is low, and moves at the edge where TXE# is low.
  // TXE# at that edge selects what the output registers load: the next byte if it moved, the same
  // byte again if it was refused. A byte still owed waits in data_held while the bus turns round.
  logic loaded, send_allowed, pop_allowed;

  assign send_allowed = (phase == PHASE_WRITE) && !read_wanted;
  assign pop_allowed  = !queue_head.crc_mark || crc_low;

  // Each decision is prepared for both levels of TXE#, which then picks one in the last LUT before
  // the logic behind it. The keep stops synthesis from folding TXE# deeper into the cones, because
  // the delayed TXE# arrives late in the cycle.
  (* keep *) logic take_if_low, take_if_high, send_if_low, send_if_high, pop_if_low, pop_if_high;
  (* keep *) logic owed, send_byte;

  assign take_if_low  = send_allowed && byte_ready && (!loaded || !wr_held);
  assign take_if_high = send_allowed && byte_ready && !loaded;
  assign send_if_low  = send_allowed && (byte_ready || (loaded && wr_held));
  assign send_if_high = send_allowed && (byte_ready || loaded);
  assign pop_if_low   = take_if_low && pop_allowed;
  assign pop_if_high  = take_if_high && pop_allowed;

  assign take_byte    = txe_level ? take_if_high : take_if_low;
  assign send_byte    = txe_level ? send_if_high : send_if_low;
  assign pop          = txe_level ? pop_if_high : pop_if_low;
  assign owed         = loaded && (wr_held || txe_level);

  always_ff @(posedge clk or posedge reset)
    if (reset)
      loaded <= 1'b0;
    else
      loaded <= owed || take_byte;

  // strobes and data for the next edge
  always_comb begin
    rd_next   = rd_held;
    wr_next   = wr_held;
    oe_next   = oe_held;
    data_next = take_byte ? next_byte : data_held;
    unique case (phase)
      PHASE_IDLE: begin
        wr_next = 1'b1;
        if (read_wanted)
          oe_next = 1'b0;
      end
      PHASE_READ_ENABLE: rd_next = 1'b0;
      PHASE_READ:        if (rxf_sampled || !room) rd_next = 1'b1;
      PHASE_READ_END:    oe_next = 1'b1;
      PHASE_WRITE:       wr_next = !send_byte;
      default: ;
    endcase
  end

  // The strobes and data leave from registers in their i/o cells, which the bridge's 7.5 ns setup
  // needs (doc/io_timing.rst). The *_held registers are fabric copies of the same values for the
  // logic here, because an i/o cell register drives its pad only.
`ifdef SYNTHESIS
  OFS1P3BX rd_register (.D(rd_next), .SP(1'b1), .SCLK(clk), .PD(reset), .Q(rd_n));
  OFS1P3BX wr_register (.D(wr_next), .SP(1'b1), .SCLK(clk), .PD(reset), .Q(wr_n));
  OFS1P3BX oe_register (.D(oe_next), .SP(1'b1), .SCLK(clk), .PD(reset), .Q(oe_n));

  for (genvar i = 0; i < 8; i++) begin : g_data_out
    OFS1P3DX data_register (.D(data_next[i]), .SP(1'b1), .SCLK(clk), .CD(reset), .Q(data_out[i]));
  end
`else
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      {rd_n, wr_n, oe_n} <= 3'b111;
      data_out           <= '0;
    end else begin
      {rd_n, wr_n, oe_n} <= {rd_next, wr_next, oe_next};
      data_out           <= data_next;
    end
`endif

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      phase         <= PHASE_IDLE;
      {rd_held, wr_held, oe_held} <= 3'b111;
      data_oe       <= 1'b0;
      data_held     <= '0;
      rd_pending    <= 1'b0;
      command_write <= 1'b0;
      command_byte  <= '0;
      crc           <= 16'hFFFF;
      crc_low       <= 1'b0;
      bulk_done_toggle <= 1'b0;
    end else begin
      command_write <= 1'b0;
      {rd_held, wr_held, oe_held} <= {rd_next, wr_next, oe_next};
      data_held     <= data_next;

      // receive: a byte moved at the edge where rd_n was low and rxf_n was low
      rd_pending <= !rd_held;
      if (rd_pending && !rxf_sampled) begin
        command_write <= 1'b1;
        command_byte  <= data_sampled;
      end

      unique case (phase)
        PHASE_IDLE: begin
          data_oe <= 1'b0;
          if (read_wanted)
            phase <= PHASE_READ_ENABLE;
          else if (byte_ready || loaded) begin
            data_oe <= 1'b1;
            phase   <= PHASE_WRITE;
          end
        end

        PHASE_READ_ENABLE: phase <= PHASE_READ;

        PHASE_READ:
          if (rxf_sampled || !room)
            phase <= PHASE_READ_END;

        PHASE_READ_END: phase <= PHASE_IDLE;

        PHASE_WRITE:
          if (!send_byte && read_wanted) begin
            data_oe <= 1'b0;
            phase   <= PHASE_IDLE;
          end

        default: phase <= PHASE_IDLE;
      endcase

      // crc over the bytes sent, then its two bytes
      if (take_byte) begin
        if (!queue_head.crc_mark) begin
          crc <= crc16_step(crc, queue_head.data);
          if (queue_head.bulk_end)
            bulk_done_toggle <= ~bulk_done_toggle;
        end else if (!crc_low)
          crc_low <= 1'b1;
        else begin
          crc_low <= 1'b0;
          crc     <= 16'hFFFF;
        end
      end
    end

`ifndef SYNTHESIS
  // The path from data_oe to the data buffers is timed over two cycles. It holds because data_oe
  // changes only at an edge that leaves wr_n and oe_n high, so neither side samples or drives the bus
  // at the following edge.
  logic data_oe_last;

  always @(posedge clk) begin
    data_oe_last <= data_oe;
    if (!reset && data_oe != data_oe_last)
      assert (wr_held && oe_held) else $error("data_oe changed with wr_n %b oe_n %b", wr_held, oe_held);
  end

  // every byte loaded for the bus moves exactly once before the next is loaded
  int unsigned bytes_loaded, bytes_moved;
  logic        moved_now;

  assign moved_now = !wr_n && !txe_n;

  always @(posedge clk or posedge reset)
    if (reset) begin
      bytes_loaded <= 0;
      bytes_moved  <= 0;
    end else begin
      bytes_moved <= bytes_moved + 32'(moved_now);
      if (take_byte) begin
        assert (bytes_loaded == bytes_moved + 32'(moved_now))
          else $error("byte loaded with %0d loaded and %0d moved", bytes_loaded, bytes_moved);
        bytes_loaded <= bytes_loaded + 1;
      end
    end
`endif

endmodule
