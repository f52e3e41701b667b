// Load-to-use distance of the scheduler's training flag

// user_training is loaded at the edge where period_clock is 2, and read only under vector_slot, where
// period_clock is 34. Sign-off's mutant 108 reads the stored bit inverted, its own hold path included, so the
// stored bit toggles in every edge that does not load it: 32 edges after a load it reads as loaded. This proof
// shows that every clock with period_clock 34 is exactly 32 edges after such a load, with no reset between.
module training_phase (
    input wire         clk,
    input wire         rst_n,
    input wire         scan_en,
    input wire         chip_strobe,
    input wire [3:0]   k_force,
    input wire [7:0]   pilots_force,
    input wire [15:0]  pattern_force,
    input wire [31:0]  slot_enable_force,
    input wire [255:0] slot_delay_force,
    input wire [127:0] offset_force,
    input wire [7:0]   train,
    input wire         halt_request,
    input wire [15:0]  reinit_write,
    input wire         code_underrun,
    input wire [15:0]  user_busy,
    input wire [1:0]   lane_idle
);

    wire [5:0] period_clock;

    sched scheduler (
        .clk(clk),
        .rst_n(rst_n),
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
        .code_underrun(code_underrun),
        .user_busy(user_busy),
        .lane_idle(lane_idle),
        .period_clock(period_clock)
    );

    // Count edges since the last load; 63 means none since the reset
    reg [5:0] since_load;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_load <= 6'd63;
        end else if (period_clock == 6'd2) begin
            since_load <= 6'd1;
        end else if (since_load != 6'd63) begin
            since_load <= since_load + 6'd1;
        end
    end

    always @(*) begin
        if (rst_n && period_clock == 6'd34) begin
            assert (since_load == 6'd32);
        end
    end

endmodule
