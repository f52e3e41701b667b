// Code word FIFO

module code_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [31:0] code_data,
    input  wire        code_valid,
    output reg         code_ready,

    input  wire        take,
    output reg         underrun,
    output reg         word_load,
    output wire [31:0] word
);

    // Input register at the west pins
    reg  [31:0] arrival_word;
    reg         arrival;
    wire        transfer = code_valid & code_ready;
    wire        arrival_clock;

    clock_gate arrival_gate (
        .clk(clk),
        .enable(transfer),
        .scan_en(scan_en),
        .gated_clk(arrival_clock)
    );

    always @(posedge arrival_clock or negedge rst_n) begin
        if (!rst_n) begin
            arrival_word <= 32'd0;
        end else begin
            arrival_word <= code_data;
        end
    end

    // Owed words: one discarded arrival per entry that found the FIFO empty
    // A word arriving in the clock of the underrun counts as the late word.
    // 38 bits hold the debt of 2^33 silent frames of 32 entries (9.9 h at 576 clocks a frame), more than
    // FRAME's range of 2^32 frames; the count holds at its maximum rather than wrap.
    localparam OWED_BITS = 38;
    reg  [OWED_BITS-1:0] owed;
    reg  [2:0] count;
    wire       empty = count == 3'd0;
    wire       missing = take & empty;
    wire       owed_any = owed != {OWED_BITS{1'b0}};
    wire       owed_full = owed == {OWED_BITS{1'b1}};
    wire       discard = arrival & (owed_any | missing);
    wire       push = arrival & ~discard;
    wire       pop = word_load;
    wire [2:0] count_next = count + {2'd0, push} - {2'd0, pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival <= 1'b0;
            owed <= {OWED_BITS{1'b0}};
            count <= 3'd0;
            code_ready <= 1'b0;
            underrun <= 1'b0;
            word_load <= 1'b0;
        end else begin
            arrival <= transfer;
            if (missing & ~discard & ~owed_full) begin
                owed <= owed + 1'b1;
            end else if (discard & ~missing) begin
                owed <= owed - 1'b1;
            end
            count <= count_next;
            // Ready assumes a word arrives at every edge where it is 1
            code_ready <= ({1'b0, count_next} + {3'd0, code_ready}) < 4'd4;
            underrun <= missing;
            word_load <= take & ~empty;
        end
    end

    // Storage, four words
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    wire [127:0] storage;
    genvar slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
        end
    end

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : entry
            wire        entry_clock;
            reg  [31:0] value;

            clock_gate gate (
                .clk(clk),
                .enable(push & (write_pointer == slot)),
                .scan_en(scan_en),
                .gated_clk(entry_clock)
            );

            always @(posedge entry_clock or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 32'd0;
                end else begin
                    value <= arrival_word;
                end
            end

            assign storage[32*slot+31:32*slot] = value;
        end
    endgenerate

    assign word = storage[32*read_pointer +: 32];

endmodule
