// Estimate store

module bse_estore (
  input          clk,
  input          rst,
  input          scan_en,
  output [1:0]   est_free,
  input          est_start,
  input          est_start_buffer,
  input  [9:0]   est_row_len,
  input  [15:0]  est_threshold,
  input  [14:0]  est_row_seq,
  input          est_we,
  input          est_buffer,
  input  [7:0]   est_addr,
  input  [127:0] est_data,
  input          est_last,
  input  [31:0]  est_row_max,
  output         rd_full,
  output [31:0]  rd_row_max,
  output [9:0]   rd_row_len,
  output [15:0]  rd_threshold,
  output [14:0]  rd_row_seq,
  input          rd_en,
  input  [7:0]   rd_addr,
  output [127:0] rd_data,
  input          rd_release
);

  localparam FREE    = 2'd0;
  localparam FILLING = 2'd1;
  localparam FULL    = 2'd2;
  localparam READING = 2'd3;

  wire [1:0]   start;
  wire [1:0]   finish;
  wire [1:0]   read;
  wire [1:0]   release_buffer;
  wire [1:0]   write;
  wire [1:0]   holding;
  wire [127:0] rdata [0:1];
  wire [40:0]  setting [0:1];
  wire [31:0]  row_max [0:1];

  reg          due;
  reg          read_buffer;

  // Decode the requests per buffer
  assign start = {est_start & est_start_buffer, est_start & ~est_start_buffer};
  assign finish = {est_we & est_last & est_buffer, est_we & est_last & ~est_buffer};
  assign write = {est_we & est_buffer, est_we & ~est_buffer};
  assign read = {rd_en & due, rd_en & ~due};
  assign release_buffer = {rd_release & due, rd_release & ~due};

  genvar buffer;
  generate
    for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : gen_buffer
      wire       clk_setting;
      wire       clk_row_max;
      reg  [1:0] state;
      reg  [40:0] setting_reg;
      reg  [31:0] row_max_reg;

      // Buffer state: free, filling, full, being read
      always @(posedge clk) begin
        if (rst)
          state <= FREE;
        else if (start[buffer])
          state <= FILLING;
        else if (finish[buffer])
          state <= FULL;
        else if (release_buffer[buffer] & state[1])
          state <= FREE;
        else if (read[buffer] & (state == FULL))
          state <= READING;
      end

      // Take the row's settings at its start
      bse_icg u_icg_setting (
        .clk     (clk),
        .enable  (start[buffer] | rst),
        .scan_en (scan_en),
        .gclk    (clk_setting)
      );

      always @(posedge clk_setting) begin
        setting_reg <= {est_row_len, est_threshold, est_row_seq};
      end

      // Take the row maximum with the row's last estimate
      bse_icg u_icg_row_max (
        .clk     (clk),
        .enable  (finish[buffer] | rst),
        .scan_en (scan_en),
        .gclk    (clk_row_max)
      );

      always @(posedge clk_row_max) begin
        row_max_reg <= est_row_max;
      end

      assign est_free[buffer] = (state == FREE);
      assign holding[buffer] = state[1];
      assign setting[buffer] = setting_reg;
      assign row_max[buffer] = row_max_reg;
    end
  endgenerate

  // Estimate SRAMs; the scorer writes only a filling buffer and the selection reads only a full one
  bse_sram_e u_sram_e0 (
    .clk   (clk),
    .ce    (write[0] | read[0]),
    .we    (write[0]),
    .addr  (write[0] ? est_addr : rd_addr),
    .wdata (est_data),
    .rdata (rdata[0])
  );

  bse_sram_e u_sram_e1 (
    .clk   (clk),
    .ce    (write[1] | read[1]),
    .we    (write[1]),
    .addr  (write[1] ? est_addr : rd_addr),
    .wdata (est_data),
    .rdata (rdata[1])
  );

  // Hand the due buffer to the selection
  always @(posedge clk) begin
    if (rst)
      due <= 1'b0;
    else if (rd_release & rd_full)
      due <= ~due;
  end

  always @(posedge clk) begin
    if (rd_en)
      read_buffer <= due;
  end

  assign rd_full = holding[due];
  assign rd_row_max = row_max[due];
  assign rd_row_len = setting[due][40:31];
  assign rd_threshold = setting[due][30:15];
  assign rd_row_seq = setting[due][14:0];
  assign rd_data = rdata[read_buffer];

endmodule
