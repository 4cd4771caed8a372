module hit_collector
  import saltation_pkg::*;
(
  input  logic        clk,
  input  logic        device_reset,
  input  logic        domain_reset,

  output logic        chain_head_valid,
  output logic [3:0]  chain_head_beat,
  output logic [3:0]  chain_head_owner,
  output logic [63:0] chain_head_data,

  input  logic        chain_tail_valid,
  input  logic [3:0]  chain_tail_beat,
  input  logic [63:0] chain_tail_data,

  output logic [31:0] hit_write_index,
  input  logic [31:0] hit_read_index,
  output logic [31:0] hit_buffer_drops,

  input  logic        read_strobe,
  input  logic [10:0] read_address,
  output logic [31:0] read_data,
  output logic        read_valid
);

  localparam int ENTRY_BITS = $clog2(HIT_ENTRIES);
  localparam int LAST_BEAT  = 8;

  // slot framing
  // Beat index 15 marks no slot. It is driven during a reset, and every chain
  // stage resets to it, so that reset values never look like a slot start.
  localparam logic [3:0] NO_SLOT = 4'hf;

  always_ff @(posedge clk)
    if (domain_reset) begin
      chain_head_beat  <= NO_SLOT;
      chain_head_owner <= '0;
    end else if (chain_head_beat == NO_SLOT)
      chain_head_beat  <= '0;
    else if (chain_head_beat == 4'(LAST_BEAT)) begin
      chain_head_beat  <= '0;
      chain_head_owner <= chain_head_owner + 1'b1;
    end else
      chain_head_beat  <= chain_head_beat + 1'b1;

  assign chain_head_valid = 1'b0;
  assign chain_head_data  = '0;

  // tail register
  logic        tail_valid;
  logic [3:0]  tail_beat;
  logic [63:0] tail_data;

  always_ff @(posedge clk)
    if (domain_reset)
      tail_valid <= 1'b0;
    else
      tail_valid <= chain_tail_valid;

  always_ff @(posedge clk) begin
    tail_beat <= chain_tail_beat;
    tail_data <= chain_tail_data;
  end

  // room in the buffer
  // A read index ahead of the write index counts as equal to it.
  logic [31:0] read_index;
  logic [31:0] pending;
  logic        buffer_full;

  always_ff @(posedge clk)
    read_index <= hit_read_index;

  assign pending     = hit_write_index - read_index;
  assign buffer_full = !pending[31] && pending >= 32'(HIT_ENTRIES);

  // assembly
  logic                    writing;
  logic [3:0]              expect_beat;
  logic [47:0]             carry;
  logic                    word_write;
  logic [2:0]              word_index;
  logic [63:0]             word_data;
  logic [47:0]             step_time;
  logic                    beat_ok;

  assign step_time = tail_data[47:0];
  assign beat_ok   = tail_valid && tail_beat == expect_beat;

  always_comb begin
    word_write = 1'b0;
    word_index = '0;
    word_data  = '0;
    if (tail_valid && tail_beat == 4'd0 && !buffer_full) begin
      word_write = 1'b1;
      word_data  = {tail_data[63:32], 12'd0, tail_data[19:16], 4'd0, tail_data[11:8], 2'd0, tail_data[5:0]};
    end else if (writing && beat_ok) begin
      unique case (tail_beat)
        4'd1: begin word_write = 1'b1; word_index = 3'd1; word_data = {32'd0, hit_write_index}; end
        4'd2: begin word_write = 1'b1; word_index = 3'd2; word_data = {step_time[15:0], carry}; end
        4'd3: begin word_write = 1'b1; word_index = 3'd3; word_data = {step_time[31:0], carry[31:0]}; end
        4'd4: begin word_write = 1'b1; word_index = 3'd4; word_data = {step_time, carry[15:0]}; end
        4'd6: begin word_write = 1'b1; word_index = 3'd5; word_data = {step_time[15:0], carry}; end
        4'd7: begin word_write = 1'b1; word_index = 3'd6; word_data = {step_time[31:0], carry[31:0]}; end
        4'd8: begin word_write = 1'b1; word_index = 3'd7; word_data = {step_time, carry[15:0]}; end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk)
    if (tail_valid)
      unique case (tail_beat)
        4'd1, 4'd5: carry <= step_time;
        4'd2, 4'd6: carry <= {16'd0, step_time[47:16]};
        4'd3, 4'd7: carry <= {32'd0, step_time[47:32]};
        default: ;
      endcase

  // A hit cut short by a reset or a broken slot is abandoned before its index
  // is counted, so the host never sees it.
  always_ff @(posedge clk)
    if (domain_reset)
      writing <= 1'b0;
    else if (tail_valid && tail_beat == 4'd0) begin
      writing     <= !buffer_full;
      expect_beat <= 4'd1;
    end else if (writing) begin
      if (!beat_ok || tail_beat == 4'(LAST_BEAT))
        writing <= 1'b0;
      expect_beat <= expect_beat + 1'b1;
    end

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      hit_write_index  <= '0;
      hit_buffer_drops <= '0;
    end else if (!domain_reset) begin
      if (writing && beat_ok && tail_beat == 4'(LAST_BEAT))
        hit_write_index <= hit_write_index + 1'b1;
      if (tail_valid && tail_beat == 4'd0 && buffer_full)
        hit_buffer_drops <= hit_buffer_drops + 1'b1;
    end

  // buffer, 128 hits of eight 64-bit words
  logic [63:0] buffer_word;
  logic        read_pending;
  logic        read_upper;

  // The host may read the hit being assembled, whose words are not yet
  // published, so a read that meets a write needs no defined result.
  // no_rw_check keeps Yosys from adding bypass logic for it.
  (* ram_style = "block", no_rw_check *) logic [63:0] buffer [1 << (ENTRY_BITS + 3)];

  always_ff @(posedge clk)
    if (word_write && !domain_reset)
      buffer[{hit_write_index[ENTRY_BITS-1:0], word_index}] <= word_data;

  always_ff @(posedge clk)
    if (read_strobe)
      buffer_word <= buffer[read_address[10:1]];

  // window read, two cycles
  always_ff @(posedge clk)
    if (domain_reset) begin
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_pending <= read_strobe;
      read_valid   <= read_pending;
    end

  always_ff @(posedge clk) begin
    if (read_strobe)
      read_upper <= read_address[0];
    if (read_pending)
      read_data <= read_upper ? buffer_word[63:32] : buffer_word[31:0];
  end

endmodule
