// Settings ring, ring clock domain

module bse_ring (
  input             ring_clk,
  input             ring_rst,
  input             scan_en,
  input             core_rst_n,
  input             ring_shift,
  input             ring_update,
  input             ring_in,
  output            ring_out,
  input             core_ack,
  input             core_loaded,
  output reg        transfer_req,
  output reg [30:0] hold
);

  // Settings word after reset: row_len 1,024, threshold 0xE666, out_shift 0
  localparam [30:0] DEFAULT_WORD = {5'd0, 16'hE666, 10'd0};

  wire core_run;
  wire core_rst;
  wire ack_sync;
  wire loaded_sync;
  wire start;
  wire shift_clk;
  wire latest_clk;
  wire hold_clk;

  reg [30:0] sr;
  reg [30:0] latest;
  reg        fresh;

  // Synchronize the core reset and the core's handshake
  bse_sync u_core_rst_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_run)
  );

  bse_sync u_ack_sync (
    .clk (ring_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  bse_sync u_loaded_sync (
    .clk (ring_clk),
    .d   (core_loaded),
    .q   (loaded_sync)
  );

  assign core_rst = ~core_run;

  // Start a transfer when idle and the core needs a word
  assign start = ~transfer_req & ~ack_sync & ~ring_rst & ~core_rst & (fresh | ~loaded_sync);

  // Shift register
  bse_icg u_shift_gate (
    .clk     (ring_clk),
    .enable  (ring_shift | ring_rst),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  always @(posedge shift_clk) begin
    if (ring_rst)
      sr <= DEFAULT_WORD;
    else
      sr <= {ring_in, sr[30:1]};
  end

  assign ring_out = sr[0];

  // Latest updated word
  bse_icg u_latest_gate (
    .clk     (ring_clk),
    .enable  (ring_update | ring_rst),
    .scan_en (scan_en),
    .gclk    (latest_clk)
  );

  always @(posedge latest_clk) begin
    if (ring_rst)
      latest <= DEFAULT_WORD;
    else
      latest <= sr;
  end

  // Track an update not yet sent
  always @(posedge ring_clk) begin
    if (ring_rst)
      fresh <= 1'b0;
    else if (ring_update)
      fresh <= 1'b1;
    else if (start)
      fresh <= 1'b0;
  end

  // Holding register, loaded only between transfers
  bse_icg u_hold_gate (
    .clk     (ring_clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold <= latest;
  end

  // Request, dropped while the core is in reset
  always @(posedge ring_clk) begin
    if (core_rst)
      transfer_req <= 1'b0;
    else if (start)
      transfer_req <= 1'b1;
    else if (ack_sync)
      transfer_req <= 1'b0;
  end

endmodule
