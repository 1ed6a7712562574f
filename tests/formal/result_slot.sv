module result_slot_equiv (
  input         rst_n,
  input         scan_en,
  input         soft_rx_reset,
  input         soft_dec_reset,
  input         soft_core_reset,
  input         fifo_valid,
  input  [12:0] fifo_data,
  input         w_ready,
  input  [2:0]  align_slot,
  input         enable,
  input         cancel_busy,
  input         cancel_done,
  input  [8:0]  cancel_estimate_cycles,
  input  [8:0]  cancel_cancel_cycles,
  input         comb_busy,
  input         comb_reads_done,
  input  [3:0]  done_toggle,
  input  [3:0]  done_status,
  input  [3:0]  ack_toggle,
  input         drop_toggle,
  input  [2:0]  table_cmd,
  input  [5:0]  table_addr,
  input  [63:0] table_word
);

  // every clock is CORE_CLK, which toggles at every step of the proof
  wire clk;

  formal_clock u_clock (
    .clock (clk)
  );

  wire rx_reset_request;
  wire dec_reset_request;
  wire dp_reset_request;
  wire rst_core_n;
  wire rst_rx_core_n;
  wire rst_dec_core_n;
  wire rst_dp_n;

  clock_reset u_clock_reset (
    .core_clk          (clk),
    .rx_clk            (clk),
    .dclk              (clk),
    .spi_sck           (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .soft_rx_reset     (soft_rx_reset),
    .soft_dec_reset    (soft_dec_reset),
    .soft_core_reset   (soft_core_reset),
    .rx_reset_request  (rx_reset_request),
    .dec_reset_request (dec_reset_request),
    .dp_reset_request  (dp_reset_request),
    .clk_core          (),
    .clk_txdiv         (),
    .clk_rx            (),
    .clk_dec           (),
    .clk_sck           (),
    .rst_core_n        (rst_core_n),
    .rst_rx_core_n     (rst_rx_core_n),
    .rst_rx_n          (),
    .rst_dec_core_n    (rst_dec_core_n),
    .rst_dec_n         (),
    .rst_dp_n          (rst_dp_n),
    .rst_txdiv_n       (),
    .rst_sck_n         ()
  );

  // block position
  wire         fill_reader_busy;
  wire         swap;
  wire         fill_block;
  wire [3:0]   epoch;
  wire [12:0]  remaining;
  wire [127:0] slot_written;
  wire         tail_ok;

  rx_writer u_rx_writer (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .rst_rx_core_n    (rst_rx_core_n),
    .rx_hold          (rx_reset_request),
    .scan_en          (scan_en),
    .fifo_valid       (fifo_valid),
    .fifo_data        (fifo_data),
    .fifo_pop         (),
    .w_valid          (),
    .w_addr           (),
    .w_data           (),
    .w_ready          (w_ready),
    .align_slot       (align_slot),
    .fill_reader_busy (fill_reader_busy & ~dp_reset_request),
    .swap             (swap),
    .fill_block       (fill_block),
    .epoch            (epoch),
    .fill_slot        (),
    .aligned          (),
    .remaining        (remaining),
    .slot_written     (slot_written),
    .tail_ok          (tail_ok),
    .ev_rx_skip       (),
    .ev_rx_align      ()
  );

  // scheduler, which sees the design's table only
  wire         dec_reset;
  wire         sched_rd;
  wire [5:0]   sched_index;
  wire         start_en;
  wire [5:0]   start_index;
  wire [1:0]   start_slot;
  wire         result_en;
  wire [5:0]   result_index;
  wire         result_decoded;
  wire         finish_en;
  wire [5:0]   finish_index;
  wire         clear_holds;
  wire         swap_clear;
  wire         swap_block;
  wire [63:0]  gold_rd_word;
  wire [191:0] gold_state_flat;
  wire [127:0] gold_slot_flat;
  wire [63:0]  gold_hold_flat;
  wire         gold_table_rd_valid;
  wire [2:0]   gold_entry_state;
  wire [1:0]   gold_entry_slot;
  wire         gold_table_err;
  wire [63:0]  mutant_rd_word;
  wire [191:0] mutant_state_flat;
  wire [127:0] mutant_slot_flat;
  wire [63:0]  mutant_hold_flat;
  wire         mutant_table_rd_valid;
  wire [2:0]   mutant_entry_state;
  wire [1:0]   mutant_entry_slot;
  wire         mutant_table_err;

  scheduler u_scheduler (
    .clk                    (clk),
    .rst_n                  (rst_dp_n),
    .rst_slot_n             (rst_dp_n & rst_dec_core_n),
    .rst_dec_core_n         (rst_dec_core_n),
    .dec_reset_request      (dec_reset_request),
    .scan_en                (scan_en),
    .dec_reset              (dec_reset),
    .enable                 (enable),
    .swap                   (swap),
    .fill_block             (fill_block),
    .epoch                  (epoch),
    .remaining              (remaining),
    .slot_written           (slot_written),
    .tail_ok                (tail_ok & ~rx_reset_request),
    .fill_reader_busy       (fill_reader_busy),
    .sched_rd               (sched_rd),
    .sched_index            (sched_index),
    .rd_word                (gold_rd_word[55:0]),
    .start_en               (start_en),
    .start_index            (start_index),
    .start_slot             (start_slot),
    .result_en              (result_en),
    .result_index           (result_index),
    .result_decoded         (result_decoded),
    .finish_en              (finish_en),
    .finish_index           (finish_index),
    .clear_holds            (clear_holds),
    .swap_clear             (swap_clear),
    .swap_block             (swap_block),
    .state_flat             (gold_state_flat),
    .slot_flat              (gold_slot_flat),
    .hold_flat              (gold_hold_flat),
    .cancel_start           (),
    .cancel_pair0           (),
    .cancel_slot            (),
    .cancel_busy            (cancel_busy),
    .cancel_done            (cancel_done),
    .cancel_estimate_cycles (cancel_estimate_cycles),
    .cancel_cancel_cycles   (cancel_cancel_cycles),
    .cancel_clk_en          (),
    .comb_start             (),
    .comb_count             (),
    .comb_pair0_0           (),
    .comb_pair0_1           (),
    .comb_pair0_2           (),
    .comb_phase_0           (),
    .comb_phase_1           (),
    .comb_phase_2           (),
    .comb_header            (),
    .comb_busy              (comb_busy),
    .comb_reads_done        (comb_reads_done),
    .comb_clk_en            (),
    .arm_toggle             (),
    .release_toggle         (),
    .slot_index             (),
    .slot_epoch             (),
    .done_toggle            (done_toggle),
    .done_status            (done_status),
    .ack_toggle             (ack_toggle),
    .drop_toggle            (drop_toggle),
    .ev_decoded             (),
    .ev_undecoded           (),
    .undecoded_count        (),
    .ev_dec_drop            (),
    .ev_dec_failed          (),
    .ev_send                (),
    .ev_cancelled           (),
    .estimate_cycles        (),
    .cancel_cycles          (),
    .slots_held             (),
    .combine_active         (),
    .cancel_active          ()
  );

  replica_table gold_table (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .rst_dp_n         (rst_dp_n),
    .dp_reset_request (dp_reset_request),
    .scan_en          (scan_en),
    .sched_rd         (sched_rd),
    .sched_index      (sched_index),
    .rd_word          (gold_rd_word),
    .start_en         (start_en),
    .start_index      (start_index),
    .start_slot       (start_slot),
    .result_en        (result_en),
    .result_index     (result_index),
    .result_decoded   (result_decoded),
    .finish_en        (finish_en),
    .finish_index     (finish_index),
    .clear_holds      (clear_holds),
    .swap_clear       (swap_clear),
    .swap_block       (swap_block),
    .dec_reset        (dec_reset),
    .state_flat       (gold_state_flat),
    .slot_flat        (gold_slot_flat),
    .hold_flat        (gold_hold_flat),
    .table_cmd        (table_cmd),
    .table_addr       (table_addr),
    .table_word       (table_word),
    .table_rd_valid   (gold_table_rd_valid),
    .entry_state      (gold_entry_state),
    .entry_slot       (gold_entry_slot),
    .table_err        (gold_table_err)
  );

  replica_table_mutant mutant_table (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .rst_dp_n         (rst_dp_n),
    .dp_reset_request (dp_reset_request),
    .scan_en          (scan_en),
    .sched_rd         (sched_rd),
    .sched_index      (sched_index),
    .rd_word          (mutant_rd_word),
    .start_en         (start_en),
    .start_index      (start_index),
    .start_slot       (start_slot),
    .result_en        (result_en),
    .result_index     (result_index),
    .result_decoded   (result_decoded),
    .finish_en        (finish_en),
    .finish_index     (finish_index),
    .clear_holds      (clear_holds),
    .swap_clear       (swap_clear),
    .swap_block       (swap_block),
    .dec_reset        (dec_reset),
    .state_flat       (mutant_state_flat),
    .slot_flat        (mutant_slot_flat),
    .hold_flat        (mutant_hold_flat),
    .table_cmd        (table_cmd),
    .table_addr       (table_addr),
    .table_word       (table_word),
    .table_rd_valid   (mutant_table_rd_valid),
    .entry_state      (mutant_entry_state),
    .entry_slot       (mutant_entry_slot),
    .table_err        (mutant_table_err)
  );

  // functional hold
  always @(*) assume (!scan_en);

  // compared outputs
  always @(*) begin
    assert (gold_rd_word == mutant_rd_word);
    assert (gold_state_flat == mutant_state_flat);
    assert (gold_slot_flat == mutant_slot_flat);
    assert (gold_hold_flat == mutant_hold_flat);
    assert (gold_table_rd_valid == mutant_table_rd_valid);
    assert (gold_entry_state == mutant_entry_state);
    assert (gold_entry_slot == mutant_entry_slot);
    assert (gold_table_err == mutant_table_err);
  end

  // host command and macro registers
  always @(*) begin
    assert (gold_table.pend_write == mutant_table.pend_write);
    assert (gold_table.pend_read == mutant_table.pend_read);
    assert (gold_table.pend_valid == mutant_table.pend_valid);
    assert (gold_table.wait_count == mutant_table.wait_count);
    assert (gold_table.wait_read == mutant_table.wait_read);
    assert (gold_table.wait_valid == mutant_table.wait_valid);
    assert (gold_table.host_idle == mutant_table.host_idle);
    assert (gold_table.host_set_valid == mutant_table.host_set_valid);
    assert (gold_table.host_set_index == mutant_table.host_set_index);
    assert (gold_table.mem_men == mutant_table.mem_men);
    assert (gold_table.mem_wen == mutant_table.mem_wen);
    assert (gold_table.mem_addr == mutant_table.mem_addr);
    assert (gold_table.mem_din == mutant_table.mem_din);
    assert (gold_table.mem_read == mutant_table.mem_read);
    assert (gold_table.u_sram.read_q == mutant_table.u_sram.read_q);
    assert (gold_table.u_write_data_gate.u_cell.enable == mutant_table.u_write_data_gate.u_cell.enable);
    assert (gold_table.u_read_word_gate.u_cell.enable == mutant_table.u_read_word_gate.u_cell.enable);
    assert (gold_table.u_entry_gate.u_cell.enable == mutant_table.u_entry_gate.u_cell.enable);
  end

  // The datapath reset is asserted with the chip reset and released no
  // earlier, so the writer's block and the scheduler are cleared together.
  always @(*) begin
    assert (!u_clock_reset.u_dp_reset_sync.sync_q1 || u_clock_reset.u_core_reset_sync.sync_q1);
    assert (!u_clock_reset.u_dp_reset_sync.sync_q2 || u_clock_reset.u_core_reset_sync.sync_q2);
  end

  // A combine start takes an entry that was PENDING when the sequencer
  // checked it three cycles before, and a result takes an entry that was SENT
  // in the cycle before. Only a start makes an entry SENT and none falls in
  // between, so the two never name one entry.
  wire [5:0] comb_entry = {u_scheduler.proc_block, u_scheduler.eval_entry};
  wire [2:0] comb_entry_state = gold_state_flat[3*comb_entry +: 3];
  wire       deciding = u_scheduler.seq == u_scheduler.S_CLASH || u_scheduler.seq == u_scheduler.S_DECIDE;

  always @(*) begin
    if (u_scheduler.comb_go) begin
      assert (u_scheduler.seq == u_scheduler.S_SETTLE);
      assert (u_scheduler.seq_count == 2'd1);
    end
    if (start_en)
      assert (u_scheduler.seq == u_scheduler.S_SETTLE);
    if (deciding && !u_scheduler.eval_cancel && u_scheduler.entry_ready && !swap)
      assert (comb_entry_state != u_scheduler.SENT);
    if (start_en && result_en)
      assert (start_index != result_index);
  end

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : armed_slot
      always @(*) begin
        if (u_scheduler.comb_go && !swap && u_scheduler.done_check[slot] && u_scheduler.slot_state[slot] == u_scheduler.ARMED)
          assert (u_scheduler.slot_entry[slot] != comb_entry);
      end
    end
  endgenerate

endmodule
