// CORDIC gain removal

module cordic_gain (
    input  wire        clk,
    input  wire [19:0] value,
    input  wire [2:0]  select,
    output reg  [15:0] result
);

    localparam integer WIDTH = 36;

    // Select coefficient: 0 is C, 1 to 5 are C_k for k = 4 to 8
    reg [15:0] coefficient;
    always @(*) begin
        case (select)
            3'd1:    coefficient = 16'd41102;
            3'd2:    coefficient = 16'd40434;
            3'd3:    coefficient = 16'd40112;
            3'd4:    coefficient = 16'd39953;
            3'd5:    coefficient = 16'd39875;
            default: coefficient = 16'd39797;
        endcase
    end

    // Form radix-4 Booth rows of value x coefficient. Each row keeps 21 bits with its sign bit
    // inverted; the sign extensions of all rows sum to one constant. The +1 that completes a
    // negated row sits in the free low bits of the next row.
    wire [18:0] multiplier_bits = {2'b00, coefficient, 1'b0};
    wire [20:0] value_once = {value[19], value};
    wire [20:0] value_twice = {value, 1'b0};
    reg  [WIDTH-1:0] rows [0:8];
    reg  [8:0]       negative;
    integer m;
    always @(*) begin
        for (m = 0; m < 9; m = m + 1) begin : booth
            reg [2:0]  triple;
            reg        one;
            reg        two;
            reg [20:0] magnitude;
            reg [20:0] digit_row;
            triple = multiplier_bits[2*m +: 3];
            one = triple[1] ^ triple[0];
            two = (triple == 3'b011) | (triple == 3'b100);
            negative[m] = triple[2];
            magnitude = one ? value_once : (two ? value_twice : 21'd0);
            digit_row = magnitude ^ {21{negative[m]}};
            rows[m] = {{(WIDTH-21){1'b0}}, ~digit_row[20], digit_row[19:0]} << (2 * m);
            if (m > 0)
                rows[m][2*m-2] = negative[m-1];
        end
    end

    // Sign constant, the last row's +1, and rounding: 2^17, less one for a negative product
    function [WIDTH-1:0] sign_constant;
        input dummy;
        integer row;
        begin
            sign_constant = {WIDTH{1'b0}};
            for (row = 0; row < 9; row = row + 1)
                sign_constant = sign_constant - ({{(WIDTH-1){1'b0}}, 1'b1} << (20 + 2 * row));
        end
    endfunction

    localparam [WIDTH-1:0] BASE = sign_constant(1'b0) + ({{(WIDTH-1){1'b0}}, 1'b1} << 17);
    localparam [WIDTH-1:0] BASE_LAST = BASE + ({{(WIDTH-1){1'b0}}, 1'b1} << 16);
    wire [WIDTH-1:0] constant_row = negative[8] ? (value[19] ? BASE_LAST - 1'b1 : BASE_LAST)
                                                : (value[19] ? BASE - 1'b1 : BASE);

    // Reduce ten rows to two with carry-save adders
    function [2*WIDTH-1:0] compress;
        input [WIDTH-1:0] a;
        input [WIDTH-1:0] b;
        input [WIDTH-1:0] c;
        reg   [WIDTH-1:0] carry;
        begin
            carry = (a & b) | (a & c) | (b & c);
            compress = {carry[WIDTH-2:0], 1'b0, a ^ b ^ c};
        end
    endfunction

    wire [WIDTH-1:0] s0, c0, s1, c1, s2, c2, s3, c3, s4, c4;
    wire [WIDTH-1:0] s5, c5, s6, c6, s7, c7;
    assign {c0, s0} = compress(rows[0], rows[1], rows[2]);
    assign {c1, s1} = compress(rows[3], rows[4], rows[5]);
    assign {c2, s2} = compress(rows[6], rows[7], rows[8]);
    assign {c3, s3} = compress(s0, c0, s1);
    assign {c4, s4} = compress(c1, s2, c2);
    assign {c5, s5} = compress(s3, c3, s4);
    assign {c6, s6} = compress(c4, constant_row, s5);
    assign {c7, s7} = compress(c5, c6, s6);

    // Resolve the discarded low half to its carry
    wire [18:0] low_sum = {1'b0, s7[17:0]} + {1'b0, c7[17:0]};

    // Stage 1: upper halves and the low carry
    reg [17:0] sum_high;
    reg [17:0] carry_high;
    reg        low_carry;
    always @(posedge clk) begin
        sum_high <= s7[35:18];
        carry_high <= c7[35:18];
        low_carry <= low_sum[18];
    end

    // Stage 2: rounded product, 18 bits
    wire [18:0] rounded_sum = {sum_high, 1'b1} + {carry_high, low_carry};
    reg  [17:0] rounded;
    always @(posedge clk) begin
        rounded <= rounded_sum[18:1];
    end

    // Stage 3: saturate to 16 bits
    always @(posedge clk) begin
        if (rounded[17] & ~(&rounded[16:15]))
            result <= 16'h8000;
        else if (~rounded[17] & (|rounded[16:15]))
            result <= 16'h7fff;
        else
            result <= rounded[15:0];
    end

endmodule
