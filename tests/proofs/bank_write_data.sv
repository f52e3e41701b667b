// rot's wr_data at bank_ports' outputs while wr_valid is 0

// Sign-off's mutant 100 changes rot's wr_data only while wr_valid is 0 (proof vector_valid). rot's wr_valid,
// wr_bank, wr_addr and wr_data go to bank_ports only (rtl/lane.v). In bank_ports, wr_data reaches one place:
// b_write_data (rtl/bank_ports.v:111), port B's DIN, under rot_write, which needs wr_valid (line 68);
// monitor_match (line 195) reads wr_valid, wr_bank and wr_addr, not wr_data. This proof shows that no wr_data
// written while wr_valid is 0 reaches an output or an SRAM word. Two copies of bank_ports have the same inputs,
// but wr_data, which is free in each copy while wr_valid is 0. Property, in every clock:
// - rd_data, read_data, issue_grant, loop_lat_last and loop_lat_max are the same in both copies;
// - every pin of both banks' macros (RM_IHPSG13_2P_256x32_c2_bm_bist) is the same in both copies, but DIN of
//   a port outside a write: the kit's model writes DIN only under MEN and WEN, both active high (its Liberty
//   file times DIN under A_WEN & A_MEN), so no SRAM word differs.
// The macros are cut out at their pins (copies.py sram_macro_pins): each bank's DOUT is a free input, the same
// in both copies. This holds for the kit's model: DOUT and the array change only at a clock edge, from the
// pins of that clock, and DIN only in a write, so equal pins but DIN outside writes give equal DOUT.
// Free inputs: every input of bank_ports; resets at any clock; a start of zeros, bank_ports' reset state.
// No scan_en: bank_ports has no scan_en port and no clock gate. vector_valid, which gives wr_valid and wr_data,
// takes scan_en 0, since scan shift opens every clock gate.
module bank_write_data (
    input wire         clk,
    input wire         rst_n,
    input wire         rd_valid,
    input wire         rd_bank,
    input wire [7:0]   rd_addr,
    input wire         wr_valid,
    input wire         wr_bank,
    input wire [7:0]   wr_addr,
    input wire [31:0]  wr_data,
    input wire [31:0]  wr_data_other,
    input wire         issue_valid,
    input wire         issue_write,
    input wire         issue_update,
    input wire         issue_bank,
    input wire [7:0]   issue_addr,
    input wire [31:0]  issue_wdata,
    input wire         weight_valid,
    input wire         weight_bank,
    input wire [7:0]   weight_addr,
    input wire [31:0]  weight_data,
    input wire [63:0]  a_dout,
    input wire [63:0]  b_dout
);

    // Outputs of copy 0 in the low half, of copy 1 in the high half
    wire [63:0]  rd_data;
    wire [1:0]   issue_grant;
    wire [63:0]  read_data;
    wire [15:0]  loop_lat_last;
    wire [15:0]  loop_lat_max;
    wire [3:0]   a_men;
    wire [3:0]   a_wen;
    wire [127:0] a_din;
    wire [3:0]   b_men;
    wire [3:0]   b_wen;
    wire [127:0] b_din;
    wire [959:0] pins;

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : copies
            // Copy 1 takes copy 0's wr_data under wr_valid, else a free word of its own
            wire [31:0] copy_wr_data = ((c == 0) || wr_valid) ? wr_data : wr_data_other;

            bank_ports ports (
                .clk(clk),
                .rst_n(rst_n),
                .rd_valid(rd_valid),
                .rd_bank(rd_bank),
                .rd_addr(rd_addr),
                .rd_data(rd_data[32*c +: 32]),
                .wr_valid(wr_valid),
                .wr_bank(wr_bank),
                .wr_addr(wr_addr),
                .wr_data(copy_wr_data),
                .issue_valid(issue_valid),
                .issue_write(issue_write),
                .issue_update(issue_update),
                .issue_bank(issue_bank),
                .issue_addr(issue_addr),
                .issue_wdata(issue_wdata),
                .issue_grant(issue_grant[c]),
                .read_data(read_data[32*c +: 32]),
                .weight_valid(weight_valid),
                .weight_bank(weight_bank),
                .weight_addr(weight_addr),
                .weight_data(weight_data),
                .loop_lat_last(loop_lat_last[8*c +: 8]),
                .loop_lat_max(loop_lat_max[8*c +: 8]),
                .probe_a_men(a_men[2*c +: 2]),
                .probe_a_wen(a_wen[2*c +: 2]),
                .probe_a_din(a_din[64*c +: 64]),
                .probe_a_dout(a_dout),
                .probe_b_men(b_men[2*c +: 2]),
                .probe_b_wen(b_wen[2*c +: 2]),
                .probe_b_din(b_din[64*c +: 64]),
                .probe_b_dout(b_dout),
                .probe_pins(pins[480*c +: 480])
            );
        end
    endgenerate

    // A write at a port of a bank, as the kit's model takes one: MEN and WEN
    wire [1:0] a_write = a_men[1:0] & a_wen[1:0];
    wire [1:0] b_write = b_men[1:0] & b_wen[1:0];

    always @(*) begin
        assert (rd_data[31:0] == rd_data[63:32]);
        assert (issue_grant[0] == issue_grant[1]);
        assert (read_data[31:0] == read_data[63:32]);
        assert (loop_lat_last[7:0] == loop_lat_last[15:8]);
        assert (loop_lat_max[7:0] == loop_lat_max[15:8]);
        assert (a_men[1:0] == a_men[3:2]);
        assert (a_wen[1:0] == a_wen[3:2]);
        assert (b_men[1:0] == b_men[3:2]);
        assert (b_wen[1:0] == b_wen[3:2]);
        assert (pins[479:0] == pins[959:480]);
    end

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : banks
            always @(*) begin
                if (a_write[bank]) begin
                    assert (a_din[32*bank +: 32] == a_din[64 + 32*bank +: 32]);
                end
                if (b_write[bank]) begin
                    assert (b_din[32*bank +: 32] == b_din[64 + 32*bank +: 32]);
                end
            end
        end
    endgenerate

endmodule
