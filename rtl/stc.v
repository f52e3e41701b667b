// Space-time MMSE combiner

module stc #(
    parameter NUM_LANES = 2
) (
    input  wire        clk_core,
    input  wire        clk_cfg,
    input  wire        rst_n,
    input  wire [63:0] chip_data,
    input  wire        chip_strobe,
    input  wire [31:0] code_data,
    input  wire        code_valid,
    output wire        code_ready,
    output wire [31:0] sym_data,
    output wire [3:0]  sym_user,
    output wire        sym_valid,
    input  wire        sym_ready,
    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    genvar index;

    // Scan chains are stitched in the flow
    assign scan_out = 8'd0;

    // Reset release in each domain
    wire rst_core_n;
    wire rst_cfg_n;

    reset_sync core_reset (
        .clk(clk_core),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_sync_n(rst_core_n)
    );

    reset_sync cfg_reset (
        .clk(clk_cfg),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_sync_n(rst_cfg_n)
    );

    // Register port
    wire        access_valid;
    wire        access_write;
    wire [7:0]  access_address;
    wire [31:0] access_write_data;
    wire        access_done;
    wire [31:0] access_read_data;

    cfg_if u_cfg_if (
        .clk_cfg(clk_cfg),
        .rst_cfg_n(rst_cfg_n),
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .scan_en(scan_en),
        .cfg_req(cfg_req),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .access_done(access_done),
        .access_read_data(access_read_data)
    );

    // Register file
    wire                    locked;
    wire                    halted;
    wire                    frame_end;
    wire [31:0]             frame;
    wire [31:0]             frame_next;
    wire                    halt_request;
    wire [15:0]             reinit_write;
    wire [3:0]              k_force;
    wire [7:0]              pilots_force;
    wire [15:0]             pattern_force;
    wire [31:0]             slot_enable_force;
    wire [255:0]            slot_delay_force;
    wire [127:0]            offset_force;
    wire [7:0]              train;
    wire [15:0]             init_diag;
    wire                    event_code_underrun;
    wire                    event_sym_overflow;
    wire                    event_interlock_miss;
    wire                    event_strobe_error;
    wire                    sym_transfer;
    wire                    sym_erasure_transfer;
    wire [8*NUM_LANES-1:0]  loop_lat_last;
    wire [8*NUM_LANES-1:0]  loop_lat_max;
    wire                    buffer_debug_request;
    wire                    buffer_debug_write;
    wire [7:0]              buffer_debug_address;
    wire [63:0]             buffer_debug_write_data;
    wire                    buffer_debug_ack;
    wire [63:0]             buffer_read_data;
    wire [NUM_LANES-1:0]    lane_debug_request;
    wire                    lane_debug_write;
    wire                    lane_debug_bank;
    wire [7:0]              lane_debug_address;
    wire [31:0]             lane_debug_write_data;
    wire [NUM_LANES-1:0]    lane_debug_ack;
    wire [32*NUM_LANES-1:0] lane_debug_read_data;

    regs #(
        .NUM_LANES(NUM_LANES)
    ) u_regs (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .scan_en(scan_en),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .access_done(access_done),
        .access_read_data(access_read_data),
        .locked(locked),
        .halted(halted),
        .frame_end(frame_end),
        .frame(frame),
        .frame_next(frame_next),
        .halt_request(halt_request),
        .reinit_write(reinit_write),
        .k_force(k_force),
        .pilots_force(pilots_force),
        .pattern_force(pattern_force),
        .slot_enable_force(slot_enable_force),
        .slot_delay_force(slot_delay_force),
        .offset_force(offset_force),
        .train(train),
        .init_diag(init_diag),
        .event_code_underrun(event_code_underrun),
        .event_sym_overflow(event_sym_overflow),
        .event_interlock_miss(event_interlock_miss),
        .event_strobe_error(event_strobe_error),
        .sym_transfer(sym_transfer),
        .sym_erasure_transfer(sym_erasure_transfer),
        .loop_lat_last(loop_lat_last),
        .loop_lat_max(loop_lat_max),
        .buffer_debug_request(buffer_debug_request),
        .buffer_debug_write(buffer_debug_write),
        .buffer_debug_address(buffer_debug_address),
        .buffer_debug_write_data(buffer_debug_write_data),
        .buffer_debug_ack(buffer_debug_ack),
        .buffer_debug_read_data(buffer_read_data),
        .lane_debug_request(lane_debug_request),
        .lane_debug_write(lane_debug_write),
        .lane_debug_bank(lane_debug_bank),
        .lane_debug_address(lane_debug_address),
        .lane_debug_write_data(lane_debug_write_data),
        .lane_debug_ack(lane_debug_ack),
        .lane_debug_read_data(lane_debug_read_data)
    );

    // Scheduler
    wire                   chip_capture;
    wire                   buffer_write_next;
    wire                   buffer_read_next;
    wire [7:0]             buffer_address_next;
    wire                   code_take;
    wire [5:0]             period_clock;
    wire                   despread_active;
    wire [NUM_LANES-1:0]   vec_valid;
    wire [2:0]             vec_user;
    wire                   vec_mac;
    wire                   vec_emit;
    wire                   vec_update;
    wire                   vec_init;
    wire                   vec_pilot;
    wire [1:0]             vec_pilot_value;
    wire [3:0]             vec_k;
    wire                   issue_valid;
    wire [3:0]             issue_user;
    wire                   issue_forward;
    wire                   issue_erasure;
    wire [8*NUM_LANES-1:0] user_busy;
    wire [NUM_LANES-1:0]   lane_idle;

    sched #(
        .NUM_LANES(NUM_LANES)
    ) u_sched (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .scan_en(scan_en),
        .chip_strobe(chip_strobe),
        .k_force(k_force),
        .pilots_force(pilots_force),
        .pattern_force(pattern_force),
        .slot_enable_force(slot_enable_force),
        .slot_delay_force(slot_delay_force),
        .offset_force(offset_force),
        .train(train),
        .halt_request(halt_request),
        .reinit_write(reinit_write),
        .locked(locked),
        .halted(halted),
        .frame_end(frame_end),
        .frame(frame),
        .frame_next(frame_next),
        .event_strobe_error(event_strobe_error),
        .event_interlock_miss(event_interlock_miss),
        .chip_capture(chip_capture),
        .buffer_write_next(buffer_write_next),
        .buffer_read_next(buffer_read_next),
        .buffer_address_next(buffer_address_next),
        .code_take(code_take),
        .code_underrun(event_code_underrun),
        .period_clock(period_clock),
        .despread_active(despread_active),
        .vec_valid(vec_valid),
        .vec_user(vec_user),
        .vec_mac(vec_mac),
        .vec_emit(vec_emit),
        .vec_update(vec_update),
        .vec_init(vec_init),
        .vec_pilot(vec_pilot),
        .vec_pilot_value(vec_pilot_value),
        .vec_k(vec_k),
        .issue_valid(issue_valid),
        .issue_user(issue_user),
        .issue_forward(issue_forward),
        .issue_erasure(issue_erasure),
        .user_busy(user_busy),
        .lane_idle(lane_idle)
    );

    // Chip buffer
    chip_buf u_chip_buf (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .scan_en(scan_en),
        .chip_data(chip_data),
        .capture(chip_capture),
        .write_next(buffer_write_next),
        .read_next(buffer_read_next),
        .address_next(buffer_address_next),
        .debug_request(buffer_debug_request),
        .debug_write(buffer_debug_write),
        .debug_address(buffer_debug_address),
        .debug_write_data(buffer_debug_write_data),
        .debug_ack(buffer_debug_ack),
        .read_data(buffer_read_data)
    );

    // Code FIFO
    wire        code_load;
    wire [31:0] code_word;

    code_fifo u_code_fifo (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .scan_en(scan_en),
        .code_data(code_data),
        .code_valid(code_valid),
        .code_ready(code_ready),
        .take(code_take),
        .underrun(event_code_underrun),
        .word_load(code_load),
        .word(code_word)
    );

    // Despreader
    wire [255:0] vec_taps;

    despread u_despread (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .scan_en(scan_en),
        .period_clock(period_clock),
        .active(despread_active),
        .chip_word(buffer_read_data),
        .code_load(code_load),
        .code_word(code_word),
        .taps(vec_taps)
    );

    // Combiner lanes
    wire [NUM_LANES-1:0]    lane_sym_valid;
    wire [32*NUM_LANES-1:0] lane_sym_data;
    wire [3*NUM_LANES-1:0]  lane_sym_user;

    generate
        for (index = 0; index < NUM_LANES; index = index + 1) begin : lanes
            lane u_lane (
                .clk(clk_core),
                .rst_n(rst_core_n),
                .scan_en(scan_en),
                .vec_valid(vec_valid[index]),
                .vec_user(vec_user),
                .vec_taps(vec_taps),
                .vec_mac(vec_mac),
                .vec_emit(vec_emit),
                .vec_update(vec_update),
                .vec_init(vec_init),
                .vec_pilot(vec_pilot),
                .vec_pilot_value(vec_pilot_value),
                .vec_k(vec_k),
                .init_diag(init_diag),
                .sym_valid(lane_sym_valid[index]),
                .sym_data(lane_sym_data[32*index+31:32*index]),
                .sym_user(lane_sym_user[3*index+2:3*index]),
                .user_busy(user_busy[8*index+7:8*index]),
                .dbg_req(lane_debug_request[index]),
                .dbg_we(lane_debug_write),
                .dbg_bank(lane_debug_bank),
                .dbg_addr(lane_debug_address),
                .dbg_wdata(lane_debug_write_data),
                .dbg_ack(lane_debug_ack[index]),
                .dbg_rdata(lane_debug_read_data[32*index+31:32*index]),
                .lane_idle(lane_idle[index]),
                .loop_lat_last(loop_lat_last[8*index+7:8*index]),
                .loop_lat_max(loop_lat_max[8*index+7:8*index])
            );
        end
    endgenerate

    // Soft-symbol output
    sym_out #(
        .NUM_LANES(NUM_LANES)
    ) u_sym_out (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .scan_en(scan_en),
        .issue_valid(issue_valid),
        .issue_user(issue_user),
        .issue_forward(issue_forward),
        .issue_erasure(issue_erasure),
        .lane_valid(lane_sym_valid),
        .lane_data(lane_sym_data),
        .lane_user(lane_sym_user),
        .sym_data(sym_data),
        .sym_user(sym_user),
        .sym_valid(sym_valid),
        .sym_ready(sym_ready),
        .event_overflow(event_sym_overflow),
        .transfer(sym_transfer),
        .transfer_erasure(sym_erasure_transfer)
    );

endmodule
