// Scorer: row control, lanes, reduction tree and accumulator

module bse_scorer #(
  parameter LANES = 64
) (
  input          clk,
  input          rst,
  input          scan_en,
  input          key_valid,
  output         key_ready,
  input  [511:0] key_data,
  input          cfg_loaded,
  input  [9:0]   cfg_row_len,
  input  [15:0]  cfg_threshold,
  input  [4:0]   cfg_out_shift,
  input          q_full,
  input          q_next_full,
  output         q_rd_en,
  output [3:0]   q_rd_word,
  input  [511:0] q_rd_data,
  output         q_done,
  input  [1:0]   est_free,
  output         est_start,
  output         est_start_buffer,
  output [9:0]   est_row_len,
  output [15:0]  est_threshold,
  output [14:0]  est_row_seq,
  output         est_we,
  output         est_buffer,
  output [7:0]   est_addr,
  output [127:0] est_data,
  output         est_last,
  output [31:0]  est_row_max
);

  // Base-2 logarithm of a power of two
  function integer log2;
    input integer value;
    integer remaining;
    begin
      log2 = 0;
      remaining = value;
      while (remaining > 1) begin
        remaining = remaining / 2;
        log2 = log2 + 1;
      end
    end
  endfunction

  localparam CLUSTERS      = 8;
  localparam CLUSTER_LANES = LANES / CLUSTERS;
  localparam CLUSTER_WIDTH = 37 + log2(CLUSTER_LANES);
  localparam WIDTH         = 37 + log2(LANES);
  localparam TAG           = 15;

  wire                          accept;
  wire                          row_start;
  wire                          at_row_end;
  wire                          row_end;
  wire                          running_next;
  wire                          start_ok;
  wire                          next_ok;
  wire                          key_ready_next;
  wire [4:0]                    clamped_shift;
  wire                          lane_valid;
  wire [64/LANES-1:0]           element_select;
  wire [TAG-1:0]                lane_tag;
  wire [TAG-1:0]                acc_tag;
  wire [CLUSTERS*CLUSTER_WIDTH-1:0] cluster_sum;
  wire [CLUSTERS*CLUSTER_WIDTH-1:0] cluster_carry;
  wire [WIDTH-1:0]              total;

  reg                           key_ready_reg;
  reg                           running;
  reg  [3:0]                    beat;
  reg  [9:0]                    block;
  reg                           row_buffer;
  reg                           started;
  reg  [14:0]                   row_seq;
  reg  [9:0]                    row_len;
  reg  [15:0]                   threshold;
  reg  [4:0]                    shift0;
  reg  [4:0]                    shift1;
  reg                           beat_valid;
  reg                           first_beat;
  reg                           last_beat;
  reg                           first_estimate;
  reg                           last_estimate;
  reg                           beat_buffer;
  reg  [9:0]                    beat_index;
  reg  [4:0]                    valid_pipe;
  reg  [5*TAG-1:0]              tag_pipe;

  // Key handshake
  assign accept = key_valid & key_ready_reg;
  assign row_start = accept & ~running;
  assign at_row_end = (beat == 4'd15) & ((block + 10'd1) == row_len);
  assign row_end = accept & at_row_end;
  assign running_next = accept ? ~at_row_end : running;

  // Start a row only on a full query pair, a free estimate buffer and loaded settings
  assign start_ok = cfg_loaded & q_full & est_free[row_buffer];

  // At a row's last beat, check the same for the next row: the other query pair and the other estimate buffer
  assign next_ok = cfg_loaded & q_next_full & est_free[~row_buffer];

  // At 32 lanes every beat takes two cycles, so ready drops after each accepted beat
  generate
    if (LANES == 64) begin : gen_ready_full
      assign key_ready_next = running_next | (~running & start_ok) | (row_end & next_ok);
    end else begin : gen_ready_half
      assign key_ready_next = ~accept & (running | start_ok);
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      key_ready_reg <= 1'b0;
    else
      key_ready_reg <= key_ready_next;
  end

  // Row and beat position
  always @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      beat <= 4'd0;
      block <= 10'd0;
      row_buffer <= 1'b0;
      started <= 1'b0;
      row_seq <= 15'd0;
    end else begin
      running <= running_next;
      if (accept)
        beat <= beat + 4'd1;
      if (row_end)
        block <= 10'd0;
      else if (accept & (beat == 4'd15))
        block <= block + 10'd1;
      if (row_end)
        row_buffer <= ~row_buffer;
      started <= row_start;
      if (started)
        row_seq <= row_seq + 15'd1;
    end
  end

  // Follow the settings until the row's first key beat, then hold them for the row.
  // Each buffer has its own shift, since a row's last estimates leave the pipeline after the next row starts.
  // The shift of a buffer is taken only after the row before has ended, at least 16 cycles after the last
  // estimate of that buffer's previous row passed the shift stage.
  assign clamped_shift = (cfg_out_shift > 5'd16) ? 5'd16 : cfg_out_shift;

  always @(posedge clk) begin
    if (~running) begin
      row_len <= cfg_row_len;
      threshold <= cfg_threshold;
      if (row_buffer)
        shift1 <= clamped_shift;
      else
        shift0 <= clamped_shift;
    end
  end

  // Read the query word paired with the next beat; its data arrives with the beat
  assign q_rd_en = key_ready_reg;
  assign q_rd_word = {~beat[3:1], beat[0]};
  assign q_done = row_end;

  // Hand the row's descriptor fields to the estimate store, a cycle after the row starts
  assign est_start = started;
  assign est_start_buffer = row_buffer;
  assign est_row_len = row_len;
  assign est_threshold = threshold;
  assign est_row_seq = row_seq;

  // Tag the beat; the estimate flags are read only with last_beat
  always @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;
  end

  always @(posedge clk) begin
    if (key_ready_reg) begin
      first_beat <= (beat == 4'd0);
      last_beat <= (beat == 4'd15);
      first_estimate <= (block == 10'd0);
      last_estimate <= ((block + 10'd1) == row_len);
      beat_buffer <= row_buffer;
      beat_index <= block;
    end
  end

  // Split each beat into halves at 32 lanes
  generate
    if (LANES == 64) begin : gen_whole_beat
      assign lane_valid = beat_valid;
      assign element_select = 1'b1;
      assign lane_tag = {first_beat, last_beat, first_estimate, last_estimate, beat_buffer, beat_index};
    end else begin : gen_half_beat
      reg second_half;

      always @(posedge clk) begin
        if (rst)
          second_half <= 1'b0;
        else
          second_half <= beat_valid;
      end

      assign lane_valid = beat_valid | second_half;
      assign element_select = {second_half, ~second_half};
      assign lane_tag = {first_beat & ~second_half, last_beat & second_half, first_estimate, last_estimate, beat_buffer, beat_index};
    end
  endgenerate

  // Carry valid and tag down stages 1 to 5
  always @(posedge clk) begin
    if (rst)
      valid_pipe <= 5'd0;
    else
      valid_pipe <= {valid_pipe[3:0], lane_valid};
  end

  always @(posedge clk) begin
    tag_pipe <= {tag_pipe[4*TAG-1:0], lane_tag};
  end

  assign acc_tag = tag_pipe[4*TAG +: TAG];

  // Lane clusters
  genvar cluster;
  generate
    for (cluster = 0; cluster < CLUSTERS; cluster = cluster + 1) begin : gen_cluster
      bse_cluster #(
        .LANES (CLUSTER_LANES),
        .WIDTH (CLUSTER_WIDTH)
      ) u_cluster (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .key_enable    (key_ready_reg),
        .lane_valid    (lane_valid),
        .product_valid (valid_pipe[0]),
        .aligned_valid (valid_pipe[1]),
        .element_select (element_select),
        .key_bytes     (key_data[64*cluster +: 64]),
        .query_bytes   (q_rd_data[64*cluster +: 64]),
        .sum           (cluster_sum[CLUSTER_WIDTH*cluster +: CLUSTER_WIDTH]),
        .carry         (cluster_carry[CLUSTER_WIDTH*cluster +: CLUSTER_WIDTH])
      );
    end
  endgenerate

  // Central stage and carry-propagate sum
  bse_tree_center #(
    .CLUSTERS      (CLUSTERS),
    .CLUSTER_WIDTH (CLUSTER_WIDTH),
    .WIDTH         (WIDTH)
  ) u_tree_center (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cluster_valid    (valid_pipe[2]),
    .compressed_valid (valid_pipe[3]),
    .cluster_sum      (cluster_sum),
    .cluster_carry    (cluster_carry),
    .total            (total)
  );

  // Accumulator and estimate output
  bse_acc #(
    .WIDTH (WIDTH)
  ) u_acc (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .valid          (valid_pipe[4]),
    .first_beat     (acc_tag[14]),
    .last_beat      (acc_tag[13]),
    .first_estimate (acc_tag[12]),
    .last_estimate  (acc_tag[11]),
    .buffer         (acc_tag[10]),
    .index          (acc_tag[9:0]),
    .total          (total),
    .shift0         (shift0),
    .shift1         (shift1),
    .est_we         (est_we),
    .est_buffer     (est_buffer),
    .est_addr       (est_addr),
    .est_data       (est_data),
    .est_last       (est_last),
    .est_row_max    (est_row_max)
  );

  assign key_ready = key_ready_reg;

endmodule
