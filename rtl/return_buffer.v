module return_buffer (
  input             clk_dec,
  input             rst_dec_n,
  input             wr_en,
  input      [7:0]  wr_addr,
  input      [15:0] wr_data,
  input             clk_core,
  input             rst_dp_n,
  input             rd_en,
  input      [7:0]  rd_addr,
  output reg [15:0] rd_data
);

  reg        a_men;
  reg [7:0]  a_addr;
  reg [15:0] a_din;
  reg        b_men;
  reg [7:0]  b_addr;
  wire [15:0] b_dout;

  // port a input register
  always @(posedge clk_dec or negedge rst_dec_n) begin
    if (!rst_dec_n) begin
      a_men <= 1'b0;
      a_addr <= 8'd0;
      a_din <= 16'd0;
    end else begin
      a_men <= wr_en;
      a_addr <= wr_addr;
      a_din <= wr_data;
    end
  end

  // port b input register
  always @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      b_men <= 1'b0;
      b_addr <= 8'd0;
    end else begin
      b_men <= rd_en;
      b_addr <= rd_addr;
    end
  end

  sram_2p_256x16 u_sram (
    .a_clk  (clk_dec),
    .a_men  (a_men),
    .a_wen  (a_men),
    .a_addr (a_addr),
    .a_din  (a_din),
    .b_clk  (clk_core),
    .b_men  (b_men),
    .b_ren  (b_men),
    .b_addr (b_addr),
    .b_dout (b_dout)
  );

  // the macro output goes straight into this register to meet the 1.3 ns read budget
  always @(posedge clk_core) begin
    rd_data <= b_dout;
  end

endmodule
