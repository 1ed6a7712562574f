module combiner #(
  parameter LANES = 4
) (
  input                             clk,
  input                             rst_n,

  input                             start,
  input  [1:0]                      count,
  input  [10:0]                     pair0_0,
  input  [10:0]                     pair0_1,
  input  [10:0]                     pair0_2,
  input  [7:0]                      phase_0,
  input  [7:0]                      phase_1,
  input  [7:0]                      phase_2,
  input  [11:0]                     header,
  input  [7:0]                      llr_scale,
  output                            busy,
  output                            reads_done,

  output                            llr_valid,
  output [12:0]                     llr_data,
  input                             llr_ready,

  input  [((LANES == 2) ? 2 : 1):0] m_group_next,
  output                            m_valid,
  output [8:0]                      m_row,
  input  [16*LANES-1:0]             m_rdata
);

  localparam GROUPS = 16 / LANES;
  localparam GROUP_BITS = (LANES == 2) ? 3 : 2;
  localparam UNIT_BITS = 9 + GROUP_BITS;

  // at two lanes three replicas take 24 of the 32 cycles that TX spends on a
  // chunk, so the next chunk accumulates into a second bank while one drains
  localparam BANKS = (LANES == 2) ? 2 : 1;
  localparam SLOTS = BANKS * GROUPS;

  localparam [31:0] LAST_STEP_VALUE = GROUPS - 1;
  localparam [GROUP_BITS-1:0] LAST_STEP = LAST_STEP_VALUE[GROUP_BITS-1:0];

  // units of the three replicas
  wire [3*UNIT_BITS-1:0] start_base;

  generate
    if (LANES == 2) begin : g_base_word
      assign start_base = {pair0_2, 1'b0, pair0_1, 1'b0, pair0_0, 1'b0};
    end else begin : g_base_pair
      assign start_base = {pair0_2, pair0_1, pair0_0};
    end
  endgenerate

  reg                    running;
  reg  [1:0]             count_q;
  reg  [3*UNIT_BITS-1:0] base;
  reg  [23:0]            phase;
  reg  [7:0]             scale;

  // read sequencer
  reg                    m_valid_q;
  reg  [8:0]             m_row_q;
  reg  [4:0]             chunk;
  reg  [1:0]             replica;
  reg  [GROUP_BITS-1:0]  step;
  reg  [GROUP_BITS-1:0]  position;
  reg                    waiting;
  reg  [BANKS-1:0]       held;
  reg                    reads_done_q;

  reg                    draining;
  reg  [3:0]             drain_index;
  reg  [BANKS-1:0]       drain_bank;
  reg  [BANKS-1:0]       next_bank;
  reg                    drain_start;

  wire end_of_replica = step == LAST_STEP;
  wire last_replica = replica + 1'b1 == count_q || replica == 2'd2;
  wire end_of_chunk = m_valid_q & end_of_replica & last_replica;

  // a bank is released when its drain reaches symbol 8, because the first
  // write of the next chunk into it lands six cycles after the read and can
  // then meet only drained symbols
  wire [BANKS-1:0] bank_of_chunk;
  wire [BANKS-1:0] bank_of_next;
  wire [BANKS-1:0] bank_after_drain;

  generate
    if (BANKS == 2) begin : g_two_banks
      assign bank_of_chunk = chunk[0] ? 2'b10 : 2'b01;
      assign bank_of_next = chunk[0] ? 2'b01 : 2'b10;
      assign bank_after_drain = {next_bank[0], next_bank[1]};
    end else begin : g_one_bank
      assign bank_of_chunk = 1'b1;
      assign bank_of_next = 1'b1;
      assign bank_after_drain = 1'b1;
    end
  endgenerate

  wire [BANKS-1:0] release_bank = (draining && drain_index == 4'd8) ? drain_bank : {BANKS{1'b0}};
  wire             resume = waiting && (bank_of_next & (held & ~release_bank)) == {BANKS{1'b0}};
  wire             launch = start | resume;
  wire             next_valid = launch | (m_valid_q & ~end_of_chunk);

  wire [1:0]            next_replica = launch ? 2'd0 : end_of_replica ? replica + 1'b1 : replica;
  wire [GROUP_BITS-1:0] next_step = (launch | end_of_replica) ? {GROUP_BITS{1'b0}} : step + 1'b1;
  wire [4:0]            next_chunk = start ? 5'd0 : resume ? chunk + 1'b1 : chunk;
  wire [UNIT_BITS-1:0]  next_base = start ? start_base[UNIT_BITS-1:0] : base[UNIT_BITS*next_replica +: UNIT_BITS];
  wire [GROUP_BITS-1:0] base_group = next_base[GROUP_BITS-1:0];
  wire                  wrap = m_group_next < base_group;
  wire [8:0]            next_row = next_base[UNIT_BITS-1:GROUP_BITS] + {4'd0, next_chunk} + {8'd0, wrap};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid_q <= 1'b0;
      waiting <= 1'b0;
      held <= {BANKS{1'b0}};
      reads_done_q <= 1'b1;
    end else begin
      m_valid_q <= next_valid;

      if (start)
        reads_done_q <= 1'b0;
      else if (end_of_chunk && chunk == 5'd31)
        reads_done_q <= 1'b1;

      if (end_of_chunk && chunk != 5'd31)
        waiting <= 1'b1;
      else if (resume)
        waiting <= 1'b0;

      if (start)
        held <= {{(BANKS-1){1'b0}}, 1'b1};
      else if (resume)
        held <= (held & ~release_bank) | bank_of_next;
      else
        held <= held & ~release_bank;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      count_q <= count;
      base <= start_base;
      phase <= {phase_2, phase_1, phase_0};
      scale <= llr_scale;
    end

    if (next_valid) begin
      m_row_q <= next_row;
      chunk <= next_chunk;
      replica <= next_replica;
      step <= next_step;
      position <= m_group_next - base_group;
    end
  end

  // stage tags, stage k sits k cycles after its read
  reg [6:1]              tag_valid;
  reg [6:1]              tag_first;
  reg [6:1]              tag_last;
  reg [3*2-1:0]          tag_replica;
  reg [5*GROUP_BITS-1:0] tag_position;
  reg [6*BANKS-1:0]      tag_bank;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 6'd0;
    end else begin
      tag_valid <= {tag_valid[5:1], m_valid_q};
    end
  end

  always @(posedge clk) begin
    tag_first <= {tag_first[5:1], replica == 2'd0};
    tag_last <= {tag_last[5:1], end_of_replica & last_replica};
    tag_replica <= {tag_replica[3:0], replica};
    tag_position <= {tag_position[4*GROUP_BITS-1:0], position};
    tag_bank <= {tag_bank[5*BANKS-1:0], bank_of_chunk};
  end

  // stage 3: rotation of the replica
  wire [1:0] replica3 = tag_replica[5:4];
  wire [7:0] phase3 = phase[8*replica3 +: 8];
  wire [9:0] cosine3;
  wire [9:0] sine3;

  sine_table u_cosine (.phase(phase3 + 8'd64), .value(cosine3));
  sine_table u_sine (.phase(phase3), .value(sine3));

  reg signed [9:0] cosine;
  reg signed [9:0] sine;

  always @(posedge clk) begin
    cosine <= cosine3;
    sine <= sine3;
  end

  // stages 4 and 5: derotation
  reg  [LANES*17-1:0] product_ic;
  reg  [LANES*17-1:0] product_qs;
  reg  [LANES*17-1:0] product_qc;
  reg  [LANES*17-1:0] product_is;
  reg  [LANES*18-1:0] rotated_i;
  reg  [LANES*18-1:0] rotated_q;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_rotate
      wire signed [7:0]  sample_i = m_rdata[16*lane +: 8];
      wire signed [7:0]  sample_q = m_rdata[16*lane+8 +: 8];
      wire signed [16:0] i_cos = sample_i * cosine;
      wire signed [16:0] q_sin = sample_q * sine;
      wire signed [16:0] q_cos = sample_q * cosine;
      wire signed [16:0] i_sin = sample_i * sine;

      always @(posedge clk) begin
        product_ic[17*lane +: 17] <= i_cos;
        product_qs[17*lane +: 17] <= q_sin;
        product_qc[17*lane +: 17] <= q_cos;
        product_is[17*lane +: 17] <= i_sin;
      end

      wire [16:0] held_ic = product_ic[17*lane +: 17];
      wire [16:0] held_qs = product_qs[17*lane +: 17];
      wire [16:0] held_qc = product_qc[17*lane +: 17];
      wire [16:0] held_is = product_is[17*lane +: 17];

      always @(posedge clk) begin
        rotated_i[18*lane +: 18] <= {held_ic[16], held_ic} + {held_qs[16], held_qs};
        rotated_q[18*lane +: 18] <= {held_qc[16], held_qc} - {held_is[16], held_is};
      end
    end
  endgenerate

  // stage 6: chunk accumulators, symbol s of bank b in slot b * GROUPS + s / LANES
  reg  [BANKS*16*20-1:0] sum_i;
  reg  [BANKS*16*20-1:0] sum_q;
  reg  [BANKS-1:0]       chunk_ready;
  reg  [LANES*SLOTS-1:0] write_slot;

  wire                   first6 = tag_first[6];
  wire [GROUP_BITS-1:0]  position5 = tag_position[4*GROUP_BITS +: GROUP_BITS];
  wire [BANKS-1:0]       bank5 = tag_bank[4*BANKS +: BANKS];
  wire [BANKS-1:0]       bank6 = tag_bank[5*BANKS +: BANKS];

  // the accumulator enables fan out to every bit, so they are decoded a stage
  // early and kept once for each lane
  reg [LANES*SLOTS-1:0] slot_decode;

  integer slot;
  always @(*) begin
    for (slot = 0; slot < LANES * SLOTS; slot = slot + 1)
      slot_decode[slot] = tag_valid[5] && bank5[(slot % SLOTS) / GROUPS] && position5 == slot[GROUP_BITS-1:0];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= {(LANES*SLOTS){1'b0}};
    end else begin
      write_slot <= slot_decode;
    end
  end

  wire [LANES*20-1:0] update_i;
  wire [LANES*20-1:0] update_q;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_update
      reg  [19:0] old_i;
      reg  [19:0] old_q;
      integer     column;

      always @(*) begin
        old_i = 20'd0;
        old_q = 20'd0;
        for (column = 0; column < SLOTS; column = column + 1) begin
          old_i = old_i | ({20{write_slot[SLOTS*lane + column]}} & sum_i[20*(LANES*column + lane) +: 20]);
          old_q = old_q | ({20{write_slot[SLOTS*lane + column]}} & sum_q[20*(LANES*column + lane) +: 20]);
        end
      end

      wire [17:0] add_i = rotated_i[18*lane +: 18];
      wire [17:0] add_q = rotated_q[18*lane +: 18];

      assign update_i[20*lane +: 20] = (first6 ? 20'd0 : old_i) + {{2{add_i[17]}}, add_i};
      assign update_q[20*lane +: 20] = (first6 ? 20'd0 : old_q) + {{2{add_q[17]}}, add_q};
    end
  endgenerate

  genvar symbol;
  generate
    for (symbol = 0; symbol < BANKS * 16; symbol = symbol + 1) begin : g_symbol
      always @(posedge clk) begin
        if (write_slot[SLOTS*(symbol % LANES) + symbol / LANES]) begin
          sum_i[20*symbol +: 20] <= update_i[20*(symbol % LANES) +: 20];
          sum_q[20*symbol +: 20] <= update_q[20*(symbol % LANES) +: 20];
        end
      end
    end
  endgenerate

  // drain, one symbol a cycle through the scale multipliers
  reg  [4:0]  reserved;
  reg  [1:0]  drain_valid;
  reg  [19:0] drain_i;
  reg  [19:0] drain_q;
  reg  [28:15] scaled_i;
  reg  [28:15] scaled_q;

  wire [BANKS-1:0] chunk_done6 = (tag_valid[6] && tag_last[6]) ? bank6 : {BANKS{1'b0}};

  always @(*) begin
    drain_start = (chunk_ready & next_bank) != {BANKS{1'b0}} && reserved == 5'd0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_ready <= {BANKS{1'b0}};
      draining <= 1'b0;
      drain_index <= 4'd0;
      drain_valid <= 2'd0;
      drain_bank <= {{(BANKS-1){1'b0}}, 1'b1};
      next_bank <= {{(BANKS-1){1'b0}}, 1'b1};
    end else begin
      chunk_ready <= (chunk_ready & ~(drain_start ? next_bank : {BANKS{1'b0}})) | chunk_done6;

      if (start)
        next_bank <= {{(BANKS-1){1'b0}}, 1'b1};
      else if (drain_start)
        next_bank <= bank_after_drain;

      if (drain_start)
        drain_bank <= next_bank;

      if (drain_start)
        draining <= 1'b1;
      else if (drain_index == 4'd15)
        draining <= 1'b0;

      if (draining)
        drain_index <= drain_index + 1'b1;

      drain_valid <= {drain_valid[0], draining};
    end
  end

  reg [19:0] next_drain_i;
  reg [19:0] next_drain_q;
  integer    entry;

  always @(*) begin
    next_drain_i = 20'd0;
    next_drain_q = 20'd0;
    for (entry = 0; entry < BANKS * 16; entry = entry + 1) begin
      if (drain_bank[entry / 16] && drain_index == entry[3:0]) begin
        next_drain_i = next_drain_i | sum_i[20*entry +: 20];
        next_drain_q = next_drain_q | sum_q[20*entry +: 20];
      end
    end
  end

  wire signed [19:0] held_i = drain_i;
  wire signed [19:0] held_q = drain_q;
  wire signed [8:0]  factor = {1'b0, scale};

  // bits below 15 only feed the rounding carry, which bit 15 already gives
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [28:0] product_i = held_i * factor;
  wire signed [28:0] product_q = held_q * factor;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    drain_i <= next_drain_i;
    drain_q <= next_drain_q;
    scaled_i <= product_i[28:15];
    scaled_q <= product_q[28:15];
  end

  function [5:0] saturate;
    input [12:0] value;
    begin
      if (!value[12] && value[11:5] != 7'h00)
        saturate = 6'h1f;
      else if (value[12] && value[11:5] != 7'h7f)
        saturate = 6'h20;
      else
        saturate = value[5:0];
    end
  endfunction

  wire [12:0] rounded_i = scaled_i[28:16] + {12'd0, scaled_i[15]};
  wire [12:0] rounded_q = scaled_q[28:16] + {12'd0, scaled_q[15]};

  // output queue, the header then the LLRs of each chunk
  reg  [16*13-1:0] queue;
  reg  [4:0]       write_pointer;
  reg  [4:0]       read_pointer;

  wire        queue_write = start | drain_valid[1];
  wire [12:0] queue_entry = start ? {1'b1, header} : {1'b0, saturate(rounded_q), saturate(rounded_i)};
  wire        queue_empty = write_pointer == read_pointer;
  wire        pop = !queue_empty && llr_ready;

  genvar place;
  generate
    for (place = 0; place < 16; place = place + 1) begin : g_queue
      always @(posedge clk) begin
        if (queue_write && write_pointer[3:0] == place)
          queue[13*place +: 13] <= queue_entry;
      end
    end
  endgenerate

  reg [12:0] queue_head;

  always @(*) begin
    queue_head = 13'd0;
    for (entry = 0; entry < 16; entry = entry + 1) begin
      if (read_pointer[3:0] == entry[3:0])
        queue_head = queue_head | queue[13*entry +: 13];
    end
  end

  // a drain starts only into an empty queue, so it never waits on llr_ready
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      reserved <= 5'd0;
    end else begin
      if (queue_write)
        write_pointer <= write_pointer + 1'b1;

      if (pop)
        read_pointer <= read_pointer + 1'b1;

      if (start)
        reserved <= 5'd1;
      else if (drain_start)
        reserved <= 5'd16;
      else if (pop)
        reserved <= reserved - 1'b1;
    end
  end

  wire finish = reads_done_q && tag_valid == 6'd0 && chunk_ready == {BANKS{1'b0}} && reserved == 5'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      if (start)
        running <= 1'b1;
      else if (finish)
        running <= 1'b0;
    end
  end

  assign busy = start | running;
  assign reads_done = reads_done_q & ~start;
  assign llr_valid = !queue_empty;
  assign llr_data = queue_head;
  assign m_valid = m_valid_q;
  assign m_row = m_row_q;

endmodule
