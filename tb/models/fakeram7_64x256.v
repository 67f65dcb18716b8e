// SRAM model, 64 words of 256 bits

// A write replaces the whole word. A read during a write returns the old word,
// and rd_out holds its value while ce_in is low.
// Enable checks of the bench, when its define is set
`ifdef BSE_POWER_CHECKS
`include "tb/bse_power_checks.sv"
`endif

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  // Read and write on the rising edge
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

  // Enable checks of the bench (tb/bse_power_checks.sv)
`ifdef BSE_POWER_CHECKS
  bse_query_ram_check u_power_check (
    .clk  (clk),
    .ce   (ce_in),
    .we   (we_in),
    .addr (addr_in)
  );
`endif

endmodule
