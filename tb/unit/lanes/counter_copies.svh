  // counters as a reader sees them, taken from each snapshot as it arrives
  always @(posedge clk_match or posedge match_device_reset)
    if (match_device_reset) begin
      source_packets   <= '0;
      source_overflows <= '0;
      source_errors    <= '0;
    end else
      for (int s = 0; s < SOURCES; s++)
        if (counter_arrived[s])
          case (counter_arrived_tag[s])
            2'd0:    source_packets[s]   <= counter_snapshot[s];
            2'd1:    source_overflows[s] <= counter_snapshot[s];
            default: source_errors[s]    <= counter_snapshot[s];
          endcase
