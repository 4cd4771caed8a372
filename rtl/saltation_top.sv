module saltation_top
  import saltation_pkg::*;
(
  input  logic        osc_25m,

  input  logic [63:0] probe,
  input  logic [23:0] par,
  input  logic        trig_in,
  output logic        trig_out,

  input  logic        usb_clk,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq
);

  // clocks and resets
  logic clk_probe, clk_match, clk_sdram, clk_sdram_forward;
  logic probe_pll_locked, match_pll_locked;
  logic probe_device_reset, probe_domain_reset;
  logic match_device_reset, match_domain_reset;
  logic sdram_device_reset, sdram_domain_reset;
  logic usb_device_reset, usb_domain_reset;
  logic request_probe_reset, request_match_reset, request_sdram_reset;
  logic usb_clock_lost, usb_alive_toggle;

  clock_reset clocks (
    .osc_25m, .usb_clk,
    .request_probe_reset, .request_match_reset, .request_sdram_reset, .usb_clock_lost,
    .clk_probe, .clk_match, .clk_sdram, .clk_sdram_forward,
    .probe_pll_locked, .match_pll_locked,
    .probe_device_reset, .probe_domain_reset,
    .match_device_reset, .match_domain_reset,
    .sdram_device_reset, .sdram_domain_reset,
    .usb_device_reset, .usb_domain_reset, .usb_alive_toggle
  );

  // probe capture on both edges
  logic [PROBES-1:0]   probe_even, probe_odd;
  logic [PAR_BITS-1:0] par_even, par_odd;
  logic                trig_even, trig_odd;

  for (genvar i = 0; i < PROBES; i++) begin : probe_ddr
    IDDRX1F capture (.D(probe[i]), .SCLK(clk_probe), .RST(1'b0), .Q0(probe_even[i]), .Q1(probe_odd[i]));
  end

  // par[22] is on T3, whose I/O tile has no I/O logic, so it is captured in fabric
  for (genvar i = 0; i < PAR_BITS; i++) begin : par_ddr
    if (i == 22) begin : fabric
      fabric_capture capture (.clk(clk_probe), .pin(par[i]), .even(par_even[i]), .odd(par_odd[i]));
    end else begin : iologic
      IDDRX1F capture (.D(par[i]), .SCLK(clk_probe), .RST(1'b0), .Q0(par_even[i]), .Q1(par_odd[i]));
    end
  end

  IDDRX1F trig_ddr (.D(trig_in), .SCLK(clk_probe), .RST(1'b0), .Q0(trig_even), .Q1(trig_odd));

  // registers
  logic [31:0]             control;
  logic [20:0]             ring_pretrigger;
  logic [31:0]             ring_host_read;
  logic [31:0]             hit_read_index;
  logic                    command_latency_clear, command_ring_rearm;

  // sources and queues
  logic [TS_BITS-1:0]       sync_timestamp;
  record_t [SOURCES-1:0]    queue_head;
  logic [SOURCES-1:0]       queue_empty, queue_pop;

  logic                     config_write, config_busy, counter_request, counter_done;
  logic [31:0]              counter_snapshot;
  logic [4:0]               config_source;
  logic [1:0]               config_index;
  logic [31:0]              config_data;

  // match-domain reset, one registered copy per unit
  logic merge_reset, loader_reset, collector_reset, trigger_reset, records_reset, ring_reset;
  logic [ENGINES-1:0] engine_reset;

  reset_copy merge_reset_copy     (.clk(clk_match), .reset_in(match_domain_reset), .reset_out(merge_reset));
  reset_copy loader_reset_copy    (.clk(clk_match), .reset_in(match_domain_reset), .reset_out(loader_reset));
  reset_copy collector_reset_copy (.clk(clk_match), .reset_in(match_domain_reset), .reset_out(collector_reset));
  reset_copy trigger_reset_copy   (.clk(clk_match), .reset_in(match_domain_reset), .reset_out(trigger_reset));
  reset_copy records_reset_copy   (.clk(clk_match), .reset_in(match_domain_reset), .reset_out(records_reset));
  reset_copy ring_reset_copy      (.clk(clk_match), .reset_in(match_domain_reset), .reset_out(ring_reset));

  for (genvar e = 0; e < ENGINES; e++) begin : engine_resets
    reset_copy copy (.clk(clk_match), .reset_in(match_domain_reset), .reset_out(engine_reset[e]));
  end

  capture_sources sources (
    .clk_probe, .probe_device_reset, .probe_domain_reset,
    .clk_match, .match_device_reset, .match_domain_reset,
    .probe_even, .probe_odd, .par_even, .par_odd, .trig_even, .trig_odd,
    .config_write, .counter_request, .config_source, .config_index, .config_data, .config_busy,
    .counter_done, .counter_snapshot,
    .capture_enable(control[0]),
    .sync_timestamp,
    .queue_head, .queue_empty, .queue_pop
  );

  // merge
  logic        marker_valid, marker_pop;
  record_t     marker_record;
  logic        record_credit, merge_credit;
  logic [31:0] merge_stalls;
  logic        stream_valid;
  stream_t     stream;

  ordered_merge merge (
    .clk(clk_match), .device_reset(match_device_reset), .domain_reset(merge_reset),
    .queue_head, .queue_empty, .queue_pop,
    .swap_valid(marker_valid), .swap_head(marker_record), .swap_pop(marker_pop),
    .ts_sync(sync_timestamp), .credit(merge_credit), .merge_stalls,
    .stream_valid, .stream
  );

  // broadcast to engines and the record path
  logic    [ENGINES-1:0] engine_valid;
  stream_t [ENGINES-1:0] engine_beat;
  logic                  record_valid;
  stream_t               record_beat;

  stream_broadcast broadcast (
    .clk(clk_match), .device_reset(match_device_reset),
    .in_valid(stream_valid), .in_beat(stream), .match_enable(control[1]),
    .engine_valid, .engine_beat, .record_valid, .record_beat
  );

  // pattern loader
  logic        desc_request_valid, desc_request_ready, desc_request_write;
  logic [11:0] desc_request_address;
  logic [31:0] desc_request_wdata;
  logic        desc_response_valid;
  logic [31:0] desc_response_rdata;
  logic        command_valid, command_commit, command_swap, command_ready;
  logic        build_busy, swap_pending;
  logic [47:0] swap_time;
  logic [31:0] swap_count;
  logic        table_write_valid;
  logic [3:0]  table_write_engine;
  logic [2:0]  table_write_select;
  logic [7:0]  table_write_address;
  logic [31:0] table_write_data;

  pattern_loader loader (
    .clk(clk_match), .device_reset(match_device_reset), .domain_reset(loader_reset),
    .desc_request_valid, .desc_request_ready, .desc_request_write, .desc_request_address,
    .desc_request_wdata, .desc_response_valid, .desc_response_rdata,
    .command_valid, .command_commit, .command_swap, .command_ready, .build_busy, .swap_pending,
    .sync_timestamp, .marker_valid, .marker_record, .marker_pop,
    .stream_valid, .stream, .swap_time, .swap_count,
    .table_write_valid, .table_write_engine, .table_write_select, .table_write_address, .table_write_data
  );

  // engines and hit chain
  logic [ENGINES:0]                  chain_valid;
  logic [ENGINES:0][3:0]             chain_beat, chain_owner;
  logic [ENGINES:0][63:0]            chain_data;
  logic [ENGINES-1:0]                engine_trigger_valid;
  logic [ENGINES-1:0][engine_pkg::TRIGGER_TAG_BITS-1:0] engine_trigger_tag;
  logic [ENGINES-1:0][31:0]          engine_hit_drops;
  logic [ENGINES-1:0][31:0]          overflow_tap;
  logic [ENGINES-1:0][1:0]           overflow_tap_pattern;

  for (genvar e = 0; e < ENGINES; e++) begin : engines
    match_engine #(.ENGINE(e)) engine (
      .clk(clk_match), .device_reset(match_device_reset), .domain_reset(engine_reset[e]),
      .stream_valid(engine_valid[e]), .stream(engine_beat[e]),
      .table_write_valid, .table_write_engine, .table_write_select, .table_write_address, .table_write_data,
      .chain_in_valid(chain_valid[e]), .chain_in_beat(chain_beat[e]), .chain_in_owner(chain_owner[e]),
      .chain_in_data(chain_data[e]),
      .chain_out_valid(chain_valid[e+1]), .chain_out_beat(chain_beat[e+1]), .chain_out_owner(chain_owner[e+1]),
      .chain_out_data(chain_data[e+1]),
      .trigger_valid(engine_trigger_valid[e]), .trigger_tag(engine_trigger_tag[e]),
      .hit_drops(engine_hit_drops[e]),
      .overflow_tap(overflow_tap[e]), .overflow_tap_pattern(overflow_tap_pattern[e])
    );
  end

  // hit collector
  logic [31:0] hit_write_index, hit_buffer_drops;
  logic        hit_read_strobe, hit_read_valid;
  logic [10:0] hit_read_address;
  logic [31:0] hit_read_data;

  hit_collector collector (
    .clk(clk_match), .device_reset(match_device_reset), .domain_reset(collector_reset),
    .chain_head_valid(chain_valid[0]), .chain_head_beat(chain_beat[0]), .chain_head_owner(chain_owner[0]),
    .chain_head_data(chain_data[0]),
    .chain_tail_valid(chain_valid[ENGINES]), .chain_tail_beat(chain_beat[ENGINES]),
    .chain_tail_data(chain_data[ENGINES]),
    .hit_write_index, .hit_read_index, .hit_buffer_drops,
    .read_strobe(hit_read_strobe), .read_address(hit_read_address), .read_data(hit_read_data),
    .read_valid(hit_read_valid)
  );

  // trigger
  logic        trigger_pin, trig_active;
  logic [31:0] trig_count, trig_last_seq, trig_latency_last, trig_latency_max;
  logic        ring_trigger_valid;
  logic [31:0] ring_trigger_request_seq;

  trigger_unit trigger (
    .clk(clk_match), .device_reset(match_device_reset), .domain_reset(trigger_reset),
    .tap_valid(stream_valid), .tap_seq(stream.seq), .tap_timestamp(stream.rec.timestamp),
    .engine_trigger_valid, .engine_trigger_tag,
    .ts_sync(sync_timestamp), .control, .latency_clear(command_latency_clear),
    .trig_out(trigger_pin), .trig_active,
    .trig_count, .trig_last_seq, .trig_latency_last, .trig_latency_max,
    .ring_trigger_valid, .ring_trigger_seq(ring_trigger_request_seq)
  );

  assign trig_out = trigger_pin;

`ifndef SYNTHESIS
  // the recovered packet must be the one that the engines completed on
  logic [ENGINES-1:0][SEQ_BITS-1:0] completed_seq;
  logic [ENGINES-1:0][TS_BITS-1:0]  completed_time;
  logic [1:0]                       expected_valid;
  logic [1:0][SEQ_BITS-1:0]         expected_seq;
  logic [1:0][TS_BITS-1:0]          expected_time;

  for (genvar e = 0; e < ENGINES; e++) begin : completions
    assign completed_seq[e]  = engines[e].engine.second_seq;
    assign completed_time[e] = engines[e].engine.second_timestamp;
  end

  always @(posedge clk_match) begin
    logic                found;
    logic [SEQ_BITS-1:0] seq;
    logic [TS_BITS-1:0]  timestamp;
    found     = 1'b0;
    seq       = '0;
    timestamp = '0;
    for (int e = 0; e < ENGINES; e++)
      if (engine_trigger_valid[e]) begin
        if (found)
          assert (completed_seq[e] == seq && completed_time[e] == timestamp)
            else $error("engines complete on different packets in one cycle");
        found     = 1'b1;
        seq       = completed_seq[e];
        timestamp = completed_time[e];
      end
    expected_valid <= {expected_valid[0], found};
    expected_seq   <= {expected_seq[0], seq};
    expected_time  <= {expected_time[0], timestamp};

    if (trigger.tree_valid)
      assert (expected_valid[1] && trigger.tree_seq == expected_seq[1] && trigger.tree_timestamp == expected_time[1])
        else $error("trigger recovered seq %0d time %0d, engines completed seq %0d time %0d",
                    trigger.tree_seq, trigger.tree_timestamp, expected_seq[1], expected_time[1]);
  end
`endif

  // record path across the die
  logic        record_rd_en, record_rd_empty;
  stream_t     record_rd_data;
  logic [31:0] ring_drops;

  record_path records (
    .clk(clk_match), .device_reset(match_device_reset), .domain_reset(records_reset),
    .merge_emit(stream_valid), .credit(record_credit),
    .in_valid(record_valid), .in_beat(record_beat),
    .ring_drops,
    .sdram_clk(clk_sdram), .sdram_device_reset, .sdram_domain_reset,
    .rd_en(record_rd_en), .rd_data(record_rd_data), .rd_empty(record_rd_empty)
  );

  // match reset waits for the stream to drain and the register bus to go idle
  // It also waits for 255 cycles without a beat on the hit chain. That is more than a round of 16 chain
  // slots, so every engine hit FIFO is empty too and no hit is cut short by the reset.
  // kept by name, because the gate-level testbench reads it
  (* keep *) logic match_reset_waiting;
  logic [7:0] match_drain_count;
  logic [5:0] match_reset_hold;
  logic       request_match_reset_command;
  logic       register_idle;

  always_ff @(posedge clk_match or posedge match_device_reset)
    if (match_device_reset) begin
      match_reset_waiting <= 1'b0;
      match_drain_count   <= '0;
      match_reset_hold    <= '0;
      request_match_reset <= 1'b0;
    end else begin
      request_match_reset <= 1'b0;
      if (request_match_reset_command)
        match_reset_waiting <= 1'b1;
      if (!match_reset_waiting || build_busy || swap_pending || stream_valid || !register_idle || (|chain_valid))
        match_drain_count <= '0;
      else if (match_drain_count != 8'hFF)
        match_drain_count <= match_drain_count + 8'd1;
      if (match_reset_waiting && match_drain_count == 8'hFF) begin
        match_reset_waiting <= 1'b0;
        request_match_reset <= 1'b1;
        match_reset_hold    <= 6'd40;
      end else if (match_reset_hold != 6'd0)
        match_reset_hold <= match_reset_hold - 6'd1;
    end

  // While a commit waits or builds or a swap is pending, the merge keeps its credit, because the
  // reset waits for the swap marker, which has to pass the merge. The loader's state is registered
  // on its way to the merge, so one more decision may emit a record, and the drain count sees it.
  logic loader_busy;

  always_ff @(posedge clk_match or posedge match_device_reset)
    if (match_device_reset)
      loader_busy <= 1'b0;
    else
      loader_busy <= build_busy || swap_pending;

  // The merge then stays stopped until the reset is over, because the reset reaches the engines
  // several cycles after the request and would catch a record emitted in between.
  assign merge_credit = record_credit && !(match_reset_waiting && !loader_busy) && match_reset_hold == 6'd0;

  // ring and sdram
  logic        read_request_valid, read_request_ready;
  logic [20:0] read_request_slot;
  logic [11:0] read_request_count;
  logic        readout_flush_request, readout_flush_done;
  logic [31:0] ring_next_seq, ring_trigger_seq, ring_stop_seq, ring_overwrites;
  logic        ring_triggered, ring_stopped, sdram_ready;
  logic        readout_rd_en, readout_rd_empty;
  logic [31:0] readout_rd_data;
  logic [15:0] sdram_dq_out, sdram_dq_in;
  logic        sdram_dq_oe;

  sdram_ring ring (
    .clk_match, .match_device_reset, .match_domain_reset(ring_reset),
    .ring_enable(control[2]), .ring_streaming(control[3]), .ring_pretrigger, .ring_host_read,
    .ring_rearm(command_ring_rearm),
    .trigger_valid(ring_trigger_valid), .trigger_seq(ring_trigger_request_seq),
    .read_request_valid, .read_request_slot, .read_request_count, .read_request_ready,
    .readout_flush_request, .readout_flush_done,
    .ring_next_seq, .ring_trigger_seq, .ring_stop_seq, .ring_overwrites,
    .ring_triggered, .ring_stopped, .sdram_ready,
    .clk_sdram, .clk_sdram_forward, .sdram_device_reset, .sdram_domain_reset,
    .record_rd_en, .record_rd_data, .record_rd_empty,
    .clk_usb(usb_clk), .usb_device_reset, .usb_domain_reset,
    .readout_rd_en, .readout_rd_data, .readout_rd_empty,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );

  assign sdram_dq    = sdram_dq_oe ? sdram_dq_out : 16'bz;
  assign sdram_dq_in = sdram_dq;

  // register file
  logic        register_request_valid, register_request_ready, register_request_write;
  logic [15:0] register_request_address;
  logic [31:0] register_request_wdata;
  logic        register_response_valid, register_response_bad_address;
  logic [31:0] register_response_rdata;
  logic [31:0] link_status;

  register_file registers (
    .clk(clk_match), .device_reset(match_device_reset),
    .hold_requests(match_reset_waiting || match_reset_hold != 6'd0), .register_idle,
    .request_valid(register_request_valid), .request_ready(register_request_ready),
    .request_write(register_request_write), .request_address(register_request_address),
    .request_wdata(register_request_wdata), .response_valid(register_response_valid),
    .response_rdata(register_response_rdata), .response_bad_address(register_response_bad_address),
    .control, .ring_pretrigger, .ring_host_read, .hit_read_index,
    .config_write, .counter_request, .config_source, .config_index, .config_data, .config_busy,
    .counter_done, .counter_snapshot,
    .command_valid, .command_commit, .command_swap, .command_ready,
    .latency_clear(command_latency_clear), .ring_rearm(command_ring_rearm),
    .request_probe_reset, .request_match_reset(request_match_reset_command), .request_sdram_reset,
    .build_busy, .swap_pending, .ring_triggered, .ring_stopped, .trig_active, .sdram_ready,
    .probe_pll_locked, .match_pll_locked,
    .sync_timestamp, .swap_time, .swap_count, .merge_stalls, .link_status,
    .ring_next_seq, .ring_trigger_seq, .ring_stop_seq, .ring_drops, .ring_overwrites,
    .trig_latency_last, .trig_latency_max, .trig_count, .trig_last_seq,
    .hit_write_index, .hit_buffer_drops, .engine_hit_drops, .overflow_tap, .overflow_tap_pattern,
    .hit_read_strobe, .hit_read_address, .hit_read_data, .hit_read_valid,
    .desc_request_valid, .desc_request_ready, .desc_request_write, .desc_request_address,
    .desc_request_wdata, .desc_response_valid, .desc_response_rdata
  );

  // host link, match side
  // The link and the match sides of its fifos take the device reset and the cable loss only, so a frame,
  // a command waiting for the register bus and a response all carry on through a match domain reset.
  logic       command_empty, command_read, command_clear;
  logic [7:0] command_byte;
  logic       response_full, response_write, response_clear;
  logic [10:0] response_level;
  logic [9:0] response_entry;
  logic       usb_bulk_done_toggle;

  host_link link (
    .clk(clk_match), .device_reset(match_device_reset),
    .command_empty, .command_byte, .command_read, .command_clear,
    .response_full, .response_level, .response_write, .response_entry, .response_clear,
    .register_valid(register_request_valid), .register_ready(register_request_ready),
    .register_write(register_request_write), .register_address(register_request_address),
    .register_wdata(register_request_wdata), .register_response_valid,
    .register_rdata(register_response_rdata), .register_bad_address(register_response_bad_address),
    .read_request_valid, .read_request_ready, .read_request_slot, .read_request_count,
    .readout_flush_request, .readout_flush_done,
    .bulk_done_toggle(usb_bulk_done_toggle), .usb_alive_toggle, .usb_clock_lost, .link_status
  );

  // link fifos between the usb and match domains
  logic       usb_command_write;
  logic [7:0] usb_command_byte;
  logic [9:0] usb_command_level;
  logic       usb_response_empty, usb_response_read;
  logic [9:0] usb_response_entry;
  logic       usb_command_full;

  async_fifo #(.WIDTH(8), .ADDR_BITS(9)) command_fifo (
    .wr_clk(usb_clk), .wr_device_reset(usb_device_reset), .wr_reset(usb_domain_reset), .wr_clear(1'b0),
    .wr_en(usb_command_write), .wr_data(usb_command_byte), .wr_full(usb_command_full), .wr_level(usb_command_level),
    .rd_clk(clk_match), .rd_device_reset(match_device_reset), .rd_reset(1'b0), .rd_clear(command_clear),
    .rd_en(command_read), .rd_data(command_byte), .rd_empty(command_empty)
  );

  async_fifo #(.WIDTH(10), .ADDR_BITS(10)) response_fifo (
    .wr_clk(clk_match), .wr_device_reset(match_device_reset), .wr_reset(1'b0), .wr_clear(response_clear),
    .wr_en(response_write), .wr_data(response_entry), .wr_full(response_full), .wr_level(response_level),
    .rd_clk(usb_clk), .rd_device_reset(usb_device_reset), .rd_reset(usb_domain_reset), .rd_clear(1'b0),
    .rd_en(usb_response_read), .rd_data(usb_response_entry), .rd_empty(usb_response_empty)
  );

  // usb bridge pins
  logic [7:0] usb_data_out;
  logic       usb_data_oe;

  usb_fifo_port bridge (
    .clk(usb_clk), .reset(usb_device_reset),
    .data_in(usb_data), .data_out(usb_data_out), .data_oe(usb_data_oe),
    .rxf_n(usb_rxf_n), .txe_n(usb_txe_n), .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n),
    .command_write(usb_command_write), .command_byte(usb_command_byte), .command_level(usb_command_level),
    .response_empty(usb_response_empty), .response_entry(usb_response_entry), .response_read(usb_response_read),
    .readout_empty(readout_rd_empty), .readout_word(readout_rd_data), .readout_read(readout_rd_en),
    .bulk_done_toggle(usb_bulk_done_toggle)
  );

  assign usb_data   = usb_data_oe ? usb_data_out : 8'bz;
  assign usb_siwu_n = 1'b1;

endmodule
