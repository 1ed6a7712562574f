module scheduler #(
  parameter LANES = 4
) (
  input              clk,
  input              rst_n,
  input              rst_slot_n,
  input              rst_dec_core_n,
  input              dec_reset_request,
  input              scan_en,
  output             dec_reset,
  input              enable,

  // block position from the rx writer
  input              swap,
  input              fill_block,
  input      [3:0]   epoch,
  input      [12:0]  remaining,
  input      [127:0] slot_written,
  input              tail_ok,
  output reg         fill_reader_busy,

  // replica table
  output reg         sched_rd,
  output reg [5:0]   sched_index,
  input      [55:0]  rd_word,
  output reg         start_en,
  output reg [5:0]   start_index,
  output reg [1:0]   start_slot,
  output reg         result_en,
  output reg [5:0]   result_index,
  output reg         result_decoded,
  output reg         finish_en,
  output reg [5:0]   finish_index,
  output reg         clear_holds,
  output             swap_clear,
  output             swap_block,
  input      [191:0] state_flat,
  input      [127:0] slot_flat,
  input      [63:0]  hold_flat,

  // canceller
  output reg         cancel_start,
  output reg [10:0]  cancel_pair0,
  output reg [1:0]   cancel_slot,
  input              cancel_busy,
  input              cancel_done,
  input      [8:0]   cancel_estimate_cycles,
  input      [8:0]   cancel_cancel_cycles,
  output             cancel_clk_en,

  // combiner
  output reg         comb_start,
  output reg [1:0]   comb_count,
  output reg [10:0]  comb_pair0_0,
  output reg [10:0]  comb_pair0_1,
  output reg [10:0]  comb_pair0_2,
  output reg [7:0]   comb_phase_0,
  output reg [7:0]   comb_phase_1,
  output reg [7:0]   comb_phase_2,
  output reg [11:0]  comb_header,
  input              comb_busy,
  input              comb_reads_done,
  output             comb_clk_en,

  // return buffer slot handshakes
  output reg [3:0]   arm_toggle,
  output reg [3:0]   release_toggle,
  output     [23:0]  slot_index,
  output     [15:0]  slot_epoch,
  input      [3:0]   done_toggle,
  input      [3:0]   done_status,
  input      [3:0]   ack_toggle,
  input              drop_toggle,

  // events and status
  output reg         ev_decoded,
  output reg         ev_undecoded,
  output reg [5:0]   undecoded_count,
  output reg         ev_dec_drop,
  output reg         ev_dec_failed,
  output reg         ev_send,
  output reg         ev_cancelled,
  output reg [8:0]   estimate_cycles,
  output reg [8:0]   cancel_cycles,
  output     [3:0]   slots_held,
  output             combine_active,
  output             cancel_active
);

  // A cancellation reads 1024/LANES units and ends a few cycles after its last
  // read; at full RX rate a symbol comes every two core cycles. The room is
  // counted in symbols still to be received: 136 at four lanes, 264 at two.
  // A combine is paced by TX whatever LANES is, so its room is fixed.
  localparam [12:0] CANCEL_ROOM = 512 / LANES + 8;
  localparam [12:0] COMB_ROOM = 13'd560;

  localparam [2:0] PENDING = 3'd1;
  localparam [2:0] SENT    = 3'd2;
  localparam [2:0] DECODED = 3'd3;

  localparam [1:0] FREE      = 2'd0;
  localparam [1:0] ARMED     = 2'd1;
  localparam [1:0] HELD      = 2'd2;
  localparam [1:0] RELEASING = 2'd3;

  localparam [2:0] S_IDLE   = 3'd0;
  localparam [2:0] S_WAIT   = 3'd1;
  localparam [2:0] S_CHECK  = 3'd2;
  localparam [2:0] S_CLASH  = 3'd3;
  localparam [2:0] S_DECIDE = 3'd4;
  localparam [2:0] S_SETTLE = 3'd5;

  // two replicas of 128 pairs overlap when their starts are closer than 128 pairs, modulo 2048
  function overlap;
    input [10:0] first;
    input [10:0] second;
    reg   [10:0] distance;
    begin
      distance = first - second;
      overlap = distance[10:7] == 4'd0 || (distance[10:7] == 4'hF && distance[6:0] != 7'd0);
    end
  endfunction

  function [5:0] popcount;
    input [31:0] bits;
    integer i;
    begin
      popcount = 6'd0;
      for (i = 0; i < 32; i = i + 1) begin
        popcount = popcount + {5'd0, bits[i]};
      end
    end
  endfunction

  wire proc_block = ~fill_block;

  // dec reset as a level
  // The request holds it from the CTRL write on, since the synchronizer's
  // clear reaches this flop and the dec side toggles at an untimed moment.
  reg dec_reset_held;

  always @(posedge clk or negedge rst_dec_core_n) begin
    if (!rst_dec_core_n) begin
      dec_reset_held <= 1'b1;
    end else begin
      dec_reset_held <= 1'b0;
    end
  end

  assign dec_reset = dec_reset_held | dec_reset_request;

  // slot registers
  reg [1:0] slot_state [0:3];
  reg [5:0] slot_entry [0:3];
  reg [3:0] slot_ep    [0:3];
  reg [1:0] slot_prog  [0:3];

  genvar gs;
  generate
    for (gs = 0; gs < 4; gs = gs + 1) begin : g_slot_out
      assign slot_index[6*gs +: 6] = slot_entry[gs];
      assign slot_epoch[4*gs +: 4] = slot_ep[gs];
      assign slots_held[gs] = slot_state[gs] != FREE;
    end
  endgenerate

  // dec side toggles
  wire [8:0] dec_toggles;
  reg  [3:0] done_seen;
  reg  [3:0] ack_seen;
  reg        drop_seen;

  sync_2ff #(.WIDTH(9)) u_sync (
    .clk   (clk),
    .rst_n (rst_slot_n),
    .d     ({drop_toggle, ack_toggle, done_toggle}),
    .q     (dec_toggles)
  );

  always @(posedge clk or negedge rst_slot_n) begin
    if (!rst_slot_n) begin
      done_seen <= 4'd0;
      ack_seen <= 4'd0;
      drop_seen <= 1'b0;
    end else begin
      done_seen <= dec_toggles[3:0];
      ack_seen <= dec_toggles[7:4];
      drop_seen <= dec_toggles[8];
    end
  end

  wire [3:0] done_event = (dec_toggles[3:0] ^ done_seen) & {4{~dec_reset}};
  wire [3:0] ack_event = (dec_toggles[7:4] ^ ack_seen) & {4{~dec_reset}};
  wire       drop_event = (dec_toggles[8] ^ drop_seen) & ~dec_reset;

  // a completed frame still needs its entry SENT in that slot and the epoch current
  // the check is registered, and a swap or dec reset in the following cycle still drops the frame
  reg [3:0] done_ok;
  reg [3:0] done_hit;
  reg [3:0] done_check;
  integer k;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      done_ok[k] = slot_state[k] == ARMED
                && state_flat[3*slot_entry[k] +: 3] == SENT
                && slot_flat[2*slot_entry[k] +: 2] == k[1:0]
                && slot_ep[k] == epoch;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_hit <= 4'd0;
      done_check <= 4'd0;
    end else begin
      done_hit <= done_event;
      done_check <= done_ok & ~{4{swap}};
    end
  end

  wire [3:0] done_accept = done_hit & done_check & {4{~swap & ~dec_reset}};

  // in-flight passes
  reg        cancel_run;
  reg        cancel_last;
  reg [5:0]  cancel_entry;
  reg        cancel_fill;
  reg [2:0]  cancel_tail;
  reg [1:0]  comb_phase;
  reg        comb_reading;
  reg        comb_fill;
  reg        reads_done_q;
  reg [2:0]  comb_tail;

  wire cancel_finish = cancel_done && slot_state[cancel_slot] == HELD && slot_entry[cancel_slot] == cancel_entry;

  // candidates are registered a cycle early and checked again at the start
  // held slots never share an entry, which lets each slot compare itself with the other three at once
  reg [3:0] held_lowest;
  integer x;
  integer y;

  always @(*) begin
    for (x = 0; x < 4; x = x + 1) begin
      held_lowest[x] = slot_state[x] == HELD;
      for (y = 0; y < 4; y = y + 1) begin
        if (y != x && slot_state[y] == HELD && slot_entry[y] < slot_entry[x]) begin
          held_lowest[x] = 1'b0;
        end
      end
    end
  end

  reg  [1:0] cancel_pick;
  reg        cancel_pick_valid;
  reg  [1:0] free_pick;
  reg        free_pick_valid;
  reg  [1:0] cancel_cand;
  reg        cancel_cand_valid;
  reg  [1:0] free_slot;
  reg        free_valid;
  reg        cancel_room;
  reg        comb_room;
  integer c;

  always @(*) begin
    cancel_pick = 2'd0;
    cancel_pick_valid = 1'b0;
    free_pick = 2'd0;
    free_pick_valid = 1'b0;
    for (c = 3; c >= 0; c = c - 1) begin
      if (slot_state[c] == FREE) begin
        free_pick = c[1:0];
        free_pick_valid = 1'b1;
      end
    end
    for (c = 3; c >= 0; c = c - 1) begin
      if (held_lowest[c]) begin
        cancel_pick = c[1:0];
        cancel_pick_valid = 1'b1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_cand <= 2'd0;
      cancel_cand_valid <= 1'b0;
      free_slot <= 2'd0;
      free_valid <= 1'b0;
      cancel_room <= 1'b0;
      comb_room <= 1'b0;
    end else begin
      cancel_cand <= cancel_pick;
      cancel_cand_valid <= cancel_pick_valid;
      free_slot <= free_pick;
      free_valid <= free_pick_valid;
      cancel_room <= remaining >= CANCEL_ROOM;
      comb_room <= remaining >= COMB_ROOM;
    end
  end

  // lowest sendable entry from the cursor
  reg  [4:0]  cursor;
  integer b;
  reg  [31:0] sendable;
  reg  [4:0]  comb_cand;
  reg         comb_cand_valid;
  reg  [31:0] above;
  reg  [4:0]  lowest;
  reg         lowest_valid;

  always @(*) begin
    above = sendable & ({32{1'b1}} << cursor);
    lowest = 5'd0;
    lowest_valid = 1'b0;
    for (b = 31; b >= 0; b = b - 1) begin
      if (above[b]) begin
        lowest = b[4:0];
        lowest_valid = 1'b1;
      end
    end
  end

  reg [31:0] sendable_now;
  integer n;

  always @(*) begin
    for (n = 0; n < 32; n = n + 1) begin
      sendable_now[n] = state_flat[3*{proc_block, n[4:0]} +: 3] == PENDING && !hold_flat[{proc_block, n[4:0]}];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sendable <= 32'd0;
      comb_cand <= 5'd0;
      comb_cand_valid <= 1'b0;
    end else begin
      sendable <= sendable_now;
      comb_cand <= lowest;
      comb_cand_valid <= lowest_valid;
    end
  end

  // sequencer
  reg  [2:0]  seq;
  reg  [1:0]  seq_count;
  reg         eval_cancel;
  reg  [1:0]  eval_slot;
  reg  [4:0]  eval_entry;
  reg  [1:0]  eval_count;
  reg  [10:0] eval_pair [0:2];
  reg  [7:0]  eval_phase [0:2];
  reg  [2:0]  eval_used;
  reg  [2:0]  eval_full;
  reg  [2:0]  eval_tail;
  reg  [2:0]  eval_wrap;
  reg  [10:0] cand_pair;
  reg         cand_wrap;
  reg         cand_last;
  reg         eligible;
  reg         entry_ready;
  reg         cancel_go;
  reg         cancel_drop;
  reg         comb_go;
  reg         clash;

  wire can_cancel = enable && !cancel_run && cancel_cand_valid && cancel_room;
  wire can_combine = enable && comb_phase == 2'd0 && free_valid && comb_room && comb_cand_valid && !dec_reset;

  wire cancel_ready = seq == S_DECIDE && eval_cancel && !swap && can_cancel && eligible && !clash
                && cancel_cand == eval_slot && slot_state[eval_slot] == HELD;

  // a replica that lost eligibility to an rx reset stays ineligible until the swap, so its slot is released
  // at once and the entry is left DECODED, to be counted as undecoded at the swap
  wire cancel_skip = seq == S_DECIDE && eval_cancel && !swap && !eligible && slot_state[eval_slot] == HELD;
  wire comb_ready = seq == S_DECIDE && !eval_cancel && !swap && can_combine && eligible && !clash
              && slot_state[free_slot] == FREE && entry_ready;

  // fields of the entry word just read
  wire [1:0] word_count = rd_word[1:0];
  wire [2:0] word_slot [0:2];
  wire [6:0] word_offset [0:2];
  wire [7:0] word_phase [0:2];

  assign word_slot[0] = rd_word[4:2];
  assign word_offset[0] = rd_word[11:5];
  assign word_phase[0] = rd_word[19:12];
  assign word_slot[1] = rd_word[22:20];
  assign word_offset[1] = rd_word[29:23];
  assign word_phase[1] = rd_word[37:30];
  assign word_slot[2] = rd_word[40:38];
  assign word_offset[2] = rd_word[47:41];
  assign word_phase[2] = rd_word[55:48];

  // replica checks against the written prefix of each slot
  reg [10:0] word_pair [0:2];
  reg [2:0]  word_used;
  reg [2:0]  word_full;
  reg [2:0]  word_tail;
  reg [2:0]  word_wrap;
  reg [3:0]  here;
  reg [3:0]  next;
  reg [7:0]  next_written;
  integer r;

  always @(*) begin
    for (r = 0; r < 3; r = r + 1) begin
      here = {proc_block, word_slot[r]};
      next = here + 4'd1;
      next_written = slot_written[8*next +: 8];
      word_pair[r] = {proc_block, word_slot[r], word_offset[r]};
      word_used[r] = r < word_count;
      word_full[r] = slot_written[8*here + 7];
      word_tail[r] = word_offset[r] == 7'd0 || next_written >= {1'b0, word_offset[r]};
      word_wrap[r] = word_slot[r] == 3'd7 && word_offset[r] != 7'd0;
    end
  end

  wire [1:0] rep = slot_prog[eval_slot];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq <= S_IDLE;
      seq_count <= 2'd0;
      sched_rd <= 1'b0;
      sched_index <= 6'd0;
      cursor <= 5'd0;
      eval_cancel <= 1'b0;
      eval_slot <= 2'd0;
      eval_entry <= 5'd0;
      eval_count <= 2'd0;
      eval_used <= 3'd0;
      eval_full <= 3'd0;
      eval_tail <= 3'd0;
      eval_wrap <= 3'd0;
      cand_pair <= 11'd0;
      cand_wrap <= 1'b0;
      cand_last <= 1'b0;
      eligible <= 1'b0;
      entry_ready <= 1'b0;
      cancel_go <= 1'b0;
      cancel_drop <= 1'b0;
      comb_go <= 1'b0;
      clash <= 1'b0;
    end else begin
      sched_rd <= 1'b0;
      cancel_go <= cancel_ready;
      cancel_drop <= cancel_skip;
      comb_go <= comb_ready;

      case (seq)
        S_IDLE: begin
          if (can_cancel) begin
            sched_rd <= 1'b1;
            sched_index <= slot_entry[cancel_cand];
            eval_cancel <= 1'b1;
            eval_slot <= cancel_cand;
            seq <= S_WAIT;
            seq_count <= 2'd3;
          end else if (can_combine) begin
            sched_rd <= 1'b1;
            sched_index <= {proc_block, comb_cand};
            eval_cancel <= 1'b0;
            eval_entry <= comb_cand;
            seq <= S_WAIT;
            seq_count <= 2'd3;
          end else if (!comb_cand_valid && cursor != 5'd0) begin
            cursor <= 5'd0;
            seq <= S_SETTLE;
            seq_count <= 2'd1;
          end
        end

        // the word arrives three cycles after the read
        S_WAIT: begin
          if (seq_count != 2'd0) begin
            seq_count <= seq_count - 2'd1;
          end else begin
            eval_count <= word_count;
            eval_used <= word_used;
            eval_full <= word_full;
            eval_tail <= word_tail;
            eval_wrap <= word_wrap;
            seq <= S_CHECK;
          end
        end

        S_CHECK: begin
          cand_pair <= eval_pair[rep];
          cand_wrap <= eval_wrap[rep];
          cand_last <= rep == eval_count - 2'd1;
          entry_ready <= state_flat[3*{proc_block, eval_entry} +: 3] == PENDING && !hold_flat[{proc_block, eval_entry}];
          if (eval_cancel) begin
            eligible <= eval_full[rep] && eval_tail[rep] && (!eval_wrap[rep] || tail_ok);
          end else begin
            eligible <= eval_count != 2'd0
                     && (!eval_used[0] || (eval_full[0] && eval_tail[0] && (!eval_wrap[0] || tail_ok)))
                     && (!eval_used[1] || (eval_full[1] && eval_tail[1] && (!eval_wrap[1] || tail_ok)))
                     && (!eval_used[2] || (eval_full[2] && eval_tail[2] && (!eval_wrap[2] || tail_ok)));
          end
          seq <= S_CLASH;
        end

        S_CLASH: begin
          if (eval_cancel) begin
            clash <= comb_reading && (
                        overlap(cand_pair, comb_pair0_0)
                     || (comb_count >= 2'd2 && overlap(cand_pair, comb_pair0_1))
                     || (comb_count == 2'd3 && overlap(cand_pair, comb_pair0_2)));
          end else begin
            clash <= cancel_run && (
                        overlap(eval_pair[0], cancel_pair0)
                     || (eval_used[1] && overlap(eval_pair[1], cancel_pair0))
                     || (eval_used[2] && overlap(eval_pair[2], cancel_pair0)));
          end
          seq <= S_DECIDE;
        end

        // an ineligible entry moves the cursor past it and any other outcome restarts the scan at the lowest index
        S_DECIDE: begin
          if (!eval_cancel && !eligible && eval_entry != 5'd31) begin
            cursor <= eval_entry + 5'd1;
          end else begin
            cursor <= 5'd0;
          end
          seq <= S_SETTLE;
          seq_count <= 2'd1;
        end

        S_SETTLE: begin
          if (seq_count != 2'd0) begin
            seq_count <= seq_count - 2'd1;
          end else begin
            seq <= S_IDLE;
          end
        end

        default: begin
          seq <= S_IDLE;
        end
      endcase

      if (swap) begin
        seq <= S_SETTLE;
        seq_count <= 2'd1;
        cursor <= 5'd0;
      end
    end
  end

  // replica starts and phases of the word under evaluation
  wire eval_load = seq == S_WAIT && seq_count == 2'd0;
  wire eval_clk;

  clock_gate u_eval_gate (
    .clk     (clk),
    .en      (eval_load),
    .test_en (scan_en),
    .gclk    (eval_clk)
  );

  always @(posedge eval_clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_pair[0] <= 11'd0;
      eval_pair[1] <= 11'd0;
      eval_pair[2] <= 11'd0;
      eval_phase[0] <= 8'd0;
      eval_phase[1] <= 8'd0;
      eval_phase[2] <= 8'd0;
    end else begin
      eval_pair[0] <= word_pair[0];
      eval_pair[1] <= word_pair[1];
      eval_pair[2] <= word_pair[2];
      eval_phase[0] <= word_phase[0];
      eval_phase[1] <= word_phase[1];
      eval_phase[2] <= word_phase[2];
    end
  end

  // combine job, clocked only when a combine starts
  wire comb_job_clk;

  clock_gate u_comb_job_gate (
    .clk     (clk),
    .en      (comb_go),
    .test_en (scan_en),
    .gclk    (comb_job_clk)
  );

  always @(posedge comb_job_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_count <= 2'd0;
      comb_pair0_0 <= 11'd0;
      comb_pair0_1 <= 11'd0;
      comb_pair0_2 <= 11'd0;
      comb_phase_0 <= 8'd0;
      comb_phase_1 <= 8'd0;
      comb_phase_2 <= 8'd0;
      comb_header <= 12'd0;
    end else begin
      comb_count <= eval_count;
      comb_pair0_0 <= eval_pair[0];
      comb_pair0_1 <= eval_pair[1];
      comb_pair0_2 <= eval_pair[2];
      comb_phase_0 <= eval_phase[0];
      comb_phase_1 <= eval_phase[1];
      comb_phase_2 <= eval_phase[2];
      comb_header <= {free_slot, epoch, proc_block, eval_entry};
    end
  end

  // pass starts and completions
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_start <= 1'b0;
      cancel_pair0 <= 11'd0;
      cancel_slot <= 2'd0;
      cancel_run <= 1'b0;
      cancel_last <= 1'b0;
      cancel_entry <= 6'd0;
      cancel_fill <= 1'b0;
      cancel_tail <= 3'd0;
      comb_start <= 1'b0;
      comb_phase <= 2'd0;
      comb_reading <= 1'b0;
      comb_fill <= 1'b0;
      reads_done_q <= 1'b0;
      comb_tail <= 3'd0;
      ev_send <= 1'b0;
      ev_cancelled <= 1'b0;
      estimate_cycles <= 9'd0;
      cancel_cycles <= 9'd0;
      clear_holds <= 1'b0;
      fill_reader_busy <= 1'b0;
    end else begin
      cancel_start <= cancel_go;
      comb_start <= comb_go;
      ev_send <= comb_go;
      ev_cancelled <= cancel_done;
      clear_holds <= cancel_done;
      reads_done_q <= comb_reads_done;
      fill_reader_busy <= (cancel_run && cancel_fill) || (comb_reading && comb_fill);

      if (cancel_go) begin
        cancel_pair0 <= cand_pair;
        cancel_slot <= eval_slot;
        cancel_entry <= slot_entry[eval_slot];
        cancel_last <= cand_last;
        cancel_fill <= cand_wrap;
        cancel_run <= 1'b1;
      end else if (cancel_done) begin
        cancel_run <= 1'b0;
      end

      if (cancel_done) begin
        estimate_cycles <= cancel_estimate_cycles;
        cancel_cycles <= cancel_cancel_cycles;
      end

      // the gated clock keeps running a few cycles after the last write-back
      if (cancel_done) begin
        cancel_tail <= 3'd7;
      end else if (cancel_tail != 3'd0) begin
        cancel_tail <= cancel_tail - 3'd1;
      end

      if (comb_go) begin
        comb_fill <= (eval_used[0] && eval_wrap[0]) || (eval_used[1] && eval_wrap[1]) || (eval_used[2] && eval_wrap[2]);
        comb_phase <= 2'd1;
        comb_reading <= 1'b1;
      end else begin
        if (comb_phase == 2'd1 && comb_busy) begin
          comb_phase <= 2'd2;
        end
        if (comb_phase == 2'd2 && !comb_busy) begin
          comb_phase <= 2'd0;
        end
        if (comb_reads_done && !reads_done_q) begin
          comb_reading <= 1'b0;
        end
      end

      if (comb_phase == 2'd2 && !comb_busy) begin
        comb_tail <= 3'd7;
      end else if (comb_tail != 3'd0) begin
        comb_tail <= comb_tail - 3'd1;
      end
    end
  end

  assign cancel_clk_en = cancel_start | cancel_run | cancel_busy | (cancel_tail != 3'd0);
  assign comb_clk_en = comb_start | (comb_phase != 2'd0) | comb_busy | (comb_tail != 3'd0);
  assign combine_active = comb_phase != 2'd0;
  assign cancel_active = cancel_run;

  // a held slot is released after its last cancellation or when its entry is dropped
  reg [3:0] held_release;
  integer h;

  always @(*) begin
    for (h = 0; h < 4; h = h + 1) begin
      held_release[h] = (cancel_finish && cancel_slot == h[1:0] && cancel_last) || (cancel_drop && eval_slot == h[1:0]);
    end
  end

  // slot states
  integer s;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (s = 0; s < 4; s = s + 1) begin
        slot_state[s] <= FREE;
        slot_entry[s] <= 6'd0;
        slot_ep[s] <= 4'd0;
        slot_prog[s] <= 2'd0;
      end
      start_en <= 1'b0;
      start_index <= 6'd0;
      start_slot <= 2'd0;
      result_en <= 1'b0;
      result_index <= 6'd0;
      result_decoded <= 1'b0;
      finish_en <= 1'b0;
      finish_index <= 6'd0;
      ev_decoded <= 1'b0;
      ev_dec_failed <= 1'b0;
      ev_dec_drop <= 1'b0;
    end else begin
      start_en <= 1'b0;
      result_en <= 1'b0;
      finish_en <= 1'b0;
      ev_decoded <= 1'b0;
      ev_dec_failed <= 1'b0;
      ev_dec_drop <= drop_event;

      for (s = 0; s < 4; s = s + 1) begin
        case (slot_state[s])
          FREE: begin
            if (comb_go && free_slot == s[1:0]) begin
              slot_state[s] <= ARMED;
              slot_entry[s] <= {proc_block, eval_entry};
              slot_ep[s] <= epoch;
              slot_prog[s] <= 2'd0;
              start_en <= 1'b1;
              start_index <= {proc_block, eval_entry};
              start_slot <= s[1:0];
            end
          end
          ARMED: begin
            if (dec_reset) begin
              slot_state[s] <= FREE;
            end else if (swap) begin
              slot_state[s] <= RELEASING;
            end else if (done_accept[s]) begin
              result_en <= 1'b1;
              result_index <= slot_entry[s];
              result_decoded <= done_status[s];
              ev_decoded <= done_status[s];
              ev_dec_failed <= ~done_status[s];
              slot_state[s] <= done_status[s] ? HELD : RELEASING;
            end
          end
          HELD: begin
            if (swap) begin
              slot_state[s] <= RELEASING;
            end else begin
              if (cancel_finish && cancel_slot == s[1:0]) begin
                slot_prog[s] <= slot_prog[s] + 2'd1;
                if (cancel_last) begin
                  finish_en <= 1'b1;
                  finish_index <= cancel_entry;
                end
              end
              if (held_release[s]) begin
                slot_state[s] <= RELEASING;
              end
            end
          end
          default: begin
            if (dec_reset || ack_event[s]) begin
              slot_state[s] <= FREE;
            end
          end
        endcase

        if (done_hit[s] && !done_accept[s]) begin
          ev_dec_drop <= 1'b1;
        end
      end
    end
  end

  // toggles to the dec side
  integer t;

  always @(posedge clk or negedge rst_slot_n) begin
    if (!rst_slot_n) begin
      arm_toggle <= 4'd0;
      release_toggle <= 4'd0;
    end else begin
      for (t = 0; t < 4; t = t + 1) begin
        case (slot_state[t])
          FREE: begin
            if (comb_go && free_slot == t[1:0]) begin
              arm_toggle[t] <= ~arm_toggle[t];
            end
          end
          ARMED: begin
            if (!dec_reset && (swap || (done_accept[t] && !done_status[t]))) begin
              release_toggle[t] <= ~release_toggle[t];
            end
          end
          HELD: begin
            if (!dec_reset && (swap || held_release[t])) begin
              release_toggle[t] <= ~release_toggle[t];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // undecoded entries at the swap
  reg [31:0] left_mask;
  reg        left_pending;
  reg [5:0]  left_count;
  reg        left_ready;
  reg [31:0] left_now;
  reg [2:0]  left_state;
  integer e;

  always @(*) begin
    for (e = 0; e < 32; e = e + 1) begin
      left_state = state_flat[3*{fill_block, e[4:0]} +: 3];
      left_now[e] = left_state == PENDING || left_state == SENT || left_state == DECODED;
    end
  end

  wire left_mask_clk;

  clock_gate u_left_mask_gate (
    .clk     (clk),
    .en      (swap),
    .test_en (scan_en),
    .gclk    (left_mask_clk)
  );

  always @(posedge left_mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_mask <= 32'd0;
    end else begin
      left_mask <= left_now;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_pending <= 1'b0;
      left_count <= 6'd0;
      left_ready <= 1'b0;
      ev_undecoded <= 1'b0;
      undecoded_count <= 6'd0;
    end else begin
      left_pending <= swap;
      left_ready <= left_pending;
      if (left_pending) begin
        left_count <= popcount(left_mask);
      end
      ev_undecoded <= left_ready && left_count != 6'd0;
      if (left_ready) begin
        undecoded_count <= left_count;
      end
    end
  end

  // the table is cleared a cycle after the swap to keep its 64 entries off the swap net, and nothing
  // changes those entries in between
  reg clear_pending;
  reg clear_block;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      clear_block <= 1'b0;
    end else begin
      clear_pending <= swap;
      clear_block <= fill_block;
    end
  end

  assign swap_clear = clear_pending;
  assign swap_block = clear_block;

endmodule
