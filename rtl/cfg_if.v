// Register port

module cfg_if (
    input  wire        clk_cfg,
    input  wire        rst_cfg_n,
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        scan_en,

    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output reg         cfg_ack,
    output reg  [31:0] cfg_rdata,

    output reg         access_valid,
    output reg         access_write,
    output reg  [7:0]  access_address,
    output reg  [31:0] access_write_data,
    input  wire        access_done,
    input  wire [31:0] access_read_data
);

    // Port input registers (clk_cfg)
    reg        request_in;
    reg        write_in;
    reg [7:0]  address_in;
    reg [31:0] write_data_in;

    always @(posedge clk_cfg or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            request_in <= 1'b0;
            write_in <= 1'b0;
            address_in <= 8'd0;
            write_data_in <= 32'd0;
        end else begin
            request_in <= cfg_req;
            write_in <= cfg_we;
            address_in <= cfg_addr;
            write_data_in <= cfg_wdata;
        end
    end

    // Request into clk_core
    wire request_core;

    sync_2ff request_sync (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .d(request_in),
        .q(request_core)
    );

    // Access sequencing (clk_core)
    reg access_pending;
    reg acknowledge_core;

    wire access_start = request_core & ~access_pending & ~acknowledge_core;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            access_valid <= 1'b0;
            access_pending <= 1'b0;
            acknowledge_core <= 1'b0;
        end else begin
            access_valid <= access_start;
            if (access_start) begin
                access_pending <= 1'b1;
            end else if (access_done) begin
                access_pending <= 1'b0;
            end
            if (access_done) begin
                acknowledge_core <= 1'b1;
            end else if (!request_core) begin
                acknowledge_core <= 1'b0;
            end
        end
    end

    // Qualified capture of address and data
    // They have been held by the requester since before the request was synchronised.
    wire access_clock;

    clock_gate access_gate (
        .clk(clk_core),
        .enable(access_start),
        .scan_en(scan_en),
        .gated_clk(access_clock)
    );

    always @(posedge access_clock or negedge rst_core_n) begin
        if (!rst_core_n) begin
            access_write <= 1'b0;
            access_address <= 8'd0;
            access_write_data <= 32'd0;
        end else begin
            access_write <= write_in;
            access_address <= address_in;
            access_write_data <= write_data_in;
        end
    end

    // Read data, held from the acknowledge until the next access
    reg [31:0] read_data_core;
    wire       response_clock;

    clock_gate response_gate (
        .clk(clk_core),
        .enable(access_done),
        .scan_en(scan_en),
        .gated_clk(response_clock)
    );

    always @(posedge response_clock or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_data_core <= 32'd0;
        end else begin
            read_data_core <= access_read_data;
        end
    end

    // Acknowledge into clk_cfg
    wire acknowledge_cfg;

    sync_2ff acknowledge_sync (
        .clk(clk_cfg),
        .rst_n(rst_cfg_n),
        .d(acknowledge_core),
        .q(acknowledge_cfg)
    );

    // Read data sampled as the synchronised acknowledge rises
    wire acknowledge_rise = acknowledge_cfg & ~cfg_ack;
    wire read_data_clock;

    clock_gate read_data_gate (
        .clk(clk_cfg),
        .enable(acknowledge_rise),
        .scan_en(scan_en),
        .gated_clk(read_data_clock)
    );

    always @(posedge read_data_clock or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            cfg_rdata <= 32'd0;
        end else begin
            cfg_rdata <= read_data_core;
        end
    end

    always @(posedge clk_cfg or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            cfg_ack <= 1'b0;
        end else begin
            cfg_ack <= acknowledge_cfg;
        end
    end

endmodule
