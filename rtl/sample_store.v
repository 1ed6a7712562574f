module sample_store #(
  parameter LANES = 4
) (
  input                             clk,
  input                             rst_n,
  input                             rx_hold,
  input                             dp_hold,
  input                             scan_en,

  input                             w_valid,
  input  [11:0]                     w_addr,
  input  [31:0]                     w_data,
  output                            w_ready,

  input                             c_valid,
  input  [8:0]                      c_row,
  output [16*LANES-1:0]             c_rdata,
  output [((LANES == 2) ? 2 : 1):0] c_group_next,

  input                             k_valid,
  input  [8:0]                      k_row,
  input  [16*LANES-1:0]             k_wdata,

  input                             m_valid,
  input  [8:0]                      m_row,
  output [16*LANES-1:0]             m_rdata,
  output [((LANES == 2) ? 2 : 1):0] m_group_next
);

  localparam GROUPS = 16 / LANES;
  localparam GROUP_BITS = (LANES == 2) ? 3 : 2;
  localparam BANKS_PER_GROUP = LANES / 2;
  localparam WIDTH = 16 * LANES;

  // rotation
  reg  [GROUPS-1:0]     turn;
  reg  [GROUP_BITS-1:0] c_group;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= {{(GROUPS-1){1'b0}}, 1'b1};
      c_group <= {GROUP_BITS{1'b0}};
    end else begin
      turn <= {turn[GROUPS-2:0], turn[GROUPS-1]};
      c_group <= c_group + 1'b1;
    end
  end

  assign c_group_next = c_group + 1'b1;
  assign m_group_next = c_group + 2'd2;

  // owner of each group, now and three cycles ago
  wire [GROUPS-1:0] own_c;
  wire [GROUPS-1:0] own_m;
  wire [GROUPS-1:0] own_w;
  wire [GROUPS-1:0] own_k;
  wire [GROUPS-1:0] back_c;
  wire [GROUPS-1:0] back_m;

  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_owner
      assign own_c[g] = turn[g];
      assign own_m[g] = turn[(g + GROUPS - 1) % GROUPS];
      assign own_w[g] = turn[(g + GROUPS - 2) % GROUPS];
      assign own_k[g] = turn[(g + GROUPS - 3) % GROUPS];
      assign back_c[g] = turn[(g + 3) % GROUPS];
      assign back_m[g] = turn[(g + 2) % GROUPS];
    end
  endgenerate

  // requesters in reset are not served
  wire [GROUPS-1:0] sel_c = own_c & {GROUPS{~dp_hold}};
  wire [GROUPS-1:0] sel_m = own_m & {GROUPS{~dp_hold}};
  wire [GROUPS-1:0] sel_w = own_w & {GROUPS{~rx_hold}};
  wire [GROUPS-1:0] sel_k = own_k & {GROUPS{~dp_hold}};

  wire [GROUP_BITS-1:0] w_group = w_addr[2:3-GROUP_BITS];

  assign w_ready = own_w[w_group];

  // bank input and output registers
  wire [8*9-1:0]  bank_addr;
  wire [8*32-1:0] bank_din;
  wire [7:0]      bank_men;
  wire [7:0]      bank_wen;
  wire [7:0]      bank_ren;
  wire [8*32-1:0] bank_dout;
  wire [8*32-1:0] bank_out;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      localparam GROUP = b / BANKS_PER_GROUP;
      localparam WORD = b % BANKS_PER_GROUP;

      wire take_c = sel_c[GROUP] & c_valid;
      wire take_m = sel_m[GROUP] & m_valid;
      wire take_w = sel_w[GROUP] & w_valid & (w_addr[2:0] == b);
      wire take_k = sel_k[GROUP] & k_valid;

      reg        men_q;
      reg        wen_q;
      reg        ren_q;
      reg        read_q;
      reg [8:0]  addr_q;
      reg [31:0] din_q;
      reg [31:0] dout_q;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          men_q <= 1'b0;
          wen_q <= 1'b0;
          ren_q <= 1'b0;
          read_q <= 1'b0;
        end else begin
          men_q <= take_c | take_m | take_w | take_k;
          wen_q <= take_w | take_k;
          ren_q <= take_c | take_m;
          read_q <= ren_q;
        end
      end

      always @(posedge clk) begin
        addr_q <= ({9{sel_c[GROUP]}} & c_row)
                | ({9{sel_m[GROUP]}} & m_row)
                | ({9{sel_w[GROUP]}} & w_addr[11:3])
                | ({9{sel_k[GROUP]}} & k_row);
      end

      // write data, clocked only for a write
      wire din_clk;

      clock_gate u_din_gate (
        .clk     (clk),
        .en      (take_w | take_k),
        .test_en (scan_en),
        .gclk    (din_clk)
      );

      always @(posedge din_clk) begin
        din_q <= ({32{sel_w[GROUP]}} & w_data) | ({32{sel_k[GROUP]}} & k_wdata[32*WORD +: 32]);
      end

      // read data, clocked only in the cycle after the macro reads
      wire dout_clk;

      clock_gate u_dout_gate (
        .clk     (clk),
        .en      (read_q),
        .test_en (scan_en),
        .gclk    (dout_clk)
      );

      always @(posedge dout_clk) begin
        dout_q <= bank_dout[32*b +: 32];
      end

      assign bank_men[b] = men_q;
      assign bank_wen[b] = wen_q;
      assign bank_ren[b] = ren_q;
      assign bank_addr[9*b +: 9] = addr_q;
      assign bank_din[32*b +: 32] = din_q;
      assign bank_out[32*b +: 32] = dout_q;
    end
  endgenerate

  sram_512x32 u_bank0 (.clk(clk), .men(bank_men[0]), .wen(bank_wen[0]), .ren(bank_ren[0]),
                       .addr(bank_addr[8:0]), .din(bank_din[31:0]), .dout(bank_dout[31:0]));
  sram_512x32 u_bank1 (.clk(clk), .men(bank_men[1]), .wen(bank_wen[1]), .ren(bank_ren[1]),
                       .addr(bank_addr[17:9]), .din(bank_din[63:32]), .dout(bank_dout[63:32]));
  sram_512x32 u_bank2 (.clk(clk), .men(bank_men[2]), .wen(bank_wen[2]), .ren(bank_ren[2]),
                       .addr(bank_addr[26:18]), .din(bank_din[95:64]), .dout(bank_dout[95:64]));
  sram_512x32 u_bank3 (.clk(clk), .men(bank_men[3]), .wen(bank_wen[3]), .ren(bank_ren[3]),
                       .addr(bank_addr[35:27]), .din(bank_din[127:96]), .dout(bank_dout[127:96]));
  sram_512x32 u_bank4 (.clk(clk), .men(bank_men[4]), .wen(bank_wen[4]), .ren(bank_ren[4]),
                       .addr(bank_addr[44:36]), .din(bank_din[159:128]), .dout(bank_dout[159:128]));
  sram_512x32 u_bank5 (.clk(clk), .men(bank_men[5]), .wen(bank_wen[5]), .ren(bank_ren[5]),
                       .addr(bank_addr[53:45]), .din(bank_din[191:160]), .dout(bank_dout[191:160]));
  sram_512x32 u_bank6 (.clk(clk), .men(bank_men[6]), .wen(bank_wen[6]), .ren(bank_ren[6]),
                       .addr(bank_addr[62:54]), .din(bank_din[223:192]), .dout(bank_dout[223:192]));
  sram_512x32 u_bank7 (.clk(clk), .men(bank_men[7]), .wen(bank_wen[7]), .ren(bank_ren[7]),
                       .addr(bank_addr[71:63]), .din(bank_din[255:224]), .dout(bank_dout[255:224]));

  // requester read registers
  reg [WIDTH-1:0] c_select;
  reg [WIDTH-1:0] m_select;
  reg [WIDTH-1:0] c_rdata_q;
  reg [WIDTH-1:0] m_rdata_q;

  integer group;
  always @(*) begin
    c_select = {WIDTH{1'b0}};
    m_select = {WIDTH{1'b0}};
    for (group = 0; group < GROUPS; group = group + 1) begin
      c_select = c_select | ({WIDTH{back_c[group]}} & bank_out[WIDTH*group +: WIDTH]);
      m_select = m_select | ({WIDTH{back_m[group]}} & bank_out[WIDTH*group +: WIDTH]);
    end
  end

  always @(posedge clk) begin
    c_rdata_q <= c_select;
    m_rdata_q <= m_select;
  end

  assign c_rdata = c_rdata_q;
  assign m_rdata = m_rdata_q;

endmodule
