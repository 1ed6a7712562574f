module rx_writer (
  input              clk,
  input              rst_core_n,
  input              rst_rx_core_n,
  input              rx_hold,
  input              scan_en,

  // rx fifo
  input              fifo_valid,
  input      [12:0]  fifo_data,
  output             fifo_pop,

  // store port w
  output             w_valid,
  output     [11:0]  w_addr,
  output     [31:0]  w_data,
  input              w_ready,

  input      [2:0]   align_slot,
  input              fill_reader_busy,

  // block position
  output reg         swap,
  output reg         fill_block,
  output reg [3:0]   epoch,
  output     [2:0]   fill_slot,
  output reg         aligned,
  output reg [12:0]  remaining,
  output     [127:0] slot_written,
  output reg         tail_ok,

  output reg         ev_rx_skip,
  output reg         ev_rx_align
);

  // position of the next symbol
  reg        pos_block;
  reg [2:0]  pos_slot;
  reg [8:0]  pos_sym;
  reg        writing;

  // input register keeps the fifo read logic out of the writer paths
  reg        in_valid;
  reg [12:0] in_data;
  wire       take;

  assign fifo_pop = fifo_valid && (!in_valid || take);

  always @(posedge clk or negedge rst_rx_core_n) begin
    if (!rst_rx_core_n) begin
      in_valid <= 1'b0;
      in_data <= 13'd0;
    end else if (!in_valid || take) begin
      in_valid <= fifo_valid;
      in_data <= fifo_data;
    end
  end

  wire       sob = in_data[12];
  wire [7:0] sample_q = {in_data[11:6], 2'b00};
  wire [7:0] sample_i = {in_data[5:0], 2'b00};

  // the first start-of-burst after a reset is symbol 0 of the chosen slot
  wire       placed = aligned || sob;
  wire       cur_block = aligned ? pos_block : fill_block;
  wire [2:0] cur_slot = aligned ? pos_slot : align_slot;
  wire [8:0] cur_sym = aligned ? pos_sym : 9'd0;

  // nothing is written while a pass still reads the filling block after an rx reset
  // writing resumes on a pair boundary to keep the written part of each slot a prefix
  wire write_this = placed && (writing || (!fill_reader_busy && cur_sym[1:0] == 2'd0));

  // a store write only moves the head of this two-word queue
  reg [1:0]  q_valid;
  reg        q_head;
  reg        q_tail;
  reg [11:0] q_addr [0:1];
  reg [31:0] q_data [0:1];
  reg [15:0] even_half;

  wire stall = (&q_valid) && write_this && cur_sym[0];
  assign take = in_valid && !stall;
  wire push = take && write_this && cur_sym[0];
  wire head_valid = q_valid[q_head];
  wire write_fire = head_valid && w_ready;
  wire [11:0] head_addr = q_addr[q_head];
  wire [11:0] new_addr = {cur_block, cur_slot, cur_sym[8:1]};
  wire [31:0] new_data = {sample_q, sample_i, even_half};

  assign w_valid = head_valid;
  assign w_addr = head_addr;
  assign w_data = q_data[q_head];

  always @(posedge clk or negedge rst_rx_core_n) begin
    if (!rst_rx_core_n) begin
      q_valid <= 2'b00;
      q_head <= 1'b0;
      q_tail <= 1'b0;
      even_half <= 16'd0;
    end else begin
      if (take && write_this && !cur_sym[0]) begin
        even_half <= {sample_q, sample_i};
      end

      if (push) begin
        q_valid[q_tail] <= 1'b1;
        q_tail <= ~q_tail;
      end

      if (write_fire) begin
        q_valid[q_head] <= 1'b0;
        q_head <= ~q_head;
      end
    end
  end

  // queue words, clocked only for a push
  wire queue_clk;

  clock_gate u_queue_gate (
    .clk     (clk),
    .en      (push),
    .test_en (scan_en),
    .gclk    (queue_clk)
  );

  always @(posedge queue_clk or negedge rst_rx_core_n) begin
    if (!rst_rx_core_n) begin
      q_addr[0] <= 12'd0;
      q_addr[1] <= 12'd0;
      q_data[0] <= 32'd0;
      q_data[1] <= 32'd0;
    end else begin
      q_addr[q_tail] <= new_addr;
      q_data[q_tail] <= new_data;
    end
  end

  // the block ends when its last word is written, or when the writer passes it while discarding
  // the written word is handled a cycle later to keep w_ready off the prefix update
  wire block_end = cur_slot == 3'd7 && cur_sym == 9'd511;
  reg        written;
  reg [11:0] written_addr;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      written <= 1'b0;
      written_addr <= 12'd0;
    end else begin
      written <= write_fire & ~rx_hold;
      written_addr <= head_addr & {12{~rx_hold}};
    end
  end

  wire swap_now = (written && written_addr[10:0] == 11'h7FF)
               || (take && placed && !write_this && block_end && cur_block == fill_block && !rx_hold);

  // alignment and position
  always @(posedge clk or negedge rst_rx_core_n) begin
    if (!rst_rx_core_n) begin
      aligned <= 1'b0;
      writing <= 1'b0;
      pos_block <= 1'b0;
      pos_slot <= 3'd0;
      pos_sym <= 9'd0;
      tail_ok <= 1'b0;
      ev_rx_skip <= 1'b0;
      ev_rx_align <= 1'b0;
    end else begin
      ev_rx_skip <= take && !write_this;
      ev_rx_align <= take && aligned && (sob != (pos_sym == 9'd0));

      if (take && placed) begin
        aligned <= 1'b1;
        pos_sym <= cur_sym + 9'd1;
        pos_slot <= cur_slot;
        pos_block <= cur_block;
        if (cur_sym == 9'd511) begin
          pos_slot <= cur_slot + 3'd1;
          if (cur_slot == 3'd7) begin
            pos_block <= ~cur_block;
          end
        end
        if (write_this) begin
          writing <= 1'b1;
        end
      end

      if (swap_now) begin
        tail_ok <= 1'b1;
      end
    end
  end

  // blocks and epoch are kept through an rx reset
  // The rx reset's clear reaches the queue and the position at an untimed
  // moment, so these registers take its request instead.
  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      swap <= 1'b0;
      fill_block <= 1'b0;
      epoch <= 4'd0;
    end else begin
      swap <= swap_now;
      if (swap_now) begin
        fill_block <= ~fill_block;
        epoch <= epoch + 4'd1;
      end
    end
  end

  // symbols still to arrive before the swap, taken from the aligned slot while unaligned
  // up to nine symbols can wait in the fifo and the input register and be drained faster than
  // the symbol rate, so they are counted as arrived
  wire        located = aligned & ~rx_hold;
  wire [11:0] position = located ? {pos_slot, pos_sym} : {align_slot, 9'd0};
  wire [12:0] unread = 13'd4096 - {1'b0, position};

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      remaining <= 13'd0;
    end else if (located && pos_block != fill_block) begin
      remaining <= 13'd0;
    end else begin
      remaining <= (unread > 13'd9) ? unread - 13'd9 : 13'd0;
    end
  end

  // written prefix of each slot in 4-symbol pairs, 128 when full
  wire prefix_clk;

  clock_gate u_prefix_gate (
    .clk     (clk),
    .en      (swap | written),
    .test_en (scan_en),
    .gclk    (prefix_clk)
  );

  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_slot
      reg [7:0] prefix;
      wire      hit = written && written_addr[0] && written_addr[11:8] == g && prefix == {1'b0, written_addr[7:1]};

      always @(posedge prefix_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
          prefix <= 8'd0;
        end else if (swap && g[3] == fill_block) begin
          prefix <= 8'd0;
        end else if (hit) begin
          prefix <= prefix + 8'd1;
        end
      end

      assign slot_written[8*g +: 8] = prefix;
    end
  endgenerate

  assign fill_slot = pos_slot;

endmodule
