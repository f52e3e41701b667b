// Reciprocal and error scaling

module recip (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [15:0] rho,
    input  wire [31:0] xi,
    input  wire        release_result,
    output wire        done,
    output wire [31:0] q
);

    localparam [2:0] STATE_IDLE     = 3'd0;
    localparam [2:0] STATE_DIVIDE   = 3'd1;
    localparam [2:0] STATE_CLAMP    = 3'd2;
    localparam [2:0] STATE_MULTIPLY = 3'd3;
    localparam [2:0] STATE_ROUND    = 3'd4;
    localparam [2:0] STATE_DONE     = 3'd5;

    reg [2:0]  state;
    reg [3:0]  count;

    // Division: remainder, quotient and divisor; reused for the two products
    reg [16:0] high_re;
    reg [15:0] low_re;
    reg [15:0] low_im;
    reg [16:0] high_im;

    wire [15:0] xi_re = xi[31:16];
    wire [15:0] xi_im = xi[15:0];

    // Divide 2^27 by max(rho, 4096): the first twelve dividend bits leave a remainder of 2^11
    wire        rho_small = rho[15] | (rho < 16'd4096);
    wire [15:0] divisor_start = rho_small ? 16'd4096 : rho;

    // Restoring step: the divisor waits in low_im
    wire [16:0] trial = {high_re[15:0], 1'b0} - {1'b0, low_im};
    wire        fits = ~trial[16];

    // Multiply step: add xi when the multiplier bit is set, then shift right
    wire        multiplier_bit = low_re[0];
    wire [16:0] sum_re = high_re + (multiplier_bit ? {xi_re[15], xi_re} : 17'd0);
    wire [16:0] sum_im = high_im + (multiplier_bit ? {xi_im[15], xi_im} : 17'd0);

    // Round the 32-bit product at bit 15: ties away from zero
    // The low product bits sit in low[15:1] after the last shift
    wire        round_re = low_re[15] & (~xi_re[15] | (|low_re[14:1]));
    wire        round_im = low_im[15] & (~xi_im[15] | (|low_im[14:1]));
    wire [16:0] rounded_re = high_re + {16'd0, round_re};
    wire [16:0] rounded_im = high_im + {16'd0, round_im};

    function [15:0] saturate;
        input [16:0] value;
        begin
            if (value[16] & ~value[15])
                saturate = 16'h8000;
            else if (~value[16] & value[15])
                saturate = 16'h7fff;
            else
                saturate = value[15:0];
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            count <= 4'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start)
                        state <= STATE_DIVIDE;
                    count <= 4'd0;
                end
                STATE_DIVIDE: begin
                    count <= count + 4'd1;
                    if (count == 4'd15)
                        state <= STATE_CLAMP;
                end
                STATE_CLAMP: begin
                    state <= STATE_MULTIPLY;
                    count <= 4'd0;
                end
                STATE_MULTIPLY: begin
                    count <= count + 4'd1;
                    if (count == 4'd14)
                        state <= STATE_ROUND;
                end
                STATE_ROUND: begin
                    state <= STATE_DONE;
                end
                default: begin
                    if (release_result)
                        state <= STATE_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        case (state)
            STATE_IDLE: begin
                high_re <= 17'd2048;
                low_im <= divisor_start;
            end
            STATE_DIVIDE: begin
                high_re <= fits ? trial : {high_re[15:0], 1'b0};
                low_re <= {low_re[14:0], fits};
            end
            STATE_CLAMP: begin
                // Quotient 32768 (divisor 4096) clamps to 32767
                low_re <= low_re[15] ? 16'h7fff : low_re;
                low_im <= low_re[15] ? 16'h7fff : low_re;
                high_re <= 17'd0;
                high_im <= 17'd0;
            end
            STATE_MULTIPLY: begin
                {high_re, low_re} <= {sum_re[16], sum_re, low_re[15:1]};
                {high_im, low_im} <= {sum_im[16], sum_im, low_im[15:1]};
            end
            STATE_ROUND: begin
                high_re <= {1'b0, saturate(rounded_re)};
                high_im <= {1'b0, saturate(rounded_im)};
            end
            default: begin
            end
        endcase
    end

    assign done = (state == STATE_DONE);
    assign q = {high_re[15:0], high_im[15:0]};

endmodule
