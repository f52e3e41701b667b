// Scan flush bench

`timescale 1ns / 1ps

module scan_flush_tb;

    localparam int CHAINS = 8;
    localparam real HALF_PERIOD_NS = 20.0;
    localparam int RESET_CLOCKS = 4;
    localparam int MARKER_SHIFT = 16;
    localparam int MARKER_SPACING = 3;
    localparam int TAIL_SHIFTS = 128;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg scan_en = 1'b1;
    reg test_mode = 1'b1;
    reg [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    // Both clocks in phase, functional inputs held at 0
    stc dut (
        .clk_core(clk),
        .clk_cfg(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .chip_data(64'd0),
        .chip_strobe(1'b0),
        .code_data(32'd0),
        .code_valid(1'b0),
        .code_ready(),
        .sym_data(),
        .sym_user(),
        .sym_valid(),
        .sym_ready(1'b0),
        .cfg_req(1'b0),
        .cfg_we(1'b0),
        .cfg_addr(8'd0),
        .cfg_wdata(32'd0),
        .cfg_ack(),
        .cfg_rdata()
    );

    int length [CHAINS];
    bit invert [CHAINS];
    int errors [CHAINS];
    int compared [CHAINS];
    int first_error [CHAINS];
    int longest;
    int shifts;
    int passed;
    int chain_count;

    // 0011 repeated, with one inverted bit that marks the chain's length
    function automatic bit pattern(int chain, int shift);
        return shift[1] ^ (shift == MARKER_SHIFT + MARKER_SPACING * chain);
    endfunction

    // Read the chain lengths traced from the netlist
    task automatic read_lengths();
        int value;
        if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
            $fatal(1, "scan_flush: +chains=%0d missing or not %0d", chain_count, CHAINS);
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $fatal(1, "scan_flush: +length%0d missing or not positive", chain);
            end
            if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
                $fatal(1, "scan_flush: +invert%0d missing", chain);
            end
            invert[chain] = value[0];
            longest = (length[chain] > longest) ? length[chain] : longest;
        end
    endtask

    task automatic clock_pulse();
        clk = 1'b1;
        #(HALF_PERIOD_NS);
        clk = 1'b0;
    endtask

    initial begin
        read_lengths();
        shifts = longest + TAIL_SHIFTS;
        $display("scan_flush: %0d chains, longest %0d, %0d shifts", CHAINS, longest, shifts);

        // Reset in shift mode: the synchronisers are bypassed
        for (int cycle = 0; cycle < RESET_CLOCKS; cycle++) begin
            #(HALF_PERIOD_NS);
            clock_pulse();
        end
        rst_n = 1'b1;

        // Shift: drive while the clock is low, sample just before the rising edge
        for (int shift = 0; shift < shifts; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern(chain, shift);
            end
            #(HALF_PERIOD_NS);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (shift >= length[chain]) begin
                    bit expected;
                    expected = pattern(chain, shift - length[chain]) ^ invert[chain];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] == 0) begin
                            first_error[chain] = shift;
                        end
                        errors[chain]++;
                    end
                end
            end
            clock_pulse();
            if (shift % 500 == 0) begin
                $display("scan_flush: shift %0d of %0d", shift, shifts);
            end
        end

        // Verdict per chain
        passed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] == 0 && compared[chain] > 0) begin
                passed++;
                $display("chain %0d length %0d: PASS (%0d bits compared)", chain, length[chain], compared[chain]);
            end else begin
                $display("chain %0d length %0d: FAIL (%0d of %0d bits wrong, first at shift %0d)",
                         chain, length[chain], errors[chain], compared[chain], first_error[chain]);
            end
        end
        $display("scan_flush: %0d passed, %0d failed", passed, CHAINS - passed);
        if (passed != CHAINS) begin
            $fatal(1, "scan_flush: FAIL");
        end
        $finish;
    end

endmodule
