// Soft-symbol output

module sym_out #(
    parameter NUM_LANES = 2
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,

    input  wire                    issue_valid,
    input  wire [3:0]              issue_user,
    input  wire                    issue_forward,
    input  wire                    issue_erasure,

    input  wire [NUM_LANES-1:0]    lane_valid,
    input  wire [32*NUM_LANES-1:0] lane_data,
    input  wire [3*NUM_LANES-1:0]  lane_user,

    output reg  [31:0]             sym_data,
    output reg  [3:0]              sym_user,
    output reg                     sym_valid,
    input  wire                    sym_ready,

    output reg                     event_overflow,
    output reg                     transfer,
    output reg                     transfer_erasure
);

    genvar slot;

    // Per-user marks from the scheduler: symbols of the refill initialisation stay inside
    reg [15:0] forward;
    reg [15:0] erasure;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward <= 16'd0;
            erasure <= 16'd0;
        end else if (issue_valid) begin
            forward[issue_user] <= issue_forward;
            erasure[issue_user] <= issue_erasure;
        end
    end

    // Merge the lanes, which never deliver in one clock
    wire        arrival_valid = |lane_valid;
    wire        arrival_lane = (NUM_LANES == 2) & ~lane_valid[0];
    wire [31:0] arrival_data = arrival_lane ? lane_data[32*NUM_LANES-1 -: 32] : lane_data[31:0];
    wire [2:0]  arrival_local = arrival_lane ? lane_user[3*NUM_LANES-1 -: 3] : lane_user[2:0];
    wire [3:0]  arrival_user = {arrival_local, arrival_lane};
    wire        arrival_forward = arrival_valid & forward[arrival_user];
    wire        arrival_collision = (NUM_LANES == 2) & (&lane_valid);

    // FIFO of sixteen symbols
    wire [591:0] storage;
    // Pointers one bit wider than the index, so that full and empty need no count
    reg  [4:0]   write_pointer;
    reg  [4:0]   read_pointer;
    wire         empty = write_pointer == read_pointer;
    wire         full = (write_pointer[3:0] == read_pointer[3:0]) & (write_pointer[4] != read_pointer[4]);
    wire         push = arrival_forward & ~full;
    wire         output_free = ~sym_valid | sym_ready;
    wire         pop = output_free & ~empty;
    wire [36:0]  arrival_entry = {erasure[arrival_user], arrival_user, arrival_data};
    wire [36:0]  head = storage[37*read_pointer[3:0] +: 37];

    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : entry
            wire        entry_clock;
            reg  [36:0] value;

            clock_gate gate (
                .clk(clk),
                .enable(push & (write_pointer[3:0] == slot)),
                .scan_en(scan_en),
                .gated_clk(entry_clock)
            );

            always @(posedge entry_clock or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 37'd0;
                end else begin
                    value <= arrival_entry;
                end
            end

            assign storage[37*slot+36:37*slot] = value;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            event_overflow <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 5'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 5'd1;
            end
            event_overflow <= (arrival_forward & full) | arrival_collision;
        end
    end

    // Output register at the north pins, loaded through sym_ready
    reg sym_erasure;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid <= 1'b0;
            sym_data <= 32'd0;
            sym_user <= 4'd0;
            sym_erasure <= 1'b0;
        end else if (output_free) begin
            sym_valid <= ~empty;
            if (!empty) begin
                sym_data <= head[31:0];
                sym_user <= head[35:32];
                sym_erasure <= head[36];
            end
        end
    end

    // Transfers counted a clock later, to keep sym_ready's load small
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transfer <= 1'b0;
            transfer_erasure <= 1'b0;
        end else begin
            transfer <= sym_valid & sym_ready;
            transfer_erasure <= sym_valid & sym_ready & sym_erasure;
        end
    end

endmodule
