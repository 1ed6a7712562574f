module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable = 1'b0;

  always @(*) begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_mux2_1 (
  input  A0,
  input  A1,
  input  S,
  output X
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_tiehi (
  output L_HI
);

  assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
  output L_LO
);

  assign L_LO = 1'b0;

endmodule

// The stored words are left out of the proofs. A harness deletes the cut
// instance and feeds the word at the read address of both copies from one
// free input, which holds while their write pins and addresses agree.
(* blackbox *)
module ram_word_512x32 (
  input         clk,
  input         write,
  input  [8:0]  addr,
  input  [31:0] din,
  output [31:0] word
);
endmodule

(* blackbox *)
module ram_word_64x64 (
  input         clk,
  input         write,
  input  [5:0]  addr,
  input  [63:0] din,
  output [63:0] word
);
endmodule

(* blackbox *)
module ram_word_256x16 (
  input         a_clk,
  input         a_write,
  input  [7:0]  a_addr,
  input  [15:0] a_din,
  input  [7:0]  b_addr,
  output [15:0] word
);
endmodule

// the output register changes only on a read, as in the kit's model
module sram_512x32 (
  input         clk,
  input         men,
  input         wen,
  input         ren,
  input  [8:0]  addr,
  input  [31:0] din,
  output [31:0] dout
);

  wire [31:0] word;
  reg  [31:0] read_q;

  ram_word_512x32 u_word (.clk(clk), .write(men & wen), .addr(addr), .din(din), .word(word));

  always @(posedge clk) begin
    if (men && ren)
      read_q <= word;
  end

  assign dout = read_q;

endmodule

module sram_64x64 (
  input         clk,
  input         men,
  input         wen,
  input         ren,
  input  [5:0]  addr,
  input  [63:0] din,
  output [63:0] dout
);

  wire [63:0] word;
  reg  [63:0] read_q;

  ram_word_64x64 u_word (.clk(clk), .write(men & wen), .addr(addr), .din(din), .word(word));

  always @(posedge clk) begin
    if (men && ren)
      read_q <= word;
  end

  assign dout = read_q;

endmodule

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

  wire [15:0] word;
  reg  [15:0] read_q;

  ram_word_256x16 u_word (.a_clk(a_clk), .a_write(a_men & a_wen), .a_addr(a_addr), .a_din(a_din),
                          .b_addr(b_addr), .word(word));

  always @(posedge b_clk) begin
    if (b_men && b_ren)
      read_q <= word;
  end

  assign b_dout = read_q;

endmodule
