  // configuration words as the register file sends them, one per strobe and never while busy
  logic        config_write = 1'b0;
  logic [4:0]  config_source = 5'd0;
  logic [1:0]  config_index = 2'd0;
  logic [31:0] config_data = 32'd0;
  logic        config_busy;

  task automatic write_word(input integer source, input integer index, input logic [31:0] data);
    begin
      @(negedge clk_match);
      while (config_busy) @(negedge clk_match);
      config_source = source[4:0];
      config_index  = index[1:0];
      config_data   = data;
      config_write  = 1'b1;
      @(negedge clk_match);
      config_write = 1'b0;
    end
  endtask

  // counters as the register file reads them, one request per counter
  logic                     counter_request = 1'b0;
  logic                     counter_done;
  logic [31:0]              counter_snapshot;
  logic [SOURCES-1:0][31:0] source_packets, source_overflows, source_errors;

  task automatic read_counter(input integer source, input integer index, output logic [31:0] value);
    begin
      @(negedge clk_match);
      while (config_busy) @(negedge clk_match);
      config_source   = source[4:0];
      config_index    = index[1:0];
      counter_request = 1'b1;
      @(negedge clk_match);
      counter_request = 1'b0;
      while (!counter_done) @(negedge clk_match);
      value = counter_snapshot;
    end
  endtask

  task automatic read_counters;
    logic [31:0] value;
    begin
      for (integer s = 0; s < SOURCES; s++) begin
        read_counter(s, 0, value);
        source_packets[s] = value;
        read_counter(s, 1, value);
        source_overflows[s] = value;
        read_counter(s, 2, value);
        source_errors[s] = value;
      end
    end
  endtask
