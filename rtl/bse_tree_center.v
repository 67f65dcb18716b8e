// Central reduction stage

module bse_tree_center #(
  parameter CLUSTERS      = 8,
  parameter CLUSTER_WIDTH = 40,
  parameter WIDTH         = 43
) (
  input                          clk,
  input                          rst,
  input                          scan_en,
  input                          cluster_valid,
  input                          compressed_valid,
  input  [CLUSTERS*CLUSTER_WIDTH-1:0] cluster_sum,
  input  [CLUSTERS*CLUSTER_WIDTH-1:0] cluster_carry,
  output [WIDTH-1:0]             total
);

  wire                           clk_compressed;
  wire                           clk_total;
  wire [2*CLUSTERS*WIDTH-1:0]    operands;
  wire [WIDTH-1:0]               tree_sum;
  wire [WIDTH-1:0]               tree_carry;

  reg  [WIDTH-1:0]               sum_reg;
  reg  [WIDTH-1:0]               carry_reg;
  reg  [WIDTH-1:0]               total_reg;

  // Gate both stages
  bse_icg u_icg_compressed (
    .clk     (clk),
    .enable  (cluster_valid | rst),
    .scan_en (scan_en),
    .gclk    (clk_compressed)
  );

  bse_icg u_icg_total (
    .clk     (clk),
    .enable  (compressed_valid | rst),
    .scan_en (scan_en),
    .gclk    (clk_total)
  );

  // Widen the cluster results
  genvar cluster;
  generate
    for (cluster = 0; cluster < CLUSTERS; cluster = cluster + 1) begin : gen_operand
      assign operands[WIDTH*(2*cluster) +: WIDTH] = {{WIDTH-CLUSTER_WIDTH{1'b0}}, cluster_sum[CLUSTER_WIDTH*cluster +: CLUSTER_WIDTH]};
      assign operands[WIDTH*(2*cluster+1) +: WIDTH] = {{WIDTH-CLUSTER_WIDTH{1'b0}}, cluster_carry[CLUSTER_WIDTH*cluster +: CLUSTER_WIDTH]};
    end
  endgenerate

  // Compress the cluster pairs to one pair
  bse_tree_csa #(
    .INPUTS (2 * CLUSTERS),
    .WIDTH  (WIDTH)
  ) u_tree (
    .operands (operands),
    .sum      (tree_sum),
    .carry    (tree_carry)
  );

  always @(posedge clk_compressed) begin
    sum_reg <= tree_sum;
    carry_reg <= tree_carry;
  end

  // Add the pair
  always @(posedge clk_total) begin
    total_reg <= sum_reg + carry_reg;
  end

  // Remove the lane offset of 2^36 per lane by inverting the top bit
  assign total = {~total_reg[WIDTH-1], total_reg[WIDTH-2:0]};

endmodule
