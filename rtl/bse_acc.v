// Accumulator, output stage and row maximum

module bse_acc #(
  parameter WIDTH = 43
) (
  input              clk,
  input              rst,
  input              scan_en,
  input              valid,
  input              first_beat,
  input              last_beat,
  input              first_estimate,
  input              last_estimate,
  input              buffer,
  input  [9:0]       index,
  input  [WIDTH-1:0] total,
  input  [4:0]       shift0,
  input  [4:0]       shift1,
  output             est_we,
  output             est_buffer,
  output [7:0]       est_addr,
  output [127:0]     est_data,
  output             est_last,
  output [31:0]      est_row_max
);

  wire               clk_acc;
  wire [3:0]         clk_slot;
  wire               clk_estimate;
  wire               done;
  wire [47:0]        extended;
  wire [47:0]        acc_sum;
  wire [30:0]        low_window;
  wire [30:0]        high_window;
  wire [31:0]        shifted;
  wire [15:0]        sign_match;
  wire [15:0]        top_match;
  wire               in_range;
  wire [31:0]        estimate;
  wire               estimate_larger;

  reg                valid_reg;
  reg                last_beat_reg;
  reg                first_estimate_reg;
  reg                last_estimate_reg;
  reg                buffer_reg;
  reg  [9:0]         index_reg;
  reg  [4:0]         shift_reg;
  reg  [3:0]         shift_low_reg;
  reg  [3:0]         shift_high_reg;
  reg  [47:0]        acc_reg;
  reg                write_reg;
  reg                write_buffer_reg;
  reg  [7:0]         write_addr_reg;
  reg  [31:0]        estimate_reg;
  reg                write_first_reg;
  reg                write_last_reg;
  reg  [31:0]        row_max_reg;

  // Carry the row tag
  always @(posedge clk) begin
    if (rst)
      valid_reg <= 1'b0;
    else
      valid_reg <= valid;
  end

  always @(posedge clk) begin
    if (valid) begin
      last_beat_reg <= last_beat;
      first_estimate_reg <= first_estimate;
      last_estimate_reg <= last_estimate;
      buffer_reg <= buffer;
      index_reg <= index;
      shift_reg <= buffer ? shift1 : shift0;
      shift_low_reg <= buffer ? shift1[3:0] : shift0[3:0];
      shift_high_reg <= buffer ? shift1[3:0] : shift0[3:0];
    end
  end

  // Accumulate the beats of one estimate
  bse_icg u_icg_acc (
    .clk     (clk),
    .enable  (valid | rst),
    .scan_en (scan_en),
    .gclk    (clk_acc)
  );

  assign extended = {{48-WIDTH{total[WIDTH-1]}}, total};
  assign acc_sum = acc_reg + extended;

  // Restart at the first beat; the select comes after the adder to keep the tag's fanout off the carry path
  always @(posedge clk_acc) begin
    acc_reg <= first_beat ? extended : acc_sum;
  end

  // Shift by the row's own setting (0 to 16), taken with the tag.
  // Each half of the result has its own copy of the shift's low bits, to halve their fan-out.
  assign done = valid_reg & last_beat_reg;
  assign low_window = acc_reg[30:0] >> shift_low_reg;
  assign high_window = acc_reg[46:16] >> shift_high_reg;
  assign shifted[15:0] = shift_reg[4] ? acc_reg[31:16] : low_window[15:0];
  assign shifted[31:16] = shift_reg[4] ? acc_reg[47:32] : high_window[15:0];

  // Check the bits that the shift keeps above bit 31, in parallel with the shift
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : gen_match
      assign sign_match[bit_index] = (acc_reg[31+bit_index] == acc_reg[47]);
    end
  endgenerate

  generate
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : gen_top
      assign top_match[bit_index] = &sign_match[15:bit_index];
    end
  endgenerate

  // Saturate to 32 bits; a shift by 16 keeps no bit above bit 31
  assign in_range = shift_reg[4] | top_match[shift_reg[3:0]];
  assign estimate = in_range ? shifted : {acc_reg[47], {31{~acc_reg[47]}}};

  // Stage the estimate into its slot of the word
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : gen_slot
      bse_icg u_icg_slot (
        .clk     (clk),
        .enable  ((done & (index_reg[1:0] == slot)) | rst),
        .scan_en (scan_en),
        .gclk    (clk_slot[slot])
      );

      reg [31:0] value_reg;

      always @(posedge clk_slot[slot]) begin
        value_reg <= estimate;
      end

      assign est_data[32*slot +: 32] = value_reg;
    end
  endgenerate

  // Write the whole word on the next edge
  always @(posedge clk) begin
    if (rst)
      write_reg <= 1'b0;
    else
      write_reg <= done;
  end

  always @(posedge clk) begin
    if (done) begin
      write_buffer_reg <= buffer_reg;
      write_addr_reg <= index_reg[9:2];
      write_first_reg <= first_estimate_reg;
      write_last_reg <= last_estimate_reg;
    end
  end

  // Keep the new estimate apart for the row maximum
  bse_icg u_icg_estimate (
    .clk     (clk),
    .enable  (done | rst),
    .scan_en (scan_en),
    .gclk    (clk_estimate)
  );

  always @(posedge clk_estimate) begin
    estimate_reg <= estimate;
  end

  // Track the row maximum, restarting at the row's first estimate
  assign estimate_larger = $signed(estimate_reg) > $signed(row_max_reg);
  assign est_row_max = (write_first_reg | estimate_larger) ? estimate_reg : row_max_reg;

  always @(posedge clk) begin
    if (write_reg)
      row_max_reg <= est_row_max;
  end

  assign est_we = write_reg;
  assign est_buffer = write_buffer_reg;
  assign est_addr = write_addr_reg;
  assign est_last = write_last_reg;

endmodule
