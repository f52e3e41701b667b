// CORDIC iteration

module cordic_iteration #(
    parameter integer SHIFT = 0,
    parameter integer BOTH_DIRECTIONS = 0
) (
    input  wire [19:0] x,
    input  wire [19:0] y,
    input  wire [15:0] field,
    input  wire [1:0]  mode,
    output wire [19:0] x_next,
    output wire [19:0] y_next,
    output wire [15:0] field_next
);

    localparam [1:0] MODE_VECTOR_ANGLE = 2'd0;
    localparam [1:0] MODE_VECTOR_BITS  = 2'd1;
    localparam [1:0] MODE_ROTATE       = 2'd2;
    localparam [1:0] MODE_REPLAY       = 2'd3;

    function [15:0] arctangent;
        input integer j;
        begin
            case (j)
                0:  arctangent = 16'd8192;
                1:  arctangent = 16'd4836;
                2:  arctangent = 16'd2555;
                3:  arctangent = 16'd1297;
                4:  arctangent = 16'd651;
                5:  arctangent = 16'd326;
                6:  arctangent = 16'd163;
                7:  arctangent = 16'd81;
                8:  arctangent = 16'd41;
                9:  arctangent = 16'd20;
                10: arctangent = 16'd10;
                11: arctangent = 16'd5;
                12: arctangent = 16'd3;
                13: arctangent = 16'd1;
                14: arctangent = 16'd1;
                default: arctangent = 16'd0;
            endcase
        end
    endfunction

    localparam [15:0] ANGLE_STEP = arctangent(SHIFT);

    // Direction d = +1 (positive): from the sign of y, the sign of z, or the stored bit
    reg positive;
    always @(*) begin
        case (mode)
            MODE_ROTATE: positive = ~field[15];
            MODE_REPLAY: positive = field[SHIFT];
            default:     positive = y[19];
        endcase
    end

    // x - d (y >>> j) and y + d (x >>> j), from the old values. The adders are prefix trees because
    // the next iteration's direction is the sign of y_next or z_next, the last bit to settle.
    wire [19:0] x_shifted = $signed(x) >>> SHIFT;
    wire [19:0] y_shifted = $signed(y) >>> SHIFT;

    // z - d atan_j; the field holds the direction bits unchanged when the angle step is masked off
    wire angle = (mode == MODE_VECTOR_ANGLE) | (mode == MODE_ROTATE);
    wire [15:0] field_sum;

    generate
        if (BOTH_DIRECTIONS) begin : g_both
            // Both directions at once, selected when the direction settles. In a stage's second
            // iteration the direction is the sign of the first iteration's result, and it would
            // otherwise reach the adders' 57 inputs through a fan-out tree ahead of them (run R5: 305 of
            // the 383 failing endpoints after global routing were CORDIC stage registers).
            wire [19:0] x_positive;
            wire [19:0] x_negative;
            wire [19:0] y_positive;
            wire [19:0] y_negative;
            wire [15:0] field_positive;
            wire [15:0] field_negative;

            prefix_adder #(
                .WIDTH(20)
            ) x_adder_positive (
                .a(x),
                .b(~y_shifted),
                .carry_in(1'b1),
                .sum(x_positive)
            );

            prefix_adder #(
                .WIDTH(20)
            ) x_adder_negative (
                .a(x),
                .b(y_shifted),
                .carry_in(1'b0),
                .sum(x_negative)
            );

            prefix_adder #(
                .WIDTH(20)
            ) y_adder_positive (
                .a(y),
                .b(x_shifted),
                .carry_in(1'b0),
                .sum(y_positive)
            );

            prefix_adder #(
                .WIDTH(20)
            ) y_adder_negative (
                .a(y),
                .b(~x_shifted),
                .carry_in(1'b1),
                .sum(y_negative)
            );

            prefix_adder #(
                .WIDTH(16)
            ) z_adder_positive (
                .a(field),
                .b(~ANGLE_STEP & {16{angle}}),
                .carry_in(angle),
                .sum(field_positive)
            );

            prefix_adder #(
                .WIDTH(16)
            ) z_adder_negative (
                .a(field),
                .b(ANGLE_STEP & {16{angle}}),
                .carry_in(1'b0),
                .sum(field_negative)
            );

            assign x_next = positive ? x_positive : x_negative;
            assign y_next = positive ? y_positive : y_negative;
            assign field_sum = positive ? field_positive : field_negative;
        end else begin : g_one
            prefix_adder #(
                .WIDTH(20)
            ) x_adder (
                .a(x),
                .b(y_shifted ^ {20{positive}}),
                .carry_in(positive),
                .sum(x_next)
            );

            prefix_adder #(
                .WIDTH(20)
            ) y_adder (
                .a(y),
                .b(x_shifted ^ {20{~positive}}),
                .carry_in(~positive),
                .sum(y_next)
            );

            prefix_adder #(
                .WIDTH(16)
            ) z_adder (
                .a(field),
                .b((ANGLE_STEP ^ {16{positive}}) & {16{angle}}),
                .carry_in(positive & angle),
                .sum(field_sum)
            );
        end
    endgenerate

    // Vectoring for replay records the direction in bit j
    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_field
            if (i == SHIFT) begin : g_direction
                assign field_next[i] = (mode == MODE_VECTOR_BITS) ? positive : field_sum[i];
            end else begin : g_sum
                assign field_next[i] = field_sum[i];
            end
        end
    endgenerate

endmodule
