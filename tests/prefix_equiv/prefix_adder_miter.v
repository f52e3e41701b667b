// Miter: the parallel-prefix adder against the behavioural sum a + b + carry_in at one width.
// BROKEN = 1 drops the carry in from the reference, for the fail demo.
module prefix_adder_miter #(
    parameter integer WIDTH = 16,
    parameter integer BROKEN = 0
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire             differ
);

    wire [WIDTH-1:0] prefix_sum;
    wire [WIDTH-1:0] reference_sum = a + b + ((BROKEN != 0) ? 1'b0 : carry_in);

    prefix_adder #(
        .WIDTH(WIDTH)
    ) dut (
        .a(a),
        .b(b),
        .carry_in(carry_in),
        .sum(prefix_sum)
    );

    assign differ = prefix_sum != reference_sum;

endmodule
