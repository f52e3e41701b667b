// Register-port write data, unused before the first access after a reset

// Sign-off's mutant 14 drops the reset of cfg_if's access_write_data, which is loaded, behind its clock gate,
// at the edge that raises access_valid. regs reads it in register writes, which need access_valid, and passes
// it to the chip buffer and the lanes as debug write data, which they write only while their debug request is
// high. This proof shows that no debug request is high before access_valid has been 1 since the reset, so the
// value left from before a reset reaches no register and no SRAM.
module access_data_reset (
    input wire         clk,
    input wire         rst_n,
    input wire         scan_en,
    input wire         access_valid,
    input wire         access_write,
    input wire [7:0]   access_address,
    input wire [31:0]  access_write_data,
    input wire         locked,
    input wire         halted,
    input wire         frame_end,
    input wire [31:0]  frame,
    input wire [31:0]  frame_next,
    input wire         event_code_underrun,
    input wire         event_sym_overflow,
    input wire         event_interlock_miss,
    input wire         event_strobe_error,
    input wire         sym_transfer,
    input wire         sym_erasure_transfer,
    input wire [15:0]  loop_lat_last,
    input wire [15:0]  loop_lat_max,
    input wire         buffer_debug_ack,
    input wire [63:0]  buffer_debug_read_data,
    input wire [1:0]   lane_debug_ack,
    input wire [63:0]  lane_debug_read_data
);

    wire       buffer_debug_request;
    wire [1:0] lane_debug_request;

    regs #(
        .NUM_LANES(2)
    ) registers (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .locked(locked),
        .halted(halted),
        .frame_end(frame_end),
        .frame(frame),
        .frame_next(frame_next),
        .event_code_underrun(event_code_underrun),
        .event_sym_overflow(event_sym_overflow),
        .event_interlock_miss(event_interlock_miss),
        .event_strobe_error(event_strobe_error),
        .sym_transfer(sym_transfer),
        .sym_erasure_transfer(sym_erasure_transfer),
        .loop_lat_last(loop_lat_last),
        .loop_lat_max(loop_lat_max),
        .buffer_debug_request(buffer_debug_request),
        .buffer_debug_ack(buffer_debug_ack),
        .buffer_debug_read_data(buffer_debug_read_data),
        .lane_debug_request(lane_debug_request),
        .lane_debug_ack(lane_debug_ack),
        .lane_debug_read_data(lane_debug_read_data)
    );

    // An access since the reset: the edge that raised access_valid also loaded access_write_data
    reg accessed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accessed <= 1'b0;
        end else if (access_valid) begin
            accessed <= 1'b1;
        end
    end

    always @(*) begin
        if (buffer_debug_request || lane_debug_request != 2'b00) begin
            assert (accessed);
        end
    end

endmodule
