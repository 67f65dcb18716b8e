// Lane cluster with its carry-save stage

module bse_cluster #(
  parameter LANES = 8,
  parameter WIDTH = 40
) (
  input              clk,
  input              rst,
  input              scan_en,
  input              key_enable,
  input              lane_valid,
  input              product_valid,
  input              aligned_valid,
  input  [8/LANES-1:0] element_select,
  input  [63:0]      key_bytes,
  input  [63:0]      query_bytes,
  output [WIDTH-1:0] sum,
  output [WIDTH-1:0] carry
);

  localparam ELEMENTS = 8 / LANES;

  wire               clk_key;
  wire               clk_product;
  wire               clk_aligned;
  wire               clk_sum;
  wire [LANES*37-1:0]    aligned;
  wire [LANES*WIDTH-1:0] operands;
  wire [WIDTH-1:0]   tree_sum;
  wire [WIDTH-1:0]   tree_carry;

  reg  [WIDTH-1:0]   sum_reg;
  reg  [WIDTH-1:0]   carry_reg;

  // Gate each pipeline stage
  bse_icg u_icg_key (
    .clk     (clk),
    .enable  (key_enable | rst),
    .scan_en (scan_en),
    .gclk    (clk_key)
  );

  bse_icg u_icg_product (
    .clk     (clk),
    .enable  (lane_valid | rst),
    .scan_en (scan_en),
    .gclk    (clk_product)
  );

  bse_icg u_icg_aligned (
    .clk     (clk),
    .enable  (product_valid | rst),
    .scan_en (scan_en),
    .gclk    (clk_aligned)
  );

  bse_icg u_icg_sum (
    .clk     (clk),
    .enable  (aligned_valid | rst),
    .scan_en (scan_en),
    .gclk    (clk_sum)
  );

  // Lanes
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
      bse_lane #(
        .ELEMENTS (ELEMENTS)
      ) u_lane (
        .clk_key     (clk_key),
        .clk_product (clk_product),
        .clk_aligned (clk_aligned),
        .element_select (element_select),
        .key_in      (key_bytes[8*ELEMENTS*lane +: 8*ELEMENTS]),
        .query_in    (query_bytes[8*ELEMENTS*lane +: 8*ELEMENTS]),
        .aligned     (aligned[37*lane +: 37])
      );

      assign operands[WIDTH*lane +: WIDTH] = {{WIDTH-37{1'b0}}, aligned[37*lane +: 37]};
    end
  endgenerate

  // Compress the lanes to carry-save form
  bse_tree_csa #(
    .INPUTS (LANES),
    .WIDTH  (WIDTH)
  ) u_tree (
    .operands (operands),
    .sum      (tree_sum),
    .carry    (tree_carry)
  );

  always @(posedge clk_sum) begin
    sum_reg <= tree_sum;
    carry_reg <= tree_carry;
  end

  assign sum = sum_reg;
  assign carry = carry_reg;

endmodule
