module source_config
  import saltation_pkg::*;
#(
  parameter int LANE_CONFIG_BITS = 27 + 3 * 32,
  parameter int PAR_CONFIG_BITS  = 14 + 10 + 10 + 4,
  parameter int TRIG_CONFIG_BITS = 10
) (
  input  logic                                   match_clk,
  input  logic                                   match_device_reset,
  input  logic                                   match_domain_reset,
  input  logic                                   match_write,
  input  logic                                   match_read,
  input  logic [4:0]                             match_source,
  input  logic [1:0]                             match_index,
  input  logic [31:0]                            match_data,
  output logic                                   match_busy,
  output logic                                   match_counter_done,
  output logic [31:0]                            match_counter,

  input  logic                                   probe_clk,
  input  logic                                   probe_device_reset,
  input  logic                                   probe_domain_reset,
  output logic [LANES-1:0][LANE_CONFIG_BITS-1:0] lane_settings,
  output logic [PAR_CONFIG_BITS-1:0]             par_settings,
  output logic [TRIG_CONFIG_BITS-1:0]            trig_settings,
  output logic [SOURCES-1:0]                     config_changed,
  input  logic [SOURCES-1:0][31:0]               probe_packets,
  input  logic [SOURCES-1:0][31:0]               probe_overflows,
  input  logic [SOURCES-1:0][31:0]               probe_errors,
  output logic                                   table_write,
  output logic                                   table_read,
  output logic [9:0]                             table_address,
  output logic [4:0]                             table_data,
  input  logic [4:0]                             table_entry
);

  // held word, match side
  // A read request carries the counter number in held_index and leaves the data unused.
  logic [31:0] held_data;
  logic        held_read;
  logic [4:0]  held_source;
  logic [1:0]  held_index;
  logic        pending;
  logic        request_toggle;
  logic        acknowledge_toggle;
  logic        acknowledge_seen;
  logic        launch;

  sync_bit acknowledge_sync (.clk(match_clk), .d(acknowledge_toggle), .q(acknowledge_seen));

  assign launch = pending && !match_domain_reset && request_toggle == acknowledge_seen;

  always_ff @(posedge match_clk or posedge match_device_reset)
    if (match_device_reset) begin
      held_data      <= '0;
      held_read      <= 1'b0;
      held_source    <= '0;
      held_index     <= '0;
      pending        <= 1'b0;
      request_toggle <= 1'b0;
    end else if (match_write || match_read) begin
      held_data   <= match_data;
      held_read   <= match_read;
      held_source <= match_source;
      held_index  <= match_index;
      pending     <= 1'b1;
    end else if (launch) begin
      pending        <= 1'b0;
      request_toggle <= !request_toggle;
    end

  // the acknowledge leaves with the last load, so the busy flag covers the whole copy
  logic in_flight;

  assign in_flight  = request_toggle != acknowledge_seen;
  assign match_busy = match_write || match_read || pending || in_flight;

  logic was_in_flight;

  always_ff @(posedge match_clk or posedge match_device_reset)
    if (match_device_reset) begin
      was_in_flight      <= 1'b0;
      match_counter_done <= 1'b0;
    end else begin
      was_in_flight      <= in_flight;
      match_counter_done <= held_read && was_in_flight && !in_flight;
    end

  // arrival, probe side
  // The held word is read as quasi-static. It stands from a match cycle before the request toggle
  // until the acknowledge, which is sent with the counter snapshot, has passed its synchronizer.
  // A LIN length-table access carries the entry's address in bits 15:6 and the entry in bits 4:0.
  logic               request_seen;
  logic               request_last;
  logic               request_taken;
  logic               acknowledge_next;
  logic [SOURCES-1:0] source_select;
  logic [SOURCES-1:0] arrived;
  logic [2:0][SOURCES-1:0] reading;
  logic               table_access;
  logic               table_reading;
  logic               table_done;

  sync_bit request_sync (.clk(probe_clk), .d(request_toggle), .q(request_seen));

  for (genvar s = 0; s < SOURCES; s++) begin : source_decode
    assign source_select[s] = held_source == 5'(s);
  end

  assign request_taken = !probe_domain_reset && request_seen != request_last;
  assign table_access  = held_source == SRC_TABLES;
  assign table_read    = request_taken && table_access && held_read;

  always_ff @(posedge probe_clk or posedge probe_device_reset)
    if (probe_device_reset) begin
      request_last       <= 1'b0;
      acknowledge_next   <= 1'b0;
      acknowledge_toggle <= 1'b0;
      arrived            <= '0;
      reading            <= '0;
      config_changed     <= '0;
      table_write        <= 1'b0;
      table_reading      <= 1'b0;
      table_done         <= 1'b0;
    end else begin
      arrived     <= '0;
      reading     <= '0;
      table_write   <= request_taken && table_access && !held_read;
      table_reading <= table_read;
      table_done    <= table_reading;
      if (request_taken) begin
        request_last <= request_seen;
        arrived    <= held_read ? '0 : source_select;
        reading[0] <= held_read && held_index == 2'd0 ? source_select : '0;
        reading[1] <= held_read && held_index == 2'd1 ? source_select : '0;
        reading[2] <= held_read && held_index == 2'd2 ? source_select : '0;
      end
      acknowledge_next   <= request_last;
      acknowledge_toggle <= acknowledge_next;
      config_changed     <= arrived;
    end

  assign table_address = held_data[15:6];
  assign table_data    = held_data[4:0];

  // configuration registers, loaded a word at a time
  logic [3:0] word_select;

  assign word_select = 4'b0001 << held_index;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_words
    always_ff @(posedge probe_clk or posedge probe_device_reset)
      if (probe_device_reset)
        lane_settings[lane] <= '0;
      else if (arrived[lane]) begin
        if (word_select[0]) lane_settings[lane][LANE_CONFIG_BITS-1:96] <= {held_data[31:8], held_data[2:0]};
        if (word_select[1]) lane_settings[lane][95:64] <= held_data;
        if (word_select[2]) lane_settings[lane][63:32] <= held_data;
        if (word_select[3]) lane_settings[lane][31:0]  <= held_data;
      end
  end

  always_ff @(posedge probe_clk or posedge probe_device_reset)
    if (probe_device_reset) begin
      par_settings  <= '0;
      trig_settings <= '0;
    end else begin
      if (arrived[SRC_PARALLEL]) begin
        if (word_select[0]) par_settings[37:24] <= held_data[13:0];
        if (word_select[1]) par_settings[23:14] <= held_data[9:0];
        if (word_select[2]) par_settings[13:4]  <= held_data[9:0];
        if (word_select[3]) par_settings[3:0]   <= held_data[3:0];
      end
      if (arrived[SRC_TRIGGER] && word_select[0])
        trig_settings <= {held_data[11:4], held_data[1:0]};
    end

  // counter snapshot, one counter per request
  // The select is split in six groups of three sources with a register between, so that the
  // counters beside the lanes see only a short tree.
  localparam int GROUPS = SOURCES / 3;

  logic [GROUPS-1:0][31:0] group_value;
  logic [31:0]             snapshot_next;

  for (genvar g = 0; g < GROUPS; g++) begin : group_gen
    logic [8:0][31:0] terms;

    for (genvar k = 0; k < 3; k++) begin : source_terms
      assign terms[3 * k]     = {32{reading[0][3 * g + k]}} & probe_packets[3 * g + k];
      assign terms[3 * k + 1] = {32{reading[1][3 * g + k]}} & probe_overflows[3 * g + k];
      assign terms[3 * k + 2] = {32{reading[2][3 * g + k]}} & probe_errors[3 * g + k];
    end

    always_ff @(posedge probe_clk)
      group_value[g] <= terms[0] | terms[1] | terms[2] | terms[3] | terms[4] | terms[5] | terms[6] | terms[7]
                        | terms[8];
  end

  always_comb begin
    snapshot_next = {27'd0, table_done ? table_entry : 5'd0};
    for (int g = 0; g < GROUPS; g++)
      snapshot_next = snapshot_next | group_value[g];
  end

  logic snapshot_load;

  always_ff @(posedge probe_clk or posedge probe_device_reset)
    if (probe_device_reset) begin
      snapshot_load <= 1'b0;
      match_counter <= '0;
    end else begin
      snapshot_load <= |reading || table_reading;
      if (snapshot_load)
        match_counter <= snapshot_next;
    end

`ifndef SYNTHESIS
  // the held word must stand from the request until the probe side has loaded it
  logic [39:0] requested;

  always @(posedge match_clk)
    if (launch)
      requested <= {held_data, held_read, held_source, held_index};

  always @(posedge match_clk)
    if (!match_device_reset && !launch && in_flight)
      assert ({held_data, held_read, held_source, held_index} == requested)
        else $error("source configuration changed between request and capture");

  always @(posedge probe_clk)
    if ((|arrived || |reading || table_write || table_reading) && !probe_device_reset)
      assert ({held_data, held_read, held_source, held_index} == requested)
        else $error("source configuration changed between request and capture");

  // the snapshot must stand from its load until the register file has taken it
  logic [31:0] snapshot_sent;

  always @(posedge probe_clk)
    if (snapshot_load)
      snapshot_sent <= snapshot_next;

  always @(posedge match_clk)
    if (match_counter_done)
      assert (match_counter == snapshot_sent)
        else $error("counter snapshot changed before the register file took it");
`endif

endmodule

// LIN length tables of the 16 lanes in one block RAM
// The read port visits the lanes in turn, one a cycle, so a lane's answer comes at most 20 cycles after it
// asks. A host read takes the port for one cycle and the turn waits, so that the RAM keeps one write and
// one read port.
module lin_length_table
  import saltation_pkg::*;
(
  input  logic                     clk,
  input  logic [LANES-1:0]         request,
  input  logic [LANES-1:0][5:0]    request_id,
  output logic                     answer_valid,
  output logic [3:0]               answer_lane,
  output logic [4:0]               answer_entry,
  input  logic                     host_write,
  input  logic                     host_read,
  input  logic [9:0]               host_address,
  input  logic [4:0]               host_data,
  output logic [4:0]               host_entry
);

  logic [4:0] storage [1024];

  // zero after configuration, kept through every reset
  initial
    for (int i = 0; i < 1024; i++)
      storage[i] = '0;

  logic [3:0] turn;
  logic       asked, fetched;
  logic [9:0] asked_address;
  logic [3:0] fetched_lane;
  logic [4:0] fetched_entry;

  initial
    turn = '0;

  always_ff @(posedge clk) begin
    if (host_read) begin
      asked         <= 1'b0;
      asked_address <= host_address;
    end else begin
      turn          <= turn + 4'd1;
      asked         <= request[turn];
      asked_address <= {turn, request_id[turn]};
    end
    fetched      <= asked;
    fetched_lane <= asked_address[9:6];
    answer_valid <= fetched;
    answer_lane  <= fetched_lane;
    answer_entry <= fetched_entry;
  end

  always_ff @(posedge clk) begin
    if (host_write)
      storage[host_address] <= host_data;
    fetched_entry <= storage[asked_address];
  end

  assign host_entry = fetched_entry;

endmodule
