module capture_sources
  import saltation_pkg::*;
#(
  parameter logic [LANES-1:0] LIN_MASK = LIN_LANES
) (
  input  logic                           clk_probe,
  input  logic                           probe_device_reset,
  input  logic                           probe_domain_reset,
  input  logic                           clk_match,
  input  logic                           match_device_reset,
  input  logic                           match_domain_reset,

  input  logic [PROBES-1:0]              probe_even,
  input  logic [PROBES-1:0]              probe_odd,
  input  logic [PAR_BITS-1:0]            par_even,
  input  logic [PAR_BITS-1:0]            par_odd,
  input  logic                           trig_even,
  input  logic                           trig_odd,

  input  logic                           config_write,
  input  logic                           counter_request,
  input  logic [4:0]                     config_source,
  input  logic [1:0]                     config_index,
  input  logic [31:0]                    config_data,
  output logic                           config_busy,
  output logic                           counter_done,
  output logic [31:0]                    counter_snapshot,
  input  logic                           capture_enable,

  output logic [TS_BITS-1:0]             sync_timestamp,

  output record_t [SOURCES-1:0]          queue_head,
  output logic [SOURCES-1:0]             queue_empty,
  input  logic [SOURCES-1:0]             queue_pop
);

  localparam int LANE_CONFIG_BITS = 27 + 3 * 32;
  localparam int PAR_CONFIG_BITS  = 14 + 10 + 10 + 4;
  localparam int TRIG_CONFIG_BITS = 10;

  // capture enable
  logic enable_probe;

  sync_bit enable_sync (.clk(clk_probe), .d(capture_enable), .q(enable_probe));

  // local reset copies
  // every user of a domain reset in this block takes it through a copy, so all see the same
  // one-cycle delay
  logic [SOURCES-1:0] decoder_reset, queue_write_reset, queue_read_reset;
  logic               config_probe_reset, config_match_reset;

  for (genvar source = 0; source < SOURCES; source++) begin : reset_gen
    reset_copy decoder_copy     (.clk(clk_probe), .reset_in(probe_domain_reset), .reset_out(decoder_reset[source]));
    reset_copy queue_write_copy (.clk(clk_probe), .reset_in(probe_domain_reset), .reset_out(queue_write_reset[source]));
    reset_copy queue_read_copy  (.clk(clk_match), .reset_in(match_domain_reset), .reset_out(queue_read_reset[source]));
  end

  reset_copy config_probe_copy (.clk(clk_probe), .reset_in(probe_domain_reset), .reset_out(config_probe_reset));
  reset_copy config_match_copy (.clk(clk_match), .reset_in(match_domain_reset), .reset_out(config_match_reset));

  // source configuration and counters
  // kept by name, because the gate-level testbench reads it
  (* keep *) logic [SOURCES-1:0] config_changed;
  logic [SOURCES-1:0][31:0] packets, overflows, errors;
  logic [SOURCES-1:0]       write;
  record_t [SOURCES-1:0]    write_record;
  logic [SOURCES-1:0][1:0]  lost;

  logic [LANES-1:0][LANE_CONFIG_BITS-1:0] lane_settings;
  logic [PAR_CONFIG_BITS-1:0]             par_settings;
  logic [TRIG_CONFIG_BITS-1:0]            trig_settings;

  logic       table_write, table_read;
  logic [9:0] table_address;
  logic [4:0] table_data, table_entry;

  source_config #(
    .LANE_CONFIG_BITS (LANE_CONFIG_BITS),
    .PAR_CONFIG_BITS  (PAR_CONFIG_BITS),
    .TRIG_CONFIG_BITS (TRIG_CONFIG_BITS)
  ) configuration (
    .match_clk          (clk_match),
    .match_device_reset (match_device_reset),
    .match_domain_reset (config_match_reset),
    .match_write        (config_write),
    .match_read         (counter_request),
    .match_source       (config_source),
    .match_index        (config_index),
    .match_data         (config_data),
    .match_busy         (config_busy),
    .match_counter_done (counter_done),
    .match_counter      (counter_snapshot),
    .probe_clk          (clk_probe),
    .probe_device_reset (probe_device_reset),
    .probe_domain_reset (config_probe_reset),
    .lane_settings      (lane_settings),
    .par_settings       (par_settings),
    .trig_settings      (trig_settings),
    .config_changed     (config_changed),
    .probe_packets      (packets),
    .probe_overflows    (overflows),
    .probe_errors       (errors),
    .table_write        (table_write),
    .table_read         (table_read),
    .table_address      (table_address),
    .table_data         (table_data),
    .table_entry        (table_entry)
  );

  // LIN length tables, one lookup port shared by the lanes
  logic [LANES-1:0]      lookup_request;
  logic [LANES-1:0][5:0] lookup_id;
  logic                  lookup_valid;
  logic [3:0]            lookup_lane;
  logic [4:0]            lookup_entry;

  lin_length_table lin_tables (
    .clk          (clk_probe),
    .request      (lookup_request),
    .request_id   (lookup_id),
    .answer_valid (lookup_valid),
    .answer_lane  (lookup_lane),
    .answer_entry (lookup_entry),
    .host_write   (table_write),
    .host_read    (table_read),
    .host_address (table_address),
    .host_data    (table_data),
    .host_entry   (table_entry)
  );

  // capture registers, crossbar and timestamp
  logic [LANES-1:0][3:0][5:0] role_select;
  logic [LANES-1:0][3:0]      role_even, role_odd;
  logic [PAR_BITS-1:0]        par_even_q, par_odd_q;
  logic                       trig_even_q, trig_odd_q;
  logic [TS_BITS-1:0]         timestamp, timestamp_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : select_gen
    assign role_select[lane] = lane_settings[lane][LANE_CONFIG_BITS-1 -: 24];
  end

  probe_front front (
    .clk            (clk_probe),
    .device_reset   (probe_device_reset),
    .probe_even     (probe_even),
    .probe_odd      (probe_odd),
    .par_even       (par_even),
    .par_odd        (par_odd),
    .trig_even      (trig_even),
    .trig_odd       (trig_odd),
    .role_select    (role_select),
    .role_even      (role_even),
    .role_odd       (role_odd),
    .par_even_out   (par_even_q),
    .par_odd_out    (par_odd_q),
    .trig_even_out  (trig_even_q),
    .trig_odd_out   (trig_odd_q),
    .timestamp      (timestamp),
    .timestamp_next (timestamp_next)
  );

  // high timestamp bits one block back, for the lanes' short packet ticks, one cycle ahead
  localparam int TICK_BITS = 7;

  logic [TS_BITS-1:TICK_BITS] block_before_next;

  always_ff @(posedge clk_probe or posedge probe_device_reset)
    if (probe_device_reset)
      block_before_next <= '1;
    else if (&timestamp_next[TICK_BITS-1:1])
      block_before_next <= block_before_next + 1'b1;

  // timestamp copies, one per four lanes and one for the parallel port and trigger input
  // a copy loads the value that the main timestamp takes at the same edge, so it reads the
  // main timestamp in every cycle, and keep stops synthesis from merging the copies
  localparam int GROUP_LANES = 4;
  localparam int GROUPS      = LANES / GROUP_LANES + 1;
  localparam int PORT_GROUP  = GROUPS - 1;

  logic [GROUPS-1:0][TS_BITS-1:0]         group_timestamp;
  logic [GROUPS-1:0][TS_BITS-1:TICK_BITS] group_block_before;

  for (genvar group = 0; group < GROUPS; group++) begin : time_gen
    (* keep *) always_ff @(posedge clk_probe or posedge probe_device_reset)
      if (probe_device_reset) begin
        group_timestamp[group]    <= '0;
        group_block_before[group] <= '1;
      end else begin
        group_timestamp[group]    <= timestamp_next;
        group_block_before[group] <= block_before_next;
      end
  end

  timestamp_sync time_crossing (
    .probe_clk          (clk_probe),
    .probe_device_reset (probe_device_reset),
    .probe_cycle        (timestamp[TS_BITS-1:1]),
    .match_clk          (clk_match),
    .match_device_reset (match_device_reset),
    .match_timestamp    (sync_timestamp)
  );

  // serial lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_gen
    serial_lane #(.LANE(lane), .TICK_BITS(TICK_BITS), .LIN(LIN_MASK[lane])) serial (
      .clk                    (clk_probe),
      .reset                  (decoder_reset[lane]),
      .enable                 (enable_probe),
      .config_changed         (config_changed[lane]),
      .timestamp              (group_timestamp[lane / GROUP_LANES]),
      .timestamp_block_before (group_block_before[lane / GROUP_LANES]),
      .role_even      (role_even[lane]),
      .role_odd       (role_odd[lane]),
      .mode           (lane_settings[lane][98:96]),
      .timing0        (lane_settings[lane][95:64]),
      .timing1        (lane_settings[lane][63:32]),
      .options        (lane_settings[lane][31:0]),
      .lookup_request (lookup_request[lane]),
      .lookup_id      (lookup_id[lane]),
      .lookup_valid   (lookup_valid),
      .lookup_lane    (lookup_lane),
      .lookup_entry   (lookup_entry),
      .write          (write[lane]),
      .write_lost     (lost[lane][0]),
      .write_record   (write_record[lane])
    );

    assign lost[lane][1] = 1'b0;
  end

  // parallel port and trigger input
  logic par_reset, trig_reset;

  always_ff @(posedge clk_probe) begin
    par_reset  <= decoder_reset[SRC_PARALLEL] || config_changed[SRC_PARALLEL] || !enable_probe;
    trig_reset <= decoder_reset[SRC_TRIGGER] || config_changed[SRC_TRIGGER] || !enable_probe;
  end

  parallel_decoder #(.TICK_BITS(TICK_BITS)) par (
    .clk                    (clk_probe),
    .reset                  (par_reset),
    .timestamp              (group_timestamp[PORT_GROUP]),
    .timestamp_block_before (group_block_before[PORT_GROUP]),
    .par_even       (par_even_q),
    .par_odd        (par_odd_q),
    .port_config    (par_settings[37:24]),
    .address_config (par_settings[23:14]),
    .data_config    (par_settings[13:4]),
    .filter         (par_settings[3:0]),
    .write          (write[SRC_PARALLEL]),
    .write_record   (write_record[SRC_PARALLEL])
  );

  assign lost[SRC_PARALLEL] = '0;

  trigger_input trig (
    .clk            (clk_probe),
    .reset          (trig_reset),
    .timestamp      (group_timestamp[PORT_GROUP]),
    .trig_even      (trig_even_q),
    .trig_odd       (trig_odd_q),
    .rise_enabled   (trig_settings[0]),
    .fall_enabled   (trig_settings[1]),
    .filter         (trig_settings[9:2]),
    .write          (write[SRC_TRIGGER]),
    .write_lost     (lost[SRC_TRIGGER]),
    .write_record   (write_record[SRC_TRIGGER])
  );

  // source queues
  for (genvar source = 0; source < SOURCES; source++) begin : queue_gen
    localparam int GROUP = source < LANES ? source / GROUP_LANES : PORT_GROUP;

    source_queue queue (
      .wr_clk          (clk_probe),
      .wr_device_reset (probe_device_reset),
      .wr_reset        (queue_write_reset[source]),
      .timestamp       (group_timestamp[GROUP]),
      .write           (write[source]),
      .write_record    (write_record[source]),
      .lost            (lost[source]),
      .packets         (packets[source]),
      .overflows       (overflows[source]),
      .errors          (errors[source]),
      .rd_clk          (clk_match),
      .rd_device_reset (match_device_reset),
      .rd_reset        (queue_read_reset[source]),
      .pop             (queue_pop[source]),
      .head            (queue_head[source]),
      .empty           (queue_empty[source])
    );
  end

`ifndef SYNTHESIS
  // every copy must read the main timestamp once the device reset has set them
  logic timestamp_set;

  initial
    timestamp_set = 1'b0;

  always @(posedge clk_probe or posedge probe_device_reset)
    if (probe_device_reset)
      timestamp_set <= 1'b1;

  always @(posedge clk_probe)
    if (timestamp_set && !probe_device_reset)
      for (int group = 0; group < GROUPS; group++)
        assert (group_timestamp[group] == timestamp
                && group_block_before[group] == timestamp[TS_BITS-1:TICK_BITS] - 1'b1)
          else $error("timestamp copy %0d differs from the main timestamp", group);
`endif

endmodule
