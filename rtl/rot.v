// Rotation engine

module rot #(
    parameter integer CONTEXTS = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         job_valid,
    output reg          job_ready,
    input  wire [2:0]   job_user,
    input  wire [3:0]   job_k,
    input  wire [255:0] job_a,
    input  wire [31:0]  job_xi,

    output reg          rd_valid,
    output reg          rd_bank,
    output reg  [7:0]   rd_addr,
    input  wire [31:0]  rd_data,

    output reg          wr_valid,
    output reg          wr_bank,
    output reg  [7:0]   wr_addr,
    output reg  [31:0]  wr_data,

    output reg          upd_valid,
    input  wire         upd_ready,
    output reg  [2:0]   upd_user,
    output wire [255:0] upd_h,
    output wire [31:0]  upd_s,

    output reg          rot_idle
);

    localparam integer C = CONTEXTS;

    // Operations
    localparam [2:0] OP_ANGLE     = 3'd0;  // V(a_j): |a_j| and phi_j
    localparam [2:0] OP_VECTOR    = 3'd1;  // V(x0, |a_i|): rho and the direction bits
    localparam [2:0] OP_PAIR      = 3'd2;  // R on (H_k, S_ik), i > 1
    localparam [2:0] OP_PAIR_LAST = 3'd3;  // R on (H_k, S_1k), H to the update job
    localparam [2:0] OP_MOVE      = 3'd4;  // M: phase move of H_k
    localparam [2:0] OP_SCALAR    = 3'd5;  // s = q moved by -phi_1

    localparam [1:0] MODE_VECTOR_ANGLE = 2'd0;
    localparam [1:0] MODE_VECTOR_BITS  = 2'd1;
    localparam [1:0] MODE_ROTATE       = 2'd2;
    localparam [1:0] MODE_REPLAY       = 2'd3;

    // Tag {op, context, entry index k-1, row i-1}
    localparam integer TAG = 12;

    function [2:0] tag_op;
        input [TAG-1:0] tag;
        tag_op = tag[11:9];
    endfunction

    function [2:0] tag_context;
        input [TAG-1:0] tag;
        tag_context = tag[8:6];
    endfunction

    function [2:0] tag_index;
        input [TAG-1:0] tag;
        tag_index = tag[5:3];
    endfunction

    function [2:0] tag_row;
        input [TAG-1:0] tag;
        tag_row = tag[2:0];
    endfunction

    function is_pair;
        input [2:0] op;
        is_pair = (op == OP_PAIR) | (op == OP_PAIR_LAST);
    endfunction

    // Writes a result into the context's entry array
    function writes_entry;
        input [2:0] op;
        writes_entry = (op == OP_ANGLE) | (op == OP_PAIR) | (op == OP_MOVE);
    endfunction

    // Bank address of S_ik: entry e = row start - (i - 1) + (k - 1)
    function [8:0] factor_address;
        input [2:0] user;
        input [2:0] row;
        input [2:0] index;
        reg   [5:0] offset;
        reg   [5:0] entry;
        reg   [7:0] base;
        begin
            case (row)
                3'd0: offset = 6'd0;
                3'd1: offset = 6'd7;
                3'd2: offset = 6'd13;
                3'd3: offset = 6'd18;
                3'd4: offset = 6'd22;
                3'd5: offset = 6'd25;
                3'd6: offset = 6'd27;
                default: offset = 6'd28;
            endcase
            entry = offset + {3'd0, index};
            base = {1'b0, user, 4'd0} + {3'd0, user, 2'd0} + {4'd0, user, 1'b0};
            factor_address = {entry[0], base + {3'd0, entry[5:1]}};
        end
    endfunction

    // Context state

    reg [C-1:0]   context_alive;
    reg [4*C-1:0] context_row;          // row i of the R and M phases, 1 to 8
    reg [C-1:0]   context_moving;       // M phase of the row
    reg [4*C-1:0] context_pair_next;    // next k of the R phase, 9 when done
    reg [4*C-1:0] context_move_odd;     // next odd k of the M phase
    reg [4*C-1:0] context_move_even;    // next even k of the M phase
    reg [4*C-1:0] context_vector_row;   // row of the last V(x0, |a_i|), 9 before the first
    reg [C-1:0]   context_vector_wait;  // V(x0, |a_i|) in flight
    reg [8*C-1:0] context_pending;      // entry k has an operation in flight
    reg [C-1:0]   context_x0_final;     // rho of row 1 written
    reg [C-1:0]   context_recip_taken;
    reg [C*C-1:0] context_older;        // [a*C+b]: a was allocated before b

    // Data written through clock gates
    wire [256*C-1:0] context_entries;   // entry k: {|a_k|, phi_k}, then H_k
    wire [16*C-1:0]  context_x0;
    wire [16*C-1:0]  context_bits;
    wire [16*C-1:0]  context_phi;       // phi_i of the current row
    wire [16*C-1:0]  context_delta;     // angle of the row's phase moves, or -phi_1
    wire [3*C-1:0]   context_user;
    wire [4*C-1:0]   context_k;
    wire [32*C-1:0]  context_xi;

    // Shared units: staging of a new job, reciprocal, update job output

    reg        staging_busy;
    reg [2:0]  staging_context;
    reg [3:0]  staging_next_odd;        // 7, 5, 3, 1, then 0
    reg [3:0]  staging_next_even;       // 8, 6, 4, 2, then 0
    wire [255:0] staging_a;

    reg        recip_active;
    reg [2:0]  recip_context;
    wire       recip_done;
    wire [31:0] recip_q;

    reg        owner_valid;
    reg [2:0]  owner_context;
    reg [3:0]  owner_results;
    reg        owner_scalar_issued;

    // Readiness of each context's next operations

    reg [C-1:0] ready_pair;
    reg [C-1:0] ready_vector;
    reg [C-1:0] ready_move_odd;
    reg [C-1:0] ready_move_even;
    reg [C-1:0] ready_angle_odd;
    reg [C-1:0] ready_angle_even;
    reg [C-1:0] ready_scalar;
    reg [C-1:0] ready_single_a;
    reg [C-1:0] ready_single_b;
    reg [C-1:0] ready_any;

    integer r;

    always @(*) begin
        for (r = 0; r < C; r = r + 1) begin : readiness
            reg [3:0] row;
            reg [3:0] pair_next;
            reg [3:0] vector_row;
            reg [3:0] move_odd;
            reg [3:0] move_even;
            reg [7:0] pending;
            reg       pair_data_ready;
            row = context_row[4*r +: 4];
            pair_next = context_pair_next[4*r +: 4];
            vector_row = context_vector_row[4*r +: 4];
            move_odd = context_move_odd[4*r +: 4];
            move_even = context_move_even[4*r +: 4];
            pending = context_pending[8*r +: 8];

            // H_i is zero at k = i, but R on k = i > 1 fetches phi_{i-1}, so it waits for V(a_{i-1}).
            // That V can lag far behind when older contexts hold CORDIC A. Other H_k wait for their
            // phase move.
            pair_data_ready = (pair_next == row) ? ((row == 4'd1) | ~pending[row[2:0] - 3'd2])
                                                 : ~pending[pair_next[2:0] - 3'd1];
            ready_pair[r] = context_alive[r] & ~context_moving[r] & (pair_next <= 4'd8)
                          & (vector_row == row) & ~context_vector_wait[r] & pair_data_ready
                          & ((row != 4'd1) | (owner_valid & (owner_context == r[2:0])));

            // V of row v = vector_row - 1 waits until every R of row v + 1 is issued, because its
            // direction bits replace the ones those R fetch
            ready_vector[r] = context_alive[r] & (vector_row >= 4'd2) & ~context_vector_wait[r]
                            & ~pending[vector_row[2:0] - 3'd2]
                            & ((row + 4'd1 == vector_row) | ((row == vector_row) & context_moving[r]));

            ready_move_odd[r] = context_alive[r] & context_moving[r] & (move_odd <= 4'd8)
                              & ~pending[move_odd[2:0] - 3'd1];
            ready_move_even[r] = context_alive[r] & context_moving[r] & (move_even <= 4'd8)
                               & ~pending[move_even[2:0] - 3'd1];

            ready_angle_odd[r] = staging_busy & (staging_context == r[2:0]) & (staging_next_odd != 4'd0);
            ready_angle_even[r] = staging_busy & (staging_context == r[2:0]) & (staging_next_even != 4'd0);

            // s waits for q and for R_11, which sets the angle -phi_1
            ready_scalar[r] = owner_valid & (owner_context == r[2:0]) & ~owner_scalar_issued & recip_done
                            & (recip_context == r[2:0]) & (row == 4'd1) & (pair_next >= 4'd2);

            ready_single_a[r] = ready_vector[r] | ready_move_odd[r] | ready_angle_odd[r];
            ready_single_b[r] = ready_scalar[r] | ready_move_even[r] | ready_angle_even[r];
            ready_any[r] = ready_pair[r] | ready_single_a[r] | ready_single_b[r];
        end
    end

    // Oldest-first arbitration: a pair takes both CORDICs, single operations one each

    function [C-1:0] oldest;
        input [C-1:0]   request;
        input [C*C-1:0] older;
        integer x;
        integer y;
        begin
            for (x = 0; x < C; x = x + 1) begin
                oldest[x] = request[x];
                for (y = 0; y < C; y = y + 1) begin
                    if ((y != x) & request[y] & older[y*C+x])
                        oldest[x] = 1'b0;
                end
            end
        end
    endfunction

    function [2:0] encode;
        input [C-1:0] onehot;
        integer x;
        begin
            encode = 3'd0;
            for (x = 0; x < C; x = x + 1) begin
                if (onehot[x])
                    encode = encode | x[2:0];
            end
        end
    endfunction

    wire [C-1:0] oldest_any = oldest(ready_any, context_older);
    wire         grant_pair = |(oldest_any & ready_pair);
    wire [C-1:0] oldest_a = oldest(ready_single_a, context_older);
    wire [C-1:0] oldest_b = oldest(ready_single_b, context_older);
    wire [C-1:0] grant_a = grant_pair ? oldest_any : oldest_a;
    wire [C-1:0] grant_b = grant_pair ? oldest_any : oldest_b;
    wire         grant_a_valid = grant_pair | (|oldest_a);
    wire         grant_b_valid = grant_pair | (|oldest_b);
    wire [2:0]   grant_a_context = encode(grant_a);
    wire [2:0]   grant_b_context = encode(grant_b);

    wire [3:0] grant_a_row = context_row[4*grant_a_context +: 4];
    wire [3:0] grant_a_pair_next = context_pair_next[4*grant_a_context +: 4];
    wire [3:0] grant_a_vector_row = context_vector_row[4*grant_a_context +: 4];
    wire [3:0] grant_a_move_odd = context_move_odd[4*grant_a_context +: 4];
    wire [3:0] grant_b_move_even = context_move_even[4*grant_b_context +: 4];

    // Operation of each CORDIC; within a context V, s and M go before V(a)
    reg [2:0] issue_a_op;
    reg [2:0] issue_a_index;
    reg [2:0] issue_a_row;
    reg [2:0] issue_b_op;
    reg [2:0] issue_b_index;

    always @(*) begin
        issue_a_row = grant_a_row[2:0] - 3'd1;
        if (grant_pair) begin
            issue_a_op = (grant_a_row == 4'd1) ? OP_PAIR_LAST : OP_PAIR;
            issue_a_index = grant_a_pair_next[2:0] - 3'd1;
        end else if (|(grant_a & ready_vector)) begin
            // V runs one row ahead of the context's R and M phases
            issue_a_op = OP_VECTOR;
            issue_a_index = grant_a_vector_row[2:0] - 3'd2;
            issue_a_row = grant_a_vector_row[2:0] - 3'd2;
        end else if (|(grant_a & ready_move_odd)) begin
            issue_a_op = OP_MOVE;
            issue_a_index = grant_a_move_odd[2:0] - 3'd1;
        end else begin
            issue_a_op = OP_ANGLE;
            issue_a_index = staging_next_odd[2:0] - 3'd1;
        end

        if (grant_pair) begin
            issue_b_op = issue_a_op;
            issue_b_index = issue_a_index;
        end else if (|(grant_b & ready_scalar)) begin
            issue_b_op = OP_SCALAR;
            issue_b_index = 3'd0;
        end else if (|(grant_b & ready_move_even)) begin
            issue_b_op = OP_MOVE;
            issue_b_index = grant_b_move_even[2:0] - 3'd1;
        end else begin
            issue_b_op = OP_ANGLE;
            issue_b_index = staging_next_even[2:0] - 3'd1;
        end
    end

    wire [TAG-1:0] issue_a_tag = {issue_a_op, grant_a_context, issue_a_index, issue_a_row};
    wire [TAG-1:0] issue_b_tag = {issue_b_op, grant_b_context, issue_b_index, 3'd0};

    // Issue pipeline: three clocks cover the bank read of the pair operations

    reg           issue1_a_valid, issue2_a_valid, issue3_a_valid;
    reg           issue1_b_valid, issue2_b_valid, issue3_b_valid;
    reg [TAG-1:0] issue1_a_tag, issue2_a_tag, issue3_a_tag;
    reg [TAG-1:0] issue1_b_tag, issue2_b_tag, issue3_b_tag;

    // Bank address of every context's next pair, formed beside the arbitration and then selected by it
    reg [8:0] read_address;
    integer q;
    always @(*) begin
        read_address = 9'd0;
        for (q = 0; q < C; q = q + 1) begin
            if (oldest_any[q])
                read_address = read_address | factor_address(context_user[3*q +: 3], context_row[4*q +: 3] - 3'd1,
                                                              context_pair_next[4*q +: 3] - 3'd1);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue1_a_valid <= 1'b0;
            issue2_a_valid <= 1'b0;
            issue3_a_valid <= 1'b0;
            issue1_b_valid <= 1'b0;
            issue2_b_valid <= 1'b0;
            issue3_b_valid <= 1'b0;
            rd_valid <= 1'b0;
        end else begin
            issue1_a_valid <= grant_a_valid;
            issue2_a_valid <= issue1_a_valid;
            issue3_a_valid <= issue2_a_valid;
            issue1_b_valid <= grant_b_valid;
            issue2_b_valid <= issue1_b_valid;
            issue3_b_valid <= issue2_b_valid;
            rd_valid <= grant_pair;
        end
    end

    always @(posedge clk) begin
        issue1_a_tag <= issue_a_tag;
        issue2_a_tag <= issue1_a_tag;
        issue3_a_tag <= issue2_a_tag;
        issue1_b_tag <= issue_b_tag;
        issue2_b_tag <= issue1_b_tag;
        issue3_b_tag <= issue2_b_tag;
        rd_bank <= read_address[8];
        rd_addr <= read_address[7:0];
    end

    // Operand selection, in the clock before the pair operation's bank word arrives

    wire [2:0] select_a_op = tag_op(issue2_a_tag);
    wire [2:0] select_a_context = tag_context(issue2_a_tag);
    wire [2:0] select_a_index = tag_index(issue2_a_tag);
    wire [2:0] select_a_row = tag_row(issue2_a_tag);
    wire [2:0] select_b_op = tag_op(issue2_b_tag);
    wire [2:0] select_b_context = tag_context(issue2_b_tag);
    wire [2:0] select_b_index = tag_index(issue2_b_tag);

    // R on k = i reads entry i - 1 for phi_{i-1}; V reads entry i for |a_i| and phi_i; B only reads even k
    wire       select_a_first = is_pair(select_a_op) & (select_a_index == select_a_row);
    wire [2:0] select_a_entry = (select_a_op == OP_VECTOR) ? select_a_row
                              : (select_a_first ? select_a_row - 3'd1 : select_a_index);
    wire [2:0] select_b_entry = {select_b_index[2:1], 1'b1};
    wire [2:0] select_a_odd_k = {select_a_index[2:1], 1'b0};

    // Select the entry within each context, then the context
    wire [32*C-1:0] entry_of_context_a;
    wire [32*C-1:0] entry_of_context_b;
    genvar g;
    generate
        for (g = 0; g < C; g = g + 1) begin : g_entry_select
            assign entry_of_context_a[32*g +: 32] = context_entries[256*g + 32*select_a_entry +: 32];
            assign entry_of_context_b[32*g +: 32] = context_entries[256*g + 32*select_b_entry +: 32];
        end
    endgenerate

    wire [31:0] stored_a_entry = entry_of_context_a[32*select_a_context +: 32];
    wire [31:0] stored_b_entry = entry_of_context_b[32*select_b_context +: 32];

    // Write buses and fetch signals, assigned below
    wire [2:0]  result_a_op;
    wire [2:0]  result_b_op;
    wire [2:0]  result_a_context;
    wire [2:0]  result_b_context;
    wire [2:0]  result_a_index;
    wire [2:0]  result_b_index;
    wire [31:0] bus_a;
    wire [31:0] bus_b;
    wire        delta_load;
    wire [2:0]  fetch_a_context;
    wire [15:0] delta_next;
    wire        result_a_valid;
    wire        result_b_valid;
    wire [15:0] result_a_x;
    wire [15:0] result_a_field;

    // Values written at the end of this clock are taken from their sources, because an entry freed
    // by its result is selected in exactly the clock that the result is written
    wire written_a_even = result_a_valid & writes_entry(result_a_op) & (result_a_context == select_a_context)
                        & (result_a_index == select_a_entry);
    wire written_a_odd = result_b_valid & writes_entry(result_b_op) & (result_b_context == select_a_context)
                       & (result_b_index == select_a_entry);
    wire written_b = result_b_valid & writes_entry(result_b_op) & (result_b_context == select_b_context)
                   & (result_b_index == select_b_entry);
    wire [31:0] select_a_entry_word = written_a_even ? bus_a : (written_a_odd ? bus_b : stored_a_entry);
    wire [31:0] select_b_entry_word = written_b ? bus_b : stored_b_entry;

    wire written_vector = result_a_valid & (result_a_op == OP_VECTOR) & (result_a_context == select_a_context);
    wire [15:0] select_a_x0 = written_vector ? result_a_x : context_x0[16*select_a_context +: 16];
    wire [15:0] select_a_bits = written_vector ? result_a_field : context_bits[16*select_a_context +: 16];
    wire [15:0] select_a_phi = context_phi[16*select_a_context +: 16];

    // The angle of a row's phase moves is set in this clock by its R on k = i
    wire [15:0] select_a_delta = (delta_load & (fetch_a_context == select_a_context))
                               ? delta_next : context_delta[16*select_a_context +: 16];
    wire [15:0] select_b_delta = (delta_load & (fetch_a_context == select_b_context))
                               ? delta_next : context_delta[16*select_b_context +: 16];
    wire [31:0] select_a_staging = staging_a[32*select_a_odd_k +: 32];
    wire [31:0] select_b_staging = staging_a[32*select_b_entry +: 32];

    // Operands by operation
    reg [1:0]  next_a_mode;
    reg [15:0] next_a_x;
    reg [15:0] next_a_y;
    reg [15:0] next_a_field;
    reg [1:0]  next_b_mode;
    reg [15:0] next_b_x;
    reg [15:0] next_b_y;
    reg [15:0] next_b_field;

    always @(*) begin
        case (select_a_op)
            OP_VECTOR: begin
                next_a_mode = MODE_VECTOR_BITS;
                next_a_x = (select_a_row == 3'd7) ? 16'd4096 : select_a_x0;
                next_a_y = select_a_entry_word[31:16];
                next_a_field = 16'd0;
            end
            OP_PAIR, OP_PAIR_LAST: begin
                next_a_mode = MODE_REPLAY;
                next_a_x = select_a_first ? 16'd0 : select_a_entry_word[31:16];
                next_a_y = 16'd0;
                next_a_field = select_a_bits;
            end
            OP_MOVE: begin
                next_a_mode = MODE_ROTATE;
                next_a_x = select_a_entry_word[31:16];
                next_a_y = select_a_entry_word[15:0];
                next_a_field = select_a_delta;
            end
            default: begin
                next_a_mode = MODE_VECTOR_ANGLE;
                next_a_x = select_a_staging[31:16];
                next_a_y = select_a_staging[15:0];
                next_a_field = 16'd0;
            end
        endcase

        case (select_b_op)
            OP_PAIR, OP_PAIR_LAST: begin
                next_b_mode = MODE_REPLAY;
                next_b_x = select_a_first ? 16'd0 : select_a_entry_word[15:0];
                next_b_y = 16'd0;
                next_b_field = select_a_bits;
            end
            OP_MOVE: begin
                next_b_mode = MODE_ROTATE;
                next_b_x = select_b_entry_word[31:16];
                next_b_y = select_b_entry_word[15:0];
                next_b_field = select_b_delta;
            end
            OP_SCALAR: begin
                next_b_mode = MODE_ROTATE;
                next_b_x = recip_q[31:16];
                next_b_y = recip_q[15:0];
                next_b_field = select_b_delta;
            end
            default: begin
                next_b_mode = MODE_VECTOR_ANGLE;
                next_b_x = select_b_staging[31:16];
                next_b_y = select_b_staging[15:0];
                next_b_field = 16'd0;
            end
        endcase
    end

    // Operand registers; a pair takes its y from the bank word in the next clock
    reg [1:0]  operand_a_mode;
    reg [15:0] operand_a_x;
    reg [15:0] operand_a_y;
    reg [15:0] operand_a_field;
    reg        operand_a_pair;
    reg [15:0] operand_a_angle;         // phi of the entry read
    reg [15:0] operand_a_phi;           // phi_i of the context
    reg [1:0]  operand_b_mode;
    reg [15:0] operand_b_x;
    reg [15:0] operand_b_y;
    reg [15:0] operand_b_field;
    reg        operand_b_pair;

    always @(posedge clk) begin
        operand_a_mode <= next_a_mode;
        operand_a_x <= next_a_x;
        operand_a_y <= next_a_y;
        operand_a_field <= next_a_field;
        operand_a_pair <= is_pair(select_a_op);
        operand_a_angle <= select_a_entry_word[15:0];
        operand_a_phi <= select_a_phi;
        operand_b_mode <= next_b_mode;
        operand_b_x <= next_b_x;
        operand_b_y <= next_b_y;
        operand_b_field <= next_b_field;
        operand_b_pair <= is_pair(select_b_op);
    end

    wire [15:0] cordic_a_y = operand_a_pair ? rd_data[31:16] : operand_a_y;
    wire [15:0] cordic_b_y = operand_b_pair ? rd_data[15:0] : operand_b_y;

    // Fetch, in the clock the pair operation's bank word arrives
    wire [2:0] fetch_a_op = tag_op(issue3_a_tag);
    wire [2:0] fetch_a_index = tag_index(issue3_a_tag);
    wire [2:0] fetch_a_row = tag_row(issue3_a_tag);
    wire [2:0] fetch_b_op = tag_op(issue3_b_tag);
    wire       fetch_a_first = is_pair(fetch_a_op) & (fetch_a_index == fetch_a_row);
    assign     fetch_a_context = tag_context(issue3_a_tag);

    // phi_i is kept at V of row i; the phase-move angle is set at R on k = i
    wire [15:0] delta_minuend = (fetch_a_row == 3'd0) ? 16'd0 : operand_a_angle;
    assign      delta_next = delta_minuend - operand_a_phi;
    wire        phi_load = issue3_a_valid & (fetch_a_op == OP_VECTOR);
    assign      delta_load = issue3_a_valid & fetch_a_first;

    // CORDIC pair

    wire [TAG-1:0] lookup_a_tag;
    wire [TAG-1:0] lookup_b_tag;
    wire           rotated_a_valid;
    wire           rotated_b_valid;
    wire [TAG-1:0] rotated_a_tag;
    wire [TAG-1:0] rotated_b_tag;
    wire [TAG-1:0] result_a_tag;
    wire [TAG-1:0] result_b_tag;
    wire [15:0]    result_a_y;
    wire [15:0]    result_b_x;
    wire [15:0]    result_b_y;
    wire [15:0]    result_b_field;

    // S takes C_k, every other output C
    wire [3:0] lookup_a_k = context_k[4*tag_context(lookup_a_tag) +: 4];
    wire [3:0] lookup_b_k = context_k[4*tag_context(lookup_b_tag) +: 4];
    wire [2:0] gain_a_select = is_pair(tag_op(lookup_a_tag)) ? lookup_a_k[2:0] - 3'd3 : 3'd0;
    wire [2:0] gain_b_select = is_pair(tag_op(lookup_b_tag)) ? lookup_b_k[2:0] - 3'd3 : 3'd0;

    cordic #(.TAG_WIDTH(TAG)) cordic_a (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(issue3_a_valid),
        .in_mode(operand_a_mode),
        .in_x(operand_a_x),
        .in_y(cordic_a_y),
        .in_field(operand_a_field),
        .in_tag(issue3_a_tag),
        .lookup_tag(lookup_a_tag),
        .gain_select(gain_a_select),
        .rotated_valid(rotated_a_valid),
        .rotated_tag(rotated_a_tag),
        .out_valid(result_a_valid),
        .out_tag(result_a_tag),
        .out_x(result_a_x),
        .out_y(result_a_y),
        .out_field(result_a_field)
    );

    cordic #(.TAG_WIDTH(TAG)) cordic_b (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(issue3_b_valid),
        .in_mode(operand_b_mode),
        .in_x(operand_b_x),
        .in_y(cordic_b_y),
        .in_field(operand_b_field),
        .in_tag(issue3_b_tag),
        .lookup_tag(lookup_b_tag),
        .gain_select(gain_b_select),
        .rotated_valid(rotated_b_valid),
        .rotated_tag(rotated_b_tag),
        .out_valid(result_b_valid),
        .out_tag(result_b_tag),
        .out_x(result_b_x),
        .out_y(result_b_y),
        .out_field(result_b_field)
    );

    // Results: write buses, bank write-back

    assign result_a_op = tag_op(result_a_tag);
    assign result_b_op = tag_op(result_b_tag);
    assign result_a_context = tag_context(result_a_tag);
    assign result_b_context = tag_context(result_b_tag);
    assign result_a_index = tag_index(result_a_tag);
    assign result_b_index = tag_index(result_b_tag);

    // A writes odd k, B even k; a pair result is {H_re, H_im} on both
    assign bus_a = {result_a_x, is_pair(result_a_op) ? result_b_x
                              : ((result_a_op == OP_ANGLE) ? result_a_field : result_a_y)};
    assign bus_b = is_pair(result_b_op) ? {result_a_x, result_b_x}
                 : {result_b_x, (result_b_op == OP_ANGLE) ? result_b_field : result_b_y};

    wire [8:0] write_address = factor_address(context_user[3*result_a_context +: 3], tag_row(result_a_tag),
                                              result_a_index);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            wr_valid <= 1'b0;
        else
            wr_valid <= result_a_valid & is_pair(result_a_op);
    end

    always @(posedge clk) begin
        wr_bank <= write_address[8];
        wr_addr <= write_address[7:0];
        wr_data <= {result_a_y, result_b_y};
    end

    // Context storage behind clock gates

    wire       job_take = job_valid & job_ready;
    reg [C-1:0] allocate;

    genvar j;
    generate
        for (g = 0; g < C; g = g + 1) begin : g_context
            for (j = 0; j < 8; j = j + 1) begin : g_entry
                wire write = (j % 2 == 0)
                           ? result_a_valid & writes_entry(result_a_op) & (result_a_context == g) & (result_a_index == j)
                           : result_b_valid & writes_entry(result_b_op) & (result_b_context == g) & (result_b_index == j);
                wire entry_clock;
                reg [31:0] value;
                clock_gate gate (
                    .clk(clk),
                    .enable(write),
                    .scan_en(scan_en),
                    .gated_clk(entry_clock)
                );
                always @(posedge entry_clock) begin
                    value <= (j % 2 == 0) ? bus_a : bus_b;
                end
                assign context_entries[256*g + 32*j +: 32] = value;
            end

            // rho and the direction bits of V(x0, |a_i|)
            wire vector_write = result_a_valid & (result_a_op == OP_VECTOR) & (result_a_context == g);
            wire vector_clock;
            reg [15:0] x0;
            reg [15:0] bits;
            clock_gate vector_gate (
                .clk(clk),
                .enable(vector_write),
                .scan_en(scan_en),
                .gated_clk(vector_clock)
            );
            always @(posedge vector_clock) begin
                x0 <= result_a_x;
                bits <= result_a_field;
            end
            assign context_x0[16*g +: 16] = x0;
            assign context_bits[16*g +: 16] = bits;

            wire phi_clock;
            reg [15:0] phi;
            clock_gate phi_gate (
                .clk(clk),
                .enable(phi_load & (fetch_a_context == g)),
                .scan_en(scan_en),
                .gated_clk(phi_clock)
            );
            always @(posedge phi_clock) begin
                phi <= operand_a_angle;
            end
            assign context_phi[16*g +: 16] = phi;

            wire delta_clock;
            reg [15:0] delta;
            clock_gate delta_gate (
                .clk(clk),
                .enable(delta_load & (fetch_a_context == g)),
                .scan_en(scan_en),
                .gated_clk(delta_clock)
            );
            always @(posedge delta_clock) begin
                delta <= delta_next;
            end
            assign context_delta[16*g +: 16] = delta;

            // Job fields
            wire job_clock;
            reg [2:0]  user;
            reg [3:0]  k;
            reg [31:0] xi;
            clock_gate job_gate (
                .clk(clk),
                .enable(allocate[g]),
                .scan_en(scan_en),
                .gated_clk(job_clock)
            );
            always @(posedge job_clock) begin
                user <= job_user;
                k <= job_k;
                xi <= job_xi;
            end
            assign context_user[3*g +: 3] = user;
            assign context_k[4*g +: 4] = k;
            assign context_xi[32*g +: 32] = xi;
        end
    endgenerate

    // Staging of a_1..a_8 until the eight V(a) are fetched
    wire staging_clock;
    reg [255:0] staging_value;
    clock_gate staging_gate (
        .clk(clk),
        .enable(job_take),
        .scan_en(scan_en),
        .gated_clk(staging_clock)
    );
    always @(posedge staging_clock) begin
        staging_value <= job_a;
    end
    assign staging_a = staging_value;

    // Update job: H_k from R of row 1, s from the scalar move
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_update
            wire write = (g % 2 == 0)
                       ? result_a_valid & (result_a_op == OP_PAIR_LAST) & (result_a_index == g)
                       : result_b_valid & (result_b_op == OP_PAIR_LAST) & (result_b_index == g);
            wire update_clock;
            reg [31:0] value;
            clock_gate gate (
                .clk(clk),
                .enable(write),
                .scan_en(scan_en),
                .gated_clk(update_clock)
            );
            always @(posedge update_clock) begin
                value <= (g % 2 == 0) ? bus_a : bus_b;
            end
            assign upd_h[32*g +: 32] = value;
        end
    endgenerate

    wire scalar_write = result_b_valid & (result_b_op == OP_SCALAR);
    wire scalar_clock;
    reg [31:0] scalar_value;
    clock_gate scalar_gate (
        .clk(clk),
        .enable(scalar_write),
        .scan_en(scan_en),
        .gated_clk(scalar_clock)
    );
    always @(posedge scalar_clock) begin
        scalar_value <= bus_b;
    end
    assign upd_s = scalar_value;

    // Reciprocal unit: oldest context whose final rho is written

    wire [C-1:0] recip_request = context_alive & context_x0_final & ~context_recip_taken;
    wire [C-1:0] recip_grant = oldest(recip_request, context_older);
    wire         recip_start = ~recip_active & (|recip_grant);
    wire [2:0]   recip_start_context = encode(recip_grant);
    wire         scalar_fetch = issue3_b_valid & (fetch_b_op == OP_SCALAR);

    recip reciprocal (
        .clk(clk),
        .rst_n(rst_n),
        .start(recip_start),
        .rho(context_x0[16*recip_start_context +: 16]),
        .xi(context_xi[32*recip_context +: 32]),
        .release_result(scalar_fetch),
        .done(recip_done),
        .q(recip_q)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recip_active <= 1'b0;
            recip_context <= 3'd0;
        end else if (recip_start) begin
            recip_active <= 1'b1;
            recip_context <= recip_start_context;
        end else if (scalar_fetch) begin
            recip_active <= 1'b0;
        end
    end

    // Update job output: owned by the context whose q is ready. The reciprocal unit is always
    // taken before the output, so the output's owner never waits for the reciprocal unit.

    wire       update_take = upd_valid & upd_ready;
    wire       owner_acquire = ~owner_valid & recip_done & ~update_take;
    wire [1:0] result_count = {1'b0, result_a_valid & (result_a_op == OP_PAIR_LAST)}
                            + {1'b0, result_b_valid & (result_b_op == OP_SCALAR)};
    wire [3:0] owner_results_next = owner_results + {2'd0, result_count};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owner_valid <= 1'b0;
            owner_context <= 3'd0;
            owner_results <= 4'd0;
            owner_scalar_issued <= 1'b0;
            upd_valid <= 1'b0;
            upd_user <= 3'd0;
        end else begin
            if (owner_acquire) begin
                owner_valid <= 1'b1;
                owner_context <= recip_context;
                owner_results <= 4'd0;
                owner_scalar_issued <= 1'b0;
                upd_user <= context_user[3*recip_context +: 3];
            end else if (update_take) begin
                owner_valid <= 1'b0;
                owner_results <= 4'd0;
                upd_valid <= 1'b0;
            end else if (owner_valid) begin
                // Eight H_k and s complete the job
                owner_results <= owner_results_next;
                if (owner_results_next == 4'd9)
                    upd_valid <= 1'b1;
                if (grant_b_valid & (issue_b_op == OP_SCALAR))
                    owner_scalar_issued <= 1'b1;
            end
        end
    end

    // Context state updates

    wire [C-1:0] release_context = update_take ? ({{(C-1){1'b0}}, 1'b1} << owner_context) : {C{1'b0}};

    // Allocate the lowest free context
    integer f;
    always @(*) begin
        allocate = {C{1'b0}};
        for (f = C - 1; f >= 0; f = f - 1) begin
            if (~context_alive[f])
                allocate = {{(C-1){1'b0}}, 1'b1} << f;
        end
        if (~job_take)
            allocate = {C{1'b0}};
    end

    wire [C-1:0] alive_next = (context_alive | allocate) & ~release_context;

    // Staging is free once its last V(a) has left the issue pipeline
    wire angle_in_flight = (issue1_a_valid & (tag_op(issue1_a_tag) == OP_ANGLE))
                         | (issue2_a_valid & (tag_op(issue2_a_tag) == OP_ANGLE))
                         | (issue3_a_valid & (tag_op(issue3_a_tag) == OP_ANGLE))
                         | (issue1_b_valid & (tag_op(issue1_b_tag) == OP_ANGLE))
                         | (issue2_b_valid & (tag_op(issue2_b_tag) == OP_ANGLE))
                         | (issue3_b_valid & (tag_op(issue3_b_tag) == OP_ANGLE));
    wire angle_a_issue = grant_a_valid & ~grant_pair & (issue_a_op == OP_ANGLE);
    wire angle_b_issue = grant_b_valid & ~grant_pair & (issue_b_op == OP_ANGLE);
    wire [3:0] staging_next_odd_next = ~angle_a_issue ? staging_next_odd
                                     : ((staging_next_odd == 4'd1) ? 4'd0 : staging_next_odd - 4'd2);
    wire [3:0] staging_next_even_next = angle_b_issue ? staging_next_even - 4'd2 : staging_next_even;
    wire staging_busy_next = job_take
                           | (staging_busy & ((staging_next_odd_next != 4'd0) | (staging_next_even_next != 4'd0)
                                              | angle_in_flight | angle_a_issue | angle_b_issue));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staging_busy <= 1'b0;
            staging_context <= 3'd0;
            staging_next_odd <= 4'd0;
            staging_next_even <= 4'd0;
            job_ready <= 1'b0;
            rot_idle <= 1'b1;
        end else begin
            staging_busy <= staging_busy_next;
            if (job_take) begin
                staging_context <= encode(allocate);
                staging_next_odd <= 4'd7;
                staging_next_even <= 4'd8;
            end else begin
                staging_next_odd <= staging_next_odd_next;
                staging_next_even <= staging_next_even_next;
            end
            job_ready <= ~(&alive_next) & ~staging_busy_next;
            rot_idle <= ~(|alive_next);
        end
    end

    // Age order: a new context is younger than every other
    integer n;
    integer m;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            context_older <= {C*C{1'b0}};
        end else begin
            for (n = 0; n < C; n = n + 1) begin
                if (allocate[n]) begin
                    for (m = 0; m < C; m = m + 1) begin
                        context_older[n*C+m] <= 1'b0;
                        if (m != n)
                            context_older[m*C+n] <= 1'b1;
                    end
                end
            end
        end
    end

    // Per-context program
    integer c;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            context_alive <= {C{1'b0}};
            context_row <= {4*C{1'b0}};
            context_moving <= {C{1'b0}};
            context_pair_next <= {4*C{1'b0}};
            context_move_odd <= {4*C{1'b0}};
            context_move_even <= {4*C{1'b0}};
            context_vector_row <= {4*C{1'b0}};
            context_vector_wait <= {C{1'b0}};
            context_pending <= {8*C{1'b0}};
            context_x0_final <= {C{1'b0}};
            context_recip_taken <= {C{1'b0}};
        end else begin
            context_alive <= alive_next;
            for (c = 0; c < C; c = c + 1) begin : context_program
                reg [3:0] row;
                reg [3:0] pair_next;
                reg [3:0] move_odd;
                reg [3:0] move_even;
                reg [7:0] pending;
                reg       issue_pair;
                reg       issue_vector;
                reg       issue_move_odd;
                reg       issue_move_even;
                row = context_row[4*c +: 4];
                pair_next = context_pair_next[4*c +: 4];
                move_odd = context_move_odd[4*c +: 4];
                move_even = context_move_even[4*c +: 4];
                pending = context_pending[8*c +: 8];
                issue_pair = grant_pair & grant_a[c];
                issue_vector = ~grant_pair & grant_a[c] & (issue_a_op == OP_VECTOR);
                issue_move_odd = ~grant_pair & grant_a[c] & (issue_a_op == OP_MOVE);
                issue_move_even = ~grant_pair & grant_b[c] & (issue_b_op == OP_MOVE);

                // An entry is free once its result leaves the last iteration: the result is written
                // three clocks later, exactly when the next operation fetches it
                if (rotated_a_valid & (tag_context(rotated_a_tag) == c[2:0]) & writes_entry(tag_op(rotated_a_tag)))
                    pending[tag_index(rotated_a_tag)] = 1'b0;
                if (rotated_b_valid & (tag_context(rotated_b_tag) == c[2:0]) & writes_entry(tag_op(rotated_b_tag)))
                    pending[tag_index(rotated_b_tag)] = 1'b0;
                if (rotated_a_valid & (tag_context(rotated_a_tag) == c[2:0]) & (tag_op(rotated_a_tag) == OP_VECTOR))
                    context_vector_wait[c] <= 1'b0;
                if (result_a_valid & (result_a_context == c[2:0]) & (result_a_op == OP_VECTOR)
                    & (tag_row(result_a_tag) == 3'd0))
                    context_x0_final[c] <= 1'b1;
                if (recip_start & recip_grant[c])
                    context_recip_taken[c] <= 1'b1;

                // R phase
                if (issue_pair) begin
                    pending[pair_next[2:0] - 3'd1] = 1'b1;
                    context_pair_next[4*c +: 4] <= pair_next + 4'd1;
                    if ((pair_next == 4'd8) & (row != 4'd1)) begin
                        context_moving[c] <= 1'b1;
                        context_move_odd[4*c +: 4] <= row[0] ? row : row + 4'd1;
                        context_move_even[4*c +: 4] <= row[0] ? row + 4'd1 : row;
                    end
                end

                // V of the next row
                if (issue_vector) begin
                    context_vector_row[4*c +: 4] <= context_vector_row[4*c +: 4] - 4'd1;
                    context_vector_wait[c] <= 1'b1;
                end

                // M phase. The next row's R phase starts only after its last M is issued, because
                // R on k = i replaces the angle those M fetch.
                if (issue_move_odd) begin
                    pending[move_odd[2:0] - 3'd1] = 1'b1;
                    move_odd = move_odd + 4'd2;
                    context_move_odd[4*c +: 4] <= move_odd;
                end
                if (issue_move_even) begin
                    pending[move_even[2:0] - 3'd1] = 1'b1;
                    move_even = move_even + 4'd2;
                    context_move_even[4*c +: 4] <= move_even;
                end
                if ((issue_move_odd | issue_move_even) & (move_odd > 4'd8) & (move_even > 4'd8)) begin
                    context_moving[c] <= 1'b0;
                    context_row[4*c +: 4] <= row - 4'd1;
                    context_pair_next[4*c +: 4] <= row - 4'd1;
                end

                context_pending[8*c +: 8] <= pending;

                // A new job
                if (allocate[c]) begin
                    context_row[4*c +: 4] <= 4'd8;
                    context_moving[c] <= 1'b0;
                    context_pair_next[4*c +: 4] <= 4'd8;
                    context_vector_row[4*c +: 4] <= 4'd9;
                    context_vector_wait[c] <= 1'b0;
                    context_pending[8*c +: 8] <= 8'hff;
                    context_x0_final[c] <= 1'b0;
                    context_recip_taken[c] <= 1'b0;
                end
            end
        end
    end

endmodule
