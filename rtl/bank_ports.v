// Factor bank port arbiter

module bank_ports (
    input  wire        clk,
    input  wire        rst_n,

    // rotation engine: reads on port A, write-backs on port B
    input  wire        rd_valid,
    input  wire        rd_bank,
    input  wire [7:0]  rd_addr,
    output wire [31:0] rd_data,
    input  wire        wr_valid,
    input  wire        wr_bank,
    input  wire [7:0]  wr_addr,
    input  wire [31:0] wr_data,

    // MAC issue: reads, initialisation and debug accesses
    input  wire        issue_valid,
    input  wire        issue_write,
    input  wire        issue_update,
    input  wire        issue_bank,
    input  wire [7:0]  issue_addr,
    input  wire [31:0] issue_wdata,
    output wire        issue_grant,
    output wire [31:0] read_data,

    // MAC weight write-back
    input  wire        weight_valid,
    input  wire        weight_bank,
    input  wire [7:0]  weight_addr,
    input  wire [31:0] weight_data,

    // loop latency monitor
    output reg  [7:0]  loop_lat_last,
    output reg  [7:0]  loop_lat_max
);

    // Rotation write-back follows its read by this many clocks
    localparam integer LOOP_LATENCY = 15;

    // A weight read granted in clock t is written back in clock t + WEIGHT_DELAY
    localparam integer WEIGHT_DELAY = 7;

    // A write-back in clock t + WEIGHT_DELAY belongs to a read in clock t - HISTORY
    localparam integer HISTORY = LOOP_LATENCY - WEIGHT_DELAY;

    // Record rotation reads
    reg [HISTORY-1:0] history_valid;
    reg [HISTORY-1:0] history_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_valid <= {HISTORY{1'b0}};
            history_bank <= {HISTORY{1'b0}};
        end else begin
            history_valid <= {history_valid[HISTORY-2:0], rd_valid};
            history_bank <= {history_bank[HISTORY-2:0], rd_bank};
        end
    end

    // Predict rotation write-backs in the weight write clock
    wire       oldest_valid = history_valid[HISTORY-1];
    wire       oldest_bank = history_bank[HISTORY-1];
    wire [1:0] write_predicted = {oldest_valid & oldest_bank, oldest_valid & ~oldest_bank};

    // Assign the fixed rotation ports
    wire [1:0] rot_read = {rd_valid & rd_bank, rd_valid & ~rd_bank};
    wire [1:0] rot_write = {wr_valid & wr_bank, wr_valid & ~wr_bank};

    // Give the weight write port A, else port B, which the prediction kept free
    wire [1:0] weight_here = {weight_valid & weight_bank, weight_valid & ~weight_bank};
    wire [1:0] weight_a = weight_here & ~rot_read;
    wire [1:0] weight_b = weight_here & rot_read;

    // Give the issued access a free port
    wire [1:0] a_free = ~rot_read & ~weight_here;
    wire [1:0] b_free = ~rot_write & ~weight_b;

    // A weight read waits while its write-back clock is taken on port B
    wire       issue_allowed = issue_valid & ~(issue_update & write_predicted[issue_bank]);
    wire [1:0] issue_here = {issue_allowed & issue_bank, issue_allowed & ~issue_bank};
    wire [1:0] issue_a = issue_here & a_free;
    wire [1:0] issue_b = issue_here & ~a_free & b_free;

    assign issue_grant = |(issue_a | issue_b);

    // Drive the macro pins
    wire [1:0]  a_enable = rot_read | weight_a | issue_a;
    wire [1:0]  a_write = weight_a | (issue_a & {2{issue_write}});
    wire [1:0]  a_read = rot_read | (issue_a & {2{~issue_write}});
    wire [1:0]  b_enable = rot_write | weight_b | issue_b;
    wire [1:0]  b_write = rot_write | weight_b | (issue_b & {2{issue_write}});
    wire [1:0]  b_read = issue_b & {2{~issue_write}};
    wire [15:0] a_address;
    wire [63:0] a_write_data;
    wire [15:0] b_address;
    wire [63:0] b_write_data;
    wire [63:0] a_dout;
    wire [63:0] b_dout;

    // Capture DOUT at the macro edge, with nothing in between
    reg  [63:0] a_capture;
    reg  [63:0] b_capture;

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : banks
            assign a_address[8*bank +: 8] = rot_read[bank] ? rd_addr : (weight_here[bank] ? weight_addr : issue_addr);
            assign a_write_data[32*bank +: 32] = weight_here[bank] ? weight_data : issue_wdata;
            assign b_address[8*bank +: 8] = rot_write[bank] ? wr_addr : (weight_b[bank] ? weight_addr : issue_addr);
            assign b_write_data[32*bank +: 32] = rot_write[bank] ? wr_data : (weight_b[bank] ? weight_data : issue_wdata);

            sram_2p_256x32 memory (
                .clk(clk),
                .a_enable(a_enable[bank]),
                .a_write(a_write[bank]),
                .a_read(a_read[bank]),
                .a_address(a_address[8*bank +: 8]),
                .a_write_data(a_write_data[32*bank +: 32]),
                .a_read_data(a_dout[32*bank +: 32]),
                .b_enable(b_enable[bank]),
                .b_write(b_write[bank]),
                .b_read(b_read[bank]),
                .b_address(b_address[8*bank +: 8]),
                .b_write_data(b_write_data[32*bank +: 32]),
                .b_read_data(b_dout[32*bank +: 32])
            );

            // DOUT holds between reads, so the capture needs no enable
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    a_capture[32*bank +: 32] <= 32'd0;
                    b_capture[32*bank +: 32] <= 32'd0;
                end else begin
                    a_capture[32*bank +: 32] <= a_dout[32*bank +: 32];
                    b_capture[32*bank +: 32] <= b_dout[32*bank +: 32];
                end
            end

            // No word is accessed on both ports in one clock: the macro has no conflict handling
            always @(posedge clk) begin
                if (rst_n) begin
                    assert (!(a_enable[bank] && b_enable[bank] && (a_address[8*bank +: 8] == b_address[8*bank +: 8])));
                end
            end
        end
    endgenerate

    // A weight write always finds a port
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(weight_valid && rot_read[weight_bank] && rot_write[weight_bank]));
        end
    end

    // Follow each read to its capture register
    reg rot_bank_1;
    reg rot_bank_2;
    reg issue_bank_1;
    reg issue_bank_2;
    reg issue_port_b_1;
    reg issue_port_b_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rot_bank_1 <= 1'b0;
            rot_bank_2 <= 1'b0;
            issue_bank_1 <= 1'b0;
            issue_bank_2 <= 1'b0;
            issue_port_b_1 <= 1'b0;
            issue_port_b_2 <= 1'b0;
        end else begin
            rot_bank_1 <= rd_bank;
            rot_bank_2 <= rot_bank_1;
            issue_bank_1 <= issue_bank;
            issue_bank_2 <= issue_bank_1;
            issue_port_b_1 <= |issue_b;
            issue_port_b_2 <= issue_port_b_1;
        end
    end

    assign rd_data = rot_bank_2 ? a_capture[63:32] : a_capture[31:0];

    wire [31:0] issue_a_capture = issue_bank_2 ? a_capture[63:32] : a_capture[31:0];
    wire [31:0] issue_b_capture = issue_bank_2 ? b_capture[63:32] : b_capture[31:0];

    assign read_data = issue_port_b_2 ? issue_b_capture : issue_a_capture;

    // Time one rotation read at a time to its write-back
    reg       monitor_armed;
    reg       monitor_bank;
    reg [7:0] monitor_addr;
    reg [7:0] monitor_count;

    wire monitor_match = wr_valid & (wr_bank == monitor_bank) & (wr_addr == monitor_addr);
    wire monitor_timeout = &monitor_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            monitor_armed <= 1'b0;
            monitor_bank <= 1'b0;
            monitor_addr <= 8'd0;
            monitor_count <= 8'd0;
            loop_lat_last <= 8'd0;
            loop_lat_max <= 8'd0;
        end else if (!monitor_armed) begin
            if (rd_valid) begin
                monitor_armed <= 1'b1;
                monitor_bank <= rd_bank;
                monitor_addr <= rd_addr;
                monitor_count <= 8'd1;
            end
        end else if (monitor_match | monitor_timeout) begin
            // A lost write-back reads as 255
            monitor_armed <= 1'b0;
            loop_lat_last <= monitor_count;
            if (monitor_count > loop_lat_max) begin
                loop_lat_max <= monitor_count;
            end
        end else begin
            monitor_count <= monitor_count + 8'd1;
        end
    end

endmodule
