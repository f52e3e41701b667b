// Parallel-prefix adder

module prefix_adder #(
    parameter integer WIDTH = 20
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum
);

    // Sklansky tree over WIDTH + 1 bits, the carry in as bit 0: five levels for 20 bits
    localparam integer BITS = WIDTH + 1;
    localparam integer LEVELS = $clog2(BITS);

    // Bit of the n-th cell of a level: the upper half of each block of 2 * distance bits
    function integer upper_bit;
        input integer distance;
        input integer n;
        begin
            upper_bit = (n / distance) * 2 * distance + distance + (n % distance);
        end
    endfunction

    function integer cell_count;
        input integer distance;
        integer i;
        begin
            cell_count = 0;
            for (i = 0; i < BITS; i = i + 1) begin
                if ((i / distance) % 2 == 1)
                    cell_count = cell_count + 1;
            end
        end
    endfunction

    function integer smaller;
        input integer first;
        input integer second;
        begin
            smaller = (first < second) ? first : second;
        end
    endfunction

    // A bit's signals are inverted before a level if the last level that combined it was even
    function integer inverted_before;
        input integer level;
        input integer bit_index;
        integer last;
        integer k;
        begin
            last = -1;
            for (k = 0; k < level; k = k + 1) begin
                if ((bit_index >> k) % 2 == 1)
                    last = k;
            end
            inverted_before = ((last >= 0) && (last % 2 == 0)) ? 1 : 0;
        end
    endfunction

    wire [WIDTH-1:0] half_sum = a ^ b;

    // Generate and propagate before and after each level; level 0 takes the operands
    genvar level;
    genvar n;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam integer DISTANCE = 1 << level;
            localparam integer COUNT = cell_count(DISTANCE);
            localparam integer GREY = smaller(DISTANCE, COUNT);
            localparam integer BLACK = COUNT - GREY;
            localparam integer INVERTED = level % 2;

            wire [BITS-1:0]  generate_in;
            wire [BITS-1:0]  propagate_in;
            wire [BITS-1:0]  generate_next;
            wire [BITS-1:0]  propagate_next;
            wire [COUNT-1:0] generate_upper;
            wire [COUNT-1:0] propagate_upper;
            wire [COUNT-1:0] generate_lower;
            wire [COUNT-1:0] propagate_lower;
            wire [COUNT-1:0] generate_out;
            wire [COUNT-1:0] propagate_out;

            if (level == 0) begin : g_operands
                assign generate_in = {a & b, carry_in};
                assign propagate_in = {half_sum, 1'b0};
            end else begin : g_previous
                assign generate_in = g_level[level - 1].generate_next;
                assign propagate_in = g_level[level - 1].propagate_next;
            end

            // Gather each cell's operands: its own bit and the top bit of the block half below, each
            // inverted where its polarity differs from the level's
            for (n = 0; n < COUNT; n = n + 1) begin : g_operand
                localparam integer UPPER = upper_bit(DISTANCE, n);
                localparam integer LOWER = (UPPER / (2 * DISTANCE)) * 2 * DISTANCE + DISTANCE - 1;
                localparam [0:0] UPPER_FLIP = (inverted_before(level, UPPER) != INVERTED) ? 1'b1 : 1'b0;
                localparam [0:0] LOWER_FLIP = (inverted_before(level, LOWER) != INVERTED) ? 1'b1 : 1'b0;
                assign generate_upper[n] = generate_in[UPPER] ^ UPPER_FLIP;
                assign propagate_upper[n] = propagate_in[UPPER] ^ UPPER_FLIP;
                assign generate_lower[n] = generate_in[LOWER] ^ LOWER_FLIP;
                assign propagate_lower[n] = propagate_in[LOWER] ^ LOWER_FLIP;
            end

            // Cells ending at bit 0 form no propagate
            prefix_grey #(
                .CELLS(GREY),
                .INVERTED(INVERTED)
            ) grey (
                .generate_upper(generate_upper[GREY-1:0]),
                .propagate_upper(propagate_upper[GREY-1:0]),
                .generate_lower(generate_lower[GREY-1:0]),
                .generate_out(generate_out[GREY-1:0])
            );
            assign propagate_out[GREY-1:0] = {GREY{1'b0}};

            if (BLACK > 0) begin : g_black
                prefix_black #(
                    .CELLS(BLACK),
                    .INVERTED(INVERTED)
                ) black (
                    .generate_upper(generate_upper[COUNT-1:GREY]),
                    .propagate_upper(propagate_upper[COUNT-1:GREY]),
                    .generate_lower(generate_lower[COUNT-1:GREY]),
                    .propagate_lower(propagate_lower[COUNT-1:GREY]),
                    .generate_out(generate_out[COUNT-1:GREY]),
                    .propagate_out(propagate_out[COUNT-1:GREY])
                );
            end

            // Bits that do not combine at this level pass unchanged
            for (n = 0; n < BITS; n = n + 1) begin : g_pass
                if ((n / DISTANCE) % 2 == 0) begin : g_bit
                    assign generate_next[n] = generate_in[n];
                    assign propagate_next[n] = propagate_in[n];
                end
            end
            for (n = 0; n < COUNT; n = n + 1) begin : g_result
                assign generate_next[upper_bit(DISTANCE, n)] = generate_out[n];
                assign propagate_next[upper_bit(DISTANCE, n)] = propagate_out[n];
            end
        end
    endgenerate

    // The carry into bit i is the group generate of the bits below it, carry in included
    wire [BITS-1:0] carry = g_level[LEVELS - 1].generate_next;
    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : g_sum
            localparam [0:0] FLIP = (inverted_before(LEVELS, i) != 0) ? 1'b1 : 1'b0;
            assign sum[i] = half_sum[i] ^ carry[i] ^ FLIP;
        end
    endgenerate

endmodule
