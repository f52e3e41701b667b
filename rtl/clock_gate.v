// Clock gate

module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    // Scan shift opens the gate through the cell's test enable
    sg13g2_slgcp_1 gate (
        .CLK(clk),
        .GATE(enable),
        .SCE(scan_en),
        .GCLK(gated_clk)
    );

endmodule
