// Factor-bank SRAM model with pin monitor
`timescale 1ns/1ps

// The kit's functional core, with the rotation loop and the debug accesses recorded at the pins.
// Port names and directions are the kit macro's.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) core (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(A_DOUT),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK),
    .B_MEN(B_MEN),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_ADDR(B_ADDR),
    .B_DLY(B_DLY),
    .B_DIN(B_DIN),
    .B_DOUT(B_DOUT),
    .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN),
    .B_BIST_BM(B_BIST_BM)
  );

  // Lane and bank from the instance path, in RTL and in a flat netlist alike
  int lane;
  int bank;

  initial sram_pins::attach_bank($sformatf("%m"), lane, bank);

  // Both ports run on clk_core: edges count on port A, and port B must see as many
  always @(posedge A_CLK) begin
    if (A_MEN | B_MEN | A_BIST_EN | B_BIST_EN)
      sram_pins::bank_edge(lane, bank, sram_pins::a_edges[lane][bank], A_BIST_EN | B_BIST_EN,
                           A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN);
    sram_pins::a_edges[lane][bank]++;
  end

  always @(posedge B_CLK) sram_pins::b_edges[lane][bank]++;

  // An access set up for the next edge, for the bench's STATUS polls that start as the lanes go quiet
  always @(negedge A_CLK) sram_pins::set_up[lane][bank] = (A_MEN & (A_WEN | A_REN)) | (B_MEN & (B_WEN | B_REN));

endmodule
