// Two-flop synchroniser

module sync_2ff (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output reg  q
);

    // The first stage feeds only the second, so that it has a full period to settle
    reg first_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= 1'b0;
            q <= 1'b0;
        end else begin
            first_stage <= d;
            q <= first_stage;
        end
    end

endmodule
