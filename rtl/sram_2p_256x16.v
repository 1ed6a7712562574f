module sram_2p_256x16 (
  input         a_clk,
  input         a_men,
  input         a_wen,
  input  [7:0]  a_addr,
  input  [15:0] a_din,
  input         b_clk,
  input         b_men,
  input         b_ren,
  input  [7:0]  b_addr,
  output [15:0] b_dout
);

  // port A only writes and port B only reads
  wire [15:0] a_dout_unused;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_sram (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout_unused),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (b_clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (16'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

endmodule
