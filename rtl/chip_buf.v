// Chip buffer

module chip_buf (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [63:0] chip_data,
    input  wire        capture,

    input  wire        write_next,
    input  wire        read_next,
    input  wire [7:0]  address_next,

    input  wire        debug_request,
    input  wire        debug_write,
    input  wire [7:0]  debug_address,
    input  wire [63:0] debug_write_data,
    output reg         debug_ack,

    output reg  [63:0] read_data
);

    // Input register at the south pins
    reg  [63:0] chip_sample;
    wire        sample_clock;

    clock_gate sample_gate (
        .clk(clk),
        .enable(capture),
        .scan_en(scan_en),
        .gated_clk(sample_clock)
    );

    always @(posedge sample_clock or negedge rst_n) begin
        if (!rst_n) begin
            chip_sample <= 64'd0;
        end else begin
            chip_sample <= chip_data;
        end
    end

    // Debug access in a clock the scheduler leaves free
    reg  debug_started;
    reg  debug_issued;
    reg  debug_read_back;
    wire scheduler_access = write_next | read_next;
    wire debug_issue = debug_request & ~debug_started & ~scheduler_access;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            debug_started <= 1'b0;
            debug_issued <= 1'b0;
            debug_read_back <= 1'b0;
            debug_ack <= 1'b0;
        end else begin
            if (debug_issue) begin
                debug_started <= 1'b1;
            end else if (debug_ack) begin
                debug_started <= 1'b0;
            end
            debug_issued <= debug_issue;
            debug_read_back <= debug_issued;
            debug_ack <= debug_read_back;
        end
    end

    // SRAM inputs registered at the macro pins
    reg        memory_enable;
    reg        memory_write;
    reg        memory_read;
    reg        memory_debug_data;
    reg  [7:0] memory_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
            memory_read <= 1'b0;
            memory_debug_data <= 1'b0;
            memory_address <= 8'd0;
        end else begin
            memory_enable <= scheduler_access | debug_issue;
            memory_write <= write_next | (debug_issue & debug_write);
            memory_read <= read_next | (debug_issue & ~debug_write);
            memory_debug_data <= debug_issue;
            if (scheduler_access) begin
                memory_address <= address_next;
            end else if (debug_issue) begin
                memory_address <= debug_address;
            end
        end
    end

    // Debug write data is held by the register file for the whole access
    wire [63:0] memory_write_data = memory_debug_data ? debug_write_data : chip_sample;
    wire [63:0] memory_read_data;

    sram_1p_256x64 memory (
        .clk(clk),
        .enable(memory_enable),
        .write(memory_write),
        .read(memory_read),
        .address(memory_address),
        .write_data(memory_write_data),
        .read_data(memory_read_data)
    );

    // Read data captured at the SRAM edge
    // DOUT settles about 5.3 ns after the edge at the slow corner, so it gets a full clock.
    reg  read_pending;
    wire read_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= memory_read;
        end
    end

    clock_gate read_gate (
        .clk(clk),
        .enable(read_pending),
        .scan_en(scan_en),
        .gated_clk(read_clock)
    );

    always @(posedge read_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 64'd0;
        end else begin
            read_data <= memory_read_data;
        end
    end

endmodule
