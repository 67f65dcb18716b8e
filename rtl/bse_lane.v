// Multiply lane

module bse_lane #(
  parameter ELEMENTS = 1
) (
  input                     clk_key,
  input                     clk_product,
  input                     clk_aligned,
  input                     phase,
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
  wire [9:0]  key_element;
  wire [7:0]  query_byte;
  wire        key_nan;
  wire        key_hidden;
  wire        query_hidden;
  wire [3:0]  key_significand;
  wire [6:0]  partial_product;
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

  // Select the element of this cycle
  generate
    if (ELEMENTS == 2) begin : gen_two_elements
      assign key_element = phase ? key_reg[19:10] : key_reg[9:0];
      assign query_byte = phase ? query_in[15:8] : query_in[7:0];
    end else begin : gen_one_element
      assign key_element = key_reg;
      assign query_byte = query_in;
    end
  endgenerate

  // Decode both operands
  assign key_nan = key_element[9];
  assign key_hidden = key_element[8];
  assign query_hidden = (query_byte[6:3] != 4'd0);
  assign key_significand = {key_hidden, key_element[2:0]};
  assign key_exponent = key_hidden ? key_element[6:3] : 4'd1;
  assign query_exponent = query_hidden ? query_byte[6:3] : 4'd1;

  // Multiply significands; the query's hidden bit joins last, since it waits for the exponent
  assign partial_product = key_significand * query_byte[2:0];

  // Add exponents
  assign shift = {1'b0, key_exponent} + {1'b0, query_exponent} - 5'd2;

  always @(posedge clk_product) begin
    product_reg <= partial_product + (query_hidden ? {1'b0, key_significand, 3'd0} : 8'd0);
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
