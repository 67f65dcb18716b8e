// Clock gate cell model

// Enable checks of the bench, when its define is set
`ifdef BSE_POWER_CHECKS
`include "tb/bse_power_checks.sv"
`endif

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // Open the latch while the clock is low
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

  // Enable checks of the bench (tb/bse_power_checks.sv)
`ifdef BSE_POWER_CHECKS
  bse_gate_check u_power_check (
    .CLK (CLK),
    .SE  (SE)
  );
`endif

endmodule
