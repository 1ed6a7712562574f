module sync_2ff #(
  parameter WIDTH = 1
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] sync_q1;
  reg [WIDTH-1:0] sync_q2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q1 <= {WIDTH{1'b0}};
      sync_q2 <= {WIDTH{1'b0}};
    end else begin
      sync_q1 <= d;
      sync_q2 <= sync_q1;
    end
  end

  assign q = sync_q2;

endmodule
