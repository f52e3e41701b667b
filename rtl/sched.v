// Scheduler

module sched #(
    parameter NUM_LANES = 2
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,

    input  wire                    chip_strobe,

    input  wire [3:0]              k_force,
    input  wire [7:0]              pilots_force,
    input  wire [15:0]             pattern_force,
    input  wire [31:0]             slot_enable_force,
    input  wire [255:0]            slot_delay_force,
    input  wire [127:0]            offset_force,
    input  wire [7:0]              train,
    input  wire                    halt_request,
    input  wire [15:0]             reinit_write,

    output reg                     locked,
    output reg                     halted,
    output reg                     frame_end,
    output reg  [31:0]             frame,
    output wire [31:0]             frame_next,
    output reg                     event_strobe_error,
    output reg                     event_interlock_miss,

    output wire                    chip_capture,
    output wire                    buffer_write_next,
    output wire                    buffer_read_next,
    output wire [7:0]              buffer_address_next,

    output reg                     code_take,
    input  wire                    code_underrun,

    output reg  [5:0]              period_clock,
    output wire                    despread_active,

    output wire [NUM_LANES-1:0]    vec_valid,
    output reg  [2:0]              vec_user,
    output reg                     vec_mac,
    output reg                     vec_emit,
    output reg                     vec_update,
    output reg                     vec_init,
    output reg                     vec_pilot,
    output reg  [1:0]              vec_pilot_value,
    output reg  [3:0]              vec_k,
    output reg                     issue_valid,
    output reg  [3:0]              issue_user,
    output reg                     issue_forward,
    output reg                     issue_erasure,

    input  wire [8*NUM_LANES-1:0]  user_busy,
    input  wire [NUM_LANES-1:0]    lane_idle
);

    genvar user;
    genvar lane;

    // Chip counter, locked at the first strobe
    reg       period_end;
    reg [3:0] chip_period;
    reg [7:0] slot_position;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 1'b0;
            period_clock <= 6'd0;
            chip_period <= 4'd0;
            period_end <= 1'b0;
            frame_end <= 1'b0;
        end else begin
            locked <= locked | chip_strobe;
            period_end <= locked & (period_clock == 6'd34);
            frame_end <= locked & (period_clock == 6'd34) & (chip_period == 4'd15);
            if (locked) begin
                period_clock <= period_end ? 6'd0 : period_clock + 6'd1;
            end
            if (period_end) begin
                chip_period <= chip_period + 4'd1;
            end
        end
    end

    // Frame counter and pilot slot position
    wire frame_clock;

    assign frame_next = frame + 32'd1;

    clock_gate frame_gate (
        .clk(clk),
        .enable(frame_end),
        .scan_en(scan_en),
        .gated_clk(frame_clock)
    );

    always @(posedge frame_clock or negedge rst_n) begin
        if (!rst_n) begin
            frame <= 32'd0;
            slot_position <= 8'd0;
        end else begin
            frame <= frame_next;
            slot_position <= (slot_position == 8'd159) ? 8'd0 : slot_position + 8'd1;
        end
    end

    // Strobe check against the locked phase
    reg strobe_sampled;
    reg strobe_expected;
    reg strobe_checked;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_sampled <= 1'b0;
            strobe_expected <= 1'b0;
            strobe_checked <= 1'b0;
            event_strobe_error <= 1'b0;
        end else begin
            strobe_sampled <= chip_strobe;
            strobe_expected <= period_end;
            strobe_checked <= locked;
            event_strobe_error <= strobe_checked & (strobe_sampled != strobe_expected);
        end
    end

    // Halt, resume and refill
    // Halt and resume act at frame boundaries, and at once before the lock.
    reg        halt_active;
    reg  [3:0] refill;
    reg  [2:0] idle_age;
    wire       boundary = frame_end;
    wire       resume = boundary & halt_active & ~halt_request;
    wire       halt_active_next = (~locked | boundary) ? halt_request : halt_active;
    wire       refill_step = boundary & ~halt_active & ~halt_request & (refill != 4'd0);
    wire [3:0] refill_next = (~locked | resume) ? 4'd15
                           : refill_step ? refill - 4'd1
                           : refill;
    wire       running = locked & ~halt_active & (refill == 4'd0);
    wire       init_frame = locked & ~halt_active & (refill == 4'd15);
    wire       lanes_idle = &lane_idle;
    wire       vector_issue;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            halt_active <= 1'b0;
            refill <= 4'd15;
            idle_age <= 3'd0;
            halted <= 1'b0;
        end else begin
            halt_active <= halt_active_next;
            refill <= refill_next;
            if (halt_active & lanes_idle & ~vector_issue) begin
                idle_age <= (idle_age == 3'd7) ? idle_age : idle_age + 3'd1;
            end else begin
                idle_age <= 3'd0;
            end
            // Once idle, only debug accesses and re-initialisations use the lanes
            // HALTED holds through debug accesses and clears while a re-initialisation runs.
            if (!halt_active_next | vector_issue) begin
                halted <= 1'b0;
            end else if (idle_age == 3'd7) begin
                halted <= 1'b1;
            end
        end
    end

    // Entry of the next burst, selected well ahead of it
    reg [4:0] burst_entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_entry <= 5'd0;
        end else if (period_clock == 6'd35) begin
            burst_entry <= {chip_period + 4'd1, 1'b0};
        end else if (period_clock == 6'd15) begin
            burst_entry <= {chip_period, 1'b1};
        end
    end

    // Chip buffer accesses of the next clock
    wire [7:0] entry_delay = slot_delay_force[8*burst_entry +: 8];
    wire [7:0] burst_base = {frame[3:0] + 4'd1, 4'd0};
    wire [7:0] read_address = burst_base + entry_delay + {4'd0, period_clock[3:0]};
    wire [7:0] write_address = locked ? {frame[3:0], chip_period} + 8'd1 : 8'd0;

    assign chip_capture = locked ? period_end : chip_strobe;
    assign buffer_write_next = (locked ? period_end : chip_strobe) & ~halt_active_next;
    assign buffer_read_next = running & (period_clock <= 6'd31);
    assign buffer_address_next = buffer_write_next ? write_address : read_address;
    assign despread_active = running;

    // Code words, one per entry from frame 15 on
    reg code_started;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_started <= 1'b0;
            code_take <= 1'b0;
        end else begin
            if (boundary & (frame_next == 32'd15)) begin
                code_started <= 1'b1;
            end
            code_take <= code_started & locked & ((period_clock == 6'd0) | (period_clock == 6'd16));
        end
    end

    // Re-initialisation requests, acted on in the next frame, with or without vectors
    reg  [15:0] reinit_pending;
    reg  [15:0] reinit_active;
    wire [15:0] reinit_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reinit_pending <= 16'd0;
            reinit_active <= 16'd0;
        end else begin
            reinit_pending <= (boundary ? 16'd0 : reinit_pending) | reinit_write;
            if (boundary) begin
                reinit_active <= reinit_active | reinit_pending;
            end else begin
                reinit_active <= reinit_active & ~reinit_done;
            end
        end
    end

    // Training counts, pilot updates since the last initialisation
    wire [127:0] train_count;
    wire [15:0]  train_load;
    wire         count_reset;
    wire [7:0]   count_next;

    generate
        for (user = 0; user < 16; user = user + 1) begin : training
            wire       count_clock;
            reg  [7:0] count;

            clock_gate gate (
                .clk(clk),
                .enable(train_load[user]),
                .scan_en(scan_en),
                .gated_clk(count_clock)
            );

            always @(posedge count_clock or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 8'd0;
                end else begin
                    count <= count_next;
                end
            end

            assign train_count[8*user+7:8*user] = count;
        end
    endgenerate

    // Values of the user in this chip period, fixed at its first burst
    reg        user_enabled;
    reg  [7:0] user_offset;
    reg  [3:0] user_k;
    reg  [7:0] user_pilots;
    reg  [15:0] user_pattern;
    reg        user_training;
    reg  [7:0] user_count;
    reg        user_reinit;
    reg  [7:0] user_position;
    reg        user_pilot;
    reg  [1:0] user_pilot_value;
    reg        user_missing;
    wire [8:0] position_sum = {1'b0, slot_position} + {1'b0, user_offset};
    wire [8:0] position_wrapped = position_sum - 9'd160;
    wire [7:0] train_count_user = train_count[8*chip_period +: 8];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            user_enabled <= 1'b0;
            user_offset <= 8'd0;
            user_k <= 4'd6;
            user_pilots <= 8'd0;
            user_pattern <= 16'd0;
            user_training <= 1'b0;
            user_count <= 8'd0;
            user_reinit <= 1'b0;
            user_position <= 8'd0;
            user_pilot <= 1'b0;
            user_pilot_value <= 2'd0;
            user_missing <= 1'b0;
        end else begin
            if (period_clock == 6'd1) begin
                user_enabled <= slot_enable_force[2*chip_period] & slot_enable_force[2*chip_period+1];
                user_offset <= offset_force[8*chip_period +: 8];
                user_k <= k_force;
                user_pilots <= pilots_force;
                user_pattern <= pattern_force;
                user_count <= train_count_user;
                user_reinit <= reinit_active[chip_period];
            end
            if (period_clock == 6'd2) begin
                user_training <= user_count < train;
                user_position <= (position_sum >= 9'd160) ? position_wrapped[7:0] : position_sum[7:0];
                user_missing <= code_underrun;
            end
            if (period_clock == 6'd3) begin
                user_pilot <= user_position < user_pilots;
                user_pilot_value <= user_pattern[2*user_position[2:0] +: 2];
            end
            if (period_clock == 6'd18) begin
                user_missing <= user_missing | code_underrun;
            end
        end
    end

    // Interlock: busy flags of every user
    reg  [15:0] busy_sampled;
    wire [15:0] busy_all;

    generate
        if (NUM_LANES == 2) begin : two_lanes
            assign busy_all = {user_busy[15:8], user_busy[7:0]};
        end else begin : one_lane
            assign busy_all = {8'd0, user_busy[7:0]};
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_sampled <= 16'd0;
        end else begin
            busy_sampled <= busy_all;
        end
    end

    // Vector at the end of the chip period
    // User c goes to lane c mod 2 as local user c div 2; with one lane the odd users have none.
    wire [3:0] busy_index = {chip_period[0], chip_period[3:1]};
    wire       user_present = (chip_period[0] == 1'b0) | (NUM_LANES == 2);
    wire       user_busy_now = busy_sampled[busy_index];
    wire       reinit_now = user_reinit & ~user_busy_now;
    wire       vector_slot = (period_clock == 6'd34) & user_present & (init_frame | running | reinit_now);
    wire       issue_init = init_frame | reinit_now;
    wire       issue_mac = running & ~user_reinit & user_enabled & ~user_missing & ~user_busy_now;
    wire       issue_emit = issue_mac & ~user_training;
    wire       issue_update = issue_mac & (~user_training | user_pilot);

    assign vector_issue = vector_slot;
    assign reinit_done = (vector_slot & issue_init) ? (16'd1 << chip_period) : 16'd0;
    // One incrementer, for the user of this chip period
    assign count_reset = issue_init;
    assign count_next = count_reset ? 8'd0 : user_count + 8'd1;
    assign train_load = (vector_slot & (issue_init | (issue_update & user_pilot & (user_count != 8'hFF))))
                      ? (16'd1 << chip_period) : 16'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vec_user <= 3'd0;
            vec_mac <= 1'b0;
            vec_emit <= 1'b0;
            vec_update <= 1'b0;
            vec_init <= 1'b0;
            vec_pilot <= 1'b0;
            vec_pilot_value <= 2'd0;
            vec_k <= 4'd6;
            issue_valid <= 1'b0;
            issue_user <= 4'd0;
            issue_forward <= 1'b0;
            issue_erasure <= 1'b0;
            event_interlock_miss <= 1'b0;
        end else begin
            issue_valid <= vector_slot;
            event_interlock_miss <= vector_slot & running & user_busy_now;
            if (vector_slot) begin
                vec_user <= chip_period[3:1];
                vec_mac <= issue_mac;
                vec_emit <= issue_emit;
                vec_update <= issue_update;
                vec_init <= issue_init;
                vec_pilot <= user_pilot;
                vec_pilot_value <= user_pilot_value;
                vec_k <= user_k;
                issue_user <= chip_period;
                issue_forward <= running;
                issue_erasure <= ~issue_emit;
            end
        end
    end

    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : vector_lane
            reg valid;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                end else begin
                    valid <= vector_slot & (chip_period[0] == lane);
                end
            end

            assign vec_valid[lane] = valid;
        end
    endgenerate

endmodule
