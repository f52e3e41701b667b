// rho and direction bits that sign-off's mutant 100 loads without a valid result

// Sign-off's mutant 100 drops result_a_valid from vector_write of rot's context 4: x0 and bits of context 4
// load whenever CORDIC A's result tag is a V(x0, |a_i|) of context 4, valid or not. An invalid one is left in
// the pipeline by a reset during a V. The probe marks, without any data, what may differ from the original:
// x0 and bits of the context after such a load, each CORDIC's word whose operands read a marked word, and
// wr_data loaded from a marked result. Property, in every clock:
// - no marked result is valid, so the entries, x0, bits, phi, delta, H and s, which load only valid results,
//   are the original's, and so are every valid operation's operands;
// - the reciprocal unit never starts on a marked rho;
// - wr_data is marked only while wr_valid is 0; bank_ports passes no such wr_data to an output or an SRAM
//   write (proof bank_write_data);
// - the marks ride the CORDICs' latency: issue2 valid, 13 clocks later, is the result valid.
// The control logic reads no data word, so every control output is the original's, and so is every data
// output but wr_data while wr_valid is 0.
// The probe's invariants (probe_lemmas) make the property inductive:
// - base: from a start of zeros, the property and every invariant hold (any inputs);
// - step: from any state where they hold, they hold one clock later (any inputs).
// Free inputs: every port of rot but scan_en, which is 0 (scan shift opens every clock gate); resets at any
// clock.
module vector_valid (
    input wire         clk,
    input wire         rst_n,
    input wire         scan_en,
    input wire         job_valid,
    input wire [2:0]   job_user,
    input wire [3:0]   job_k,
    input wire [255:0] job_a,
    input wire [31:0]  job_xi,
    input wire [31:0]  rd_data,
    input wire         upd_ready
);

    wire wr_valid;
    wire probe_result_taint;
    wire probe_result_valid;
    wire probe_recip_differs;
    wire probe_wr_data_taint;
    wire probe_latency_equal;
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
        .wr_valid(wr_valid),
        .wr_bank(),
        .wr_addr(),
        .wr_data(),
        .upd_valid(),
        .upd_ready(upd_ready),
        .upd_user(),
        .upd_h(),
        .upd_s(),
        .rot_idle(),
        .probe_result_taint(probe_result_taint),
        .probe_result_valid(probe_result_valid),
        .probe_recip_differs(probe_recip_differs),
        .probe_wr_data_taint(probe_wr_data_taint),
        .probe_latency_equal(probe_latency_equal),
        .probe_lemmas(probe_lemmas)
    );

    wire claim = !(probe_result_taint && probe_result_valid) && !probe_recip_differs
                    && !(probe_wr_data_taint && wr_valid) && probe_latency_equal;
    wire invariant = claim && (&probe_lemmas);

    always @(*) assume (!scan_en);

`ifdef STEP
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
    always @(*) assert (claim);
`else
    always @(*) assert (invariant);
`endif

endmodule
