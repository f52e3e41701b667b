// Prefix carry cells

// Kept as its own module so that the mapper cannot fold the prefix tree of an adder into a ripple
// chain: each instance is one level of the tree. Levels alternate between true and inverted
// signals, so that each cell maps to inverting gates (a21oi and nand2, then o21ai and nor2).
(* keep_hierarchy *)
module prefix_black #(
    parameter integer CELLS = 1,
    parameter integer INVERTED = 0
) (
    input  wire [CELLS-1:0] generate_upper,
    input  wire [CELLS-1:0] propagate_upper,
    input  wire [CELLS-1:0] generate_lower,
    input  wire [CELLS-1:0] propagate_lower,
    output wire [CELLS-1:0] generate_out,
    output wire [CELLS-1:0] propagate_out
);

    generate
        if (INVERTED != 0) begin : g_restore
            assign generate_out = ~(generate_upper & (propagate_upper | generate_lower));
            assign propagate_out = ~(propagate_upper | propagate_lower);
        end else begin : g_invert
            assign generate_out = ~(generate_upper | (propagate_upper & generate_lower));
            assign propagate_out = ~(propagate_upper & propagate_lower);
        end
    endgenerate

endmodule
