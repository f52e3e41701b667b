// Both-direction CORDIC iteration against the single-adder one

module cordic_select_miter #(
    parameter integer SHIFT_OFFSET = 0
) (
    input  wire [19:0] x,
    input  wire [19:0] y,
    input  wire [15:0] field,
    input  wire [1:0]  mode,
    output wire        differ
);

    // Every second-iteration shift of the eight stages; SHIFT_OFFSET = 2 pairs each with the next
    // stage's, which must differ
    wire [7:0] stage_differ;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_stage
            wire [19:0] x_one;
            wire [19:0] y_one;
            wire [15:0] field_one;
            wire [19:0] x_both;
            wire [19:0] y_both;
            wire [15:0] field_both;

            cordic_iteration #(
                .SHIFT(2 * s + 1),
                .BOTH_DIRECTIONS(0)
            ) one (
                .x(x),
                .y(y),
                .field(field),
                .mode(mode),
                .x_next(x_one),
                .y_next(y_one),
                .field_next(field_one)
            );

            cordic_iteration #(
                .SHIFT((2 * s + 1 + SHIFT_OFFSET) % 16),
                .BOTH_DIRECTIONS(1)
            ) both (
                .x(x),
                .y(y),
                .field(field),
                .mode(mode),
                .x_next(x_both),
                .y_next(y_both),
                .field_next(field_both)
            );

            assign stage_differ[s] = (x_one != x_both) | (y_one != y_both) | (field_one != field_both);
        end
    endgenerate

    assign differ = |stage_differ;

endmodule
