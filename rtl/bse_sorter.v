// Run formation and merge passes

module bse_sorter (
    input             clk,
    input             rst,
    input             scan_en,
    input             row_start,
    input      [2:0]  row_passes,
    input             rec_valid,
    input      [127:0] rec_data,
    input             stream_ready,
    output reg        stream_valid,
    output reg [31:0] stream_record,
    input             row_done
);

    localparam IDLE  = 2'd0;
    localparam FORM  = 2'd1;
    localparam TURN  = 2'd2;
    localparam MERGE = 2'd3;

    reg [1:0]  state;
    reg [2:0]  pass;
    reg        final_pass;
    reg        source;
    reg [7:0]  word_mask;
    reg [8:0]  run_mask;
    reg [6:0]  form_run;
    reg        write_second;

    // Prefetch reads
    reg [6:0]  read_count_a;
    reg [6:0]  read_count_b;
    reg        read_done_a;
    reg        read_done_b;
    reg        prefer_b;
    reg        read_request;
    reg        read_side;
    reg [7:0]  read_address;
    reg        return_valid;
    reg        return_side;

    // Merge
    reg [8:0]  taken_a;
    reg [8:0]  taken_b;
    reg        done_a;
    reg        done_b;
    reg [9:0]  out_count;
    reg [31:0] word_buffer [0:3];
    reg        write_request;
    reg [7:0]  write_address;

    wire [6:0]   side_last;
    wire         forming;
    wire         merging;
    wire         network_valid;
    wire [255:0] network_data;
    wire         form_first;
    wire         preload;
    wire         side_clear;
    wire [127:0] ram_rdata [0:1];
    wire [127:0] source_data;
    wire [127:0] merge_word;
    wire         ram_ce [0:1];
    wire         ram_we [0:1];
    wire [7:0]   ram_addr [0:1];
    wire [127:0] ram_wdata [0:1];
    wire [31:0]  head_a;
    wire [31:0]  head_b;
    wire         head_valid_a;
    wire         head_valid_b;
    wire [1:0]   count_a;
    wire [1:0]   count_b;
    wire [1:0]   inflight_a;
    wire [1:0]   inflight_b;
    wire         want_a;
    wire         want_b;
    wire         issue_a;
    wire         issue_b;
    wire [6:0]   issue_count;
    wire [7:0]   issue_address;
    wire         take_enable;
    wire         a_beats_b;
    wire         take_a;
    wire         take_b;
    wire         take;
    wire [31:0]  winner;
    wire         last_a;
    wire         last_b;
    wire         pair_end;
    wire         pass_end;
    wire         word_clk;

    // Words per merge input in each pass, less one
    assign side_last = (7'd1 << row_passes) - 7'd1;

    assign forming = (state == FORM);
    assign merging = (state == MERGE);

    // Sort pairs of words into runs of eight
    bse_sort8 u_network (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .clear     (row_start),
        .in_valid  (rec_valid),
        .in_data   (rec_data),
        .out_valid (network_valid),
        .out_data  (network_data)
    );

    assign form_first = forming & network_valid & (row_passes != 3'd0);
    assign preload = forming & network_valid & (row_passes == 3'd0);

    // Sequence run formation and passes
    always @(posedge clk) begin
        if (rst | row_done) begin
            state <= IDLE;
            write_second <= 1'b0;
        end else if (row_start) begin
            state <= FORM;
            form_run <= 7'd0;
            write_second <= 1'b0;
        end else begin
            write_second <= form_first;
            if (preload) begin
                state <= MERGE;
            end else if (write_second) begin
                form_run <= form_run + 7'd1;
                if (form_run == side_last) begin
                    state <= TURN;
                end
            end else if (state == TURN) begin
                state <= MERGE;
            end else if (pass_end) begin
                state <= TURN;
            end
        end
    end

    // Set up each pass: run length, source memory, last pass.
    // The source memory is reset, since it steers the memory pins even while no row is sorted.
    always @(posedge clk) begin
        if (rst) begin
            source <= 1'b0;
        end else if (row_start) begin
            pass <= 3'd0;
            final_pass <= 1'b0;
        end else if (preload) begin
            final_pass <= 1'b1;
            run_mask <= 9'd7;
            word_mask <= 8'd1;
        end else if ((write_second & (form_run == side_last)) | pass_end) begin
            pass <= pass + 3'd1;
        end else if (state == TURN) begin
            final_pass <= (pass == row_passes);
            source <= ~pass[0];
            word_mask <= (8'd1 << pass) - 8'd1;
            run_mask <= {(7'd1 << pass) - 7'd1, 2'b11};
        end
    end

    // Clear the merge counters at each pass start
    always @(posedge clk) begin
        if (rst | row_done | row_start) begin
            read_done_a <= 1'b1;
            read_done_b <= 1'b1;
            done_a <= 1'b0;
            done_b <= 1'b0;
        end else if (preload) begin
            read_done_a <= 1'b1;
            read_done_b <= 1'b1;
            done_a <= 1'b0;
            done_b <= 1'b1;
            taken_a <= 9'd0;
            taken_b <= 9'd0;
            out_count <= 10'd0;
        end else if (state == TURN) begin
            read_count_a <= 7'd0;
            read_count_b <= 7'd0;
            read_done_a <= 1'b0;
            read_done_b <= 1'b0;
            prefer_b <= 1'b0;
            done_a <= 1'b0;
            done_b <= 1'b0;
            taken_a <= 9'd0;
            taken_b <= 9'd0;
            out_count <= 10'd0;
        end else begin
            if (issue_a) begin
                read_count_a <= read_count_a + 7'd1;
                read_done_a <= (read_count_a == side_last);
            end
            if (issue_b) begin
                read_count_b <= read_count_b + 7'd1;
                read_done_b <= (read_count_b == side_last);
            end
            if (issue_a | issue_b)
                prefer_b <= issue_a;
            if (take_a)
                taken_a <= last_a ? 9'd0 : taken_a + 9'd1;
            if (take_b)
                taken_b <= last_b ? 9'd0 : taken_b + 9'd1;
            done_a <= (done_a | (take_a & last_a)) & ~pair_end;
            done_b <= (done_b | (take_b & last_b)) & ~pair_end;
            if (take)
                out_count <= out_count + 10'd1;
        end
    end

    // Issue one prefetch read a cycle, to the input with room
    assign inflight_a = {1'b0, read_request & ~read_side} + {1'b0, return_valid & ~return_side};
    assign inflight_b = {1'b0, read_request & read_side} + {1'b0, return_valid & return_side};
    assign want_a = merging & ~read_done_a & (({1'b0, count_a} + {1'b0, inflight_a}) < 3'd2);
    assign want_b = merging & ~read_done_b & (({1'b0, count_b} + {1'b0, inflight_b}) < 3'd2);
    assign issue_a = want_a & (~want_b | ~prefer_b);
    assign issue_b = want_b & (~want_a | prefer_b);
    assign issue_count = issue_b ? read_count_b : read_count_a;
    assign issue_address = ({1'b0, issue_count} & ~word_mask) << 1 | ({1'b0, issue_count} & word_mask) | (issue_b ? word_mask + 8'd1 : 8'd0);

    always @(posedge clk) begin
        if (rst | row_done) begin
            read_request <= 1'b0;
            return_valid <= 1'b0;
        end else begin
            read_request <= issue_a | issue_b;
            return_valid <= read_request;
        end
    end

    always @(posedge clk) begin
        read_side <= issue_b;
        read_address <= issue_address;
        return_side <= read_side;
    end

    // Buffer both inputs of the merge
    assign side_clear = row_done | (state == TURN);
    assign source_data = source ? ram_rdata[1] : ram_rdata[0];

    bse_merge_side u_side_a (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .clear        (side_clear),
        .fill         (return_valid & ~return_side),
        .fill_data    (source_data),
        .preload      (preload),
        .preload_data (network_data),
        .take         (take_a),
        .head         (head_a),
        .head_valid   (head_valid_a),
        .count        (count_a)
    );

    bse_merge_side u_side_b (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .clear        (side_clear),
        .fill         (return_valid & return_side),
        .fill_data    (source_data),
        .preload      (1'b0),
        .preload_data (network_data),
        .take         (take_b),
        .head         (head_b),
        .head_valid   (head_valid_b),
        .count        (count_b)
    );

    // Compare the run heads: higher weight first, ties to the lower index
    assign take_enable = merging & (~final_pass | stream_ready);
    assign a_beats_b = {head_a[31:10], ~head_a[9:0]} > {head_b[31:10], ~head_b[9:0]};
    assign take_a = take_enable & head_valid_a & ~done_a & (done_b | (head_valid_b & a_beats_b));
    assign take_b = take_enable & head_valid_b & ~done_b & (done_a | (head_valid_a & ~a_beats_b));
    assign take = take_a | take_b;
    assign winner = take_a ? head_a : head_b;
    assign last_a = (taken_a == run_mask);
    assign last_b = (taken_b == run_mask);
    assign pair_end = (take_a & last_a & done_b) | (take_b & last_b & done_a);
    assign pass_end = take & ~final_pass & (out_count == {side_last, 3'b111});

    // Collect four records per written word
    bse_icg u_gate_word (
        .clk     (clk),
        .enable  ((merging & ~final_pass) | rst),
        .scan_en (scan_en),
        .gclk    (word_clk)
    );

    always @(posedge word_clk) begin
        if (take)
            word_buffer[out_count[1:0]] <= winner;
    end

    assign merge_word = {word_buffer[3], word_buffer[2], word_buffer[1], word_buffer[0]};

    always @(posedge clk) begin
        if (rst | row_done)
            write_request <= 1'b0;
        else
            write_request <= take & ~final_pass & (out_count[1:0] == 2'd3);
    end

    always @(posedge clk) begin
        write_address <= out_count[9:2];
    end

    // Stream the last pass to the threshold unit
    always @(posedge clk) begin
        if (rst | row_done)
            stream_valid <= 1'b0;
        else if (stream_ready)
            stream_valid <= take & final_pass;
    end

    always @(posedge clk) begin
        if (stream_ready & take)
            stream_record <= winner;
    end

    // Drive the two sorter memories
    assign ram_ce[0] = forming ? (form_first | write_second) : (source ? write_request : read_request);
    assign ram_we[0] = forming | source;
    assign ram_addr[0] = forming ? {form_run, write_second} : (source ? write_address : read_address);
    assign ram_wdata[0] = forming ? (write_second ? network_data[255:128] : network_data[127:0]) : merge_word;

    assign ram_ce[1] = ~forming & (source ? read_request : write_request);
    assign ram_we[1] = ~source;
    assign ram_addr[1] = source ? read_address : write_address;
    assign ram_wdata[1] = merge_word;

    bse_sram_e u_sram_s0 (
        .clk   (clk),
        .ce    (ram_ce[0]),
        .we    (ram_we[0]),
        .addr  (ram_addr[0]),
        .wdata (ram_wdata[0]),
        .rdata (ram_rdata[0])
    );

    bse_sram_e u_sram_s1 (
        .clk   (clk),
        .ce    (ram_ce[1]),
        .we    (ram_we[1]),
        .addr  (ram_addr[1]),
        .wdata (ram_wdata[1]),
        .rdata (ram_rdata[1])
    );

endmodule
