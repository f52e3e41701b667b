#!/usr/bin/env python3
# Edited copies of RTL modules for the proofs
# Usage: copies.py NAME OUT_DIR writes OUT_DIR/NAME.v, a copy of one RTL file with the edits below: probes
# bring internal signals out as ports, and a deliberately broken copy ("_bad") shows that its proof can fail.
# Every edit must match exactly once. An edit can also be a function of the text, for a block derived from it.
import os
import re
import sys


# rot: probe ports of the entry_pending proof (sign-off mutant 25)
ROT_PENDING_PORTS = (
    "    output reg          rot_idle\n);\n",
    "    output reg          rot_idle,\n\n"
    "    // Proof probes\n"
    "    input  wire         mutant_clear_a,\n"
    "    input  wire         mutant_clear_b,\n"
    "    output wire         mutant_ready_equal,\n"
    "    output wire         mutant_pending_equal,\n"
    "    output wire [31:0]  probe_lemmas\n);\n")

# context_pending as sign-off's mutant 25 keeps it: writes_entry stuck at 1 lets every result that leaves the
# last iteration free its entry. The free inputs mutant_clear_a and mutant_clear_b choose in each clock whether
# a result outside writes_entry frees its entry, on CORDIC A and B apart; this covers the mutant on either use
# and on both. Every other term is the original's.
ROT_PENDING_SHADOW = """
    // Proof probe: context_pending of sign-off's mutant 25, driven by this design's own issue and results
    reg [8*C-1:0] mutant_pending;
    integer mc;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mutant_pending <= {8*C{1'b0}};
        end else begin
            for (mc = 0; mc < C; mc = mc + 1) begin : mutant_program
                reg [3:0] pair_next;
                reg [3:0] move_odd;
                reg [3:0] move_even;
                reg [7:0] pending;
                pair_next = context_pair_next[4*mc +: 4];
                move_odd = context_move_odd[4*mc +: 4];
                move_even = context_move_even[4*mc +: 4];
                pending = mutant_pending[8*mc +: 8];
                if (rotated_a_valid & (tag_context(rotated_a_tag) == mc[2:0])
                    & (writes_entry(tag_op(rotated_a_tag)) | mutant_clear_a))
                    pending[tag_index(rotated_a_tag)] = 1'b0;
                if (rotated_b_valid & (tag_context(rotated_b_tag) == mc[2:0])
                    & (writes_entry(tag_op(rotated_b_tag)) | mutant_clear_b))
                    pending[tag_index(rotated_b_tag)] = 1'b0;
                if (grant_pair & grant_a[mc])
                    pending[pair_next[2:0] - 3'd1] = 1'b1;
                if (~grant_pair & grant_a[mc] & (issue_a_op == OP_MOVE))
                    pending[move_odd[2:0] - 3'd1] = 1'b1;
                if (~grant_pair & grant_b[mc] & (issue_b_op == OP_MOVE))
                    pending[move_even[2:0] - 3'd1] = 1'b1;
                mutant_pending[8*mc +: 8] <= allocate[mc] ? 8'hff : pending;
            end
        end
    end

    assign mutant_pending_equal = (mutant_pending == context_pending);

    // The mutant's pending bits are the original's, less some below pair_next of row 1
    reg     mutant_lemma_ok;
    integer ml;
    always @(*) begin
        mutant_lemma_ok = 1'b1;
        for (ml = 0; ml < C; ml = ml + 1) begin : mutant_lemma
            reg [7:0] freed;
            freed = context_pending[8*ml +: 8] & ~mutant_pending[8*ml +: 8];
            if ((mutant_pending[8*ml +: 8] & ~context_pending[8*ml +: 8]) != 8'd0)
                mutant_lemma_ok = 1'b0;
            if ((freed != 8'd0)
                & ~((context_row[4*ml +: 4] == 4'd1) & ~context_moving[ml] & (context_pair_next[4*ml +: 4] >= 4'd2)
                    & ((freed >> (context_pair_next[4*ml +: 4] - 4'd1)) == 8'd0)))
                mutant_lemma_ok = 1'b0;
        end
    end
"""

READINESS_START = "    always @(*) begin\n        for (r = 0; r < C; r = r + 1) begin : readiness\n"
READINESS_NAMES = ["pair", "vector", "move_odd", "move_even", "angle_odd", "angle_even", "scalar",
                   "single_a", "single_b", "any"]


def rot_pending_readiness(text):
    """Append the readiness block once more, on mutant_pending: the mutant's readiness in this design's state"""
    start = text.index(READINESS_START)
    end = text.index("    end\n\n", start) + len("    end\n")
    block = text[start:end]
    block = block.replace("context_pending", "mutant_pending")
    block = block.replace("ready_", "mutant_ready_")
    block = block.replace(": readiness", ": mutant_readiness")
    block = re.sub(r"\br\b", "mr", block)
    declarations = "".join("    reg [C-1:0] mutant_ready_%s;\n" % name for name in READINESS_NAMES)
    compare = " & ".join("(mutant_ready_%s == ready_%s)" % (name, name) for name in READINESS_NAMES)
    probe = ("\n    // Proof probe: readiness of sign-off's mutant 25 in this design's state, copied from the block above\n"
             + declarations + "    integer mr;\n\n" + block
             + "\n    assign mutant_ready_equal = " + compare + ";\n")
    return text.replace("\nendmodule\n", probe + ROT_PENDING_SHADOW + ROT_PROTOCOL_LEMMAS
                        + "\n    assign probe_lemmas = {lemma_ok[31:1], mutant_lemma_ok};\n" + "\nendmodule\n")


# rot: probe ports and taint of the vector_valid proof (sign-off mutant 100)
ROT_VECTOR_PORTS = (
    "    output reg          rot_idle\n);\n",
    "    output reg          rot_idle,\n\n"
    "    // Proof probes\n"
    "    output wire         probe_result_taint,\n"
    "    output wire         probe_result_valid,\n"
    "    output wire         probe_recip_differs,\n"
    "    output wire         probe_wr_data_taint,\n"
    "    output wire         probe_latency_equal,\n"
    "    output wire [31:0]  probe_lemmas\n);\n")

# Sign-off's mutant 100 loads rho and the direction bits of context 4 whenever CORDIC A's result tag is a
# V(x0, |a_i|) of that context, valid or not. The probe marks what may differ from the original's words:
# - mutant_differs[g]: x0 and bits of context g; set by a load of the mutant alone, cleared when both load the
#   same result word;
# - taint_a_pipe, taint_b_pipe: the word of each CORDIC, from the operand registers to the result, 13 clocks,
#   tainted when its operands read a marked x0 or bits, or a tainted result through a bypass;
# - wr_data_taint: wr_data, loaded from both results in every clock.
# All data is left out: a mark says "may differ", never "differs".
ROT_VECTOR_TAINT = """
    // Proof probe: words that sign-off's mutant 100 may change
    localparam [C-1:0] MUTANT_CONTEXTS = 6'b010000;

    reg [C-1:0] mutant_differs;
    reg [12:0]  taint_a_pipe;
    reg [12:0]  taint_b_pipe;
    reg         wr_data_taint;
    wire        result_a_taint = taint_a_pipe[12];
    wire        result_b_taint = taint_b_pipe[12];

    // Operand selection: x0 feeds V below row 8, bits feed R on both CORDICs, entries feed every operation
    wire select_a_differs = written_vector ? result_a_taint : mutant_differs[select_a_context];
    wire select_a_entry_taint = (written_a_even & result_a_taint) | (written_a_odd & result_b_taint);
    wire select_b_entry_taint = written_b & result_b_taint;
    wire select_a_reads_x0_bits = ((select_a_op == OP_VECTOR) & (select_a_row != 3'd7)) | is_pair(select_a_op);
    wire taint_a_select = (select_a_differs & select_a_reads_x0_bits) | select_a_entry_taint;
    wire taint_b_select = ((select_a_differs | select_a_entry_taint) & is_pair(select_b_op)) | select_b_entry_taint;

    integer mg;
    always @(posedge clk) begin
        taint_a_pipe <= {taint_a_pipe[11:0], taint_a_select};
        taint_b_pipe <= {taint_b_pipe[11:0], taint_b_select};
        wr_data_taint <= result_a_taint | result_b_taint;
        for (mg = 0; mg < C; mg = mg + 1) begin
            if (result_a_valid & (result_a_op == OP_VECTOR) & (result_a_context == mg[2:0]))
                mutant_differs[mg] <= result_a_taint;
            else if (MUTANT_CONTEXTS[mg] & (result_a_op == OP_VECTOR) & (result_a_context == mg[2:0]))
                mutant_differs[mg] <= 1'b1;
        end
    end

    // The taint pipelines are as long as the CORDICs: issue2 valid, delayed 13 clocks, is the result valid
    reg [12:0] valid_a_pipe;
    reg [12:0] valid_b_pipe;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_a_pipe <= 13'd0;
            valid_b_pipe <= 13'd0;
        end else begin
            valid_a_pipe <= {valid_a_pipe[11:0], issue2_a_valid};
            valid_b_pipe <= {valid_b_pipe[11:0], issue2_b_valid};
        end
    end

    assign probe_result_taint = result_a_taint | result_b_taint;
    assign probe_result_valid = result_a_valid | result_b_valid;
    assign probe_recip_differs = recip_start & mutant_differs[recip_start_context];
    assign probe_wr_data_taint = wr_data_taint;
    assign probe_latency_equal = (valid_a_pipe[12] == result_a_valid) & (valid_b_pipe[12] == result_b_valid);
"""

ROT_VECTOR_PROBE = ("\nendmodule\n", ROT_VECTOR_TAINT + "\nendmodule\n")


def rot_vector_lemmas(text):
    """Append the protocol and vector_valid invariants, after the taint probe"""
    return text.replace("\nendmodule\n", ROT_PROTOCOL_LEMMAS + ROT_VECTOR_LEMMAS
                        + "\n    assign probe_lemmas = lemma_ok & vector_lemma_ok;\n\nendmodule\n")


# cordic: valid and tag of every pipeline register, for the invariants of the rot proofs
CORDIC_PROBE = [
    ("    output reg  [15:0]          out_field\n);\n",
     "    output reg  [15:0]          out_field,\n\n"
     "    // Proof probes: positions 0 input, 1 to 8 stages, 9 and 10 gain, 11 result\n"
     "    output wire [11:0]             probe_valid,\n"
     "    output wire [12*TAG_WIDTH-1:0] probe_tag\n);\n"),
    ("\nendmodule\n",
     "\n    assign probe_valid = {out_valid, valid_gain2, valid_gain1, valid_stage};\n"
     "    assign probe_tag = {out_tag, tag_gain2, tag_gain1, tag_stage};\n\nendmodule\n"),
]

# recip: idle state, for the invariants of the rot proofs
RECIP_PROBE = [
    ("    output wire [31:0] q\n);\n",
     "    output wire [31:0] q,\n\n    // Proof probe\n    output wire        probe_idle\n);\n"),
    ("    assign done = (state == STATE_DONE);\n",
     "    assign done = (state == STATE_DONE);\n    assign probe_idle = (state == STATE_IDLE);\n"),
]

# rot: each operation in flight, from issue1 to the result, on both CORDICs
ROT_FLIGHT = [
    ("        .q(recip_q)\n    );\n",
     "        .q(recip_q),\n        .probe_idle(recip_probe_idle)\n    );\n"),
    ("        .out_field(result_a_field)\n    );\n",
     "        .out_field(result_a_field),\n        .probe_valid(cordic_a_probe_valid),\n"
     "        .probe_tag(cordic_a_probe_tag)\n    );\n"),
    ("        .out_field(result_b_field)\n    );\n",
     "        .out_field(result_b_field),\n        .probe_valid(cordic_b_probe_valid),\n"
     "        .probe_tag(cordic_b_probe_tag)\n    );\n"),
    ("    // CORDIC pair\n",
     "    // Proof probe: operations in flight at positions 0 to 14: issue1, issue2, issue3, CORDIC input,\n"
     "    // stages 1 to 8 (11 is the last iteration, the rotated outputs), gain 1, gain 2, result\n"
     "    wire              recip_probe_idle;\n"
     "    wire [11:0]       cordic_a_probe_valid;\n"
     "    wire [11:0]       cordic_b_probe_valid;\n"
     "    wire [12*TAG-1:0] cordic_a_probe_tag;\n"
     "    wire [12*TAG-1:0] cordic_b_probe_tag;\n"
     "    wire [14:0]       flight_a_valid = {cordic_a_probe_valid, issue3_a_valid, issue2_a_valid, issue1_a_valid};\n"
     "    wire [14:0]       flight_b_valid = {cordic_b_probe_valid, issue3_b_valid, issue2_b_valid, issue1_b_valid};\n"
     "    wire [15*TAG-1:0] flight_a_tag = {cordic_a_probe_tag, issue3_a_tag, issue2_a_tag, issue1_a_tag};\n"
     "    wire [15*TAG-1:0] flight_b_tag = {cordic_b_probe_tag, issue3_b_tag, issue2_b_tag, issue1_b_tag};\n\n"
     "    // CORDIC pair\n"),
]


# Invariants of rot's operation protocol, bits 1 to 26 (bit 0 is 1): they make the proofs' properties
# inductive. Each is a property of the original design, proved with it. Names: VW vector_wait, VR vector_row,
# R row, PN pair_next, MV moving, MO/ME move_odd/move_even, P context_pending; an operation in flight is
# valid at its position.
ROT_PROTOCOL_LEMMAS = """
    // Proof probe: invariants of rot's operation protocol
    reg [31:0] lemma_ok;
    reg [4:0]  flight_last_pairs;
    reg [4:0]  flight_scalars;
    integer lc;
    integer lp;
    integer lq;
    integer lr;
    always @(*) begin
        lemma_ok = {32{1'b1}};
        flight_last_pairs = 5'd0;
        flight_scalars = 5'd0;
        for (lp = 0; lp < 15; lp = lp + 1) begin
            if (flight_a_valid[lp] & (tag_op(flight_a_tag[TAG*lp +: TAG]) == OP_PAIR_LAST))
                flight_last_pairs = flight_last_pairs + 5'd1;
            if (flight_b_valid[lp] & (tag_op(flight_b_tag[TAG*lp +: TAG]) == OP_SCALAR))
                flight_scalars = flight_scalars + 5'd1;
        end
        for (lc = 0; lc < C; lc = lc + 1) begin : lemma_context
            reg [3:0] row;
            reg [3:0] pair_next;
            reg [3:0] vector_row;
            reg [3:0] move_odd;
            reg [3:0] move_even;
            reg [7:0] pending;
            reg       alive;
            reg       moving;
            reg       vector_wait;
            reg       owner;
            row = context_row[4*lc +: 4];
            pair_next = context_pair_next[4*lc +: 4];
            vector_row = context_vector_row[4*lc +: 4];
            move_odd = context_move_odd[4*lc +: 4];
            move_even = context_move_even[4*lc +: 4];
            pending = context_pending[8*lc +: 8];
            alive = context_alive[lc];
            moving = context_moving[lc];
            vector_wait = context_vector_wait[lc];
            owner = owner_valid & (owner_context == lc[2:0]);

            // 1: once R of row 1 has started, no V and no M remain
            if ((row == 4'd1) & (pair_next >= 4'd2) & ((vector_row != 4'd1) | vector_wait | moving))
                lemma_ok[1] = 1'b0;
            if (alive & (row == 4'd1) & (pair_next >= 4'd2) & ~owner)
                lemma_ok[1] = 1'b0;
            // 2: a V in flight keeps its entry free; M of the row touch entries from the row on
            if (vector_wait & ~(alive & ~pending[vector_row[2:0] - 3'd1]
                                & (((vector_row == row) & ~moving) | ((vector_row + 4'd1 == row) & moving))))
                lemma_ok[2] = 1'b0;
            // 3: ranges and parities of the row counters
            if (moving & ~((move_odd >= row) & (move_even >= row) & (row >= 4'd2) & move_odd[0] & ~move_even[0]
                           & (move_odd <= 4'd11) & (move_even <= 4'd10)))
                lemma_ok[3] = 1'b0;
            if (alive & ~((row >= 4'd1) & (row <= 4'd8) & (pair_next <= 4'd9)
                          & (moving ? (pair_next == 4'd9) : (pair_next >= row))))
                lemma_ok[3] = 1'b0;
            // V runs at most one row ahead: before the R of its row, or in the M of the row above
            if (alive & moving & ~((vector_row == row) | (vector_row + 4'd1 == row)))
                lemma_ok[3] = 1'b0;
            if (alive & ~moving & ~((vector_row == row) | ((vector_row == row + 4'd1) & (pair_next == row))))
                lemma_ok[3] = 1'b0;

            for (lp = 0; lp < 15; lp = lp + 1) begin
                // 4, 5: a V before its last iteration is the context's one V in flight
                if ((lp <= 11) & flight_a_valid[lp] & (tag_op(flight_a_tag[TAG*lp +: TAG]) == OP_VECTOR)
                    & (tag_context(flight_a_tag[TAG*lp +: TAG]) == lc[2:0])) begin
                    if (~(alive & vector_wait & ({1'b0, tag_index(flight_a_tag[TAG*lp +: TAG])} == vector_row - 4'd1)))
                        lemma_ok[4] = 1'b0;
                    for (lq = 0; lq < lp; lq = lq + 1) begin
                        if (flight_a_valid[lq] & (tag_op(flight_a_tag[TAG*lq +: TAG]) == OP_VECTOR)
                            & (tag_context(flight_a_tag[TAG*lq +: TAG]) == lc[2:0]))
                            lemma_ok[5] = 1'b0;
                    end
                end
                // 6: R on row 1 in flight belongs to the owner, below its pair_next
                if (flight_a_valid[lp] & (tag_op(flight_a_tag[TAG*lp +: TAG]) == OP_PAIR_LAST)
                    & (tag_context(flight_a_tag[TAG*lp +: TAG]) == lc[2:0])
                    & ~(alive & owner & (row == 4'd1) & ~moving
                        & ({1'b0, tag_index(flight_a_tag[TAG*lp +: TAG])} + 4'd1 < pair_next)))
                    lemma_ok[6] = 1'b0;
                if (flight_b_valid[lp] & (tag_op(flight_b_tag[TAG*lp +: TAG]) == OP_PAIR_LAST)
                    & (tag_context(flight_b_tag[TAG*lp +: TAG]) == lc[2:0])
                    & ~(alive & owner & (row == 4'd1) & ~moving
                        & ({1'b0, tag_index(flight_b_tag[TAG*lp +: TAG])} + 4'd1 < pair_next)))
                    lemma_ok[6] = 1'b0;
                // 7: s in flight belongs to the owner, after R on k = 1
                if (flight_b_valid[lp] & (tag_op(flight_b_tag[TAG*lp +: TAG]) == OP_SCALAR)
                    & (tag_context(flight_b_tag[TAG*lp +: TAG]) == lc[2:0])
                    & ~(alive & owner & owner_scalar_issued & (row == 4'd1) & (pair_next >= 4'd2)
                        & (flight_b_tag[TAG*lp +: 6] == 6'd0)))
                    lemma_ok[7] = 1'b0;
                // until it is fetched, q waits for it
                if ((lp <= 2) & flight_b_valid[lp] & (tag_op(flight_b_tag[TAG*lp +: TAG]) == OP_SCALAR)
                    & (tag_context(flight_b_tag[TAG*lp +: TAG]) == lc[2:0])
                    & ~(recip_active & recip_done & (recip_context == lc[2:0])))
                    lemma_ok[7] = 1'b0;
            end

            // 8: every R on row 1 and s of the owner is issued, in flight or counted
            if (owner & ~(alive & ({1'b0, owner_results} + flight_last_pairs + flight_scalars
                                   == ((row == 4'd1) ? {1'b0, pair_next} - 5'd1 : 5'd0) + {4'd0, owner_scalar_issued})))
                lemma_ok[8] = 1'b0;
        end

        // 9: one s per job; no R on row 1 or s without an owner
        if (flight_scalars > {4'd0, owner_scalar_issued})
            lemma_ok[9] = 1'b0;
        if (~owner_valid & ((flight_last_pairs != 5'd0) | (flight_scalars != 5'd0) | (owner_results != 4'd0) | upd_valid))
            lemma_ok[9] = 1'b0;
        if (upd_valid & (owner_results != 4'd9))
            lemma_ok[9] = 1'b0;

        for (lp = 0; lp < 15; lp = lp + 1) begin
            // 10: operations in flight are real ones: V only on A, with its row as its entry, s only on B
            if (flight_a_valid[lp] & ((tag_op(flight_a_tag[TAG*lp +: TAG]) >= OP_SCALAR)
                                      | (tag_context(flight_a_tag[TAG*lp +: TAG]) >= C)
                                      | ((tag_op(flight_a_tag[TAG*lp +: TAG]) == OP_VECTOR)
                                         & (tag_row(flight_a_tag[TAG*lp +: TAG]) != tag_index(flight_a_tag[TAG*lp +: TAG])))))
                lemma_ok[10] = 1'b0;
            if (flight_b_valid[lp] & ((tag_op(flight_b_tag[TAG*lp +: TAG]) > OP_SCALAR)
                                      | (tag_op(flight_b_tag[TAG*lp +: TAG]) == OP_VECTOR)
                                      | (tag_context(flight_b_tag[TAG*lp +: TAG]) >= C)))
                lemma_ok[10] = 1'b0;
            // 11: a pair runs on both CORDICs with one tag, the row aside
            if ((flight_a_valid[lp] & is_pair(tag_op(flight_a_tag[TAG*lp +: TAG])))
                != (flight_b_valid[lp] & is_pair(tag_op(flight_b_tag[TAG*lp +: TAG]))))
                lemma_ok[11] = 1'b0;
            if (flight_a_valid[lp] & is_pair(tag_op(flight_a_tag[TAG*lp +: TAG]))
                & (flight_a_tag[TAG*lp + 3 +: 9] != flight_b_tag[TAG*lp + 3 +: 9]))
                lemma_ok[11] = 1'b0;
        end

        // 12: age is a strict order on the live contexts, so that each grant is one-hot
        for (lp = 0; lp < C; lp = lp + 1) begin
            for (lq = 0; lq < C; lq = lq + 1) begin
                if ((lp != lq) & context_alive[lp] & context_alive[lq]
                    & (context_older[lp*C+lq] == context_older[lq*C+lp]))
                    lemma_ok[12] = 1'b0;
                for (lc = 0; lc < C; lc = lc + 1) begin
                    if (context_alive[lp] & context_alive[lq] & context_alive[lc]
                        & context_older[lp*C+lq] & context_older[lq*C+lc] & ~context_older[lp*C+lc])
                        lemma_ok[12] = 1'b0;
                end
            end
        end
        // 13: the staged job, the reciprocal's context and the owner are live contexts; the owner keeps q
        // until its s is issued
        if ((staging_busy & ~context_alive[staging_context]) | (staging_busy & (staging_context >= C)))
            lemma_ok[13] = 1'b0;
        if ((recip_active | recip_done) & ((recip_context >= C) | ~context_alive[recip_context]))
            lemma_ok[13] = 1'b0;
        if ((recip_done & ~recip_active) | (recip_active == recip_probe_idle))
            lemma_ok[13] = 1'b0;
        if (owner_valid & ~owner_scalar_issued & ~(recip_done & (recip_context == owner_context)))
            lemma_ok[13] = 1'b0;
        if (owner_valid & (owner_context >= C))
            lemma_ok[13] = 1'b0;
        if (recip_active & owner_valid & (recip_context == owner_context) & owner_scalar_issued
            & ~((flight_b_valid[0] & (tag_op(flight_b_tag[0 +: TAG]) == OP_SCALAR))
                | (flight_b_valid[1] & (tag_op(flight_b_tag[TAG +: TAG]) == OP_SCALAR))
                | (flight_b_valid[2] & (tag_op(flight_b_tag[2*TAG +: TAG]) == OP_SCALAR))))
            lemma_ok[13] = 1'b0;
        if (recip_active & ~context_recip_taken[recip_context])
            lemma_ok[13] = 1'b0;
        if (owner_valid & ~context_recip_taken[owner_context])
            lemma_ok[13] = 1'b0;

        // 14, 25, 26: a V(a), R or M before its last iteration holds its entry pending; 21: the only one on
        // its entry; 22 to 24: of a live context; 15: a V(a) in flight comes before the V that reads its entry
        for (lp = 0; lp < 12; lp = lp + 1) begin
            for (lc = 0; lc < 2; lc = lc + 1) begin : lemma_write
                reg        valid;
                reg [11:0] tag;
                valid = (lc == 0) ? flight_a_valid[lp] : flight_b_valid[lp];
                tag = (lc == 0) ? flight_a_tag[TAG*lp +: TAG] : flight_b_tag[TAG*lp +: TAG];
                for (lr = 0; lr < C; lr = lr + 1) begin
                    if (valid & (tag_op(tag) == OP_ANGLE) & (tag_context(tag) == lr[2:0])
                        & ~context_pending[8*lr + tag_index(tag)])
                        lemma_ok[14] = 1'b0;
                    if (valid & is_pair(tag_op(tag)) & (tag_context(tag) == lr[2:0])
                        & ~context_pending[8*lr + tag_index(tag)])
                        lemma_ok[25] = 1'b0;
                    if (valid & (tag_op(tag) == OP_MOVE) & (tag_context(tag) == lr[2:0])
                        & ~context_pending[8*lr + tag_index(tag)])
                        lemma_ok[26] = 1'b0;
                    if (valid & (tag_op(tag) == OP_ANGLE) & (tag_context(tag) == lr[2:0]) & ~context_alive[lr])
                        lemma_ok[22] = 1'b0;
                    if (valid & is_pair(tag_op(tag)) & (tag_context(tag) == lr[2:0]) & ~context_alive[lr])
                        lemma_ok[23] = 1'b0;
                    if (valid & (tag_op(tag) == OP_MOVE) & (tag_context(tag) == lr[2:0]) & ~context_alive[lr])
                        lemma_ok[24] = 1'b0;
                    if (valid & (tag_op(tag) == OP_ANGLE) & (tag_context(tag) == lr[2:0])
                        & ~(context_vector_row[4*lr +: 4] >= {1'b0, tag_index(tag)} + 4'd2))
                        lemma_ok[15] = 1'b0;
                end
                for (lq = 0; lq < 12; lq = lq + 1) begin
                    if (valid & (tag_op(tag) != OP_VECTOR) & (tag_op(tag) != OP_SCALAR) & (lq != lp)
                        & ((flight_a_valid[lq] & (flight_a_tag[TAG*lq + 3 +: 6] == tag[8:3])
                            & (tag_op(flight_a_tag[TAG*lq +: TAG]) != OP_VECTOR))
                           | (flight_b_valid[lq] & (flight_b_tag[TAG*lq + 3 +: 6] == tag[8:3])
                              & (tag_op(flight_b_tag[TAG*lq +: TAG]) != OP_SCALAR))))
                        lemma_ok[21] = 1'b0;
                end
            end
            if (flight_a_valid[lp] & flight_b_valid[lp] & (flight_a_tag[TAG*lp + 3 +: 6] == flight_b_tag[TAG*lp + 3 +: 6])
                & (tag_op(flight_a_tag[TAG*lp +: TAG]) != OP_VECTOR) & (tag_op(flight_b_tag[TAG*lp +: TAG]) != OP_SCALAR)
                & ~is_pair(tag_op(flight_a_tag[TAG*lp +: TAG])))
                lemma_ok[21] = 1'b0;
        end

        // 16: the staged job's V(a) not yet issued hold their entries, before any use of them
        if (staging_busy & ~(((staging_next_odd == 4'd0) | (staging_next_odd == 4'd1) | (staging_next_odd == 4'd3)
                              | (staging_next_odd == 4'd5) | (staging_next_odd == 4'd7))
                             & ((staging_next_even == 4'd0) | (staging_next_even == 4'd2) | (staging_next_even == 4'd4)
                                | (staging_next_even == 4'd6) | (staging_next_even == 4'd8))))
            lemma_ok[16] = 1'b0;
        for (lc = 1; lc <= 8; lc = lc + 1) begin
            if (staging_busy & (staging_context < C)
                & (((lc % 2 == 1) & (lc <= staging_next_odd)) | ((lc % 2 == 0) & (lc <= staging_next_even)))) begin
                if (~(context_pending[8*staging_context + lc - 1]
                      & (context_vector_row[4*staging_context +: 4] >= lc + 1)))
                    lemma_ok[16] = 1'b0;
                for (lp = 0; lp < 12; lp = lp + 1) begin
                    if ((flight_a_valid[lp] & (flight_a_tag[TAG*lp + 3 +: 6] == {staging_context, lc[2:0] - 3'd1}))
                        | (flight_b_valid[lp] & (flight_b_tag[TAG*lp + 3 +: 6] == {staging_context, lc[2:0] - 3'd1})))
                        lemma_ok[16] = 1'b0;
                end
            end
        end
        // 17: staging is busy while a V(a) waits or is in the issue pipeline
        if (staging_busy & (staging_next_odd == 4'd0) & (staging_next_even == 4'd0)) begin
            lemma_ok[17] = 1'b0;
            for (lp = 0; lp < 4; lp = lp + 1) begin
                if ((flight_a_valid[lp] & (tag_op(flight_a_tag[TAG*lp +: TAG]) == OP_ANGLE)
                     & (tag_context(flight_a_tag[TAG*lp +: TAG]) == staging_context))
                    | (flight_b_valid[lp] & (tag_op(flight_b_tag[TAG*lp +: TAG]) == OP_ANGLE)
                       & (tag_context(flight_b_tag[TAG*lp +: TAG]) == staging_context)))
                    lemma_ok[17] = 1'b1;
            end
        end
        for (lp = 0; lp < 3; lp = lp + 1) begin
            if ((flight_a_valid[lp] & (tag_op(flight_a_tag[TAG*lp +: TAG]) == OP_ANGLE)
                 & ~(staging_busy & (tag_context(flight_a_tag[TAG*lp +: TAG]) == staging_context)))
                | (flight_b_valid[lp] & (tag_op(flight_b_tag[TAG*lp +: TAG]) == OP_ANGLE)
                   & ~(staging_busy & (tag_context(flight_b_tag[TAG*lp +: TAG]) == staging_context))))
                lemma_ok[17] = 1'b0;
        end
        if (job_ready & (staging_busy | (&context_alive)))
            lemma_ok[17] = 1'b0;

        // 19: an M in flight is of its context's M phase, or of the row above, ahead of this row's R;
        // 20: an R in flight (row > 1) is of its context's row, below pair_next, ahead of its M
        for (lp = 0; lp < 12; lp = lp + 1) begin
            for (lc = 0; lc < 2; lc = lc + 1) begin : lemma_order
                reg        valid;
                reg [11:0] tag;
                reg [3:0]  k;
                valid = (lc == 0) ? flight_a_valid[lp] : flight_b_valid[lp];
                tag = (lc == 0) ? flight_a_tag[TAG*lp +: TAG] : flight_b_tag[TAG*lp +: TAG];
                k = {1'b0, tag_index(tag)} + 4'd1;
                for (lr = 0; lr < C; lr = lr + 1) begin
                    if (valid & (tag_op(tag) == OP_MOVE) & (tag_context(tag) == lr[2:0])
                        & ~(context_alive[lr]
                            & (context_moving[lr] ? (k >= context_row[4*lr +: 4])
                                                  : ((k >= context_row[4*lr +: 4] + 4'd1) & (context_pair_next[4*lr +: 4] <= k)))))
                        lemma_ok[19] = 1'b0;
                    if (valid & (tag_op(tag) == OP_PAIR) & (tag_context(tag) == lr[2:0])
                        & ~(context_alive[lr] & (context_row[4*lr +: 4] >= 4'd2) & (k >= context_row[4*lr +: 4])
                            & (context_moving[lr] ? (k[0] ? (k >= context_move_odd[4*lr +: 4]) : (k >= context_move_even[4*lr +: 4]))
                                                  : (k < context_pair_next[4*lr +: 4]))))
                        lemma_ok[20] = 1'b0;
                end
            end
        end

        // 18: the entry of the last V stays free until R on k = i of its row
        for (lc = 0; lc < C; lc = lc + 1) begin
            if (context_alive[lc] & context_pending[8*lc + {29'd0, context_vector_row[4*lc +: 3] - 3'd1}]
                & ((~context_moving[lc] & (context_pair_next[4*lc +: 4] == context_row[4*lc +: 4])
                    & (context_vector_row[4*lc +: 4] == context_row[4*lc +: 4]))
                   | (context_moving[lc] & (context_vector_row[4*lc +: 4] + 4'd1 == context_row[4*lc +: 4]))))
                lemma_ok[18] = 1'b0;
        end
    end
"""


# Invariants of the vector_valid proof beside the protocol's: time since the reset, allocations since the
# reset and time since the last job; where the mutant's marks can be
ROT_VECTOR_LEMMAS = """
    // Proof probe: invariants of the vector_valid proof
    reg [5:0] since_reset;              // clocks since the reset, 0 while it is asserted and in the clock after
    reg [2:0] alloc_count;              // jobs taken since the reset, up to 7
    reg [2:0] take_age;                 // clocks since the last job was taken, up to 7
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_reset <= 6'd0;
            alloc_count <= 3'd0;
            take_age <= 3'd0;
        end else begin
            if (since_reset != 6'd63)
                since_reset <= since_reset + 6'd1;
            if (job_take & (alloc_count != 3'd7))
                alloc_count <= alloc_count + 3'd1;
            if (job_take)
                take_age <= 3'd1;
            else if (take_age != 3'd7)
                take_age <= take_age + 3'd1;
        end
    end

    reg [31:0] vector_lemma_ok;
    integer vc;
    integer vp;
    integer vq;
    always @(*) begin : vector_lemmas
        reg [5:0] spacing;
        vector_lemma_ok = {32{1'b1}};
        for (vp = 0; vp < 15; vp = vp + 1) begin
            // 0: operations left from before the reset are invalid; an invalid operation issued since is V(a)
            if (vp >= since_reset) begin
                if (flight_a_valid[vp] | flight_b_valid[vp])
                    vector_lemma_ok[0] = 1'b0;
            end else begin
                if ((~flight_a_valid[vp] & (tag_op(flight_a_tag[TAG*vp +: TAG]) != OP_ANGLE))
                    | (~flight_b_valid[vp] & (tag_op(flight_b_tag[TAG*vp +: TAG]) != OP_ANGLE)))
                    vector_lemma_ok[0] = 1'b0;
            end
        end
        // 1: context c is allocated only after c jobs since the reset
        for (vc = 0; vc < C; vc = vc + 1) begin
            if (context_alive[vc] & ({1'b0, alloc_count} < vc + 1))
                vector_lemma_ok[1] = 1'b0;
        end
        // 2: five clocks at least between jobs, one after the reset
        spacing = 6'd5 * ({3'd0, alloc_count} - 6'd1) + ((take_age > 3'd5) ? 6'd5 : {3'd0, take_age}) + 6'd1;
        if ((alloc_count != 3'd0) & ((take_age == 3'd0) | (since_reset < spacing)))
            vector_lemma_ok[2] = 1'b0;
        if ((alloc_count != 3'd0) & (take_age <= 3'd4)
            & (job_ready | ~staging_busy | ({1'b0, staging_next_odd} + {2'd0, take_age, 1'b0} < 5'd9)))
            vector_lemma_ok[2] = 1'b0;
        if ((since_reset == 6'd0) & job_ready)
            vector_lemma_ok[2] = 1'b0;
        // 3: a marked context is free, or has not written the rho of its row 8: its V is to come or in flight
        for (vc = 0; vc < C; vc = vc + 1) begin : vector_mark
            reg fresh;
            fresh = (context_vector_row[4*vc +: 4] == 4'd9);
            for (vp = 0; vp < 15; vp = vp + 1) begin
                if (flight_a_valid[vp] & (flight_a_tag[TAG*vp + 3 +: 9] == {OP_VECTOR, vc[2:0], 3'd7}))
                    fresh = 1'b1;
            end
            if (mutant_differs[vc] & context_alive[vc] & ~fresh)
                vector_lemma_ok[3] = 1'b0;
            if (mutant_differs[vc] & ~MUTANT_CONTEXTS[vc])
                vector_lemma_ok[3] = 1'b0;
            // 6: rho of row 1 is written after the last V, and before the reciprocal starts
            if (context_alive[vc] & context_x0_final[vc] & (context_vector_row[4*vc +: 4] != 4'd1))
                vector_lemma_ok[6] = 1'b0;
            if (context_alive[vc] & context_recip_taken[vc] & ~context_x0_final[vc])
                vector_lemma_ok[6] = 1'b0;
            for (vp = 0; vp < 15; vp = vp + 1) begin
                if (context_alive[vc] & context_x0_final[vc] & flight_a_valid[vp]
                    & (tag_op(flight_a_tag[TAG*vp +: TAG]) == OP_VECTOR) & (tag_context(flight_a_tag[TAG*vp +: TAG]) == vc[2:0]))
                    vector_lemma_ok[6] = 1'b0;
            end
        end
        // 4: an R or V issued after a V of its context is 13 positions behind it at least
        for (vp = 0; vp < 15; vp = vp + 1) begin
            for (vq = 0; vq < 15; vq = vq + 1) begin
                if ((vq < vp) & (vp < vq + 13) & flight_a_valid[vp] & flight_a_valid[vq]
                    & (tag_op(flight_a_tag[TAG*vp +: TAG]) == OP_VECTOR)
                    & ((tag_op(flight_a_tag[TAG*vq +: TAG]) == OP_VECTOR) | is_pair(tag_op(flight_a_tag[TAG*vq +: TAG])))
                    & (tag_context(flight_a_tag[TAG*vp +: TAG]) == tag_context(flight_a_tag[TAG*vq +: TAG])))
                    vector_lemma_ok[4] = 1'b0;
            end
        end
        // 5: marked words come from operations issued before the reset
        for (vp = 0; vp < 13; vp = vp + 1) begin
            if ((taint_a_pipe[vp] | taint_b_pipe[vp]) & ({2'd0, since_reset} > vp + 2))
                vector_lemma_ok[5] = 1'b0;
        end
        if (wr_data_taint & wr_valid)
            vector_lemma_ok[5] = 1'b0;
        // 8: a V past its last iteration is its context's last V
        for (vp = 12; vp < 15; vp = vp + 1) begin
            for (vc = 0; vc < C; vc = vc + 1) begin
                if (flight_a_valid[vp] & (tag_op(flight_a_tag[TAG*vp +: TAG]) == OP_VECTOR)
                    & (tag_context(flight_a_tag[TAG*vp +: TAG]) == vc[2:0])
                    & ~(context_alive[vc]
                        & (context_vector_row[4*vc +: 4] <= {1'b0, tag_index(flight_a_tag[TAG*vp +: TAG])} + 4'd1)
                        & (~context_vector_wait[vc]
                           | (context_vector_row[4*vc +: 4] <= {1'b0, tag_index(flight_a_tag[TAG*vp +: TAG])}))))
                    vector_lemma_ok[8] = 1'b0;
            end
        end
        // 7: the latency check's pipelines are the operations' valid bits
        if ((valid_a_pipe != flight_a_valid[14:2]) | (valid_b_pipe != flight_b_valid[14:2]))
            vector_lemma_ok[7] = 1'b0;
    end
"""


# sram_2p_256x32 and bank_ports: the macro pins, for the bank_write_data proof (sign-off mutant 100). The macro
# is cut out at its pins, named and sized as in the kit's model RM_IHPSG13_2P_256x32_c2_bm_bist.v. The model
# writes DIN only under MEN and WEN, so MEN, WEN and DIN of each port are probes of their own; every other input
# pin is a field of probe_pins, in the model's order; DOUT comes in from outside. The wrapper must connect every
# pin of the model once.
MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
MACRO_WRITE_PINS = ["A_MEN", "A_WEN", "A_DIN", "B_MEN", "B_WEN", "B_DIN"]


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit("copies.py: edit not matched exactly once: %r" % old)
    return text.replace(old, new)


def macro_pins():
    """(direction, width, name) of every pin of the kit's model, in its order"""
    path = "%s/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/%s.v" % (os.environ["PDK_ROOT"], MACRO)
    declarations = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", open(path).read(), re.M)
    if not declarations:
        sys.exit("copies.py: no pins read from %s" % path)
    return [(direction, int(msb or 0) + 1, name) for direction, msb, name in declarations]


def probe_list(banks):
    """(direction, width, name) of each pin probe of `banks` macros: outputs out, DOUT in"""
    pins = macro_pins()
    own = [("input" if direction == "output" else "output", banks * width, "probe_" + name.lower())
           for direction, width, name in pins if direction == "output" or name in MACRO_WRITE_PINS]
    other = sum(width for direction, width, name in pins
                if direction == "input" and name not in MACRO_WRITE_PINS)
    return own + [("output", banks * other, "probe_pins")]


def probe_ports(banks):
    lines = ["    %-6s wire %-9s %s" % (direction, "[%d:0]" % (width - 1) if width > 1 else "", name)
             for direction, width, name in probe_list(banks)]
    return ",\n".join(lines) + "\n);\n"


def sram_macro_cut(text):
    """The macro replaced by its pins: every input pin out on a probe, DOUT in from a probe"""
    start = text.index("    %s macro (\n" % MACRO)
    end = text.index("    );\n", start) + len("    );\n")
    connected = re.findall(r"^\s*\.(\w+)\((.*?)\),?$", text[start:end], re.M)
    connections = dict(connected)
    pins = macro_pins()
    if len(connected) != len(connections) or sorted(connections) != sorted(name for _, _, name in pins):
        sys.exit("copies.py: the wrapper does not connect each pin of %s once" % MACRO)
    cut = "    // Proof probe: the macro cut out at its pins; DOUT comes in from outside\n"
    other = []
    for direction, width, name in pins:
        if direction == "output":
            cut += "    assign %s = probe_%s;\n" % (connections[name], name.lower())
        elif name in MACRO_WRITE_PINS:
            cut += "    assign probe_%s = %s;\n" % (name.lower(), connections[name])
        else:
            other.append(connections[name])
    cut += "    assign probe_pins = {%s};\n" % ", ".join(other)
    text = text[:start] + cut + text[end:]
    return replace_once(text, "    output wire [31:0] b_read_data\n);\n",
                        "    output wire [31:0] b_read_data,\n\n"
                        "    // Proof probes: the macro's pins\n" + probe_ports(1))


def bank_ports_pins(text):
    """Both banks' macro pins brought out, bank 1 above bank 0"""
    text = replace_once(text, "    output reg  [7:0]  loop_lat_max\n);\n",
                        "    output reg  [7:0]  loop_lat_max,\n\n"
                        "    // Proof probes: both banks' macro pins, bank 1 above bank 0\n" + probe_ports(2))
    connections = "".join(",\n                .%s(%s[%d*bank +: %d])" % (name, name, width // 2, width // 2)
                          for direction, width, name in probe_list(2))
    last = "                .b_read_data(b_dout[32*bank +: 32])"
    return replace_once(text, last + "\n            );\n", last + connections + "\n            );\n")


COPIES = {
    # Probe: cmac's symbol_event, the D input of sym_valid
    "symbol_valid_reset_probe": ("rtl/cmac.v", [
        ("    output wire         mac_quiet\n);\n",
         "    output wire         mac_quiet,\n    output wire         symbol_event_probe\n);\n"),
        ("    wire symbol_event = y_ready | erasure_fire;\n",
         "    wire symbol_event = y_ready | erasure_fire;\n    assign symbol_event_probe = symbol_event;\n"),
    ]),

    # Deliberate test bug: the erasure timer keeps running through a reset
    "symbol_valid_reset_bad": ("rtl/cmac.v", [
        ("    output wire         mac_quiet\n);\n",
         "    output wire         mac_quiet,\n    output wire         symbol_event_probe\n);\n"),
        ("    wire symbol_event = y_ready | erasure_fire;\n",
         "    wire symbol_event = y_ready | erasure_fire;\n    assign symbol_event_probe = symbol_event;\n"),
        ("    always @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n"
         "            erasure_active <= 1'b0;\n            erasure_count <= 5'd0;\n        end else if (vec_valid) begin\n",
         "    always @(posedge clk) begin\n        if (1'b0) begin\n"
         "            erasure_active <= 1'b0;\n            erasure_count <= 5'd0;\n        end else if (vec_valid) begin\n"),
    ]),

    # Deliberate test bug: a strobe advances the chip-period clock
    "training_phase_bad": ("rtl/sched.v", [
        ("                period_clock <= period_end ? 6'd0 : period_clock + 6'd1;\n",
         "                period_clock <= period_end ? 6'd0 : period_clock + 6'd1 + {5'd0, chip_strobe};\n"),
    ]),

    # Deliberate test bug: DBG_DATA decoded without the access strobe
    "access_data_reset_bad": ("rtl/regs.v", [
        ("    wire       debug_access = access_valid & (access_address == ADDRESS_DBG_DATA);\n",
         "    wire       debug_access = (access_address == ADDRESS_DBG_DATA);\n"),
    ]),

    # Probe: valid and tag of every CORDIC pipeline register
    "cordic_probe": ("rtl/cordic.v", CORDIC_PROBE),

    # Probe: idle state of the reciprocal unit
    "recip_probe": ("rtl/recip.v", RECIP_PROBE),

    # Probe: sign-off mutant 25's context_pending and readiness beside the original's
    "rot_pending_probe": ("rtl/rot.v", [ROT_PENDING_PORTS] + ROT_FLIGHT + [rot_pending_readiness]),

    # Deliberate test bug: R of a row starts before its V(x0, |a_i|) leaves the last iteration
    "entry_pending_bad": ("rtl/rot.v", [
        ROT_PENDING_PORTS,
        *ROT_FLIGHT,
        ("                          & (vector_row == row) & ~context_vector_wait[r] & pair_data_ready\n",
         "                          & (vector_row == row) & pair_data_ready\n"),
        rot_pending_readiness,
    ]),

    # Probe: words that sign-off mutant 100 may change
    "rot_vector_probe": ("rtl/rot.v", [ROT_VECTOR_PORTS] + ROT_FLIGHT + [ROT_VECTOR_PROBE, rot_vector_lemmas]),

    # Deliberate test bug: V of row 8 takes x0, which is not written yet in a new job
    "vector_valid_bad": ("rtl/rot.v", [
        ROT_VECTOR_PORTS,
        *ROT_FLIGHT,
        ("                next_a_x = (select_a_row == 3'd7) ? 16'd4096 : select_a_x0;\n",
         "                next_a_x = select_a_x0;\n"),
        ROT_VECTOR_PROBE,
        rot_vector_lemmas,
        ("    wire select_a_reads_x0_bits = ((select_a_op == OP_VECTOR) & (select_a_row != 3'd7)) | is_pair(select_a_op);\n",
         "    wire select_a_reads_x0_bits = (select_a_op == OP_VECTOR) | is_pair(select_a_op);\n"),
        # The same mutant on context 0, the first allocated, for a short counterexample
        ("    localparam [C-1:0] MUTANT_CONTEXTS = 6'b010000;\n", "    localparam [C-1:0] MUTANT_CONTEXTS = 6'b000001;\n"),
    ]),

    # Probe: the factor-bank macro cut out at its pins, DOUT from outside
    "sram_macro_pins": ("rtl/sram_2p_256x32.v", [sram_macro_cut]),

    # Probe: both banks' macro pins
    "bank_ports_probe": ("rtl/bank_ports.v", [bank_ports_pins]),

    # Deliberate test bug: bank 0's port B takes rot's write without wr_valid
    "bank_write_data_bad": ("rtl/bank_ports.v", [
        ("    wire [1:0] rot_write = {wr_valid & wr_bank, wr_valid & ~wr_bank};\n",
         "    wire [1:0] rot_write = {wr_valid & wr_bank, ~wr_bank};\n"),
        bank_ports_pins,
    ]),
}


def main():
    name, out_dir = sys.argv[1], sys.argv[2]
    source, edits = COPIES[name]
    text = open(source).read()
    for edit in edits:
        if callable(edit):
            text = edit(text)
            continue
        old, new = edit
        if text.count(old) != 1:
            sys.exit("copies.py: %s: edit not matched exactly once: %r" % (name, old))
        text = text.replace(old, new)

    path = "%s/%s.v" % (out_dir, name)
    with open(path, "w") as out:
        out.write("// generated by tests/proofs/copies.py %s from %s; do not edit\n" % (name, source))
        out.write(text)
    print("copies.py: %s written" % path)


main()
