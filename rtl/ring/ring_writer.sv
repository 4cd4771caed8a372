module ring_writer
  import saltation_pkg::*;
(
  input  logic                clk,
  input  logic                device_reset,
  input  logic                domain_reset,

  input  stream_t             record_data,
  input  logic                record_empty,
  output logic                record_read,

  input  logic                ring_enable,
  input  logic                streaming,
  input  logic [20:0]         pretrigger,
  input  logic [31:0]         host_read,
  input  logic                rearm,
  input  logic                trigger,
  input  logic [31:0]         trigger_seq_in,

  output logic [31:0]         next_seq,
  output logic [31:0]         trigger_seq,
  output logic [31:0]         stop_seq,
  output logic [31:0]         overwrites,
  output logic                triggered,
  output logic                stopped,

  output logic                write_group_valid,
  output logic [18:0]         write_group_base,
  output logic [2:0]          write_group_count,
  output logic [7:0]          write_group_offsets,
  input  logic                write_group_done,
  input  logic [4:0]          write_index,
  output logic [15:0]         write_data
);

  localparam logic [20:0] PRETRIGGER_LIMIT = 21'h1FFFBF;

  // trigger and stop state
  logic        armed;
  logic [20:0] stop_distance;
  logic [31:0] stop_after;

  always_ff @(posedge clk)
    stop_distance <= 21'h1FFFFF - ((pretrigger > PRETRIGGER_LIMIT) ? PRETRIGGER_LIMIT : pretrigger);

  // group buffers, two of four records each, kept through a domain reset
  // The buffer is a block RAM on a site beside the DQ pins (constraints/block_ram_plan.tsv): its
  // own address register takes the controller's index, so the read, the word register and the
  // DQ output register all sit at the pins. A buffer and its read are never at one address.
  (* ram_style = "block", no_rw_check *) logic [15:0] group_words [64];
  logic        fill;
  logic        drain;
  logic [1:0]  pending;
  logic [2:0]  fill_count;
  logic [18:0] fill_base;
  logic [7:0]  fill_offsets;
  logic [18:0] closed_base    [2];
  logic [2:0]  closed_count   [2];
  logic [7:0]  closed_offsets [2];

  // sequence numbers of the first record of each buffer and of the next record to be taken
  logic [31:0] fill_first;
  logic [31:0] closed_first   [2];
  logic [31:0] taken_seq;

  // The block RAM registers the index, its word is registered once more and then goes to the DQ
  // output registers, two cycles in all, for which the controller starts the index two cycles
  // ahead.
  logic [15:0] ram_word;
  logic [15:0] read_word;

  always_ff @(posedge clk) begin
    ram_word   <= group_words[{drain, write_index}];
    read_word  <= ram_word;
    write_data <= read_word;
  end

  // record handling
  typedef enum logic {LOOK, COPY} step_t;

  step_t       step;
  logic [2:0]  word;
  logic [6:0]  hold_timer;
  logic        hold_expired;
  logic [31:0] head_seq;
  logic signed [31:0] past_stop;
  logic        stop_active;
  logic [31:21] past_host;
  logic        same_group;
  logic        discard;
  logic        at_stop;
  logic        overwrite;
  logic        close_group;
  logic        copying;
  logic        deciding;
  logic        copy_word;
  logic        copy_done;

  assign head_seq    = record_data.seq;
  assign past_stop   = $signed(head_seq - stop_after);
  assign stop_active = !streaming && triggered;

  // a record past the stop is discarded, the one at the stop is the last written
  always_ff @(posedge clk)
    if (step == LOOK) begin
      same_group <= head_seq[20:2] == fill_base;
      at_stop    <= stop_active && head_seq == stop_seq;
      discard    <= !ring_enable || stopped || (stop_active && past_stop >= 0);
      past_host  <= 11'((head_seq - host_read) >> 21);
    end

  // the record it replaces is one the host has not read
  assign overwrite = streaming && !past_host[31] && past_host[30:21] != 10'd0;

  // a part group is held for 64 cycles so that groups fill under load
  assign hold_expired = hold_timer[6];

  // the first copy cycle also decides, and repeats until the record has a buffer
  // nothing is copied or taken during the domain reset, because the fifo refuses the pop then
  assign copying     = step == COPY && !domain_reset;
  assign deciding    = copying && word == 3'd0;
  assign close_group = fill_count != 0 &&
                       ((step == LOOK && (fill_count[2] || hold_expired)) ||
                        (deciding && !discard && !same_group));
  assign copy_word   = copying && (!deciding || (!discard && !close_group && !pending[fill]));
  assign copy_done   = copying && word == 3'd7;
  assign record_read = (deciding && discard) || copy_done;

  // the head is copied while the writer looks at it, so the word select stays local
  logic [127:0] held;

  always_ff @(posedge clk)
    if (step == LOOK)
      held <= record_data.rec;

  // the buffer write is registered to keep the decision out of the RAM write enable
  logic        store;
  logic [5:0]  store_address;
  logic [15:0] store_word;

  always_ff @(posedge clk) begin
    store         <= copy_word;
    store_address <= {fill, fill_count[1:0], word};
    store_word    <= held[16*word +: 16];
    if (store)
      group_words[store_address] <= store_word;
  end

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      step       <= LOOK;
      word       <= '0;
      hold_timer <= '0;
    end else if (domain_reset) begin
      step       <= LOOK;
      word       <= '0;
      hold_timer <= '0;
    end else begin
      if (fill_count == 0 || close_group)
        hold_timer <= '0;
      else if (!hold_expired)
        hold_timer <= hold_timer + 1'b1;

      if (step == LOOK) begin
        word <= '0;
        if (!record_empty)
          step <= COPY;
      end else if (deciding && discard)
        step <= LOOK;
      else if (copy_word) begin
        word <= word + 1'b1;
        if (copy_done)
          step <= LOOK;
      end
    end

  // The group valid is registered and looks at the buffer after a done. A group closed in the
  // same cycle shows one cycle later, which never offers a buffer that is not pending.
  always_ff @(posedge clk or posedge device_reset)
    if (device_reset)
      write_group_valid <= 1'b0;
    else
      write_group_valid <= pending[drain ^ write_group_done] && !domain_reset;

  // group fields, registered like the valid
  always_ff @(posedge clk) begin
    write_group_base    <= closed_base[drain ^ write_group_done];
    write_group_count   <= closed_count[drain ^ write_group_done];
    write_group_offsets <= closed_offsets[drain ^ write_group_done];
  end

  // The closed fields of the buffer being filled copy the fill fields in every cycle until the
  // close sets pending, which keeps the close decision out of their enable.
  for (genvar i = 0; i < 2; i++) begin : g_closed
    always_ff @(posedge clk)
      if (fill == 1'(i) && !pending[i]) begin
        closed_base[i]    <= fill_base;
        closed_count[i]   <= fill_count;
        closed_offsets[i] <= fill_offsets;
        closed_first[i]   <= fill_first;
      end
  end

  // retained state: buffers, counters, trigger and stop
  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      fill         <= 1'b0;
      drain        <= 1'b0;
      pending      <= '0;
      fill_count   <= '0;
      fill_base    <= '0;
      fill_offsets <= '0;
      fill_first   <= '0;
      taken_seq    <= '0;
      trigger_seq  <= '0;
      stop_seq     <= '0;
      stop_after   <= 32'd1;
      overwrites   <= '0;
      armed        <= 1'b1;
      triggered    <= 1'b0;
      stopped      <= 1'b0;
    end else begin
      if (write_group_done) begin
        pending[drain] <= 1'b0;
        drain          <= ~drain;
      end

      if (close_group) begin
        pending[fill] <= 1'b1;
        fill          <= ~fill;
        fill_count    <= '0;
      end else if (copy_done) begin
        if (fill_count == 0) begin
          fill_base  <= head_seq[20:2];
          fill_first <= head_seq;
        end
        fill_offsets[2*fill_count[1:0] +: 2] <= head_seq[1:0];
        fill_count <= fill_count + 1'b1;
      end

      if (record_read) begin
        taken_seq <= head_seq + 1'b1;
        if (copy_done && overwrite)
          overwrites <= overwrites + 1'b1;
        if (triggered && !stopped && (copy_done ? at_stop : ring_enable))
          stopped <= 1'b1;
      end

      if (rearm) begin
        armed     <= 1'b1;
        triggered <= 1'b0;
        stopped   <= 1'b0;
      end else if (trigger && armed && ring_enable) begin
        armed       <= 1'b0;
        triggered   <= 1'b1;
        trigger_seq <= trigger_seq_in;
        stop_seq    <= trigger_seq_in + {11'd0, stop_distance};
        stop_after  <= trigger_seq_in + {11'd0, stop_distance} + 32'd1;
      end
    end

  // next sequence number, below which every record is in the SDRAM or was discarded
  // Buffers close and drain in order, so the oldest record not yet written is the first of the
  // draining buffer, else the first of the buffer being filled.
  always_ff @(posedge clk or posedge device_reset)
    if (device_reset)
      next_seq <= '0;
    else if (pending[drain])
      next_seq <= closed_first[drain];
    else if (fill_count != 0)
      next_seq <= fill_first;
    else
      next_seq <= taken_seq;

endmodule
