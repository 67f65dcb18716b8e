// Attention block selector

module bse #(
  parameter LANES = 64
) (
  input          clk,
  input          rst_n,
  input          key_valid,
  output         key_ready,
  input  [511:0] key_data,
  input          qry_valid,
  output         qry_ready,
  input  [127:0] qry_data,
  output         idx_valid,
  input          idx_ready,
  output [47:0]  idx_data,
  input          ring_clk,
  input          ring_rst_n,
  input          ring_shift,
  input          ring_update,
  input          ring_in,
  output         ring_out,
  input          scan_en,
  input  [17:0]  scan_in,
  output [17:0]  scan_out,
  input          scan_ring_in,
  output         scan_ring_out
);

  wire         core_run;
  wire         ring_run;
  wire         rst;
  wire         ring_rst;

  wire         transfer_req;
  wire [30:0]  hold;
  wire         cfg_ack;
  wire         cfg_loaded;
  wire [9:0]   cfg_row_len;
  wire [15:0]  cfg_threshold;
  wire [4:0]   cfg_out_shift;

  wire         q_full;
  wire         q_next_full;
  wire         q_rd_en;
  wire [3:0]   q_rd_word;
  wire [511:0] q_rd_data;
  wire         q_done;

  wire [1:0]   est_free;
  wire         est_start;
  wire         est_start_buffer;
  wire [9:0]   est_row_len;
  wire [15:0]  est_threshold;
  wire [14:0]  est_row_seq;
  wire         est_we;
  wire         est_buffer;
  wire [7:0]   est_addr;
  wire [127:0] est_data;
  wire         est_last;
  wire [31:0]  est_row_max;

  wire         rd_full;
  wire [31:0]  rd_row_max;
  wire [9:0]   rd_row_len;
  wire [15:0]  rd_threshold;
  wire [14:0]  rd_row_seq;
  wire         rd_en;
  wire [7:0]   rd_addr;
  wire [127:0] rd_data;
  wire         rd_release;

  wire         row_start;
  wire [2:0]   row_passes;
  wire [15:0]  row_threshold;
  wire [14:0]  row_seq;
  wire         row_done;
  wire         rec_valid;
  wire [127:0] rec_data;
  wire [31:0]  row_total;
  wire         total_valid;
  wire         stream_valid;
  wire         stream_ready;
  wire [31:0]  stream_record;

  // Synchronize the resets
  bse_sync u_core_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_run)
  );

  bse_sync u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_run)
  );

  assign rst      = ~core_run;
  assign ring_rst = ~ring_run;

  // Settings ring and its crossing into the core
  bse_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .scan_en      (scan_en),
    .core_rst_n   (rst_n),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .core_ack     (cfg_ack),
    .core_loaded  (cfg_loaded),
    .transfer_req (transfer_req),
    .hold         (hold)
  );

  bse_cfg u_cfg (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .transfer_req  (transfer_req),
    .hold          (hold),
    .ack           (cfg_ack),
    .cfg_loaded    (cfg_loaded),
    .cfg_row_len   (cfg_row_len),
    .cfg_threshold (cfg_threshold),
    .cfg_out_shift (cfg_out_shift)
  );

  // Query tile buffer
  bse_qbuf u_qbuf (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .qry_valid (qry_valid),
    .qry_ready (qry_ready),
    .qry_data  (qry_data),
    .q_full    (q_full),
    .q_next_full (q_next_full),
    .q_rd_en   (q_rd_en),
    .q_rd_word (q_rd_word),
    .q_rd_data (q_rd_data),
    .q_done    (q_done)
  );

  // Scorer
  bse_scorer #(
    .LANES (LANES)
  ) u_scorer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .key_valid        (key_valid),
    .key_ready        (key_ready),
    .key_data         (key_data),
    .cfg_loaded       (cfg_loaded),
    .cfg_row_len      (cfg_row_len),
    .cfg_threshold    (cfg_threshold),
    .cfg_out_shift    (cfg_out_shift),
    .q_full           (q_full),
    .q_next_full      (q_next_full),
    .q_rd_en          (q_rd_en),
    .q_rd_word        (q_rd_word),
    .q_rd_data        (q_rd_data),
    .q_done           (q_done),
    .est_free         (est_free),
    .est_start        (est_start),
    .est_start_buffer (est_start_buffer),
    .est_row_len      (est_row_len),
    .est_threshold    (est_threshold),
    .est_row_seq      (est_row_seq),
    .est_we           (est_we),
    .est_buffer       (est_buffer),
    .est_addr         (est_addr),
    .est_data         (est_data),
    .est_last         (est_last),
    .est_row_max      (est_row_max)
  );

  // Estimate store
  bse_estore u_estore (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .est_free         (est_free),
    .est_start        (est_start),
    .est_start_buffer (est_start_buffer),
    .est_row_len      (est_row_len),
    .est_threshold    (est_threshold),
    .est_row_seq      (est_row_seq),
    .est_we           (est_we),
    .est_buffer       (est_buffer),
    .est_addr         (est_addr),
    .est_data         (est_data),
    .est_last         (est_last),
    .est_row_max      (est_row_max),
    .rd_full          (rd_full),
    .rd_row_max       (rd_row_max),
    .rd_row_len       (rd_row_len),
    .rd_threshold     (rd_threshold),
    .rd_row_seq       (rd_row_seq),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .rd_data          (rd_data),
    .rd_release       (rd_release)
  );

  // Softmax
  bse_softmax u_softmax (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rd_full       (rd_full),
    .rd_row_max    (rd_row_max),
    .rd_row_len    (rd_row_len),
    .rd_threshold  (rd_threshold),
    .rd_row_seq    (rd_row_seq),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .rd_release    (rd_release),
    .row_done      (row_done),
    .row_start     (row_start),
    .row_passes    (row_passes),
    .row_threshold (row_threshold),
    .row_seq       (row_seq),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .row_total     (row_total),
    .total_valid   (total_valid)
  );

  // Sorter
  bse_sorter u_sorter (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .row_start     (row_start),
    .row_passes    (row_passes),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .stream_ready  (stream_ready),
    .stream_valid  (stream_valid),
    .stream_record (stream_record),
    .row_done      (row_done)
  );

  // Threshold and index port
  bse_thresh u_thresh (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .row_start     (row_start),
    .row_threshold (row_threshold),
    .row_seq       (row_seq),
    .row_total     (row_total),
    .total_valid   (total_valid),
    .stream_valid  (stream_valid),
    .stream_record (stream_record),
    .stream_ready  (stream_ready),
    .row_done      (row_done),
    .idx_valid     (idx_valid),
    .idx_data      (idx_data),
    .idx_ready     (idx_ready)
  );

  // Scan chains are stitched after placement
  assign scan_out      = 18'd0;
  assign scan_ring_out = 1'b0;

endmodule
