// Threshold stop and index port

module bse_thresh (
    input             clk,
    input             rst,
    input             scan_en,
    input             row_start,
    input      [15:0] row_threshold,
    input      [14:0] row_seq,
    input      [31:0] row_total,
    input             total_valid,
    input             stream_valid,
    input      [31:0] stream_record,
    output            stream_ready,
    output reg        row_done,
    output reg        idx_valid,
    output reg [47:0] idx_data,
    input             idx_ready
);

    // Limit: threshold * total, then rounded up to units of 2^16
    reg        multiplying;
    reg        limit_valid;
    reg [15:0] multiplier;
    reg [4:0]  step;
    reg [47:0] product;
    reg [32:0] limit;

    // Running sum stage
    reg        sum_valid;
    reg [31:0] sum_record;
    reg [31:0] running_sum;
    reg        stopped;

    // Skid entry
    reg        skid_valid;
    reg [47:0] skid_data;

    wire        product_clk;
    wire        skid_clk;
    wire        index_clk;
    wire        index_load;
    wire        reached;
    wire        push;
    wire        push_last;
    wire [47:0] push_data;

    // Multiply one threshold bit a cycle, most significant first, while the sort runs
    always @(posedge clk) begin
        if (rst | row_start) begin
            multiplying <= 1'b0;
            limit_valid <= 1'b0;
            step <= 5'd0;
        end else if (total_valid & ~multiplying & ~limit_valid) begin
            multiplying <= 1'b1;
            step <= 5'd0;
        end else if (multiplying) begin
            step <= step + 5'd1;
            if (step == 5'd16) begin
                multiplying <= 1'b0;
                limit_valid <= 1'b1;
            end
        end
    end

    bse_icg u_gate_product (
        .clk     (clk),
        .enable  ((total_valid & ~limit_valid) | rst),
        .scan_en (scan_en),
        .gclk    (product_clk)
    );

    always @(posedge product_clk) begin
        if (~multiplying) begin
            multiplier <= row_threshold;
            product <= 48'd0;
        end else if (step[4] == 1'b0) begin
            multiplier <= {multiplier[14:0], 1'b0};
            product <= {product[46:0], 1'b0} + (multiplier[15] ? {16'd0, row_total} : 48'd0);
        end else begin
            limit <= {1'b0, product[47:16]} + {32'd0, (product[15:0] != 16'd0)};
        end
    end

    // Advance only with room in the skid entry and the limit known
    assign stream_ready = ~skid_valid & limit_valid;

    // Stop after the first record whose running sum reaches the limit
    assign reached = ({1'b0, running_sum} >= limit);
    assign push = stream_ready & sum_valid & ~stopped;
    assign push_last = push & reached;
    assign push_data = {row_seq, reached, sum_record};

    always @(posedge clk) begin
        if (rst | row_start) begin
            sum_valid <= 1'b0;
            running_sum <= 32'd0;
            stopped <= 1'b0;
        end else begin
            if (stream_ready) begin
                sum_valid <= stream_valid & ~stopped & ~push_last;
                if (stream_valid)
                    running_sum <= running_sum + {10'd0, stream_record[31:10]};
            end
            if (push_last)
                stopped <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (stream_ready & stream_valid)
            sum_record <= stream_record;
    end

    always @(posedge clk) begin
        if (rst)
            row_done <= 1'b0;
        else
            row_done <= push_last;
    end

    // Two-entry skid buffer on the index port
    bse_icg u_gate_skid (
        .clk     (clk),
        .enable  (push | rst),
        .scan_en (scan_en),
        .gclk    (skid_clk)
    );

    // The output register loads through its own gate, so idx_ready reaches one enable pin and not 48 flops
    assign index_load = (~idx_valid | idx_ready) & (push | skid_valid);

    bse_icg u_gate_index (
        .clk     (clk),
        .enable  (index_load | rst),
        .scan_en (scan_en),
        .gclk    (index_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            idx_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (skid_valid) begin
            if (idx_ready) begin
                skid_valid <= 1'b0;
            end
        end else if (push) begin
            if (idx_valid & ~idx_ready) begin
                skid_valid <= 1'b1;
            end else begin
                idx_valid <= 1'b1;
            end
        end else if (idx_ready) begin
            idx_valid <= 1'b0;
        end
    end

    always @(posedge skid_clk) begin
        skid_data <= push_data;
    end

    always @(posedge index_clk) begin
        idx_data <= skid_valid ? skid_data : push_data;
    end

endmodule
