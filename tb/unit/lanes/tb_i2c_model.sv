module tb_i2c_model;
  import saltation_pkg::*;

  `include "decoder_harness.svh"

  i2c_decoder dut (
    .clk (clk), .reset (reset), .timestamp (timestamp),
    .role_even (role_even), .role_odd (role_odd),
    .timing0 ('0), .timing1 ('0), .options (options),
    .shared_count (shared_count[15:0]), .shared_clear (shared_clear), .shared_load (shared_load),
    .shared_step (shared_step), .shared_next (shared_next[15:0]),
    .packet_valid (packet_valid), .packet_gap (packet_gap), .packet_lost (packet_lost),
    .packet_type (packet_type), .packet_error (packet_error),
    .packet_field (packet_field), .packet_aux (packet_aux), .packet_timestamp (packet_timestamp)
  );

  logic packet_gap, packet_lost;

  // SCL and SDA samples of every tick from +wave, packets and the lost count to +packets
  logic [1:0] samples [0:(1 << 20) - 1];
  string      wave_file, packet_file;
  int         ticks, output_file, lost;

  initial begin
    if (!$value$plusargs("wave=%s", wave_file) || !$value$plusargs("packets=%s", packet_file) ||
        !$value$plusargs("ticks=%d", ticks) || !$value$plusargs("filter=%d", options))
      $fatal(1, "needs +wave, +packets, +ticks and +filter");
    $readmemh(wave_file, samples, 0, ticks - 1);
    output_file = $fopen(packet_file, "w");
    if (output_file == 0)
      $fatal(1, "cannot write %s", packet_file);

    role_even = {2'b0, samples[0]};
    role_odd  = {2'b0, samples[0]};
    repeat (3) @(posedge clk);
    #1 reset = 1'b0;
    lost = 0;
    for (int c = 0; c < ticks / 2 + 24; c++) begin
      role_even = {2'b0, samples[2 * c < ticks ? 2 * c : ticks - 1]};
      role_odd  = {2'b0, samples[2 * c + 1 < ticks ? 2 * c + 1 : ticks - 1]};
      timestamp = 48'(2 * c);
      @(posedge clk);
      #1;
      lost += int'(packet_lost);
      if (packet_valid) begin
        if (c + 1 - int'(packet_timestamp / 2) > 12)
          $fatal(1, "packet at tick %0d left the decoder %0d cycles later", packet_timestamp,
                 c + 1 - int'(packet_timestamp / 2));
        $fdisplay(output_file, "packet %0d %0d %0d %h %h %0d", packet_timestamp, packet_type, packet_error,
                  packet_field, packet_aux, packet_gap);
      end
    end
    $fdisplay(output_file, "lost %0d", lost);
    $fclose(output_file);
    $finish;
  end

endmodule
