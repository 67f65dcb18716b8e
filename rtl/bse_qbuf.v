// Query tile buffer

module bse_qbuf (
  input          clk,
  input          rst,
  input          scan_en,
  input          qry_valid,
  output         qry_ready,
  input  [127:0] qry_data,
  output         q_full,
  output         q_next_full,
  input          q_rd_en,
  input  [3:0]   q_rd_word,
  output [511:0] q_rd_data,
  input          q_done
);

  wire         accept;
  wire         last_beat;
  wire         fill_next;
  wire [1:0]   full_next;
  wire [3:0]   clk_slot;
  wire [511:0] word;
  wire         write_a;
  wire         write_b;
  wire         read_a;
  wire         read_b;
  wire [5:0]   addr_a;
  wire [5:0]   addr_b;
  wire [255:0] rdata_a0;
  wire [255:0] rdata_a1;
  wire [255:0] rdata_b0;
  wire [255:0] rdata_b1;

  reg          qry_ready_reg;
  reg  [5:0]   beat;
  reg          fill;
  reg          current;
  reg  [1:0]   full;
  reg          write_reg;
  reg          write_pair;
  reg  [3:0]   write_word;
  reg  [31:0]  read_pair;

  // Query handshake
  assign accept = qry_valid & qry_ready_reg;
  assign last_beat = accept & (beat == 6'd63);

  // Load the pairs in turn; the scorer takes them in the same order
  assign fill_next = last_beat ? ~fill : fill;

  // Set full with word 15 and clear it when the row is done
  assign full_next[0] = (full[0] | (write_reg & (write_pair == 1'b0) & (write_word == 4'd15))) & ~(q_done & (current == 1'b0));
  assign full_next[1] = (full[1] | (write_reg & (write_pair == 1'b1) & (write_word == 4'd15))) & ~(q_done & (current == 1'b1));

  always @(posedge clk) begin
    if (rst) begin
      qry_ready_reg <= 1'b0;
      beat <= 6'd0;
      fill <= 1'b0;
      current <= 1'b0;
      full <= 2'b00;
      write_reg <= 1'b0;
    end else begin
      qry_ready_reg <= ~full_next[fill_next];
      if (accept)
        beat <= beat + 6'd1;
      fill <= fill_next;
      if (q_done)
        current <= ~current;
      full <= full_next;
      write_reg <= accept & (beat[1:0] == 2'd3);
    end
  end

  always @(posedge clk) begin
    if (accept & (beat[1:0] == 2'd3)) begin
      write_pair <= fill;
      write_word <= beat[5:2];
    end
  end

  // Assemble four beats into one word; a slot loads while ready and it is the slot due
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : gen_slot
      reg [127:0] beat_reg;

      bse_icg u_icg_slot (
        .clk     (clk),
        .enable  ((qry_ready_reg & (beat[1:0] == slot)) | rst),
        .scan_en (scan_en),
        .gclk    (clk_slot[slot])
      );

      always @(posedge clk_slot[slot]) begin
        beat_reg <= qry_data;
      end

      assign word[128*slot +: 128] = beat_reg;
    end
  endgenerate

  // Write the assembled word, or read the current pair for the scorer.
  // A pair is written only while it is not full and read only while it is full.
  // After q_done the freed pair is written no earlier than four beats later,
  // so its read data still holds for the second half of the last beat at 32 lanes.
  assign write_a = write_reg & (write_pair == 1'b0);
  assign write_b = write_reg & (write_pair == 1'b1);
  assign read_a = q_rd_en & (current == 1'b0);
  assign read_b = q_rd_en & (current == 1'b1);
  assign addr_a = write_a ? {2'b00, write_word} : {2'b00, q_rd_word};
  assign addr_b = write_b ? {2'b00, write_word} : {2'b00, q_rd_word};

  bse_sram_q u_sram_a0 (
    .clk   (clk),
    .ce    (write_a | read_a),
    .we    (write_a),
    .addr  (addr_a),
    .wdata (word[255:0]),
    .rdata (rdata_a0)
  );

  bse_sram_q u_sram_a1 (
    .clk   (clk),
    .ce    (write_a | read_a),
    .we    (write_a),
    .addr  (addr_a),
    .wdata (word[511:256]),
    .rdata (rdata_a1)
  );

  bse_sram_q u_sram_b0 (
    .clk   (clk),
    .ce    (write_b | read_b),
    .we    (write_b),
    .addr  (addr_b),
    .wdata (word[255:0]),
    .rdata (rdata_b0)
  );

  bse_sram_q u_sram_b1 (
    .clk   (clk),
    .ce    (write_b | read_b),
    .we    (write_b),
    .addr  (addr_b),
    .wdata (word[511:256]),
    .rdata (rdata_b1)
  );

  // Select the pair that was read, with one copy of the select for each byte lane of a half-word.
  // The copies always hold the same value; they split a select that would otherwise drive every lane.
  always @(posedge clk) begin
    if (q_rd_en)
      read_pair <= {32{current}};
  end

  genvar part;
  generate
    for (part = 0; part < 32; part = part + 1) begin : gen_part
      assign q_rd_data[8*part +: 8] = read_pair[part] ? rdata_b0[8*part +: 8] : rdata_a0[8*part +: 8];
      assign q_rd_data[256+8*part +: 8] = read_pair[part] ? rdata_b1[8*part +: 8] : rdata_a1[8*part +: 8];
    end
  endgenerate

  assign qry_ready = qry_ready_reg;
  assign q_full = full[current];
  assign q_next_full = full[~current];

endmodule
