// Prefetch buffer and head record of one merge input

module bse_merge_side (
    input              clk,
    input              rst,
    input              scan_en,
    input              clear,
    input              fill,
    input      [127:0] fill_data,
    input              preload,
    input      [255:0] preload_data,
    input              take,
    output reg [31:0]  head,
    output reg         head_valid,
    output reg [1:0]   count
);

    reg [127:0] entry0;
    reg [127:0] entry1;
    reg         write_pointer;
    reg         read_pointer;
    reg [1:0]   slot;

    wire [1:0]   entry_clk;
    wire [127:0] front;
    wire [31:0]  next_record;
    wire         load_head;
    wire         pop;
    wire         pop_word;

    // Gate each entry until a word lands in it
    bse_icg u_gate_entry0 (
        .clk     (clk),
        .enable  (preload | (fill & ~write_pointer) | rst),
        .scan_en (scan_en),
        .gclk    (entry_clk[0])
    );

    bse_icg u_gate_entry1 (
        .clk     (clk),
        .enable  (preload | (fill & write_pointer) | rst),
        .scan_en (scan_en),
        .gclk    (entry_clk[1])
    );

    always @(posedge entry_clk[0]) begin
        if (preload)
            entry0 <= preload_data[127:0];
        else
            entry0 <= fill_data;
    end

    always @(posedge entry_clk[1]) begin
        if (preload)
            entry1 <= preload_data[255:128];
        else
            entry1 <= fill_data;
    end

    // Select the next record behind the head
    assign front = read_pointer ? entry1 : entry0;
    assign next_record = front[32*slot +: 32];
    assign load_head = ~head_valid | take;
    assign pop = load_head & (count != 2'd0);
    assign pop_word = pop & (slot == 2'd3);

    always @(posedge clk) begin
        if (load_head)
            head <= next_record;
    end

    // Track words held and the read position
    always @(posedge clk) begin
        if (rst | clear) begin
            head_valid <= 1'b0;
            count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            slot <= 2'd0;
        end else if (preload) begin
            head_valid <= 1'b0;
            count <= 2'd2;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            slot <= 2'd0;
        end else begin
            if (load_head)
                head_valid <= (count != 2'd0);
            if (pop)
                slot <= slot + 2'd1;
            if (pop_word)
                read_pointer <= ~read_pointer;
            if (fill)
                write_pointer <= ~write_pointer;
            count <= count + {1'b0, fill} - {1'b0, pop_word};
        end
    end

endmodule
