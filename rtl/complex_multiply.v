// Two-stage complex multiplier

module complex_multiply (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] x,
    input  wire [31:0] z,
    output reg  [32:0] product_re,
    output reg  [32:0] product_im
);

    // Exact in 33 bits: |re|, |im| <= 2^31
    localparam integer WIDTH = 33;

    // Radix-4 Booth digits of the second operand, 8 per component
    function [23:0] booth_digits;
        input [15:0] value;
        integer m;
        reg [2:0] triple;
        begin
            for (m = 0; m < 8; m = m + 1) begin
                triple = (m == 0) ? {value[1:0], 1'b0} : value[2*m+1 -: 3];
                booth_digits[3*m] = triple[1] ^ triple[0];
                booth_digits[3*m+1] = (triple == 3'b011) | (triple == 3'b100);
                booth_digits[3*m+2] = triple[2];
            end
        end
    endfunction

    // One row: digit times the multiplicand, inverted for a negative digit, sign bit inverted
    function [16:0] booth_row;
        input [15:0] multiplicand;
        input        one;
        input        two;
        input        negative;
        reg   [16:0] magnitude;
        reg   [16:0] row;
        begin
            magnitude = one ? {multiplicand[15], multiplicand} : (two ? {multiplicand, 1'b0} : 17'd0);
            row = magnitude ^ {17{negative}};
            booth_row = {~row[16], row[15:0]};
        end
    endfunction

    // Sixteen rows of two products and a row of constants and last corrections
    function [17*WIDTH-1:0] product_rows;
        input [15:0] first_multiplicand;
        input [23:0] first_digits;
        input        first_subtract;
        input [15:0] second_multiplicand;
        input [23:0] second_digits;
        input        second_subtract;
        integer m;
        reg [WIDTH-1:0] row;
        reg [WIDTH-1:0] last;
        reg [7:0]       first_negative;
        reg [7:0]       second_negative;
        begin
            for (m = 0; m < 8; m = m + 1) begin
                first_negative[m] = first_digits[3*m+2] ^ first_subtract;
                second_negative[m] = second_digits[3*m+2] ^ second_subtract;
            end
            for (m = 0; m < 8; m = m + 1) begin
                // The +1 of the previous row's inversion sits in this row's free low bits
                row = {{(WIDTH-17){1'b0}}, booth_row(first_multiplicand, first_digits[3*m], first_digits[3*m+1],
                                                     first_negative[m])} << (2 * m);
                if (m > 0) begin
                    row[2*m-2] = first_negative[m-1];
                end
                product_rows[WIDTH*m +: WIDTH] = row;
                row = {{(WIDTH-17){1'b0}}, booth_row(second_multiplicand, second_digits[3*m], second_digits[3*m+1],
                                                     second_negative[m])} << (2 * m);
                if (m > 0) begin
                    row[2*m-2] = second_negative[m-1];
                end
                product_rows[WIDTH*(m+8) +: WIDTH] = row;
            end
            // Each inverted sign bit adds 2^16 at its row: subtract 2^(16+2m) for both products
            last = {WIDTH{1'b0}};
            for (m = 0; m < 8; m = m + 1) begin
                last = last - ({{(WIDTH-1){1'b0}}, 1'b1} << (17 + 2 * m));
            end
            last[14] = first_negative[7] ^ second_negative[7];
            last[15] = first_negative[7] & second_negative[7];
            product_rows[WIDTH*16 +: WIDTH] = last;
        end
    endfunction

    // Carry-save adder; the carry out of the top bit is dropped, as the sum is exact modulo 2^33
    function [2*WIDTH-1:0] compress;
        input [WIDTH-1:0] a;
        input [WIDTH-1:0] b;
        input [WIDTH-1:0] c;
        reg   [WIDTH-2:0] carry;
        begin
            carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
            compress = {carry, 1'b0, a ^ b ^ c};
        end
    endfunction

    // First stage: real part x_re z_re - x_im z_im, imaginary part x_re z_im + x_im z_re, in carry-save form
    wire [15:0] x_re = x[31:16];
    wire [15:0] x_im = x[15:0];
    wire [23:0] digits_re = booth_digits(z[31:16]);
    wire [23:0] digits_im = booth_digits(z[15:0]);

    wire [17*WIDTH-1:0] rows_re = product_rows(x_re, digits_re, 1'b0, x_im, digits_im, 1'b1);
    wire [17*WIDTH-1:0] rows_im = product_rows(x_re, digits_im, 1'b0, x_im, digits_re, 1'b0);
    wire [4*WIDTH-1:0]  saved;

    // Reduce seventeen rows to two in six levels of carry-save adders
    genvar part;
    generate
        for (part = 0; part < 2; part = part + 1) begin : parts
            wire [17*WIDTH-1:0] r = (part == 0) ? rows_re : rows_im;
            wire [WIDTH-1:0] s0, c0, s1, c1, s2, c2, s3, c3, s4, c4, s5, c5, s6, c6, s7, c7;
            wire [WIDTH-1:0] s8, c8, s9, c9, s10, c10, s11, c11, s12, c12, s13, c13, s14, c14;

            assign {c0, s0} = compress(r[WIDTH*0 +: WIDTH], r[WIDTH*1 +: WIDTH], r[WIDTH*2 +: WIDTH]);
            assign {c1, s1} = compress(r[WIDTH*3 +: WIDTH], r[WIDTH*4 +: WIDTH], r[WIDTH*5 +: WIDTH]);
            assign {c2, s2} = compress(r[WIDTH*6 +: WIDTH], r[WIDTH*7 +: WIDTH], r[WIDTH*8 +: WIDTH]);
            assign {c3, s3} = compress(r[WIDTH*9 +: WIDTH], r[WIDTH*10 +: WIDTH], r[WIDTH*11 +: WIDTH]);
            assign {c4, s4} = compress(r[WIDTH*12 +: WIDTH], r[WIDTH*13 +: WIDTH], r[WIDTH*14 +: WIDTH]);
            assign {c5, s5} = compress(s0, c0, s1);
            assign {c6, s6} = compress(c1, s2, c2);
            assign {c7, s7} = compress(s3, c3, s4);
            assign {c8, s8} = compress(c4, r[WIDTH*15 +: WIDTH], r[WIDTH*16 +: WIDTH]);
            assign {c9, s9} = compress(s5, c5, s6);
            assign {c10, s10} = compress(c6, s7, c7);
            assign {c11, s11} = compress(s9, c9, s10);
            assign {c12, s12} = compress(c10, s8, c8);
            assign {c13, s13} = compress(s11, c11, s12);
            assign {c14, s14} = compress(s13, c13, c12);
            assign saved[2*WIDTH*part +: 2*WIDTH] = {c14, s14};
        end
    endgenerate

    reg [2*WIDTH-1:0] stage_re;
    reg [2*WIDTH-1:0] stage_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_re <= {2*WIDTH{1'b0}};
            stage_im <= {2*WIDTH{1'b0}};
        end else begin
            stage_re <= saved[2*WIDTH-1:0];
            stage_im <= saved[4*WIDTH-1:2*WIDTH];
        end
    end

    // Second stage: resolve the carries
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_re <= {WIDTH{1'b0}};
            product_im <= {WIDTH{1'b0}};
        end else begin
            product_re <= stage_re[2*WIDTH-1:WIDTH] + stage_re[WIDTH-1:0];
            product_im <= stage_im[2*WIDTH-1:WIDTH] + stage_im[WIDTH-1:0];
        end
    end

endmodule
