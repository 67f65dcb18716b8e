// Base-2 exponent unit

module bse_exp2 (
    input             clk,
    input      [12:0] distance,
    input             saturate,
    output reg [21:0] weight
);

    reg [22:0] table_value;
    reg [17:0] table_step;
    reg [19:0] table_triple;
    reg [3:0]  fraction;
    reg [4:0]  shift;
    reg        zero;

    reg [22:0] base_value;
    reg [17:0] step_product;
    reg [4:0]  base_shift;
    reg        base_zero;

    reg [21:0] interpolated;
    reg [4:0]  final_shift;
    reg        final_zero;

    reg  [19:0] low_multiple;
    reg  [19:0] high_multiple;
    wire [21:0] product;
    wire [22:0] difference;

    // Look up 2^(-i/16), the step to the next entry and three times the step
    always @(posedge clk) begin
        case (distance[7:4])
            4'd0:    table_value <= 23'd4194304;
            4'd1:    table_value <= 23'd4016479;
            4'd2:    table_value <= 23'd3846194;
            4'd3:    table_value <= 23'd3683128;
            4'd4:    table_value <= 23'd3526975;
            4'd5:    table_value <= 23'd3377443;
            4'd6:    table_value <= 23'd3234251;
            4'd7:    table_value <= 23'd3097129;
            4'd8:    table_value <= 23'd2965821;
            4'd9:    table_value <= 23'd2840080;
            4'd10:   table_value <= 23'd2719670;
            4'd11:   table_value <= 23'd2604365;
            4'd12:   table_value <= 23'd2493948;
            4'd13:   table_value <= 23'd2388213;
            4'd14:   table_value <= 23'd2286960;
            default: table_value <= 23'd2190001;
        endcase
        case (distance[7:4])
            4'd0:    table_step <= 18'd177825;
            4'd1:    table_step <= 18'd170285;
            4'd2:    table_step <= 18'd163066;
            4'd3:    table_step <= 18'd156153;
            4'd4:    table_step <= 18'd149532;
            4'd5:    table_step <= 18'd143192;
            4'd6:    table_step <= 18'd137122;
            4'd7:    table_step <= 18'd131308;
            4'd8:    table_step <= 18'd125741;
            4'd9:    table_step <= 18'd120410;
            4'd10:   table_step <= 18'd115305;
            4'd11:   table_step <= 18'd110417;
            4'd12:   table_step <= 18'd105735;
            4'd13:   table_step <= 18'd101253;
            4'd14:   table_step <= 18'd96959;
            default: table_step <= 18'd92849;
        endcase
        case (distance[7:4])
            4'd0:    table_triple <= 20'd533475;
            4'd1:    table_triple <= 20'd510855;
            4'd2:    table_triple <= 20'd489198;
            4'd3:    table_triple <= 20'd468459;
            4'd4:    table_triple <= 20'd448596;
            4'd5:    table_triple <= 20'd429576;
            4'd6:    table_triple <= 20'd411366;
            4'd7:    table_triple <= 20'd393924;
            4'd8:    table_triple <= 20'd377223;
            4'd9:    table_triple <= 20'd361230;
            4'd10:   table_triple <= 20'd345915;
            4'd11:   table_triple <= 20'd331251;
            4'd12:   table_triple <= 20'd317205;
            4'd13:   table_triple <= 20'd303759;
            4'd14:   table_triple <= 20'd290877;
            default: table_triple <= 20'd278547;
        endcase
        fraction <= distance[3:0];
        shift <= distance[12:8];
        zero <= saturate;
    end

    // Select the step multiples for each pair of fraction bits
    always @(*) begin
        case (fraction[1:0])
            2'd0:    low_multiple = 20'd0;
            2'd1:    low_multiple = {2'd0, table_step};
            2'd2:    low_multiple = {1'd0, table_step, 1'b0};
            default: low_multiple = table_triple;
        endcase
        case (fraction[3:2])
            2'd0:    high_multiple = 20'd0;
            2'd1:    high_multiple = {2'd0, table_step};
            2'd2:    high_multiple = {1'd0, table_step, 1'b0};
            default: high_multiple = table_triple;
        endcase
    end

    // Multiply the step by the fraction from the two selected multiples; keep the product / 16
    assign product = {2'd0, low_multiple} + {high_multiple, 2'd0};

    always @(posedge clk) begin
        step_product <= product[21:4];
        base_value <= table_value;
        base_shift <= shift;
        base_zero <= zero;
    end

    // Interpolate; bit 0 is dropped, since the shift by n + 1 removes it
    assign difference = base_value - {5'd0, step_product};

    always @(posedge clk) begin
        interpolated <= difference[22:1];
        final_shift <= base_shift;
        // Weight 0 from 16 binades down (distance 4096 and more, bit 12 of the shift's distance). The term is
        // taken here, between two registers of the same gated clock, because the metal-only change of
        // release 1.3 builds it at this register from spare gates, and the proof matches registers one to one.
        final_zero <= base_zero | base_shift[4];
    end

    // Scale by 2^-(n+1)
    always @(posedge clk) begin
        if (final_zero)
            weight <= 22'd0;
        else
            weight <= interpolated >> final_shift;
    end

endmodule
