module lin_diff_top
  import saltation_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [47:0] timestamp,
  input  logic        line_even,
  input  logic        line_odd,
  input  logic [31:0] timing0,
  input  logic [31:0] timing1,
  input  logic [31:0] options,
  input  logic        table_write,
  input  logic [5:0]  table_id,
  input  logic [4:0]  table_entry,
  output logic        write,
  output logic [3:0]  write_type,
  output logic        write_error,
  output logic [31:0] write_field,
  output logic [31:0] write_aux,
  output logic [47:0] write_timestamp
);

  // lane 0 of the shared lookup port, the other lanes silent
  logic [LANES-1:0]      lookup_request;
  logic [LANES-1:0][5:0] lookup_id;
  logic                  lookup_valid;
  logic [3:0]            lookup_lane;
  logic [4:0]            lookup_entry;
  logic [4:0]            host_entry;
  logic                  write_lost;
  record_t               record;

  assign lookup_request[LANES-1:1] = '0;
  assign lookup_id[LANES-1:1]      = '0;

  lin_length_table tables (
    .clk          (clk),
    .request      (lookup_request),
    .request_id   (lookup_id),
    .answer_valid (lookup_valid),
    .answer_lane  (lookup_lane),
    .answer_entry (lookup_entry),
    .host_write   (table_write),
    .host_read    (1'b0),
    .host_address ({4'd0, table_id}),
    .host_data    (table_entry),
    .host_entry   (host_entry)
  );

  serial_lane #(.LANE(0)) lane (
    .clk                    (clk),
    .reset                  (reset),
    .enable                 (1'b1),
    .config_changed         (1'b0),
    .timestamp              (timestamp),
    .timestamp_block_before (timestamp[47:7] - 41'd1),
    .role_even              ({3'd0, line_even}),
    .role_odd               ({3'd0, line_odd}),
    .mode                   (MODE_LIN),
    .timing0                (timing0),
    .timing1                (timing1),
    .options                (options),
    .lookup_request         (lookup_request[0]),
    .lookup_id              (lookup_id[0]),
    .lookup_valid           (lookup_valid),
    .lookup_lane            (lookup_lane),
    .lookup_entry           (lookup_entry),
    .write                  (write),
    .write_lost             (write_lost),
    .write_record           (record)
  );

  assign write_type      = record.ptype;
  assign write_error     = record.decode_error;
  assign write_field     = record.field;
  assign write_aux       = record.aux;
  assign write_timestamp = record.timestamp;

  logic unused;

  assign unused = ^{host_entry, write_lost, record};

endmodule
