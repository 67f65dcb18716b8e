// Base-2 exponent unit

module bse_exp2 (
    input             clk,
    input      [12:0] distance,
    input             saturate,
    output reg [21:0] weight
);

    reg [22:0] table_value;
    reg [17:0] table_step;
    reg [3:0]  fraction;
    reg [4:0]  shift;
    reg        zero;

    reg [22:0] base_value;
    reg [21:0] step_product;
    reg [4:0]  base_shift;
    reg        base_zero;

    wire [22:0] interpolated;

    // Look up 2^(-i/16) and the step to the next entry
    always @(posedge clk) begin
        case (distance[7:4])
            4'd0:  table_value <= 23'd4194304;
            4'd1:  table_value <= 23'd4016479;
            4'd2:  table_value <= 23'd3846194;
            4'd3:  table_value <= 23'd3683128;
            4'd4:  table_value <= 23'd3526975;
            4'd5:  table_value <= 23'd3377443;
            4'd6:  table_value <= 23'd3234251;
            4'd7:  table_value <= 23'd3097129;
            4'd8:  table_value <= 23'd2965821;
            4'd9:  table_value <= 23'd2840080;
            4'd10: table_value <= 23'd2719670;
            4'd11: table_value <= 23'd2604365;
            4'd12: table_value <= 23'd2493948;
            4'd13: table_value <= 23'd2388213;
            4'd14: table_value <= 23'd2286960;
            default: table_value <= 23'd2190001;
        endcase
        case (distance[7:4])
            4'd0:  table_step <= 18'd177825;
            4'd1:  table_step <= 18'd170285;
            4'd2:  table_step <= 18'd163066;
            4'd3:  table_step <= 18'd156153;
            4'd4:  table_step <= 18'd149532;
            4'd5:  table_step <= 18'd143192;
            4'd6:  table_step <= 18'd137122;
            4'd7:  table_step <= 18'd131308;
            4'd8:  table_step <= 18'd125741;
            4'd9:  table_step <= 18'd120410;
            4'd10: table_step <= 18'd115305;
            4'd11: table_step <= 18'd110417;
            4'd12: table_step <= 18'd105735;
            4'd13: table_step <= 18'd101253;
            4'd14: table_step <= 18'd96959;
            default: table_step <= 18'd92849;
        endcase
        fraction <= distance[3:0];
        shift <= distance[12:8];
        zero <= saturate;
    end

    // Multiply the step by the remaining fraction bits
    always @(posedge clk) begin
        step_product <= table_step * fraction;
        base_value <= table_value;
        base_shift <= shift;
        base_zero <= zero;
    end

    // Interpolate, then scale by 2^-(n+1); the shift drops bit 0
    assign interpolated = base_value - ({1'b0, step_product} >> 4);

    always @(posedge clk) begin
        if (base_zero)
            weight <= 22'd0;
        else
            weight <= interpolated[22:1] >> base_shift;
    end

endmodule
