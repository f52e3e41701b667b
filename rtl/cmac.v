// Pipelined complex MAC

module cmac (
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
    output reg          sym_valid,
    output reg  [31:0]  sym_data,
    output reg  [2:0]   sym_user,
    output reg  [7:0]   user_busy,

    // update job to the rotation engine
    output reg          job_valid,
    input  wire         job_ready,
    output reg  [2:0]   job_user,
    output reg  [3:0]   job_k,
    output wire [255:0] job_a,
    output reg  [31:0]  job_xi,

    // weight update from the rotation engine, read in place until upd_ready
    input  wire         upd_valid,
    output reg          upd_ready,
    input  wire [2:0]   upd_user,
    input  wire [255:0] upd_h,
    input  wire [31:0]  upd_s,

    // debug access
    input  wire         dbg_req,
    input  wire         dbg_we,
    input  wire         dbg_bank,
    input  wire [7:0]   dbg_addr,
    input  wire [31:0]  dbg_wdata,
    output reg          dbg_ack,
    output wire [31:0]  dbg_rdata,

    // factor bank accesses
    output reg          issue_valid,
    output reg          issue_write,
    output reg          issue_update,
    output reg          issue_bank,
    output reg  [7:0]   issue_addr,
    output reg  [31:0]  issue_wdata,
    input  wire         issue_grant,
    input  wire [31:0]  read_data,
    output reg          weight_valid,
    output reg          weight_bank,
    output reg  [7:0]   weight_addr,
    output reg  [31:0]  weight_data,

    output wire         mac_quiet
);

    // An erasure leaves as late as a symbol formed without stalls
    localparam [4:0] ERASURE_DELAY = 5'd16;

    // Clocks a vector may lose before weight updates stop going ahead of it
    localparam [4:0] LATENESS_LIMIT = 5'd12;

    // Entry 36 + k - 1 holds weight v_k
    localparam [5:0] FIRST_WEIGHT = 6'd36;

    // Saturate to 16 bits
    function [15:0] clamp;
        input [25:0] value;
        begin
            if (!value[25] && (value[24:15] != 10'd0)) begin
                clamp = 16'h7fff;
            end else if (value[25] && (value[24:15] != 10'h3ff)) begin
                clamp = 16'h8000;
            end else begin
                clamp = value[15:0];
            end
        end
    endfunction

    // Round off 10 bits to nearest, ties away from zero
    function [25:0] round_10;
        input [35:0] value;
        reg carry;
        begin
            carry = value[9] & (~value[35] | (value[8:0] != 9'd0));
            round_10 = value[35:10] + {25'd0, carry};
        end
    endfunction

    // 22 v, the first word of local user v in each bank
    function [7:0] user_base;
        input [2:0] user;
        begin
            user_base = {1'b0, user, 4'b0000} + {3'b000, user, 2'b00} + {4'b0000, user, 1'b0};
        end
    endfunction

    // ------------------------------------------------------------------
    // Vector register, loaded once a vector

    wire vector_clk;

    clock_gate vector_gate (
        .clk(clk),
        .enable(vec_valid),
        .scan_en(scan_en),
        .gated_clk(vector_clk)
    );

    reg [255:0] taps;
    reg [2:0]   vector_user;
    reg [7:0]   vector_base;
    reg         vector_emit;
    reg         vector_update;
    reg         vector_pilot;
    reg [1:0]   vector_pilot_value;
    reg [3:0]   vector_k;
    // INIT_DIAG is taken once, with the vector, so that every diagonal write of one initialisation
    // carries the same value whatever the register does meanwhile
    reg [15:0]  vector_init_diag;

    wire vec_run_init = vec_init;
    wire vec_run_mac = vec_mac & ~vec_init;
    wire vec_run_update = vec_run_mac & vec_update;

    always @(posedge vector_clk or negedge rst_n) begin
        if (!rst_n) begin
            taps <= 256'd0;
            vector_user <= 3'd0;
            vector_base <= 8'd0;
            vector_emit <= 1'b0;
            vector_update <= 1'b0;
            vector_pilot <= 1'b0;
            vector_pilot_value <= 2'd0;
            vector_k <= 4'd0;
            vector_init_diag <= 16'd0;
        end else begin
            taps <= vec_taps;
            vector_user <= vec_user;
            vector_base <= user_base(vec_user);
            vector_emit <= vec_emit & vec_run_mac;
            vector_update <= vec_run_update;
            vector_pilot <= vec_pilot;
            vector_pilot_value <= vec_pilot_value;
            vector_k <= vec_k;
            vector_init_diag <= init_diag;
        end
    end

    // ------------------------------------------------------------------
    // Vector sequencer: 8 output terms, then 36 triangular terms, or 44 initialisation writes

    reg       vector_pending;
    reg       vector_running;
    reg       vector_init;
    reg       vector_second_phase;
    reg       vector_triangle;
    reg [5:0] vector_entry;
    reg [2:0] vector_row;
    reg [2:0] vector_col;
    reg [4:0] vector_lateness;
    reg       job_open;

    // An update vector starts once the previous job has left, so that job_xi and job_a are free
    wire vector_start_ok = ~(vector_update & job_open);
    wire vector_active = vector_running | (vector_pending & vector_start_ok);
    wire vector_last_col = (vector_col == 3'd7);
    wire vector_last_op = vector_last_col & (vector_triangle ? (vector_row == 3'd7) : ~vector_second_phase);
    wire vector_diagonal = vector_triangle & (vector_col == vector_row);

    wire [31:0] init_word = vector_diagonal ? {vector_init_diag, 16'd0} : 32'd0;
    wire [7:0]  vector_addr = vector_base + {3'b000, vector_entry[5:1]};

    // ------------------------------------------------------------------
    // Weight update sequencer: 8 read-modify-writes of v

    reg       update_busy;
    reg       update_running;
    reg [2:0] update_k;
    reg [7:0] update_base;
    reg [2:0] update_user;

    wire [7:0] update_addr = update_base + {6'd0, update_k[2:1]};

    // ------------------------------------------------------------------
    // Debug sequencer

    localparam [1:0] DEBUG_IDLE = 2'd0;
    localparam [1:0] DEBUG_WAIT = 2'd1;
    localparam [1:0] DEBUG_RELEASE = 2'd2;

    reg [1:0] debug_state;

    wire debug_ready = (debug_state == DEBUG_IDLE) & dbg_req;

    // ------------------------------------------------------------------
    // Issue register: output terms, then weight updates, then the rest of a vector, then debug

    reg       issue_mac;
    reg       issue_init;
    reg       issue_debug;
    reg [2:0] issue_k;
    reg       issue_first;
    reg       issue_last;
    reg       issue_output;
    reg [2:0] issue_row;
    reg       issue_done;
    reg [2:0] issue_user;

    // A weight update goes ahead of the triangular terms, so that the rotation engine gets its job back early,
    // unless the vector runs late: its last term must issue before the next vector loads the taps.
    wire vector_late = (vector_lateness >= LATENESS_LIMIT);
    wire vector_first = vector_active & ((~vector_triangle & ~vector_init) | vector_late);
    wire update_first = update_running & ~vector_first;
    wire vector_next = vector_active & ~update_first;

    wire issue_take = ~issue_valid | issue_grant;
    wire vector_take = issue_take & vector_next;
    wire update_take = issue_take & update_first;
    wire debug_take = issue_take & ~vector_active & ~update_running & debug_ready;
    wire issue_accepted = issue_valid & issue_grant;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_write <= 1'b0;
            issue_update <= 1'b0;
            issue_bank <= 1'b0;
            issue_addr <= 8'd0;
            issue_wdata <= 32'd0;
            issue_mac <= 1'b0;
            issue_init <= 1'b0;
            issue_debug <= 1'b0;
            issue_k <= 3'd0;
            issue_first <= 1'b0;
            issue_last <= 1'b0;
            issue_output <= 1'b0;
            issue_row <= 3'd0;
            issue_done <= 1'b0;
            issue_user <= 3'd0;
        end else if (issue_take) begin
            issue_valid <= vector_active | update_running | debug_ready;
            if (vector_next) begin
                issue_write <= vector_init;
                issue_update <= 1'b0;
                issue_bank <= vector_entry[0];
                issue_addr <= vector_addr;
                issue_wdata <= init_word;
                issue_mac <= ~vector_init;
                issue_init <= vector_init;
                issue_debug <= 1'b0;
                issue_k <= vector_col;
                issue_first <= vector_triangle ? vector_diagonal : (vector_col == 3'd0);
                issue_last <= vector_last_col;
                issue_output <= ~vector_triangle;
                issue_row <= vector_row;
                issue_done <= vector_last_op;
                issue_user <= vector_user;
            end else if (update_first) begin
                issue_write <= 1'b0;
                issue_update <= 1'b1;
                issue_bank <= update_k[0];
                issue_addr <= update_addr;
                issue_wdata <= init_word;
                issue_mac <= 1'b0;
                issue_init <= 1'b0;
                issue_debug <= 1'b0;
                issue_k <= update_k;
                issue_first <= 1'b0;
                issue_last <= 1'b0;
                issue_output <= 1'b0;
                issue_row <= 3'd0;
                issue_done <= (update_k == 3'd7);
                issue_user <= update_user;
            end else begin
                issue_write <= dbg_we;
                issue_update <= 1'b0;
                issue_bank <= dbg_bank;
                issue_addr <= dbg_addr;
                issue_wdata <= dbg_wdata;
                issue_mac <= 1'b0;
                issue_init <= 1'b0;
                issue_debug <= 1'b1;
                issue_k <= 3'd0;
                issue_first <= 1'b0;
                issue_last <= 1'b0;
                issue_output <= 1'b0;
                issue_row <= 3'd0;
                issue_done <= 1'b0;
                issue_user <= 3'd0;
            end
        end
    end

    // Step the vector sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vector_pending <= 1'b0;
            vector_running <= 1'b0;
            vector_init <= 1'b0;
            vector_second_phase <= 1'b0;
            vector_triangle <= 1'b0;
            vector_entry <= FIRST_WEIGHT;
            vector_row <= 3'd0;
            vector_col <= 3'd0;
            vector_lateness <= 5'd0;
        end else if (vec_valid) begin
            vector_pending <= vec_run_mac | vec_run_init;
            vector_init <= vec_run_init;
            vector_second_phase <= vec_run_update | vec_run_init;
            vector_triangle <= 1'b0;
            vector_entry <= FIRST_WEIGHT;
            vector_row <= 3'd0;
            vector_col <= 3'd0;
            vector_lateness <= 5'd0;
        end else if (vector_take) begin
            vector_pending <= 1'b0;
            vector_running <= ~vector_last_op;
            if (!vector_triangle) begin
                if (vector_last_col) begin
                    vector_triangle <= 1'b1;
                    vector_entry <= 6'd0;
                    vector_col <= 3'd0;
                end else begin
                    vector_entry <= vector_entry + 6'd1;
                    vector_col <= vector_col + 3'd1;
                end
            end else begin
                vector_entry <= vector_entry + 6'd1;
                if (vector_last_col) begin
                    vector_row <= vector_row + 3'd1;
                    vector_col <= vector_row + 3'd1;
                end else begin
                    vector_col <= vector_col + 3'd1;
                end
            end
        end else if ((vector_pending | vector_running) & ~vector_late) begin
            vector_lateness <= vector_lateness + 5'd1;
        end
    end

    // Step the weight update sequencer
    wire update_transfer = upd_valid & upd_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_busy <= 1'b0;
            update_running <= 1'b0;
            update_k <= 3'd0;
            update_base <= 8'd0;
            update_user <= 3'd0;
        end else if (!update_busy) begin
            if (upd_valid) begin
                update_busy <= 1'b1;
                update_running <= 1'b1;
                update_k <= 3'd0;
                update_base <= user_base(upd_user) + {3'b000, FIRST_WEIGHT[5:1]};
                update_user <= upd_user;
            end
        end else begin
            if (update_transfer) begin
                update_busy <= 1'b0;
            end
            if (update_take) begin
                update_k <= update_k + 3'd1;
                update_running <= (update_k != 3'd7);
            end
        end
    end

    // ------------------------------------------------------------------
    // Read and operand stages

    reg        s1_mac;
    reg        s1_update;
    reg        s1_debug;
    reg [2:0]  s1_k;
    reg        s1_first;
    reg        s1_last;
    reg        s1_output;
    reg [2:0]  s1_row;
    reg        s1_done;
    reg [2:0]  s1_user;
    reg        s1_bank;
    reg [7:0]  s1_addr;

    reg        s2_mac;
    reg        s2_update;
    reg        s2_debug;
    reg [2:0]  s2_k;
    reg        s2_first;
    reg        s2_last;
    reg        s2_output;
    reg [2:0]  s2_row;
    reg        s2_done;
    reg [2:0]  s2_user;
    reg        s2_bank;
    reg [7:0]  s2_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_mac <= 1'b0;
            s1_update <= 1'b0;
            s1_debug <= 1'b0;
            s1_k <= 3'd0;
            s1_first <= 1'b0;
            s1_last <= 1'b0;
            s1_output <= 1'b0;
            s1_row <= 3'd0;
            s1_done <= 1'b0;
            s1_user <= 3'd0;
            s1_bank <= 1'b0;
            s1_addr <= 8'd0;
            s2_mac <= 1'b0;
            s2_update <= 1'b0;
            s2_debug <= 1'b0;
            s2_k <= 3'd0;
            s2_first <= 1'b0;
            s2_last <= 1'b0;
            s2_output <= 1'b0;
            s2_row <= 3'd0;
            s2_done <= 1'b0;
            s2_user <= 3'd0;
            s2_bank <= 1'b0;
            s2_addr <= 8'd0;
            upd_ready <= 1'b0;
        end else begin
            s1_mac <= issue_accepted & issue_mac;
            s1_update <= issue_accepted & issue_update;
            s1_debug <= issue_accepted & issue_debug;
            s1_k <= issue_k;
            s1_first <= issue_first;
            s1_last <= issue_last;
            s1_output <= issue_output;
            s1_row <= issue_row;
            s1_done <= issue_done;
            s1_user <= issue_user;
            s1_bank <= issue_bank;
            s1_addr <= issue_addr;
            s2_mac <= s1_mac;
            s2_update <= s1_update;
            s2_debug <= s1_debug;
            s2_k <= s1_k;
            s2_first <= s1_first;
            s2_last <= s1_last;
            s2_output <= s1_output;
            s2_row <= s1_row;
            s2_done <= s1_done;
            s2_user <= s1_user;
            s2_bank <= s1_bank;
            s2_addr <= s1_addr;
            // Held while S2 has the last weight, whose gain is taken at this edge
            upd_ready <= s1_update & s1_done;
        end
    end

    // Select operands: S or v times a tap, or gain times the scalar
    wire [31:0] tap_word = taps[32*s2_k +: 32];
    wire [31:0] gain_word = upd_h[32*s2_k +: 32];

    reg        s3_mac;
    reg        s3_update;
    reg        s3_first;
    reg        s3_last;
    reg        s3_output;
    reg [2:0]  s3_row;
    reg        s3_done;
    reg [2:0]  s3_user;
    reg        s3_bank;
    reg [7:0]  s3_addr;
    reg [31:0] s3_x;
    reg [31:0] s3_z;
    reg [31:0] s3_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_mac <= 1'b0;
            s3_update <= 1'b0;
            s3_first <= 1'b0;
            s3_last <= 1'b0;
            s3_output <= 1'b0;
            s3_row <= 3'd0;
            s3_done <= 1'b0;
            s3_user <= 3'd0;
            s3_bank <= 1'b0;
            s3_addr <= 8'd0;
            s3_x <= 32'd0;
            s3_z <= 32'd0;
            s3_word <= 32'd0;
        end else begin
            s3_mac <= s2_mac;
            s3_update <= s2_update;
            s3_first <= s2_first;
            s3_last <= s2_last;
            s3_output <= s2_output;
            s3_row <= s2_row;
            s3_done <= s2_done;
            s3_user <= s2_user;
            s3_bank <= s2_bank;
            s3_addr <= s2_addr;
            s3_x <= s2_update ? gain_word : read_data;
            s3_z <= s2_update ? upd_s : tap_word;
            s3_word <= read_data;
        end
    end

    // ------------------------------------------------------------------
    // Debug completion

    // The word register holds the read data in the acknowledge clock
    assign dbg_rdata = s3_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            debug_state <= DEBUG_IDLE;
            dbg_ack <= 1'b0;
        end else begin
            dbg_ack <= s2_debug;
            case (debug_state)
                DEBUG_IDLE: begin
                    if (debug_take) begin
                        debug_state <= DEBUG_WAIT;
                    end
                end
                DEBUG_WAIT: begin
                    if (s2_debug) begin
                        debug_state <= DEBUG_RELEASE;
                    end
                end
                default: begin
                    if (!dbg_req) begin
                        debug_state <= DEBUG_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Multiply in two stages: carry-save products, then carries resolved

    wire [32:0] product_re;
    wire [32:0] product_im;

    complex_multiply u_multiply (
        .clk(clk),
        .rst_n(rst_n),
        .x(s3_x),
        .z(s3_z),
        .product_re(product_re),
        .product_im(product_im)
    );

    reg        m1_mac;
    reg        m1_update;
    reg        m1_first;
    reg        m1_last;
    reg        m1_output;
    reg [2:0]  m1_row;
    reg        m1_done;
    reg [2:0]  m1_user;
    reg        m1_bank;
    reg [7:0]  m1_addr;
    reg [31:0] m1_word;
    reg        m2_mac;
    reg        m2_update;
    reg        m2_first;
    reg        m2_last;
    reg        m2_output;
    reg [2:0]  m2_row;
    reg        m2_done;
    reg [2:0]  m2_user;
    reg        m2_bank;
    reg [7:0]  m2_addr;
    reg [31:0] m2_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m1_mac <= 1'b0;
            m1_update <= 1'b0;
            m1_first <= 1'b0;
            m1_last <= 1'b0;
            m1_output <= 1'b0;
            m1_row <= 3'd0;
            m1_done <= 1'b0;
            m1_user <= 3'd0;
            m1_bank <= 1'b0;
            m1_addr <= 8'd0;
            m1_word <= 32'd0;
            m2_mac <= 1'b0;
            m2_update <= 1'b0;
            m2_first <= 1'b0;
            m2_last <= 1'b0;
            m2_output <= 1'b0;
            m2_row <= 3'd0;
            m2_done <= 1'b0;
            m2_user <= 3'd0;
            m2_bank <= 1'b0;
            m2_addr <= 8'd0;
            m2_word <= 32'd0;
        end else begin
            m1_mac <= s3_mac;
            m1_update <= s3_update;
            m1_first <= s3_first;
            m1_last <= s3_last;
            m1_output <= s3_output;
            m1_row <= s3_row;
            m1_done <= s3_done;
            m1_user <= s3_user;
            m1_bank <= s3_bank;
            m1_addr <= s3_addr;
            m1_word <= s3_word;
            m2_mac <= m1_mac;
            m2_update <= m1_update;
            m2_first <= m1_first;
            m2_last <= m1_last;
            m2_output <= m1_output;
            m2_row <= m1_row;
            m2_done <= m1_done;
            m2_user <= m1_user;
            m2_bank <= m1_bank;
            m2_addr <= m1_addr;
            m2_word <= m1_word;
        end
    end

    // ------------------------------------------------------------------
    // Accumulate exactly; weight plus rounded gain

    wire [35:0] term_re = {{3{product_re[32]}}, product_re};
    wire [35:0] term_im = {{3{product_im[32]}}, product_im};

    reg        ac_result;
    reg        ac_output;
    reg [2:0]  ac_row;
    reg        ac_update;
    reg        ac_done;
    reg [2:0]  ac_user;
    reg        ac_bank;
    reg [7:0]  ac_addr;
    reg [35:0] acc_re;
    reg [35:0] acc_im;
    reg [21:0] sum_re;
    reg [21:0] sum_im;

    wire [21:0] weight_re = {{6{m2_word[31]}}, m2_word[31:16]};
    wire [21:0] weight_im = {{6{m2_word[15]}}, m2_word[15:0]};

    // Round the gain term to the factor format: floor, then a carry-in
    wire [21:0] delta_re = {product_re[32], product_re[32:12]};
    wire [21:0] delta_im = {product_im[32], product_im[32:12]};
    wire        carry_re = product_re[11] & (~product_re[32] | (product_re[10:0] != 11'd0));
    wire        carry_im = product_im[11] & (~product_im[32] | (product_im[10:0] != 11'd0));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ac_result <= 1'b0;
            ac_output <= 1'b0;
            ac_row <= 3'd0;
            ac_update <= 1'b0;
            ac_done <= 1'b0;
            ac_user <= 3'd0;
            ac_bank <= 1'b0;
            ac_addr <= 8'd0;
            acc_re <= 36'd0;
            acc_im <= 36'd0;
            sum_re <= 22'd0;
            sum_im <= 22'd0;
        end else begin
            ac_result <= m2_mac & m2_last;
            ac_output <= m2_output;
            ac_row <= m2_row;
            ac_update <= m2_update;
            ac_done <= m2_done;
            ac_user <= m2_user;
            ac_bank <= m2_bank;
            ac_addr <= m2_addr;
            if (m2_mac) begin
                acc_re <= (m2_first ? 36'd0 : acc_re) + term_re;
                acc_im <= (m2_first ? 36'd0 : acc_im) + term_im;
            end
            sum_re <= weight_re + delta_re + {21'd0, carry_re};
            sum_im <= weight_im + delta_im + {21'd0, carry_im};
        end
    end

    // ------------------------------------------------------------------
    // Result: y or a_i in y format; new weight

    reg        rs_valid;
    reg        rs_output;
    reg [2:0]  rs_row;
    reg [31:0] result;
    reg        weight_done;
    reg [2:0]  weight_user;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rs_valid <= 1'b0;
            rs_output <= 1'b0;
            rs_row <= 3'd0;
            result <= 32'd0;
            weight_valid <= 1'b0;
            weight_bank <= 1'b0;
            weight_addr <= 8'd0;
            weight_data <= 32'd0;
            weight_done <= 1'b0;
            weight_user <= 3'd0;
        end else begin
            rs_valid <= ac_result;
            rs_output <= ac_output;
            rs_row <= ac_row;
            result <= {clamp(round_10(acc_re)), clamp(round_10(acc_im))};
            weight_valid <= ac_update;
            weight_bank <= ac_bank;
            weight_addr <= ac_addr;
            weight_data <= {clamp({{4{sum_re[21]}}, sum_re}), clamp({{4{sum_im[21]}}, sum_im})};
            weight_done <= ac_update & ac_done;
            weight_user <= ac_user;
        end
    end

    // ------------------------------------------------------------------
    // Symbol, error and triangular product

    wire y_ready = rs_valid & rs_output;
    wire a_ready = rs_valid & ~rs_output;

    // Erasures leave on a timer
    reg       erasure_active;
    reg [4:0] erasure_count;

    wire erasure_fire = erasure_active & (erasure_count == 5'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            erasure_active <= 1'b0;
            erasure_count <= 5'd0;
        end else if (vec_valid) begin
            erasure_active <= ~vec_run_mac;
            erasure_count <= ERASURE_DELAY;
        end else if (erasure_fire) begin
            erasure_active <= 1'b0;
        end else if (erasure_active) begin
            erasure_count <= erasure_count - 5'd1;
        end
    end

    wire symbol_event = y_ready | erasure_fire;
    wire symbol_clk;

    clock_gate symbol_gate (
        .clk(clk),
        .enable(symbol_event),
        .scan_en(scan_en),
        .gated_clk(symbol_clk)
    );

    always @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_data <= 32'd0;
            sym_user <= 3'd0;
        end else begin
            sym_data <= (y_ready & vector_emit) ? result : 32'd0;
            sym_user <= vector_user;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid <= 1'b0;
        end else begin
            sym_valid <= symbol_event;
        end
    end

    // Decide d from the pilot or the signs of y, then xi = d - y
    wire [15:0] y_re = result[31:16];
    wire [15:0] y_im = result[15:0];
    wire        d_re_negative = vector_pilot ? vector_pilot_value[1] : y_re[15];
    wire        d_im_negative = vector_pilot ? vector_pilot_value[0] : y_im[15];
    wire [16:0] d_re = d_re_negative ? 17'h1f800 : 17'h00800;
    wire [16:0] d_im = d_im_negative ? 17'h1f800 : 17'h00800;
    wire [16:0] xi_re = d_re - {y_re[15], y_re};
    wire [16:0] xi_im = d_im - {y_im[15], y_im};

    wire xi_clk;

    clock_gate xi_gate (
        .clk(clk),
        .enable(y_ready & vector_update),
        .scan_en(scan_en),
        .gated_clk(xi_clk)
    );

    always @(posedge xi_clk or negedge rst_n) begin
        if (!rst_n) begin
            job_xi <= 32'd0;
        end else begin
            job_xi <= {clamp({{9{xi_re[16]}}, xi_re}), clamp({{9{xi_im[16]}}, xi_im})};
        end
    end

    // Store a_i in its own slot of the job
    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : slots
            wire       slot_clk;
            reg [31:0] slot_word;

            clock_gate slot_gate (
                .clk(clk),
                .enable(a_ready & (rs_row == slot)),
                .scan_en(scan_en),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk or negedge rst_n) begin
                if (!rst_n) begin
                    slot_word <= 32'd0;
                end else begin
                    slot_word <= result;
                end
            end

            assign job_a[32*slot +: 32] = slot_word;
        end
    endgenerate

    // Offer the job once a_8 is in
    // Open from the start of an update vector until the engine takes the job
    wire vector_start = vector_take & vector_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_open <= 1'b0;
            job_valid <= 1'b0;
            job_user <= 3'd0;
            job_k <= 4'd0;
        end else begin
            if (vector_start & vector_update) begin
                job_open <= 1'b1;
            end else if (job_valid & job_ready) begin
                job_open <= 1'b0;
            end
            if (a_ready & (rs_row == 3'd7)) begin
                job_valid <= 1'b1;
            end else if (job_ready) begin
                job_valid <= 1'b0;
            end
            if (vector_start & vector_update) begin
                job_user <= vector_user;
                job_k <= vector_k;
            end
        end
    end

    // ------------------------------------------------------------------
    // Interlock: busy from the vector to the last factor or weight write

    wire [7:0] busy_set = (vec_valid & (vec_run_update | vec_run_init)) ? (8'd1 << vec_user) : 8'd0;
    wire [7:0] init_clear = (issue_accepted & issue_init & issue_done) ? (8'd1 << issue_user) : 8'd0;
    wire [7:0] update_clear = (weight_valid & weight_done) ? (8'd1 << weight_user) : 8'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            user_busy <= 8'd0;
        end else begin
            user_busy <= (user_busy & ~(init_clear | update_clear)) | busy_set;
        end
    end

    // ------------------------------------------------------------------
    // Quiet: nothing queued, issued or in the pipeline

    wire pipeline_busy = s1_mac | s1_update | s1_debug | s2_mac | s2_update | s2_debug
                       | s3_mac | s3_update | m1_mac | m1_update | m2_mac | m2_update
                       | ac_result | ac_update | rs_valid | weight_valid;

    assign mac_quiet = ~vector_pending & ~vector_running & ~update_busy & (debug_state == DEBUG_IDLE)
                     & ~issue_valid & ~pipeline_busy & ~job_open & ~erasure_active;

    // ------------------------------------------------------------------
    // Checks of the scheduler's vector spacing

    // The taps and the vector's own symbol are done before the next vector loads the register
    reg symbol_owed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_owed <= 1'b0;
        end else if (vec_valid) begin
            symbol_owed <= 1'b1;
        end else if (symbol_event) begin
            symbol_owed <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(vec_valid && (symbol_owed || vector_pending || vector_running || (issue_valid && (issue_mac || issue_init)) || s1_mac)));
            assert (!(y_ready && erasure_fire));
        end
    end

endmodule
