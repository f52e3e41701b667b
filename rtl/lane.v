// Combiner lane

module lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // vector from the scheduler
    input  wire         vec_valid,
    input  wire [2:0]   vec_user,
    input  wire [255:0] vec_taps,
    input  wire         vec_mac,
    input  wire         vec_emit,
    input  wire         vec_update,
    input  wire         vec_init,
    input  wire         vec_pilot,
    input  wire [1:0]   vec_pilot_value,
    input  wire [3:0]   vec_k,
    input  wire [15:0]  init_diag,

    // soft symbol and interlock
    output wire         sym_valid,
    output wire [31:0]  sym_data,
    output wire [2:0]   sym_user,
    output wire [7:0]   user_busy,

    // debug access to the factor banks
    input  wire         dbg_req,
    input  wire         dbg_we,
    input  wire         dbg_bank,
    input  wire [7:0]   dbg_addr,
    input  wire [31:0]  dbg_wdata,
    output wire         dbg_ack,
    output wire [31:0]  dbg_rdata,

    // status
    output reg          lane_idle,
    output wire [7:0]   loop_lat_last,
    output wire [7:0]   loop_lat_max
);

    // Update job
    wire         job_valid;
    wire         job_ready;
    wire [2:0]   job_user;
    wire [3:0]   job_k;
    wire [255:0] job_a;
    wire [31:0]  job_xi;

    // Weight update
    wire         upd_valid;
    wire         upd_ready;
    wire [2:0]   upd_user;
    wire [255:0] upd_h;
    wire [31:0]  upd_s;

    // Rotation accesses
    wire         rd_valid;
    wire         rd_bank;
    wire [7:0]   rd_addr;
    wire [31:0]  rd_data;
    wire         wr_valid;
    wire         wr_bank;
    wire [7:0]   wr_addr;
    wire [31:0]  wr_data;
    wire         rot_idle;

    // MAC accesses
    wire         issue_valid;
    wire         issue_write;
    wire         issue_update;
    wire         issue_bank;
    wire [7:0]   issue_addr;
    wire [31:0]  issue_wdata;
    wire         issue_grant;
    wire [31:0]  read_data;
    wire         weight_valid;
    wire         weight_bank;
    wire [7:0]   weight_addr;
    wire [31:0]  weight_data;
    wire         mac_quiet;

    cmac u_cmac (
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
        .sym_valid(sym_valid),
        .sym_data(sym_data),
        .sym_user(sym_user),
        .user_busy(user_busy),
        .job_valid(job_valid),
        .job_ready(job_ready),
        .job_user(job_user),
        .job_k(job_k),
        .job_a(job_a),
        .job_xi(job_xi),
        .upd_valid(upd_valid),
        .upd_ready(upd_ready),
        .upd_user(upd_user),
        .upd_h(upd_h),
        .upd_s(upd_s),
        .dbg_req(dbg_req),
        .dbg_we(dbg_we),
        .dbg_bank(dbg_bank),
        .dbg_addr(dbg_addr),
        .dbg_wdata(dbg_wdata),
        .dbg_ack(dbg_ack),
        .dbg_rdata(dbg_rdata),
        .issue_valid(issue_valid),
        .issue_write(issue_write),
        .issue_update(issue_update),
        .issue_bank(issue_bank),
        .issue_addr(issue_addr),
        .issue_wdata(issue_wdata),
        .issue_grant(issue_grant),
        .read_data(read_data),
        .weight_valid(weight_valid),
        .weight_bank(weight_bank),
        .weight_addr(weight_addr),
        .weight_data(weight_data),
        .mac_quiet(mac_quiet)
    );

    rot u_rot (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .job_valid(job_valid),
        .job_ready(job_ready),
        .job_user(job_user),
        .job_k(job_k),
        .job_a(job_a),
        .job_xi(job_xi),
        .rd_valid(rd_valid),
        .rd_bank(rd_bank),
        .rd_addr(rd_addr),
        .rd_data(rd_data),
        .wr_valid(wr_valid),
        .wr_bank(wr_bank),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .upd_valid(upd_valid),
        .upd_ready(upd_ready),
        .upd_user(upd_user),
        .upd_h(upd_h),
        .upd_s(upd_s),
        .rot_idle(rot_idle)
    );

    bank_ports u_bank_ports (
        .clk(clk),
        .rst_n(rst_n),
        .rd_valid(rd_valid),
        .rd_bank(rd_bank),
        .rd_addr(rd_addr),
        .rd_data(rd_data),
        .wr_valid(wr_valid),
        .wr_bank(wr_bank),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .issue_valid(issue_valid),
        .issue_write(issue_write),
        .issue_update(issue_update),
        .issue_bank(issue_bank),
        .issue_addr(issue_addr),
        .issue_wdata(issue_wdata),
        .issue_grant(issue_grant),
        .read_data(read_data),
        .weight_valid(weight_valid),
        .weight_bank(weight_bank),
        .weight_addr(weight_addr),
        .weight_data(weight_data),
        .loop_lat_last(loop_lat_last),
        .loop_lat_max(loop_lat_max)
    );

    // Idle: no update, initialisation or debug access in flight
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_idle <= 1'b0;
        end else begin
            lane_idle <= mac_quiet & rot_idle & ~|user_busy;
        end
    end

endmodule
