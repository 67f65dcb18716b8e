// Working settings, core clock domain

module bse_cfg (
  input         clk,
  input         rst,
  input         scan_en,
  input         transfer_req,
  input  [30:0] hold,
  output reg    ack,
  output reg    cfg_loaded,
  output [9:0]  cfg_row_len,
  output [15:0] cfg_threshold,
  output [4:0]  cfg_out_shift
);

  // Settings word after reset: row_len 1,024, threshold 0xE666, out_shift 0
  localparam [30:0] DEFAULT_WORD = {5'd0, 16'hE666, 10'd0};

  wire       req_sync;
  wire       take;
  wire       settings_clk;
  reg [30:0] settings;

  // Synchronize the ring's request
  bse_sync u_req_sync (
    .clk (clk),
    .d   (transfer_req),
    .q   (req_sync)
  );

  assign take = req_sync & ~ack;

  // Copy the holding register once per request
  bse_icg u_settings_gate (
    .clk     (clk),
    .enable  (take | rst),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  // The holding register is stable while the request is high, so it is taken without synchronizers.
  always @(posedge settings_clk) begin
    if (rst)
      settings <= DEFAULT_WORD;
    else
      settings <= hold;
  end

  // Acknowledge, four-phase
  always @(posedge clk) begin
    if (rst)
      ack <= 1'b0;
    else if (take)
      ack <= 1'b1;
    else if (~req_sync)
      ack <= 1'b0;
  end

  // Mark the settings loaded
  always @(posedge clk) begin
    if (rst)
      cfg_loaded <= 1'b0;
    else if (take)
      cfg_loaded <= 1'b1;
  end

  assign cfg_row_len   = settings[9:0];
  assign cfg_threshold = settings[25:10];
  assign cfg_out_shift = settings[30:26];

endmodule
