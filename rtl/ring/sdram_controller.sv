module sdram_controller #(
  parameter int POWER_UP_CYCLES = 25000,
  parameter int INIT_REFRESHES  = 8,
  parameter int REFRESH_PERIOD  = 900,
  parameter int READ_LATENCY    = 8
) (
  input  logic        clk,
  input  logic        device_reset,
  input  logic        domain_reset,
  output logic        ready,

  input  logic        write_group_valid,
  input  logic [18:0] write_group_base,
  input  logic [2:0]  write_group_count,
  input  logic [7:0]  write_group_offsets,
  output logic        write_group_done,
  output logic [4:0]  write_index,

  input  logic        read_group_valid,
  input  logic [18:0] read_group_base,
  input  logic [1:0]  read_group_first,
  input  logic [2:0]  read_group_count,
  output logic        read_group_accept,
  output logic        read_busy,
  output logic        read_word_valid,
  output logic [2:0]  read_word_index,
  output logic [15:0] read_word,

  output logic        cke,
  output logic        cs_n,
  output logic        ras_n,
  output logic        cas_n,
  output logic        we_n,
  output logic [1:0]  ba,
  output logic [12:0] a,
  output logic [1:0]  dqm,
  output logic        dq_write_enable,
  input  logic [15:0] dq_read
);

  // command cycles at 125 MHz
  localparam int TRCD = 2;
  localparam int TRP  = 2;
  localparam int TRFC = 9;
  localparam int TMRD = 2;
  localparam int BURST = 8;
  localparam int WRITE_TO_PRECHARGE = BURST + 1;
  localparam int READ_TO_PRECHARGE  = BURST + 1;  // a spare cycle for the early dq enable of sdram_phy

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // burst length 8, sequential, CAS latency 3, bursts on writes too
  localparam logic [12:0] MODE_WORD = 13'h0033;

  typedef enum logic [2:0] {
    POWER_WAIT, PRECHARGE_ALL, INIT_REFRESH, LOAD_MODE, IDLE, BURSTS, CLOSE
  } state_t;

  // power-up wait and initialization, kept through a domain reset
  logic [$clog2(POWER_UP_CYCLES+1)-1:0] power_count;
  logic power_done;
  logic initialized;
  logic mode_loaded;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      power_count <= '0;
      power_done  <= 1'b0;
      cke         <= 1'b0;
      initialized <= 1'b0;
    end else begin
      if (!power_done) begin
        power_count <= power_count + 1'b1;
        if (power_count == $bits(power_count)'(POWER_UP_CYCLES / 2))
          cke <= 1'b1;
        if (power_count == $bits(power_count)'(POWER_UP_CYCLES))
          power_done <= 1'b1;
      end
      if (mode_loaded)
        initialized <= 1'b1;
    end

  // scheduler
  state_t      state;
  logic [3:0]  wait_count;
  logic [3:0]  refreshes_left;
  logic [9:0]  refresh_timer;
  logic        refresh_due;

  logic        group_write;
  logic [1:0]  group_bank;
  logic [3:0]  group_column;
  logic [2:0]  group_count;
  logic [7:0]  group_offsets;
  logic [1:0]  burst_number;

  logic [3:0]  command;
  logic [1:0]  command_bank;
  logic [12:0] command_address;
  logic        write_active;
  logic [2:0]  write_words_left;
  logic        read_issue;

  logic [1:0]  burst_offset;
  logic        last_burst;

  assign burst_offset = group_offsets[2*burst_number +: 2];
  assign last_burst   = ({1'b0, burst_number} == group_count - 3'd1);

  // command steps, each taken when the wait is over
  logic wait_done;
  logic at_precharge_all, at_mode, at_refresh, at_group, at_burst, at_close;

  assign at_precharge_all = wait_done && state == PRECHARGE_ALL;
  assign at_mode          = wait_done && state == LOAD_MODE;
  assign at_refresh       = wait_done && state == IDLE && refresh_due;
  assign at_group         = wait_done && state == IDLE && !refresh_due && (write_group_valid || read_group_valid);
  assign at_burst         = wait_done && state == BURSTS;
  assign at_close         = wait_done && state == CLOSE;

  // The write index of a burst starts two cycles before the burst is issued: for the first burst
  // in the cycle that issues the ACTIVE (tRCD is two cycles), for the others two cycles before the
  // end of the wait between bursts.
  logic index_first, index_next;

  assign index_first = at_group && write_group_valid;
  assign index_next  = !wait_done && wait_count == 4'd2 && state == BURSTS && group_write;

  if (TRCD != 2) begin : g_trcd_check
    $error("sdram_controller: the first write index assumes a tRCD of two cycles");
  end

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      state             <= POWER_WAIT;
      wait_count        <= '0;
      wait_done         <= 1'b1;
      refreshes_left    <= '0;
      refresh_timer     <= '0;
      refresh_due       <= 1'b0;
      group_write       <= 1'b0;
      burst_number      <= '0;
      command           <= CMD_NOP;
      write_active      <= 1'b0;
      write_words_left  <= '0;
      read_issue        <= 1'b0;
      write_group_done  <= 1'b0;
      read_group_accept <= 1'b0;
      mode_loaded       <= 1'b0;
      ready             <= 1'b0;
    end else if (domain_reset) begin
      // a burst cut off by the reset may still be running in the SDRAM, so
      // the precharge after it waits out tWR and tRAS whatever the reset length
      state             <= POWER_WAIT;
      wait_count        <= 4'd12;
      wait_done         <= 1'b0;
      refresh_timer     <= '0;
      refresh_due       <= 1'b0;
      command           <= CMD_NOP;
      write_active      <= 1'b0;
      write_words_left  <= '0;
      read_issue        <= 1'b0;
      write_group_done  <= 1'b0;
      read_group_accept <= 1'b0;
      mode_loaded       <= 1'b0;
      ready             <= 1'b0;
    end else begin
      command           <= CMD_NOP;
      read_issue        <= 1'b0;
      write_group_done  <= 1'b0;
      read_group_accept <= 1'b0;
      mode_loaded       <= 1'b0;

      if (refresh_timer == 10'(REFRESH_PERIOD))
        refresh_due <= 1'b1;
      else
        refresh_timer <= refresh_timer + 1'b1;

      // write data index runs for the eight words of each write burst
      if (write_words_left != 0)
        write_words_left <= write_words_left - 1'b1;
      else
        write_active <= 1'b0;

      // every wait loaded below is at least one cycle
      if (!wait_done)
        wait_done <= wait_count == 4'd1;
      else
        wait_done <= !(state == PRECHARGE_ALL || state == INIT_REFRESH || state == LOAD_MODE || state == BURSTS
                       || state == CLOSE || at_refresh || at_group);

      if (!wait_done)
        wait_count <= wait_count - 1'b1;
      else
        case (state)
          POWER_WAIT:
            if (power_done)
              state <= PRECHARGE_ALL;

          // entered after the power-up wait and after every domain reset
          PRECHARGE_ALL: begin
            command            <= CMD_PRECHARGE;
            wait_count         <= 4'(TRP - 1);
            refreshes_left     <= initialized ? 4'd1 : 4'(INIT_REFRESHES);
            state              <= INIT_REFRESH;
          end

          INIT_REFRESH: begin
            command        <= CMD_REFRESH;
            wait_count     <= 4'(TRFC - 1);
            refreshes_left <= refreshes_left - 1'b1;
            refresh_timer  <= '0;
            if (refreshes_left == 4'd1)
              state <= LOAD_MODE;
          end

          LOAD_MODE: begin
            command         <= CMD_MODE;
            wait_count      <= 4'(TMRD - 1);
            mode_loaded     <= 1'b1;
            ready           <= 1'b1;
            state           <= IDLE;
          end

          // refresh first, then writes, then readout
          IDLE:
            if (refresh_due) begin
              command       <= CMD_REFRESH;
              wait_count    <= 4'(TRFC - 1);
              refresh_due   <= 1'b0;
              refresh_timer <= '0;
            end else if (write_group_valid || read_group_valid) begin
              group_write       <= write_group_valid;
              read_group_accept <= !write_group_valid;
              burst_number      <= '0;
              command           <= CMD_ACTIVE;
              wait_count        <= 4'(TRCD - 1);
              state             <= BURSTS;
            end

          BURSTS: begin
            command         <= group_write ? CMD_WRITE : CMD_READ;
            if (group_write) begin
              write_active     <= 1'b1;
              write_words_left <= 3'd7;
            end else
              read_issue <= 1'b1;
            burst_number <= burst_number + 1'b1;
            if (last_burst) begin
              wait_count <= group_write ? 4'(WRITE_TO_PRECHARGE - 1) : 4'(READ_TO_PRECHARGE - 1);
              state      <= CLOSE;
            end else
              wait_count <= 4'(BURST - 1);
          end

          CLOSE: begin
            command          <= CMD_PRECHARGE;
            write_group_done <= group_write;
            wait_count       <= 4'(TRP - 1);
            state            <= IDLE;
          end

          default:
            state <= POWER_WAIT;
        endcase
    end

  // command fields and group, free of the reset because the steps above reload them before use
  always_ff @(posedge clk) begin
    // The ring writer registers the index and then the word read beside its group buffer, so the
    // word meets the write command two cycles after the index.
    if (index_first)
      write_index <= 5'd0;
    else if (index_next)
      write_index <= {burst_number, 3'd0};
    else if (write_index[2:0] != 3'd7)
      write_index <= write_index + 1'b1;

    if (at_precharge_all)
      command_address <= 13'h0400;

    if (at_mode) begin
      command_bank    <= 2'd0;
      command_address <= MODE_WORD;
    end

    if (at_group) begin
      group_bank      <= write_group_valid ? write_group_base[5:4]  : read_group_base[5:4];
      group_column    <= write_group_valid ? write_group_base[3:0]  : read_group_base[3:0];
      group_count     <= write_group_valid ? write_group_count      : read_group_count;
      group_offsets   <= write_group_valid ? write_group_offsets
                                           : {read_group_first + 2'd3, read_group_first + 2'd2,
                                              read_group_first + 2'd1, read_group_first};
      command_bank    <= write_group_valid ? write_group_base[5:4]  : read_group_base[5:4];
      command_address <= write_group_valid ? write_group_base[18:6] : read_group_base[18:6];
    end

    if (at_burst) begin
      command_bank    <= group_bank;
      command_address <= {4'b0000, group_column, burst_offset, 3'b000};
    end

    if (at_close) begin
      command_bank    <= group_bank;
      command_address <= 13'h0000;
    end
  end

  // second stage lines commands up with the write data read from the group buffer
  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      {cs_n, ras_n, cas_n, we_n} <= 4'b1111;
      dqm             <= 2'b11;
      dq_write_enable <= 1'b0;
    end else if (domain_reset) begin
      {cs_n, ras_n, cas_n, we_n} <= CMD_NOP;
      dqm             <= 2'b11;
      dq_write_enable <= 1'b0;
    end else begin
      {cs_n, ras_n, cas_n, we_n} <= command;
      dqm             <= initialized ? 2'b00 : 2'b11;
      dq_write_enable <= write_active;
    end

  always_ff @(posedge clk) begin
    ba <= command_bank;
    a  <= command_address;
  end

  // read return, a fixed number of cycles after the read command
  logic [READ_LATENCY-1:0] read_pipe;
  logic [2:0] read_words_left;
  logic       group_reading;

  always_ff @(posedge clk or posedge device_reset)
    if (device_reset) begin
      read_pipe       <= '0;
      read_words_left <= '0;
      read_word_valid <= 1'b0;
      read_word_index <= '0;
    end else if (domain_reset) begin
      read_pipe       <= '0;
      read_words_left <= '0;
      read_word_valid <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-2:0], read_issue};
      if (read_pipe[READ_LATENCY-1]) begin
        read_word_valid <= 1'b1;
        read_word_index <= 3'd0;
        read_words_left <= 3'd7;
      end else if (read_words_left != 0) begin
        read_word_index <= read_word_index + 1'b1;
        read_words_left <= read_words_left - 1'b1;
      end else
        read_word_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    read_word <= dq_read;

  assign group_reading = !group_write && (state == BURSTS || state == CLOSE);
  assign read_busy     = group_reading || read_pipe != 0 || read_word_valid;

endmodule
