// Register file

module regs #(
    parameter NUM_LANES = 2
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,

    input  wire                     access_valid,
    input  wire                     access_write,
    input  wire [7:0]               access_address,
    input  wire [31:0]              access_write_data,
    output wire                     access_done,
    output wire [31:0]              access_read_data,

    input  wire                     locked,
    input  wire                     halted,
    input  wire                     frame_end,
    input  wire [31:0]              frame,
    input  wire [31:0]              frame_next,
    output reg                      halt_request,
    output wire [15:0]              reinit_write,

    output reg  [3:0]               k_force,
    output reg  [7:0]               pilots_force,
    output reg  [15:0]              pattern_force,
    output reg  [31:0]              slot_enable_force,
    output reg  [255:0]             slot_delay_force,
    output reg  [127:0]             offset_force,
    output reg  [7:0]               train,
    output reg  [15:0]              init_diag,

    input  wire                     event_code_underrun,
    input  wire                     event_sym_overflow,
    input  wire                     event_interlock_miss,
    input  wire                     event_strobe_error,
    input  wire                     sym_transfer,
    input  wire                     sym_erasure_transfer,

    input  wire [8*NUM_LANES-1:0]   loop_lat_last,
    input  wire [8*NUM_LANES-1:0]   loop_lat_max,

    output reg                      buffer_debug_request,
    output wire                     buffer_debug_write,
    output wire [7:0]               buffer_debug_address,
    output wire [63:0]              buffer_debug_write_data,
    input  wire                     buffer_debug_ack,
    input  wire [63:0]              buffer_debug_read_data,

    output wire [NUM_LANES-1:0]     lane_debug_request,
    output wire                     lane_debug_write,
    output wire                     lane_debug_bank,
    output wire [7:0]               lane_debug_address,
    output wire [31:0]              lane_debug_write_data,
    input  wire [NUM_LANES-1:0]     lane_debug_ack,
    input  wire [32*NUM_LANES-1:0]  lane_debug_read_data
);

    localparam [7:0] ADDRESS_ID          = 8'h00;
    localparam [7:0] ADDRESS_CTRL        = 8'h01;
    localparam [7:0] ADDRESS_STATUS      = 8'h02;
    localparam [7:0] ADDRESS_FRAME       = 8'h03;
    localparam [7:0] ADDRESS_FORCE_FRAME = 8'h04;
    localparam [7:0] ADDRESS_K           = 8'h05;
    localparam [7:0] ADDRESS_PILOT       = 8'h06;
    localparam [7:0] ADDRESS_TRAIN       = 8'h07;
    localparam [7:0] ADDRESS_INIT_DIAG   = 8'h08;
    localparam [7:0] ADDRESS_REINIT      = 8'h09;
    localparam [7:0] ADDRESS_SYM_COUNT   = 8'h0A;
    localparam [7:0] ADDRESS_ERASE_COUNT = 8'h0B;
    localparam [7:0] ADDRESS_LOOP_LAT    = 8'h0C;
    localparam [7:0] ADDRESS_DBG_ADDR    = 8'h0D;
    localparam [7:0] ADDRESS_DBG_HI      = 8'h0E;
    localparam [7:0] ADDRESS_DBG_DATA    = 8'h0F;

    localparam [31:0] IDENTIFICATION = 32'h5354_4301;

    integer index;
    genvar entry;
    genvar user;
    genvar lane;

    // Address decode
    wire write_strobe = access_valid & access_write;
    wire in_slot_range = access_address[7:5] == 3'b001;
    wire in_offset_range = access_address[7:4] == 4'b0100;
    wire [4:0] slot_index = access_address[4:0];
    wire [3:0] offset_index = access_address[3:0];

    wire write_ctrl = write_strobe & (access_address == ADDRESS_CTRL);
    wire write_status = write_strobe & (access_address == ADDRESS_STATUS);
    wire write_k = write_strobe & (access_address == ADDRESS_K);
    wire write_pilot = write_strobe & (access_address == ADDRESS_PILOT);
    wire write_train = write_strobe & (access_address == ADDRESS_TRAIN);
    wire write_init_diag = write_strobe & (access_address == ADDRESS_INIT_DIAG);
    wire write_reinit = write_strobe & (access_address == ADDRESS_REINIT);
    wire write_debug_address = write_strobe & (access_address == ADDRESS_DBG_ADDR);
    wire write_debug_high = write_strobe & (access_address == ADDRESS_DBG_HI);
    wire write_slot = write_strobe & in_slot_range;
    wire write_offset = write_strobe & in_offset_range;

    // Value checks
    wire k_valid = (access_write_data[3:0] >= 4'd4) & (access_write_data[3:0] <= 4'd8);
    wire pilots_valid = access_write_data[7:0] <= 8'd160;
    wire delay_valid = access_write_data[7:0] <= 8'd224;
    wire offset_valid = access_write_data[7:0] <= 8'd159;

    wire accept_k = write_k & k_valid;
    wire accept_pilot = write_pilot & pilots_valid;
    wire accept_slot = write_slot & delay_valid;
    wire accept_offset = write_offset & offset_valid;

    wire refuse_value = (write_k & ~k_valid)
                      | (write_pilot & ~pilots_valid)
                      | (write_slot & ~delay_valid)
                      | (write_offset & ~offset_valid);

    wire shadow_write = accept_k | accept_pilot | accept_slot | accept_offset;

    // Shadow K and PILOT
    reg [3:0]  k_shadow;
    reg [7:0]  pilots_shadow;
    reg [15:0] pattern_shadow;
    wire       k_clock;
    wire       pilot_clock;

    clock_gate k_gate (
        .clk(clk),
        .enable(accept_k),
        .scan_en(scan_en),
        .gated_clk(k_clock)
    );

    always @(posedge k_clock or negedge rst_n) begin
        if (!rst_n) begin
            k_shadow <= 4'd6;
        end else begin
            k_shadow <= access_write_data[3:0];
        end
    end

    clock_gate pilot_gate (
        .clk(clk),
        .enable(accept_pilot),
        .scan_en(scan_en),
        .gated_clk(pilot_clock)
    );

    always @(posedge pilot_clock or negedge rst_n) begin
        if (!rst_n) begin
            pilots_shadow <= 8'd8;
            pattern_shadow <= 16'd0;
        end else begin
            pilots_shadow <= access_write_data[7:0];
            pattern_shadow <= access_write_data[31:16];
        end
    end

    // Shadow slot table
    wire [31:0]  slot_enable_shadow;
    wire [255:0] slot_delay_shadow;

    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : slot
            wire load = accept_slot & (slot_index == entry);
            wire       slot_clock;
            reg        enable;
            reg  [7:0] delay;

            clock_gate gate (
                .clk(clk),
                .enable(load),
                .scan_en(scan_en),
                .gated_clk(slot_clock)
            );

            always @(posedge slot_clock or negedge rst_n) begin
                if (!rst_n) begin
                    enable <= 1'b0;
                    delay <= 8'd0;
                end else begin
                    enable <= access_write_data[31];
                    delay <= access_write_data[7:0];
                end
            end

            assign slot_enable_shadow[entry] = enable;
            assign slot_delay_shadow[8*entry+7:8*entry] = delay;
        end
    endgenerate

    // Shadow pilot offsets
    wire [127:0] offset_shadow;

    generate
        for (user = 0; user < 16; user = user + 1) begin : offset
            wire load = accept_offset & (offset_index == user);
            wire       offset_clock;
            reg  [7:0] value;

            clock_gate gate (
                .clk(clk),
                .enable(load),
                .scan_en(scan_en),
                .gated_clk(offset_clock)
            );

            always @(posedge offset_clock or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 8'd0;
                end else begin
                    value <= access_write_data[7:0];
                end
            end

            assign offset_shadow[8*user+7:8*user] = value;
        end
    endgenerate

    // Shadow written since the last boundary
    // Before the lock there is no frame, so the copies in force follow the shadow.
    reg  shadow_dirty;
    wire put_in_force = ~locked | (frame_end & shadow_dirty);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_dirty <= 1'b0;
        end else begin
            shadow_dirty <= shadow_write | (shadow_dirty & ~put_in_force);
        end
    end

    // Copies in force
    wire force_clock;

    clock_gate force_gate (
        .clk(clk),
        .enable(put_in_force),
        .scan_en(scan_en),
        .gated_clk(force_clock)
    );

    always @(posedge force_clock or negedge rst_n) begin
        if (!rst_n) begin
            k_force <= 4'd6;
            pilots_force <= 8'd8;
            pattern_force <= 16'd0;
            slot_enable_force <= 32'd0;
            slot_delay_force <= 256'd0;
            offset_force <= 128'd0;
        end else begin
            k_force <= k_shadow;
            pilots_force <= pilots_shadow;
            pattern_force <= pattern_shadow;
            slot_enable_force <= slot_enable_shadow;
            slot_delay_force <= slot_delay_shadow;
            offset_force <= offset_shadow;
        end
    end

    // Frame of the copy in force
    reg  [31:0] force_frame;
    wire        force_frame_load = locked & frame_end & shadow_dirty;
    wire        force_frame_clock;

    clock_gate force_frame_gate (
        .clk(clk),
        .enable(force_frame_load),
        .scan_en(scan_en),
        .gated_clk(force_frame_clock)
    );

    always @(posedge force_frame_clock or negedge rst_n) begin
        if (!rst_n) begin
            force_frame <= 32'd0;
        end else begin
            force_frame <= frame_next;
        end
    end

    // Control and plain registers
    reg [10:0] debug_address;
    reg [31:0] debug_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            halt_request <= 1'b0;
        end else if (write_ctrl) begin
            halt_request <= access_write_data[0];
        end
    end

    wire train_clock;
    wire init_diag_clock;
    wire debug_address_clock;

    clock_gate train_gate (
        .clk(clk),
        .enable(write_train),
        .scan_en(scan_en),
        .gated_clk(train_clock)
    );

    always @(posedge train_clock or negedge rst_n) begin
        if (!rst_n) begin
            train <= 8'd8;
        end else begin
            train <= access_write_data[7:0];
        end
    end

    clock_gate init_diag_gate (
        .clk(clk),
        .enable(write_init_diag),
        .scan_en(scan_en),
        .gated_clk(init_diag_clock)
    );

    always @(posedge init_diag_clock or negedge rst_n) begin
        if (!rst_n) begin
            init_diag <= 16'h2000;
        end else begin
            init_diag <= access_write_data[15:0];
        end
    end

    clock_gate debug_address_gate (
        .clk(clk),
        .enable(write_debug_address),
        .scan_en(scan_en),
        .gated_clk(debug_address_clock)
    );

    always @(posedge debug_address_clock or negedge rst_n) begin
        if (!rst_n) begin
            debug_address <= 11'd0;
        end else begin
            debug_address <= access_write_data[10:0];
        end
    end

    assign reinit_write = write_reinit ? access_write_data[15:0] : 16'd0;

    // Debug access decode
    wire       debug_access = access_valid & (access_address == ADDRESS_DBG_DATA);
    wire [2:0] memory_select = debug_address[10:8];
    wire [2:0] bank_select = memory_select - 3'd1;
    wire       select_buffer = memory_select == 3'd0;
    wire       select_lane = (memory_select != 3'd0) & (memory_select <= 2 * NUM_LANES);
    wire       debug_refused = debug_access & ~halted;
    wire       debug_start = debug_access & halted & (select_buffer | select_lane);

    // Debug transaction, request held until its acknowledge
    reg  debug_bank;
    wire lane_complete = |(lane_debug_request & lane_debug_ack);
    wire buffer_complete = buffer_debug_request & buffer_debug_ack;
    wire debug_complete = buffer_complete | lane_complete;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_debug_request <= 1'b0;
            debug_bank <= 1'b0;
        end else begin
            if (debug_start & select_buffer) begin
                buffer_debug_request <= 1'b1;
            end else if (buffer_debug_ack) begin
                buffer_debug_request <= 1'b0;
            end
            if (debug_start) begin
                debug_bank <= bank_select[0];
            end
        end
    end

    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : lane_request
            wire selected = debug_start & select_lane & (bank_select[2:1] == lane);
            reg  request;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    request <= 1'b0;
                end else if (selected) begin
                    request <= 1'b1;
                end else if (lane_debug_ack[lane]) begin
                    request <= 1'b0;
                end
            end

            assign lane_debug_request[lane] = request;
        end
    endgenerate

    assign buffer_debug_write = access_write;
    assign buffer_debug_address = debug_address[7:0];
    assign buffer_debug_write_data = {debug_high, access_write_data};
    assign lane_debug_write = access_write;
    assign lane_debug_bank = debug_bank;
    assign lane_debug_address = debug_address[7:0];
    assign lane_debug_write_data = access_write_data;

    reg [31:0] lane_read_data;

    always @(*) begin
        lane_read_data = 32'd0;
        for (index = 0; index < NUM_LANES; index = index + 1) begin
            if (lane_debug_request[index]) begin
                lane_read_data = lane_debug_read_data[32*index +: 32];
            end
        end
    end

    // Upper half of a chip-buffer word
    wire debug_high_load = write_debug_high | (buffer_complete & ~access_write);
    wire debug_high_clock;

    clock_gate debug_high_gate (
        .clk(clk),
        .enable(debug_high_load),
        .scan_en(scan_en),
        .gated_clk(debug_high_clock)
    );

    always @(posedge debug_high_clock or negedge rst_n) begin
        if (!rst_n) begin
            debug_high <= 32'd0;
        end else if (buffer_complete) begin
            debug_high <= buffer_debug_read_data[63:32];
        end else begin
            debug_high <= access_write_data;
        end
    end

    // Sticky status, a new event wins over its clear
    reg  [5:0] status_sticky;
    wire [5:0] status_event = {debug_refused,
                               refuse_value,
                               event_strobe_error,
                               event_interlock_miss,
                               event_sym_overflow,
                               event_code_underrun};
    wire [5:0] status_clear = write_status ? access_write_data[5:0] : 6'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_sticky <= 6'd0;
        end else begin
            status_sticky <= (status_sticky & ~status_clear) | status_event;
        end
    end

    // Symbol counters
    reg [31:0] sym_count;
    reg [31:0] erase_count;
    wire       sym_count_clock;
    wire       erase_count_clock;

    clock_gate sym_count_gate (
        .clk(clk),
        .enable(sym_transfer),
        .scan_en(scan_en),
        .gated_clk(sym_count_clock)
    );

    // Parallel-prefix increments: the mapper had folded the 32-bit carry into a ripple chain of 6.4 ns at
    // the slow corner (run R6: sym_count -0.239 ns; erase_count -0.137 ns in the ECO stage's timing)
    wire [31:0] sym_count_next;
    wire [31:0] erase_count_next;

    prefix_adder #(
        .WIDTH(32)
    ) sym_count_increment (
        .a(sym_count),
        .b(32'd0),
        .carry_in(1'b1),
        .sum(sym_count_next)
    );

    always @(posedge sym_count_clock or negedge rst_n) begin
        if (!rst_n) begin
            sym_count <= 32'd0;
        end else begin
            sym_count <= sym_count_next;
        end
    end

    clock_gate erase_count_gate (
        .clk(clk),
        .enable(sym_erasure_transfer),
        .scan_en(scan_en),
        .gated_clk(erase_count_clock)
    );

    prefix_adder #(
        .WIDTH(32)
    ) erase_count_increment (
        .a(erase_count),
        .b(32'd0),
        .carry_in(1'b1),
        .sum(erase_count_next)
    );

    always @(posedge erase_count_clock or negedge rst_n) begin
        if (!rst_n) begin
            erase_count <= 32'd0;
        end else begin
            erase_count <= erase_count_next;
        end
    end

    // Loop latency of up to two lanes
    wire [31:0] loop_latency;

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : latency
            if (lane < NUM_LANES) begin : present
                assign loop_latency[16*lane+7:16*lane] = loop_lat_last[8*lane+7:8*lane];
                assign loop_latency[16*lane+15:16*lane+8] = loop_lat_max[8*lane+7:8*lane];
            end else begin : absent
                assign loop_latency[16*lane+15:16*lane] = 16'd0;
            end
        end
    endgenerate

    // Read multiplexer
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (in_slot_range) begin
            read_value = {slot_enable_shadow[slot_index], 23'd0, slot_delay_shadow[8*slot_index +: 8]};
        end else if (in_offset_range) begin
            read_value = {24'd0, offset_shadow[8*offset_index +: 8]};
        end else begin
            case (access_address)
                ADDRESS_ID:          read_value = IDENTIFICATION;
                ADDRESS_CTRL:        read_value = {31'd0, halt_request};
                ADDRESS_STATUS:      read_value = {22'd0, locked, halted, 2'd0, status_sticky};
                ADDRESS_FRAME:       read_value = frame;
                ADDRESS_FORCE_FRAME: read_value = force_frame;
                ADDRESS_K:           read_value = {28'd0, k_shadow};
                ADDRESS_PILOT:       read_value = {pattern_shadow, 8'd0, pilots_shadow};
                ADDRESS_TRAIN:       read_value = {24'd0, train};
                ADDRESS_INIT_DIAG:   read_value = {16'd0, init_diag};
                ADDRESS_SYM_COUNT:   read_value = sym_count;
                ADDRESS_ERASE_COUNT: read_value = erase_count;
                ADDRESS_LOOP_LAT:    read_value = loop_latency;
                ADDRESS_DBG_ADDR:    read_value = {21'd0, debug_address};
                ADDRESS_DBG_HI:      read_value = debug_high;
                default:             read_value = 32'd0;
            endcase
        end
    end

    // Response: at once, or when the debug access completes
    assign access_done = (access_valid & ~debug_start) | debug_complete;
    assign access_read_data = buffer_complete ? buffer_debug_read_data[31:0]
                            : lane_complete ? lane_read_data
                            : read_value;

endmodule
