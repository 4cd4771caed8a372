module stream_broadcast
  import saltation_pkg::*;
#(
  parameter int STAGES = 3
) (
  input  logic                   clk,
  input  logic                   device_reset,

  input  logic                   in_valid,
  input  stream_t                in_beat,
  input  logic                   match_enable,

  output logic    [ENGINES-1:0]  engine_valid,
  output stream_t [ENGINES-1:0]  engine_beat,

  output logic                   record_valid,
  output stream_t                record_beat
);

  localparam int GROUPS     = 4;
  localparam int PER_GROUP  = ENGINES / GROUPS;
  localparam int TRUNK      = (STAGES > 2) ? STAGES - 2 : 0;

  // shared trunk; with matching disabled the engines still see swap markers
  wire          [TRUNK:0] trunk_valid;
  wire          [TRUNK:0] trunk_match;
  wire stream_t [TRUNK:0] trunk_beat;

  assign trunk_valid[0] = in_valid;
  assign trunk_match[0] = in_valid && (match_enable || in_beat.rec.source == SRC_SWAP);
  assign trunk_beat[0]  = in_beat;

  for (genvar t = 1; t <= TRUNK; t++) begin : g_trunk
    logic    valid_q, match_q;
    stream_t beat_q;

    always_ff @(posedge clk or posedge device_reset)
      if (device_reset) begin
        valid_q <= 1'b0;
        match_q <= 1'b0;
      end else begin
        valid_q <= trunk_valid[t-1];
        match_q <= trunk_match[t-1];
      end

    always_ff @(posedge clk)
      beat_q <= trunk_beat[t-1];

    assign trunk_valid[t] = valid_q;
    assign trunk_match[t] = match_q;
    assign trunk_beat[t]  = beat_q;
  end

  // group copies, one per quarter of the engines and one for the record path
  logic    [GROUPS:0] group_valid;
  stream_t [GROUPS:0] group_beat;

  if (STAGES >= 2) begin : g_groups
    for (genvar g = 0; g <= GROUPS; g++) begin : g_group
      logic    valid_copy;
      stream_t beat_copy;

      (* keep *)
      always_ff @(posedge clk or posedge device_reset)
        if (device_reset)
          valid_copy <= 1'b0;
        else
          valid_copy <= (g == GROUPS) ? trunk_valid[TRUNK] : trunk_match[TRUNK];

      (* keep *)
      always_ff @(posedge clk)
        beat_copy <= trunk_beat[TRUNK];

      assign group_valid[g] = valid_copy;
      assign group_beat[g]  = beat_copy;
    end
  end else begin : g_no_groups
    assign group_valid = {trunk_valid[0], {GROUPS{trunk_match[0]}}};
    assign group_beat  = {(GROUPS + 1){in_beat}};
  end

  // final registers, one per engine so that placement can spread them
  // The copies are identical, so the keep attribute stops synthesis from
  // merging them back into one register.
  // engines see only sequence, timestamp, source, type and field, so their copies leave
  // out the flags, lap and auxiliary word
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic        valid_copy;
    logic [31:0] seq_copy;
    logic [47:0] timestamp_copy;
    logic [4:0]  source_copy;
    logic [3:0]  type_copy;
    logic [31:0] field_copy;

    (* keep *)
    always_ff @(posedge clk or posedge device_reset)
      if (device_reset)
        valid_copy <= 1'b0;
      else
        valid_copy <= group_valid[e / PER_GROUP];

    (* keep *)
    always_ff @(posedge clk) begin
      seq_copy       <= group_beat[e / PER_GROUP].seq;
      timestamp_copy <= group_beat[e / PER_GROUP].rec.timestamp;
      source_copy    <= group_beat[e / PER_GROUP].rec.source;
      type_copy      <= group_beat[e / PER_GROUP].rec.ptype;
      field_copy     <= group_beat[e / PER_GROUP].rec.field;
    end

    always_comb begin
      engine_beat[e]               = '0;
      engine_beat[e].seq           = seq_copy;
      engine_beat[e].rec.timestamp = timestamp_copy;
      engine_beat[e].rec.source    = source_copy;
      engine_beat[e].rec.ptype     = type_copy;
      engine_beat[e].rec.field     = field_copy;
    end

    assign engine_valid[e] = valid_copy;
  end

  (* keep *)
  always_ff @(posedge clk or posedge device_reset)
    if (device_reset)
      record_valid <= 1'b0;
    else
      record_valid <= group_valid[GROUPS];

  (* keep *)
  always_ff @(posedge clk)
    record_beat <= group_beat[GROUPS];

endmodule
