// Softmax weights and row total

module bse_softmax (
    input              clk,
    input              rst,
    input              scan_en,
    input              rd_full,
    input      [31:0]  rd_row_max,
    input      [9:0]   rd_row_len,
    input      [15:0]  rd_threshold,
    input      [14:0]  rd_row_seq,
    output reg         rd_en,
    output reg [7:0]   rd_addr,
    input      [127:0] rd_data,
    output reg         rd_release,
    input              row_done,
    output reg         row_start,
    output reg [2:0]   row_passes,
    output reg [15:0]  row_threshold,
    output reg [14:0]  row_seq,
    output reg         rec_valid,
    output     [127:0] rec_data,
    output reg [31:0]  row_total,
    output reg         total_valid
);

    // Row descriptor, held until the row's last index has left
    reg        busy;
    reg        setup;
    reg [31:0] row_max;
    reg [32:0] weight_limit;
    reg [9:0]  row_len;

    // Read issue
    reg        issuing;
    reg [7:0]  issue_word;
    reg [7:0]  real_last;
    reg [7:0]  padded_last;
    reg [1:0]  last_slot;

    // Issue stage (cycle of the read strobe)
    reg        issue_valid;
    reg [3:0]  issue_mask;
    reg        issue_last;
    reg        issue_release;

    // Data stage (read data present)
    reg        data_valid;
    reg [7:0]  data_word;
    reg [3:0]  data_mask;
    reg        data_last;

    // Distance stage and exponent stages
    reg        distance_valid;
    reg [2:0]  exponent_valid;
    reg [7:0]  distance_word;
    reg [7:0]  exponent_word [0:3];
    reg        distance_last;
    reg [3:0]  exponent_last;
    reg [12:0] distance [0:3];
    reg [3:0]  saturate;
    wire       rec_last;

    // Total stages
    reg        partial_valid;
    reg        partial_last;
    reg [23:0] partial_sum;

    wire        pipe_clk;
    wire [9:0]  length_minus_one;
    wire [21:0] weight [0:3];
    wire [12:0] difference [0:3];
    wire [3:0]  slot_mask;
    wire        start;

    assign start = rd_full & ~busy & ~rst;
    assign length_minus_one = row_len - 10'd1;

    // Gate the data pipeline while no word is in flight
    bse_icg u_gate_pipe (
        .clk     (clk),
        .enable  (data_valid | distance_valid | (exponent_valid != 3'd0) | rst),
        .scan_en (scan_en),
        .gclk    (pipe_clk)
    );

    // Take a finished row and copy its descriptor
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            setup <= 1'b0;
            row_start <= 1'b0;
        end else begin
            row_start <= start;
            setup <= start;
            if (start)
                busy <= 1'b1;
            else if (row_done)
                busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            row_max <= rd_row_max;
            row_len <= rd_row_len;
            row_threshold <= rd_threshold;
            row_seq <= rd_row_seq;
        end
    end

    // Find the highest estimate whose weight is 0
    always @(posedge clk) begin
        if (setup)
            weight_limit <= {row_max[31], row_max} - 33'd5632;
    end

    // Size the row: pad to 8 * 2^p records
    always @(posedge clk) begin
        if (setup) begin
            real_last <= length_minus_one[9:2];
            last_slot <= length_minus_one[1:0];
            if (length_minus_one[9:3] == 7'd0) begin
                row_passes <= 3'd0;
                padded_last <= 8'd1;
            end else if (length_minus_one[9:4] == 6'd0) begin
                row_passes <= 3'd1;
                padded_last <= 8'd3;
            end else if (length_minus_one[9:5] == 5'd0) begin
                row_passes <= 3'd2;
                padded_last <= 8'd7;
            end else if (length_minus_one[9:6] == 4'd0) begin
                row_passes <= 3'd3;
                padded_last <= 8'd15;
            end else if (length_minus_one[9:7] == 3'd0) begin
                row_passes <= 3'd4;
                padded_last <= 8'd31;
            end else if (length_minus_one[9:8] == 2'd0) begin
                row_passes <= 3'd5;
                padded_last <= 8'd63;
            end else if (length_minus_one[9] == 1'b0) begin
                row_passes <= 3'd6;
                padded_last <= 8'd127;
            end else begin
                row_passes <= 3'd7;
                padded_last <= 8'd255;
            end
        end
    end

    // Mark the slots of the row's last word that lie beyond row_len
    assign slot_mask[0] = 1'b1;
    assign slot_mask[1] = (last_slot != 2'd0);
    assign slot_mask[2] = last_slot[1];
    assign slot_mask[3] = (last_slot == 2'd3);

    // Issue one word a cycle, padding words after the real ones
    always @(posedge clk) begin
        if (rst) begin
            issuing <= 1'b0;
            issue_valid <= 1'b0;
            issue_release <= 1'b0;
            rd_en <= 1'b0;
            rd_release <= 1'b0;
        end else begin
            rd_release <= issue_release;
            if (setup) begin
                issuing <= 1'b1;
                issue_word <= 8'd0;
            end else if (issuing) begin
                issue_word <= issue_word + 8'd1;
                if (issue_word == padded_last)
                    issuing <= 1'b0;
            end
            issue_valid <= issuing;
            issue_release <= issuing & (issue_word == real_last);
            rd_en <= issuing & (issue_word <= real_last);
        end
    end

    always @(posedge clk) begin
        if (issuing) begin
            rd_addr <= issue_word;
            issue_last <= (issue_word == padded_last);
            if (issue_word < real_last)
                issue_mask <= 4'b1111;
            else if (issue_word == real_last)
                issue_mask <= slot_mask;
            else
                issue_mask <= 4'b0000;
        end
    end

    // Follow the read to its data cycle
    always @(posedge clk) begin
        if (rst)
            data_valid <= 1'b0;
        else
            data_valid <= issue_valid;
    end

    always @(posedge clk) begin
        data_word <= rd_addr;
        data_mask <= issue_mask;
        data_last <= issue_last;
    end

    // Distance from the row maximum; absent slots give weight 0.
    // An estimate never exceeds the row maximum, so a distance of 5632 or more is an estimate at or below
    // the maximum less 5632, which a compare finds without waiting for the subtraction.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            assign difference[lane] = row_max[12:0] - rd_data[32*lane+12:32*lane];

            always @(posedge pipe_clk) begin
                distance[lane] <= difference[lane];
                saturate[lane] <= ~data_mask[lane] | ($signed({rd_data[32*lane+31], rd_data[32*lane+31:32*lane]}) <= $signed(weight_limit));
            end

            bse_exp2 u_exp2 (
                .clk      (pipe_clk),
                .distance (distance[lane]),
                .saturate (saturate[lane]),
                .weight   (weight[lane])
            );

            wire [1:0] slot = lane;

            assign rec_data[32*lane+31:32*lane] = {weight[lane], exponent_word[3], slot};
        end
    endgenerate

    // Carry word number and flags beside the exponent units
    always @(posedge pipe_clk) begin
        distance_word <= data_word;
        distance_last <= data_last;
        exponent_word[0] <= distance_word;
        exponent_word[1] <= exponent_word[0];
        exponent_word[2] <= exponent_word[1];
        exponent_word[3] <= exponent_word[2];
        exponent_last <= {exponent_last[2:0], distance_last};
    end

    assign rec_last = exponent_last[3];

    always @(posedge clk) begin
        if (rst) begin
            distance_valid <= 1'b0;
            exponent_valid <= 3'd0;
            rec_valid <= 1'b0;
        end else begin
            distance_valid <= data_valid;
            exponent_valid <= {exponent_valid[1:0], distance_valid};
            rec_valid <= exponent_valid[2];
        end
    end

    // Sum four weights, then accumulate the row total
    always @(posedge clk) begin
        if (rec_valid) begin
            partial_sum <= {2'd0, weight[0]} + {2'd0, weight[1]} + {2'd0, weight[2]} + {2'd0, weight[3]};
            partial_last <= rec_last;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            partial_valid <= 1'b0;
            total_valid <= 1'b0;
        end else begin
            partial_valid <= rec_valid;
            if (start)
                total_valid <= 1'b0;
            else if (partial_valid & partial_last)
                total_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (start)
            row_total <= 32'd0;
        else if (partial_valid)
            row_total <= row_total + {8'd0, partial_sum};
    end

endmodule
