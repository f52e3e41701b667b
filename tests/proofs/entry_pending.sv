// Entry-pending bits that sign-off's mutant 25 clears

// Sign-off's mutant 25 sets writes_entry to 1 in rot's context_pending logic: every result that leaves the
// last CORDIC iteration frees its entry, V(x0, |a_i|), R on row 1 and s too. context_pending is read only by
// the readiness block, and is its own next state with the issue and results. The probe keeps the mutant's
// context_pending beside the original's, driven by the same issue and results, and copies the readiness
// block onto it. Property: both readiness vectors are equal in every clock. Then the arbitration, and so
// every register and output, is the same in the mutant, and its context_pending stays the probe's.
// - V(x0, |a_i|) frees entry i, which nothing sets while the V is in flight: a no-op.
// - R on row 1 and s free entries below the context's next k; row 1 is the context's last, so no
//   readiness term reads them again before the context is allocated anew, which sets all eight.
// The probe's invariants (probe_lemmas) make the property inductive:
// - base: from a start of zeros, the property and every invariant hold (any inputs);
// - step: from any state where they hold, they hold one clock later (any inputs).
// Free inputs: every port of rot, and whether each CORDIC's result outside writes_entry frees its entry in
// each clock (covers the mutant on either use and on both).
module entry_pending (
    input wire         clk,
    input wire         rst_n,
    input wire         scan_en,
    input wire         job_valid,
    input wire [2:0]   job_user,
    input wire [3:0]   job_k,
    input wire [255:0] job_a,
    input wire [31:0]  job_xi,
    input wire [31:0]  rd_data,
    input wire         upd_ready,
    input wire         mutant_clear_a,
    input wire         mutant_clear_b
);

    wire        mutant_ready_equal;
    wire        mutant_pending_equal;
    wire [31:0] probe_lemmas;

    rot rotation (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .job_valid(job_valid),
        .job_ready(),
        .job_user(job_user),
        .job_k(job_k),
        .job_a(job_a),
        .job_xi(job_xi),
        .rd_valid(),
        .rd_bank(),
        .rd_addr(),
        .rd_data(rd_data),
        .wr_valid(),
        .wr_bank(),
        .wr_addr(),
        .wr_data(),
        .upd_valid(),
        .upd_ready(upd_ready),
        .upd_user(),
        .upd_h(),
        .upd_s(),
        .rot_idle(),
        .mutant_clear_a(mutant_clear_a),
        .mutant_clear_b(mutant_clear_b),
        .mutant_ready_equal(mutant_ready_equal),
        .mutant_pending_equal(mutant_pending_equal),
        .probe_lemmas(probe_lemmas)
    );

    wire invariant = mutant_ready_equal && (&probe_lemmas);

`ifdef SHADOW_CHECK
    // The probe's copy of context_pending, with no extra clear, is the original's
    always @(*) begin
        assume (!mutant_clear_a && !mutant_clear_b);
        assert (mutant_pending_equal);
    end
`elsif STEP
    // Any state that meets the invariant, then one clock with any inputs
    reg started = 1'b0;
    always @(posedge clk) started <= 1'b1;
    always @(*) begin
        if (!started)
            assume (invariant);
        else
            assert (invariant);
    end
`elsif PROPERTY_ONLY
    always @(*) assert (mutant_ready_equal);
`else
    always @(*) assert (invariant);
`endif

endmodule
