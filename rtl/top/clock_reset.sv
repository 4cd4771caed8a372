module clock_reset #(
  // delay of the forwarded SDRAM clock in vco periods of 1.33 ns, 0 to 5; 0 centres the read
  // capture and command windows best (doc/io_timing.rst)
  parameter int SDRAM_CLOCK_PHASE = 0
) (
  input  logic osc_25m,
  input  logic usb_clk,

  // domain reset requests, match domain
  input  logic request_probe_reset,
  input  logic request_match_reset,
  input  logic request_sdram_reset,
  input  logic usb_clock_lost,

  output logic clk_probe,
  output logic clk_match,
  output logic clk_sdram,
  output logic clk_sdram_forward,

  output logic probe_pll_locked,
  output logic match_pll_locked,

  output logic probe_device_reset,
  output logic probe_domain_reset,
  output logic match_device_reset,
  output logic match_domain_reset,
  output logic sdram_device_reset,
  output logic sdram_domain_reset,
  output logic usb_device_reset,
  output logic usb_domain_reset,
  output logic usb_alive_toggle
);

  /* verilator lint_off PINCONNECTEMPTY */

  // probe pll: 25 MHz x 16 / 5 = 80 MHz, vco 640 MHz
  logic probe_feedback;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "80", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(5), .CLKFB_DIV(16), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(8), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0)
  ) probe_pll (
    .CLKI(osc_25m), .CLKFB(probe_feedback), .CLKOP(probe_feedback), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .LOCK(probe_pll_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign clk_probe = probe_feedback;

  // match and sdram pll: 25 MHz x 3 = 75 MHz feedback, vco 750 MHz, 125 MHz on CLKOS and CLKOS2
  logic match_feedback;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "75", FREQUENCY_PIN_CLKOS = "125", FREQUENCY_PIN_CLKOS2 = "125", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(10), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(5 + SDRAM_CLOCK_PHASE), .CLKOS2_FPHASE(0)
  ) match_pll (
    .CLKI(osc_25m), .CLKFB(match_feedback), .CLKOP(match_feedback), .CLKOS(clk_sdram), .CLKOS2(clk_sdram_forward), .CLKOS3(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .LOCK(match_pll_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign clk_match = match_feedback;

  /* verilator lint_on PINCONNECTEMPTY */

  // device reset: until both plls lock, then a short hold
  // A loss of probe lock clears the count at once. The clear may be released on any edge, because the
  // synchronized lock bits hold the registers at their cleared values for two more oscillator cycles.
  logic probe_locked, match_locked;

  sync_bit probe_lock_sync (.clk(osc_25m), .d(probe_pll_locked), .q(probe_locked));
  sync_bit match_lock_sync (.clk(osc_25m), .d(match_pll_locked), .q(match_locked));

  logic [7:0] power_on_count = 8'd0;
  logic       device_reset_async = 1'b1;

  always_ff @(posedge osc_25m or negedge probe_pll_locked)
    if (!probe_pll_locked) begin
      power_on_count     <= 8'd0;
      device_reset_async <= 1'b1;
    end else if (!probe_locked || !match_locked) begin
      power_on_count     <= 8'd0;
      device_reset_async <= 1'b1;
    end else if (power_on_count != 8'hFF)
      power_on_count <= power_on_count + 8'd1;
    else
      device_reset_async <= 1'b0;

  // domain resets, stretched to 16 cycles of the target domain
  logic probe_request_toggle = 1'b0, sdram_request_toggle = 1'b0;

  always_ff @(posedge clk_match) begin
    if (request_probe_reset) probe_request_toggle <= ~probe_request_toggle;
    if (request_sdram_reset) sdram_request_toggle <= ~sdram_request_toggle;
  end

  logic probe_request, match_request, sdram_request;

  reset_stretch probe_stretch (.clk(clk_probe), .request_toggle(probe_request_toggle), .active(probe_request));
  reset_stretch sdram_stretch (.clk(clk_sdram), .request_toggle(sdram_request_toggle), .active(sdram_request));

  logic [4:0] match_count = 5'd0;
  always_ff @(posedge clk_match)
    if (request_match_reset)
      match_count <= 5'd16;
    else if (match_count != 5'd0)
      match_count <= match_count - 5'd1;
  assign match_request = (match_count != 5'd0);

  logic probe_device_reset_local, match_device_reset_local;

  reset_sync probe_reset (.clk(clk_probe), .device_reset_async(device_reset_async), .domain_reset_request(probe_request),
                          .device_reset(probe_device_reset_local), .domain_reset(probe_domain_reset));
  reset_sync match_reset (.clk(clk_match), .device_reset_async(device_reset_async), .domain_reset_request(match_request),
                          .device_reset(match_device_reset_local), .domain_reset(match_domain_reset));

  // The probe and match device resets reach about 5,000 and 10,000 flip-flops, so they travel on
  // two of the global lines, which feed the slices' reset inputs, and leave the fabric routing free.
  DCCA probe_reset_global (.CLKI(probe_device_reset_local), .CE(1'b1), .CLKO(probe_device_reset));
  DCCA match_reset_global (.CLKI(match_device_reset_local), .CE(1'b1), .CLKO(match_device_reset));
  reset_sync sdram_reset (.clk(clk_sdram), .device_reset_async(device_reset_async), .domain_reset_request(sdram_request),
                          .device_reset(sdram_device_reset), .domain_reset(sdram_domain_reset));

  // usb clock watch, toggling every 4 cycles
  // It has no reset, because the clock-loss detector holds the usb reset until it has seen 8 toggles.
  logic [1:0] alive_count = 2'd0;
  logic       alive = 1'b0;

  always_ff @(posedge usb_clk) begin
    alive_count <= alive_count + 2'd1;
    if (alive_count == 2'd3)
      alive <= ~alive;
  end

  assign usb_alive_toggle = alive;

  // the usb domain reset is asserted asynchronously because its clock has stopped
  reset_sync usb_reset (.clk(usb_clk), .device_reset_async(device_reset_async | usb_clock_lost), .domain_reset_request(1'b0),
                        .device_reset(usb_device_reset), .domain_reset(usb_domain_reset));

endmodule

module reset_stretch (
  input  logic clk,
  input  logic request_toggle,
  output logic active
);

  logic       seen;
  logic       last = 1'b0;
  logic [4:0] count = 5'd0;

  sync_bit toggle_sync (.clk(clk), .d(request_toggle), .q(seen));

  always_ff @(posedge clk) begin
    last <= seen;
    if (seen != last)
      count <= 5'd16;
    else if (count != 5'd0)
      count <= count - 5'd1;
  end

  assign active = (count != 5'd0);

endmodule
