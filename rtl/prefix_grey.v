// Prefix carry cells ending at bit 0

// Kept as its own module so that the mapper cannot fold the prefix tree of an adder into a ripple
// chain: each instance is one level of the tree. Levels alternate between true and inverted
// signals, so that each cell maps to one inverting gate (a21oi, then o21ai).
(* keep_hierarchy *)
module prefix_grey #(
    parameter integer CELLS = 1,
    parameter integer INVERTED = 0
) (
    input  wire [CELLS-1:0] generate_upper,
    input  wire [CELLS-1:0] propagate_upper,
    input  wire [CELLS-1:0] generate_lower,
    output wire [CELLS-1:0] generate_out
);

    generate
        if (INVERTED != 0) begin : g_restore
            assign generate_out = ~(generate_upper & (propagate_upper | generate_lower));
        end else begin : g_invert
            assign generate_out = ~(generate_upper | (propagate_upper & generate_lower));
        end
    endgenerate

endmodule
