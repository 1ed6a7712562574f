module sat_counter #(
  parameter STEP_WIDTH = 1
) (
  input                   clk,
  input                   rst_n,
  input                   scan_en,
  input  [STEP_WIDTH-1:0] step,
  output reg [15:0]       count
);

  wire [16:0] sum = {1'b0, count} + {{(17-STEP_WIDTH){1'b0}}, step};

  // clocked only for a step
  wire count_clk;

  clock_gate u_count_gate (
    .clk     (clk),
    .en      (|step),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
