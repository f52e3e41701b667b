// Despreader

module despread (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [5:0]   period_clock,
    input  wire         active,
    input  wire [63:0]  chip_word,
    input  wire         code_load,
    input  wire [31:0]  code_word,

    output wire [255:0] taps
);

    genvar antenna;

    // Burst timing: chip j of entry 2c in clock 3 + j, of entry 2c + 1 in clock 19 + j
    wire accumulate = active & (period_clock >= 6'd3) & (period_clock <= 6'd34);
    wire hold_load = active & (period_clock == 6'd19);

    // Code chips, two bits a chip
    reg  [31:0] code_chips;
    wire [31:0] code_next = code_load ? code_word
                          : accumulate ? {2'd0, code_chips[31:2]}
                          : code_chips;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_chips <= 32'd0;
        end else begin
            code_chips <= code_next;
        end
    end

    // Selects of the next chip, registered because each drives 64 bits of the adders
    reg first_chip;
    reg same_sign;
    reg negate_re;
    reg negate_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_chip <= 1'b0;
            same_sign <= 1'b0;
            negate_re <= 1'b0;
            negate_im <= 1'b0;
        end else begin
            first_chip <= (period_clock == 6'd2) | (period_clock == 6'd18);
            same_sign <= code_next[1] == code_next[0];
            negate_re <= code_next[1];
            negate_im <= ~code_next[0];
        end
    end

    // Clocks of the accumulators and of the finger 0 copy
    wire accumulate_clock;
    wire hold_clock;

    clock_gate accumulate_gate (
        .clk(clk),
        .enable(accumulate),
        .scan_en(scan_en),
        .gated_clk(accumulate_clock)
    );

    clock_gate hold_gate (
        .clk(clk),
        .enable(hold_load),
        .scan_en(scan_en),
        .gated_clk(hold_clock)
    );

    generate
        for (antenna = 0; antenna < 4; antenna = antenna + 1) begin : antenna_sum
            reg [15:0] total_re;
            reg [15:0] total_im;
            reg [15:0] finger0_re;
            reg [15:0] finger0_im;

            // r conj(c), with c = (1 - 2 bI) + j (1 - 2 bQ), is one of +-(I + Q) and +-(I - Q)
            wire [15:0] sample_i = {{8{chip_word[16*antenna+15]}}, chip_word[16*antenna+15:16*antenna+8]};
            wire [15:0] sample_q = {{8{chip_word[16*antenna+7]}}, chip_word[16*antenna+7:16*antenna]};
            wire [15:0] sum;
            wire [15:0] difference;
            wire [15:0] magnitude_re = same_sign ? sum : difference;
            wire [15:0] magnitude_im = same_sign ? difference : sum;

            // Negation folded into the accumulator's carry
            wire [15:0] start_re = first_chip ? 16'd0 : total_re;
            wire [15:0] start_im = first_chip ? 16'd0 : total_im;
            wire [15:0] next_re;
            wire [15:0] next_im;

            // Parallel-prefix adders: the chip-buffer read registers reach the accumulators through two sums
            // in one clock, which the mapper had folded into ripple chains (run R6: -0.629 ns at slow, the
            // first sum 3.0 ns of its 6.8 ns of logic)
            prefix_adder #(
                .WIDTH(16)
            ) sum_adder (
                .a(sample_i),
                .b(sample_q),
                .carry_in(1'b0),
                .sum(sum)
            );

            prefix_adder #(
                .WIDTH(16)
            ) difference_adder (
                .a(sample_i),
                .b(~sample_q),
                .carry_in(1'b1),
                .sum(difference)
            );

            prefix_adder #(
                .WIDTH(16)
            ) accumulate_re (
                .a(start_re),
                .b(magnitude_re ^ {16{negate_re}}),
                .carry_in(negate_re),
                .sum(next_re)
            );

            prefix_adder #(
                .WIDTH(16)
            ) accumulate_im (
                .a(start_im),
                .b(magnitude_im ^ {16{negate_im}}),
                .carry_in(negate_im),
                .sum(next_im)
            );

            // Sixteen chips, exact in 16 bits
            always @(posedge accumulate_clock or negedge rst_n) begin
                if (!rst_n) begin
                    total_re <= 16'd0;
                    total_im <= 16'd0;
                end else begin
                    total_re <= next_re;
                    total_im <= next_im;
                end
            end

            // Finger 0 held while finger 1 is despread
            always @(posedge hold_clock or negedge rst_n) begin
                if (!rst_n) begin
                    finger0_re <= 16'd0;
                    finger0_im <= 16'd0;
                end else begin
                    finger0_re <= total_re;
                    finger0_im <= total_im;
                end
            end

            // Tap 1 + antenna from finger 0, tap 5 + antenna from finger 1
            assign taps[32*antenna+31:32*antenna] = {finger0_re, finger0_im};
            assign taps[32*antenna+159:32*antenna+128] = {total_re, total_im};
        end
    endgenerate

endmodule
