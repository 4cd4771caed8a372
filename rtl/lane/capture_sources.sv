module capture_sources
  import saltation_pkg::*;
(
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

  input  logic [LANES-1:0][31:0]         lane_config,
  input  logic [LANES-1:0][31:0]         lane_timing0,
  input  logic [LANES-1:0][31:0]         lane_timing1,
  input  logic [LANES-1:0][31:0]         lane_options,
  // reserved register bits are not carried
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                    par_config,
  input  logic [31:0]                    par_address,
  input  logic [31:0]                    par_data,
  input  logic [31:0]                    par_filter,
  input  logic [31:0]                    trigin_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                           capture_enable,
  input  logic [SOURCES-1:0]             source_written,
  output logic [SOURCES-1:0]             source_config_busy,

  output logic [SOURCES-1:0][31:0]       counter_snapshot,
  output logic [SOURCES-1:0]             counter_arrived,
  output logic [SOURCES-1:0][1:0]        counter_arrived_tag,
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

  // per-source configuration and counters
  // kept by name, because the gate-level testbench reads it
  (* keep *) logic [SOURCES-1:0] config_changed;
  logic [SOURCES-1:0][31:0] packets, overflows, errors;
  logic [SOURCES-1:0]       write;
  record_t [SOURCES-1:0]    write_record;
  logic [SOURCES-1:0][1:0]  lost;

  logic [LANES-1:0][LANE_CONFIG_BITS-1:0] lane_settings;
  logic [PAR_CONFIG_BITS-1:0]             par_settings;
  logic [TRIG_CONFIG_BITS-1:0]            trig_settings;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_config_gen
    source_config #(.CONFIG_BITS(LANE_CONFIG_BITS)) crossing (
      .match_clk            (clk_match),
      .match_device_reset   (match_device_reset),
      .match_domain_reset   (match_domain_reset),
      .match_written        (source_written[lane]),
      .match_busy           (source_config_busy[lane]),
      .match_config         ({lane_config[lane][31:8], lane_config[lane][2:0],
                              lane_timing0[lane], lane_timing1[lane], lane_options[lane]}),
      .match_snapshot        (counter_snapshot[lane]),
      .match_counter_arrived (counter_arrived[lane]),
      .match_counter_tag     (counter_arrived_tag[lane]),
      .probe_clk            (clk_probe),
      .probe_device_reset   (probe_device_reset),
      .probe_domain_reset   (probe_domain_reset),
      .probe_config         (lane_settings[lane]),
      .probe_config_changed (config_changed[lane]),
      .probe_packets        (packets[lane]),
      .probe_overflows      (overflows[lane]),
      .probe_errors         (errors[lane])
    );
  end

  source_config #(.CONFIG_BITS(PAR_CONFIG_BITS)) par_crossing (
    .match_clk            (clk_match),
    .match_device_reset   (match_device_reset),
    .match_domain_reset   (match_domain_reset),
    .match_written        (source_written[SRC_PARALLEL]),
    .match_busy           (source_config_busy[SRC_PARALLEL]),
    .match_config         ({par_config[13:0], par_address[9:0], par_data[9:0], par_filter[3:0]}),
    .match_snapshot        (counter_snapshot[SRC_PARALLEL]),
    .match_counter_arrived (counter_arrived[SRC_PARALLEL]),
    .match_counter_tag     (counter_arrived_tag[SRC_PARALLEL]),
    .probe_clk            (clk_probe),
    .probe_device_reset   (probe_device_reset),
    .probe_domain_reset   (probe_domain_reset),
    .probe_config         (par_settings),
    .probe_config_changed (config_changed[SRC_PARALLEL]),
    .probe_packets        (packets[SRC_PARALLEL]),
    .probe_overflows      (overflows[SRC_PARALLEL]),
    .probe_errors         (errors[SRC_PARALLEL])
  );

  source_config #(.CONFIG_BITS(TRIG_CONFIG_BITS)) trig_crossing (
    .match_clk            (clk_match),
    .match_device_reset   (match_device_reset),
    .match_domain_reset   (match_domain_reset),
    .match_written        (source_written[SRC_TRIGGER]),
    .match_busy           (source_config_busy[SRC_TRIGGER]),
    .match_config         ({trigin_config[11:4], trigin_config[1:0]}),
    .match_snapshot        (counter_snapshot[SRC_TRIGGER]),
    .match_counter_arrived (counter_arrived[SRC_TRIGGER]),
    .match_counter_tag     (counter_arrived_tag[SRC_TRIGGER]),
    .probe_clk            (clk_probe),
    .probe_device_reset   (probe_device_reset),
    .probe_domain_reset   (probe_domain_reset),
    .probe_config         (trig_settings),
    .probe_config_changed (config_changed[SRC_TRIGGER]),
    .probe_packets        (packets[SRC_TRIGGER]),
    .probe_overflows      (overflows[SRC_TRIGGER]),
    .probe_errors         (errors[SRC_TRIGGER])
  );

  // capture registers, crossbar and timestamp
  logic [LANES-1:0][3:0][5:0] role_select;
  logic [LANES-1:0][3:0]      role_even, role_odd;
  logic [PAR_BITS-1:0]        par_even_q, par_odd_q;
  logic                       trig_even_q, trig_odd_q;
  logic [TS_BITS-1:0]         timestamp;

  for (genvar lane = 0; lane < LANES; lane++) begin : select_gen
    assign role_select[lane] = lane_settings[lane][LANE_CONFIG_BITS-1 -: 24];
  end

  probe_front front (
    .clk           (clk_probe),
    .device_reset  (probe_device_reset),
    .probe_even    (probe_even),
    .probe_odd     (probe_odd),
    .par_even      (par_even),
    .par_odd       (par_odd),
    .trig_even     (trig_even),
    .trig_odd      (trig_odd),
    .role_select   (role_select),
    .role_even     (role_even),
    .role_odd      (role_odd),
    .par_even_out  (par_even_q),
    .par_odd_out   (par_odd_q),
    .trig_even_out (trig_even_q),
    .trig_odd_out  (trig_odd_q),
    .timestamp     (timestamp)
  );

  // high timestamp bits one block back, for the lanes' short packet ticks
  localparam int TICK_BITS = 7;

  logic [TS_BITS-1:TICK_BITS] timestamp_block_before;

  always_ff @(posedge clk_probe or posedge probe_device_reset)
    if (probe_device_reset)
      timestamp_block_before <= '1;
    else if (&timestamp[TICK_BITS-1:1])
      timestamp_block_before <= timestamp_block_before + 1'b1;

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
    serial_lane #(.LANE(lane), .TICK_BITS(TICK_BITS)) serial (
      .clk                    (clk_probe),
      .reset                  (probe_domain_reset),
      .enable                 (enable_probe),
      .config_changed         (config_changed[lane]),
      .timestamp              (timestamp),
      .timestamp_block_before (timestamp_block_before),
      .role_even      (role_even[lane]),
      .role_odd       (role_odd[lane]),
      .mode           (lane_settings[lane][98:96]),
      .timing0        (lane_settings[lane][95:64]),
      .timing1        (lane_settings[lane][63:32]),
      .options        (lane_settings[lane][31:0]),
      .write          (write[lane]),
      .write_record   (write_record[lane])
    );

    assign lost[lane] = '0;
  end

  // parallel port and trigger input
  logic par_reset, trig_reset;

  always_ff @(posedge clk_probe) begin
    par_reset  <= probe_domain_reset || config_changed[SRC_PARALLEL]
                  || !enable_probe;
    trig_reset <= probe_domain_reset || config_changed[SRC_TRIGGER]
                  || !enable_probe;
  end

  parallel_decoder #(.TICK_BITS(TICK_BITS)) par (
    .clk                    (clk_probe),
    .reset                  (par_reset),
    .timestamp              (timestamp),
    .timestamp_block_before (timestamp_block_before),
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
    .timestamp      (timestamp),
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
    source_queue queue (
      .wr_clk          (clk_probe),
      .wr_device_reset (probe_device_reset),
      .wr_reset        (probe_domain_reset),
      .timestamp       (timestamp),
      .write           (write[source]),
      .write_record    (write_record[source]),
      .lost            (lost[source]),
      .packets         (packets[source]),
      .overflows       (overflows[source]),
      .errors          (errors[source]),
      .rd_clk          (clk_match),
      .rd_device_reset (match_device_reset),
      .rd_reset        (match_domain_reset),
      .pop             (queue_pop[source]),
      .head            (queue_head[source]),
      .empty           (queue_empty[source])
    );
  end

endmodule
