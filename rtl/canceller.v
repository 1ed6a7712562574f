module canceller #(
  parameter LANES = 4
) (
  input                             clk,
  input                             rst_n,

  input                             start,
  input  [10:0]                     pair0,
  input  [1:0]                      slot,
  output                            busy,
  output                            done,
  output [8:0]                      estimate_cycles,
  output [8:0]                      cancel_cycles,

  output                            rb_rd_en,
  output [7:0]                      rb_rd_addr,
  input  [15:0]                     rb_rd_data,

  input  [((LANES == 2) ? 2 : 1):0] c_group_next,
  output                            c_valid,
  output [8:0]                      c_row,
  input  [16*LANES-1:0]             c_rdata,

  output                            k_valid,
  output [8:0]                      k_row,
  output [16*LANES-1:0]             k_wdata
);

  localparam GROUP_BITS = (LANES == 2) ? 3 : 2;
  localparam UNIT_BITS = 9 + GROUP_BITS;
  localparam REL_BITS = 5 + GROUP_BITS;
  localparam UNITS = 512 / LANES;
  localparam SEGMENT = 64 / LANES;
  localparam SEGMENT_SHIFT = REL_BITS - 3;
  localparam SUB_BITS = GROUP_BITS - 1;
  localparam COUNT_BITS = (LANES == 2) ? 10 : 9;
  localparam WIDTH = 16 * LANES;

  localparam [31:0] JUMP_VALUE = SEGMENT + 1;
  localparam [31:0] SEGMENT_END_VALUE = SEGMENT - 1;
  localparam [31:0] LAST_ESTIMATE_VALUE = UNITS - 1;
  localparam [31:0] LAST_READ_VALUE = 2 * UNITS - 1;
  localparam [REL_BITS-1:0] STEP = 1;
  localparam [REL_BITS-1:0] JUMP = JUMP_VALUE[REL_BITS-1:0];
  localparam [REL_BITS-1:0] SEGMENT_END = SEGMENT_END_VALUE[REL_BITS-1:0];
  localparam [REL_BITS:0] LAST_ESTIMATE = LAST_ESTIMATE_VALUE[REL_BITS:0];
  localparam [REL_BITS:0] LAST_READ = LAST_READ_VALUE[REL_BITS:0];

  function [7:0] saturate;
    input [10:0] value;
    begin
      if (!value[10] && value[9:7] != 3'b000)
        saturate = 8'h7f;
      else if (value[10] && value[9:7] != 3'b111)
        saturate = 8'h80;
      else
        saturate = value[7:0];
    end
  endfunction

  // replica unit of the pair given at start
  wire [UNIT_BITS-1:0] start_base;

  generate
    if (LANES == 2) begin : g_base_word
      assign start_base = {pair0, 1'b0};
    end else begin : g_base_pair
      assign start_base = pair0;
    end
  endgenerate

  // read sequencer
  reg                   running;
  reg  [UNIT_BITS-1:0]  base;
  reg  [1:0]            slot_q;
  reg  [GROUP_BITS-1:0] first_rel;
  reg  [REL_BITS:0]     step;
  reg  [REL_BITS-1:0]   rel;
  reg                   c_valid_q;
  reg  [8:0]            c_row_q;
  reg  [7:0]            rb_addr_q;
  reg  [COUNT_BITS-1:0] elapsed;
  reg  [8:0]            estimate_q;
  reg                   done_q;

  wire [GROUP_BITS-1:0] start_rel = c_group_next - start_base[GROUP_BITS-1:0];
  wire                  last_read = step == LAST_READ;
  wire                  last_estimate = step == LAST_ESTIMATE;
  wire [REL_BITS-1:0]   next_rel = start ? {{(REL_BITS-GROUP_BITS){1'b0}}, start_rel}
                                         : rel + (last_estimate ? JUMP : STEP);
  // the group bits of the unit follow from the rotation, only the row is sent
  /* verilator lint_off UNUSEDSIGNAL */
  wire [UNIT_BITS-1:0]  next_unit = (start ? start_base : base) + {{(UNIT_BITS-REL_BITS){1'b0}}, next_rel};
  /* verilator lint_on UNUSEDSIGNAL */
  wire                  next_valid = start | (c_valid_q & ~last_read);
  wire [COUNT_BITS-1:0] elapsed_next = elapsed + 1'b1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      c_valid_q <= 1'b0;
      step <= {(REL_BITS+1){1'b0}};
      elapsed <= {COUNT_BITS{1'b0}};
      estimate_q <= 9'd0;
    end else begin
      if (start)
        running <= 1'b1;
      else if (done_q)
        running <= 1'b0;

      c_valid_q <= next_valid;

      if (start)
        step <= {(REL_BITS+1){1'b0}};
      else if (c_valid_q)
        step <= step + 1'b1;

      if (start)
        elapsed <= {COUNT_BITS{1'b0}};
      else if (running)
        elapsed <= elapsed_next;

      if (c_valid_q && last_estimate)
        estimate_q <= elapsed_next[8:0];
    end
  end

  always @(posedge clk) begin
    if (start) begin
      base <= start_base;
      slot_q <= slot;
      first_rel <= start_rel;
    end

    if (next_valid) begin
      rel <= next_rel;
      c_row_q <= next_unit[UNIT_BITS-1:GROUP_BITS];
      rb_addr_q <= {start ? slot : slot_q, next_rel[REL_BITS-1:SUB_BITS]};
    end
  end

  wire                split = first_rel != {GROUP_BITS{1'b0}};
  wire [REL_BITS-1:0] first_unit = {{(REL_BITS-GROUP_BITS){1'b0}}, first_rel};
  wire [REL_BITS-1:0] final_estimate = first_unit - 1'b1;
  wire [REL_BITS-1:0] final_cancel = first_unit + SEGMENT_END;

  // stage tags, stage k sits k cycles after its read
  reg [7:1]            tag_valid;
  reg [7:1]            tag_cancel;
  reg [7*REL_BITS-1:0] tag_rel;
  reg [4*9-1:0]        tag_row;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 7'd0;
    end else begin
      tag_valid <= {tag_valid[6:1], c_valid_q};
    end
  end

  always @(posedge clk) begin
    tag_cancel <= {tag_cancel[6:1], step[REL_BITS]};
    tag_rel <= {tag_rel[6*REL_BITS-1:0], rel};
    tag_row <= {tag_row[3*9-1:0], c_row_q};
  end

  wire [REL_BITS-1:0] rel4 = tag_rel[3*REL_BITS +: REL_BITS];
  wire [REL_BITS-1:0] rel6 = tag_rel[5*REL_BITS +: REL_BITS];
  wire [REL_BITS-1:0] rel7 = tag_rel[6*REL_BITS +: REL_BITS];

  // stage 2: gain of the segment
  reg  [8*9-1:0]      gain_i;
  reg  [8*9-1:0]      gain_q;
  reg  [9:0]          gain_sum;
  reg  [9:0]          gain_diff;
  reg  [8:0]          gain_i2;
  reg  [8:0]          gain_q2;

  wire [2:0]          segment2 = tag_rel[REL_BITS+SEGMENT_SHIFT +: 3];

  integer segment;
  always @(*) begin
    gain_i2 = 9'd0;
    gain_q2 = 9'd0;
    for (segment = 0; segment < 8; segment = segment + 1) begin
      if (segment2 == segment[2:0]) begin
        gain_i2 = gain_i2 | gain_i[9*segment +: 9];
        gain_q2 = gain_q2 | gain_q[9*segment +: 9];
      end
    end
  end

  always @(posedge clk) begin
    gain_sum <= {gain_i2[8], gain_i2} + {gain_q2[8], gain_q2};
    gain_diff <= {gain_i2[8], gain_i2} - {gain_q2[8], gain_q2};
  end

  // stage 3: symbol signs and the signed corrections
  reg  [2*LANES-1:0]  signs;
  reg  [LANES*11-1:0] correction_i;
  reg  [LANES*11-1:0] correction_q;

  wire [SUB_BITS-1:0] sub3 = tag_rel[2*REL_BITS +: SUB_BITS];
  wire [2*LANES-1:0]  signs3 = rb_rd_data[2*LANES*sub3 +: 2*LANES];
  wire [10:0]         sum3 = {gain_sum[9], gain_sum};
  wire [10:0]         diff3 = {gain_diff[9], gain_diff};

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_correction
      wire        a_negative = signs3[2*lane];
      wire        b_negative = signs3[2*lane+1];
      wire        same = a_negative == b_negative;
      wire [10:0] term_i = same ? diff3 : sum3;
      wire [10:0] term_q = same ? sum3 : diff3;

      always @(posedge clk) begin
        correction_i[11*lane +: 11] <= a_negative ? term_i : -term_i;
        correction_q[11*lane +: 11] <= b_negative ? term_q : -term_q;
      end
    end
  endgenerate

  always @(posedge clk) begin
    signs <= signs3;
  end

  // stage 4: correlation terms and cancelled samples
  reg  [LANES*10-1:0] term_i;
  reg  [LANES*10-1:0] term_q;
  reg  [WIDTH-1:0]    write_data;
  wire [LANES*10-1:0] term_i4;
  wire [LANES*10-1:0] term_q4;
  wire [WIDTH-1:0]    write_data4;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire [7:0]  sample_i = c_rdata[16*lane +: 8];
      wire [7:0]  sample_q = c_rdata[16*lane+8 +: 8];
      wire        a_negative = signs[2*lane];
      wire        b_negative = signs[2*lane+1];
      wire [9:0]  wide_i = {{2{sample_i[7]}}, sample_i};
      wire [9:0]  wide_q = {{2{sample_q[7]}}, sample_q};
      wire [9:0]  a_i = a_negative ? -wide_i : wide_i;
      wire [9:0]  a_q = a_negative ? -wide_q : wide_q;
      wire [9:0]  b_i = b_negative ? -wide_i : wide_i;
      wire [9:0]  b_q = b_negative ? -wide_q : wide_q;

      assign term_i4[10*lane +: 10] = a_i + b_q;
      assign term_q4[10*lane +: 10] = a_q - b_i;

      wire [10:0] new_i = {{3{sample_i[7]}}, sample_i} + correction_i[11*lane +: 11];
      wire [10:0] new_q = {{3{sample_q[7]}}, sample_q} + correction_q[11*lane +: 11];

      assign write_data4[16*lane +: 16] = {saturate(new_q), saturate(new_i)};
    end
  endgenerate

  always @(posedge clk) begin
    term_i <= term_i4;
    term_q <= term_q4;
    write_data <= write_data4;
  end

  // write-back port
  reg       k_valid_q;
  reg [8:0] k_row_q;

  wire cancel4 = tag_valid[4] & tag_cancel[4];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_valid_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      k_valid_q <= cancel4;
      done_q <= cancel4 && rel4 == final_cancel;
    end
  end

  always @(posedge clk) begin
    k_row_q <= tag_row[3*9 +: 9];
  end

`ifndef SYNTHESIS
  // write-back timing check
  // K owns the group that C read from exactly five cycles later, so a write-back that comes late or early
  // lands in the wrong bank.
  reg [5:1] cancel_read_age;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_read_age <= 5'd0;
    end else begin
      cancel_read_age <= {cancel_read_age[4:1], c_valid_q & step[REL_BITS]};
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (k_valid == cancel_read_age[5]) else $error("cancellation write-back is not five cycles after its read");
    end
  end
`endif

  // stage 5: lane sums
  reg  [11:0] lane_sum_i;
  reg  [11:0] lane_sum_q;
  reg  [11:0] sum_i;
  reg  [11:0] sum_q;

  integer index;
  always @(*) begin
    sum_i = 12'd0;
    sum_q = 12'd0;
    for (index = 0; index < LANES; index = index + 1) begin
      sum_i = sum_i + {{2{term_i[10*index+9]}}, term_i[10*index +: 10]};
      sum_q = sum_q + {{2{term_q[10*index+9]}}, term_q[10*index +: 10]};
    end
  end

  always @(posedge clk) begin
    lane_sum_i <= sum_i;
    lane_sum_q <= sum_q;
  end

  // stage 6: segment accumulators
  reg  [15:0] accumulator_i;
  reg  [15:0] accumulator_q;
  reg  [15:0] partial_i;
  reg  [15:0] partial_q;

  wire estimate6 = tag_valid[6] & ~tag_cancel[6];
  wire restart6 = rel6[SEGMENT_SHIFT-1:0] == {SEGMENT_SHIFT{1'b0}} || rel6 == first_unit;
  wire resume6 = split && rel6 == {REL_BITS{1'b0}};

  // the pass splits segment 0 when it starts past its first unit, so the
  // head of the segment, read last, continues from the saved tail
  wire [15:0] start_i = resume6 ? partial_i : 16'd0;
  wire [15:0] start_q = resume6 ? partial_q : 16'd0;

  always @(posedge clk) begin
    if (estimate6) begin
      accumulator_i <= (restart6 ? start_i : accumulator_i) + {{4{lane_sum_i[11]}}, lane_sum_i};
      accumulator_q <= (restart6 ? start_q : accumulator_q) + {{4{lane_sum_q[11]}}, lane_sum_q};
    end
  end

  // stage 7: gains
  wire estimate7 = tag_valid[7] & ~tag_cancel[7];
  wire close7 = rel7[SEGMENT_SHIFT-1:0] == {SEGMENT_SHIFT{1'b1}} || rel7 == final_estimate;
  wire hold7 = split && rel7 == SEGMENT_END;
  wire [2:0]  segment7 = rel7[REL_BITS-1:SEGMENT_SHIFT];
  wire [8:0]  rounded_i = accumulator_i[15:7] + {8'd0, accumulator_i[6]};
  wire [8:0]  rounded_q = accumulator_q[15:7] + {8'd0, accumulator_q[6]};

  always @(posedge clk) begin
    if (estimate7 && close7 && hold7) begin
      partial_i <= accumulator_i;
      partial_q <= accumulator_q;
    end
  end

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_gain
      always @(posedge clk) begin
        if (estimate7 && close7 && !hold7 && segment7 == entry) begin
          gain_i[9*entry +: 9] <= rounded_i;
          gain_q[9*entry +: 9] <= rounded_q;
        end
      end
    end
  endgenerate

  // outputs
  assign busy = start | running;
  assign done = done_q;
  assign estimate_cycles = estimate_q;

  generate
    if (LANES == 2) begin : g_count_saturate
      assign cancel_cycles = elapsed[9] ? 9'h1ff : elapsed[8:0];
    end else begin : g_count
      assign cancel_cycles = elapsed;
    end
  endgenerate

  assign rb_rd_en = c_valid_q;
  assign rb_rd_addr = rb_addr_q;
  assign c_valid = c_valid_q;
  assign c_row = c_row_q;
  assign k_valid = k_valid_q;
  assign k_row = k_row_q;
  assign k_wdata = write_data;

endmodule
