// Sorting network for runs of eight records

module bse_sort8 (
    input              clk,
    input              rst,
    input              scan_en,
    input              clear,
    input              in_valid,
    input      [127:0] in_data,
    output             out_valid,
    output     [255:0] out_data
);

    reg         second;
    reg         pair_valid;
    reg [127:0] first_word;
    reg [127:0] second_word;
    reg [5:0]   stage_valid;

    wire        first_clk;
    wire        second_clk;
    wire [5:0]  stage_clk;
    wire [5:0]  stage_load;
    wire        take_first;
    wire        take_pair;

    // Order two records: higher weight first, ties to the lower index
    function [255:0] exchange;
        input [255:0] records;
        input integer upper;
        input integer lower;
        reg   [31:0]  record_upper;
        reg   [31:0]  record_lower;
        begin
            record_upper = records[32*upper +: 32];
            record_lower = records[32*lower +: 32];
            exchange = records;
            if ({record_lower[31:10], ~record_lower[9:0]} > {record_upper[31:10], ~record_upper[9:0]}) begin
                exchange[32*upper +: 32] = record_lower;
                exchange[32*lower +: 32] = record_upper;
            end
        end
    endfunction

    // Odd-even merge sort, one comparator layer per stage
    function [255:0] layer;
        input [255:0] records;
        input integer index;
        begin
            case (index)
                0: layer = exchange(exchange(exchange(exchange(records, 0, 1), 2, 3), 4, 5), 6, 7);
                1: layer = exchange(exchange(exchange(exchange(records, 0, 2), 1, 3), 4, 6), 5, 7);
                2: layer = exchange(exchange(records, 1, 2), 5, 6);
                3: layer = exchange(exchange(exchange(exchange(records, 0, 4), 1, 5), 2, 6), 3, 7);
                4: layer = exchange(exchange(records, 2, 4), 3, 5);
                default: layer = exchange(exchange(exchange(records, 1, 2), 3, 4), 5, 6);
            endcase
        end
    endfunction

    assign take_first = in_valid & ~second;
    assign take_pair = in_valid & second;

    // Pair consecutive words in registers, so the first layer starts from flops
    always @(posedge clk) begin
        if (rst | clear)
            second <= 1'b0;
        else if (in_valid)
            second <= ~second;
    end

    bse_icg u_gate_first (
        .clk     (clk),
        .enable  (take_first | rst),
        .scan_en (scan_en),
        .gclk    (first_clk)
    );

    bse_icg u_gate_second (
        .clk     (clk),
        .enable  (take_pair | rst),
        .scan_en (scan_en),
        .gclk    (second_clk)
    );

    always @(posedge first_clk) begin
        first_word <= in_data;
    end

    always @(posedge second_clk) begin
        second_word <= in_data;
    end

    // Advance valid flags
    always @(posedge clk) begin
        if (rst | clear) begin
            pair_valid <= 1'b0;
            stage_valid <= 6'd0;
        end else begin
            pair_valid <= take_pair;
            stage_valid <= {stage_valid[4:0], pair_valid};
        end
    end

    assign stage_load = {stage_valid[4:0], pair_valid};

    // Gate each stage until a pair reaches it
    genvar level;
    generate
        for (level = 0; level < 6; level = level + 1) begin : g_stage
            bse_icg u_gate_stage (
                .clk     (clk),
                .enable  (stage_load[level] | rst),
                .scan_en (scan_en),
                .gclk    (stage_clk[level])
            );

            reg  [255:0] records;
            wire [255:0] previous;

            if (level == 0) begin : g_first
                assign previous = {second_word, first_word};
            end else begin : g_next
                assign previous = g_stage[level - 1].records;
            end

            always @(posedge stage_clk[level]) begin
                records <= layer(previous, level);
            end
        end
    endgenerate

    assign out_valid = stage_valid[5];
    assign out_data = g_stage[5].records;

endmodule
