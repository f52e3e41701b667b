// D input of cmac's sym_valid while reset is asserted

// Sign-off's mutant 101 drops the asynchronous reset of sym_valid, which then loads symbol_event at every edge,
// reset or not. This proof shows that symbol_event is 0 whenever rst_n is low, so the mutant's sym_valid is 0
// from the first edge of every reset on, as the original's is. Before that edge only sym_out reads it, and
// sym_out is held in reset by the same rst_n.
module symbol_valid_reset (
    input wire         clk,
    input wire         rst_n,
    input wire         scan_en,
    input wire         vec_valid,
    input wire [2:0]   vec_user,
    input wire [255:0] vec_taps,
    input wire         vec_mac,
    input wire         vec_emit,
    input wire         vec_update,
    input wire         vec_init,
    input wire         vec_pilot,
    input wire [1:0]   vec_pilot_value,
    input wire [3:0]   vec_k,
    input wire [15:0]  init_diag,
    input wire         job_ready,
    input wire         upd_valid,
    input wire [2:0]   upd_user,
    input wire [255:0] upd_h,
    input wire [31:0]  upd_s,
    input wire         dbg_req,
    input wire         dbg_we,
    input wire         dbg_bank,
    input wire [7:0]   dbg_addr,
    input wire [31:0]  dbg_wdata,
    input wire         issue_grant,
    input wire [31:0]  read_data
);

    wire symbol_event;

    cmac mac (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .vec_valid(vec_valid),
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
        .job_ready(job_ready),
        .upd_valid(upd_valid),
        .upd_user(upd_user),
        .upd_h(upd_h),
        .upd_s(upd_s),
        .dbg_req(dbg_req),
        .dbg_we(dbg_we),
        .dbg_bank(dbg_bank),
        .dbg_addr(dbg_addr),
        .dbg_wdata(dbg_wdata),
        .issue_grant(issue_grant),
        .read_data(read_data),
        .symbol_event_probe(symbol_event)
    );

    always @(*) begin
        if (!rst_n) begin
            assert (!symbol_event);
        end
    end

endmodule
