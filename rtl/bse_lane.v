// Multiply lane

module bse_lane #(
  parameter ELEMENTS = 1
) (
  input                     clk_key,
  input                     clk_product,
  input                     clk_aligned,
  input  [ELEMENTS-1:0]     element_select,
  input  [8*ELEMENTS-1:0]   key_in,
  input  [8*ELEMENTS-1:0]   query_in,
  output [36:0]             aligned
);

  reg  [10*ELEMENTS-1:0] key_reg;
  reg  [7:0]             product_reg;
  reg                    nan_reg;
  reg  [4:0]             shift_reg;
  reg                    sign_reg;
  reg  [36:0]            aligned_reg;

  wire [10*ELEMENTS-1:0] key_decoded;
  reg  [9:0]  key_element;
  reg  [7:0]  query_byte;
  wire        key_nan;
  wire        key_hidden;
  wire        query_hidden;
  wire [3:0]  key_significand;
  wire [5:0]  key_triple;
  reg  [5:0]  low_multiple;
  reg  [5:0]  high_multiple;
  wire [3:0]  key_exponent;
  wire [3:0]  query_exponent;
  wire [4:0]  shift;
  wire [7:0]  kept_product;
  wire [8:0]  signed_product;
  wire [36:0] extended_product;
  wire [36:0] shifted_product;

  // Flag NaN and the hidden bit of each key byte ahead of its register
  genvar element;
  generate
    for (element = 0; element < ELEMENTS; element = element + 1) begin : gen_key
      assign key_decoded[10*element+9] = (key_in[8*element +: 7] == 7'h7f);
      assign key_decoded[10*element+8] = (key_in[8*element+3 +: 4] != 4'd0);
      assign key_decoded[10*element +: 8] = key_in[8*element +: 8];
    end
  endgenerate

  always @(posedge clk_key) begin
    key_reg <= key_decoded;
  end

  // Select the element of this cycle (one-hot)
  integer index;

  always @(*) begin
    key_element = 10'd0;
    query_byte = 8'd0;
    for (index = 0; index < ELEMENTS; index = index + 1) begin
      if (element_select[index]) begin
        key_element = key_element | key_reg[10*index +: 10];
        query_byte = query_byte | query_in[8*index +: 8];
      end
    end
  end

  // Decode both operands
  assign key_nan = key_element[9];
  assign key_hidden = key_element[8];
  assign query_hidden = (query_byte[6:3] != 4'd0);
  assign key_significand = {key_hidden, key_element[2:0]};
  assign key_exponent = key_hidden ? key_element[6:3] : 4'd1;
  assign query_exponent = query_hidden ? query_byte[6:3] : 4'd1;

  // Multiply significands: the early key gives its multiples, the late query bit pairs select them
  assign key_triple = {2'd0, key_significand} + {1'b0, key_significand, 1'b0};

  always @(*) begin
    case (query_byte[1:0])
      2'd0:    low_multiple = 6'd0;
      2'd1:    low_multiple = {2'd0, key_significand};
      2'd2:    low_multiple = {1'b0, key_significand, 1'b0};
      default: low_multiple = key_triple;
    endcase
    case ({query_hidden, query_byte[2]})
      2'd0:    high_multiple = 6'd0;
      2'd1:    high_multiple = {2'd0, key_significand};
      2'd2:    high_multiple = {1'b0, key_significand, 1'b0};
      default: high_multiple = key_triple;
    endcase
  end

  // Add exponents
  assign shift = {1'b0, key_exponent} + {1'b0, query_exponent} - 5'd2;

  always @(posedge clk_product) begin
    product_reg <= {2'd0, low_multiple} + {high_multiple, 2'd0};
    nan_reg <= key_nan | (query_byte[6:0] == 7'h7f);
    shift_reg <= shift;
    sign_reg <= key_element[7] ^ query_byte[7];
  end

  // Drop NaN products, then negate before the shift so the shift keeps two's complement
  assign kept_product = nan_reg ? 8'd0 : product_reg;
  assign signed_product = sign_reg ? (9'd0 - {1'b0, kept_product}) : {1'b0, kept_product};
  assign extended_product = {{28{signed_product[8]}}, signed_product};
  assign shifted_product = extended_product << shift_reg;

  // Add 2^36 so every lane value is unsigned for the carry-save tree
  always @(posedge clk_aligned) begin
    aligned_reg <= {~shifted_product[36], shifted_product[35:0]};
  end

  assign aligned = aligned_reg;

endmodule
