// behavioural models of the ECP5 cells that the top level instantiates

`timescale 1ps / 1ps

module EHXPLLL #(
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED",
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter int CLKI_DIV = 1,
  parameter int CLKFB_DIV = 1,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int CLKOP_DIV = 8,
  parameter int CLKOS_DIV = 8,
  parameter int CLKOS2_DIV = 8,
  parameter int CLKOS3_DIV = 8,
  parameter int CLKOP_CPHASE = 0,
  parameter int CLKOS_CPHASE = 0,
  parameter int CLKOS2_CPHASE = 0,
  parameter int CLKOS3_CPHASE = 0,
  parameter int CLKOP_FPHASE = 0,
  parameter int CLKOS_FPHASE = 0,
  parameter int CLKOS2_FPHASE = 0,
  parameter int CLKOS3_FPHASE = 0
) (
  input  logic CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  // the vco period comes from the plusarg for this instance's reference, with an optional drift in ppm
  real vco_ps;
  real drift_ppm;
  string name;

  initial begin
    vco_ps = 40000.0 * CLKI_DIV / CLKFB_DIV / CLKOP_DIV;
    drift_ppm = 0.0;
    name = $sformatf("%m");
    if (CLKOP_DIV == 8 && CLKFB_DIV == 16) begin
      void'($value$plusargs("probe_ppm=%f", drift_ppm));
    end else begin
      void'($value$plusargs("match_ppm=%f", drift_ppm));
    end
    vco_ps = vco_ps * (1.0 + drift_ppm * 1.0e-6);
    CLKOP = 0; CLKOS = 0; CLKOS2 = 0; CLKOS3 = 0; LOCK = 0; INTLOCK = 0; REFCLK = 0; CLKINTFB = 0;
    #(vco_ps * 64) LOCK = 1;
  end

  // one loop per output, because Icarus has no ref ports for a shared task
  initial begin
    #(vco_ps * CLKOP_DIV);
    forever begin
      CLKOP = 1;
      #(vco_ps * CLKOP_DIV / 2.0);
      CLKOP = 0;
      #(vco_ps * CLKOP_DIV / 2.0);
    end
  end

  initial if (CLKOS_ENABLE == "ENABLED") begin
    #(vco_ps * (CLKOS_CPHASE - CLKOP_CPHASE + CLKOS_DIV));
    forever begin
      CLKOS = 1;
      #(vco_ps * CLKOS_DIV / 2.0);
      CLKOS = 0;
      #(vco_ps * CLKOS_DIV / 2.0);
    end
  end

  initial if (CLKOS2_ENABLE == "ENABLED") begin
    #(vco_ps * (CLKOS2_CPHASE - CLKOP_CPHASE + CLKOS2_DIV));
    forever begin
      CLKOS2 = 1;
      #(vco_ps * CLKOS2_DIV / 2.0);
      CLKOS2 = 0;
      #(vco_ps * CLKOS2_DIV / 2.0);
    end
  end

endmodule

module IDDRX1F (
  input  logic D, SCLK, RST,
  output logic Q0, Q1
);

  logic rise_sample, fall_sample;

  always @(posedge SCLK) rise_sample <= D;
  always @(negedge SCLK) fall_sample <= D;

  always @(posedge SCLK) begin
    Q0 <= rise_sample;
    Q1 <= fall_sample;
  end

endmodule

module ODDRX1F (
  input  logic SCLK, RST, D0, D1,
  output logic Q
);

  logic first, second;

  always @(posedge SCLK) begin
    first  <= D0;
    second <= D1;
  end

  assign Q = SCLK ? first : second;

endmodule

module DCCA (
  input  logic CLKI, CE,
  output logic CLKO
);

  assign CLKO = CLKI & CE;

endmodule
