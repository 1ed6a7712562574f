module bank_read_check (
  input         soft_rx_reset,
  input         soft_dec_reset,
  input         soft_core_reset,
  input         scan_en,
  input         w_valid,
  input  [11:0] w_addr,
  input  [31:0] w_data,
  input  [15:0] rb_rd_data,
  input  [7:0]  llr_scale,
  input         llr_ready,
input rst_n,
  input scheduler_enable,
  input scheduler_swap,
  input scheduler_fill_block,
  input [3:0] scheduler_epoch,
  input [12:0] scheduler_remaining,
  input [127:0] scheduler_slot_written,
  input scheduler_tail_ok,
  input [55:0] scheduler_rd_word,
  input [191:0] scheduler_state_flat,
  input [127:0] scheduler_slot_flat,
  input [63:0] scheduler_hold_flat,
  input [3:0] scheduler_done_toggle,
  input [3:0] scheduler_done_status,
  input [3:0] scheduler_ack_toggle,
  input scheduler_drop_toggle
);

  // CORE_CLK toggles at every step of the proof
  wire clk;

  formal_clock u_clock (
    .clock (clk)
  );

  wire        rst_core_n;
  wire        rst_dp_n;
  wire        rst_dec_core_n;
  wire        cancel_start;
  wire [10:0] cancel_pair0;
  wire [1:0]  cancel_slot;
  wire        cancel_clk_en;
  wire        comb_start;
  wire [1:0]  comb_count;
  wire [10:0] comb_pair0_0;
  wire [10:0] comb_pair0_1;
  wire [10:0] comb_pair0_2;
  wire [7:0]  comb_phase_0;
  wire [7:0]  comb_phase_1;
  wire [7:0]  comb_phase_2;
  wire [11:0] comb_header;
  wire        comb_clk_en;
  wire [63:0] gold_store_c_rdata;
  wire [63:0] gold_store_m_rdata;
  wire [1:0]  gold_store_c_group_next;
  wire [1:0]  gold_store_m_group_next;
  wire [63:0] mutant_store_c_rdata;
  wire [63:0] mutant_store_m_rdata;
  wire [1:0]  mutant_store_c_group_next;
  wire [1:0]  mutant_store_m_group_next;
  wire gold_store_w_ready;
  wire gold_canceller_busy;
  wire gold_canceller_done;
  wire [8:0] gold_canceller_estimate_cycles;
  wire [8:0] gold_canceller_cancel_cycles;
  wire gold_canceller_rb_rd_en;
  wire [7:0] gold_canceller_rb_rd_addr;
  wire gold_canceller_c_valid;
  wire [8:0] gold_canceller_c_row;
  wire gold_canceller_k_valid;
  wire [8:0] gold_canceller_k_row;
  wire [63:0] gold_canceller_k_wdata;
  wire gold_combiner_busy;
  wire gold_combiner_reads_done;
  wire gold_combiner_llr_valid;
  wire [12:0] gold_combiner_llr_data;
  wire gold_combiner_m_valid;
  wire [8:0] gold_combiner_m_row;
  wire mutant_store_w_ready;
  wire mutant_canceller_busy;
  wire mutant_canceller_done;
  wire [8:0] mutant_canceller_estimate_cycles;
  wire [8:0] mutant_canceller_cancel_cycles;
  wire mutant_canceller_rb_rd_en;
  wire [7:0] mutant_canceller_rb_rd_addr;
  wire mutant_canceller_c_valid;
  wire [8:0] mutant_canceller_c_row;
  wire mutant_canceller_k_valid;
  wire [8:0] mutant_canceller_k_row;
  wire [63:0] mutant_canceller_k_wdata;
  wire mutant_combiner_busy;
  wire mutant_combiner_reads_done;
  wire mutant_combiner_llr_valid;
  wire [12:0] mutant_combiner_llr_data;
  wire mutant_combiner_m_valid;
  wire [8:0] mutant_combiner_m_row;

  wire rx_hold;
  wire dp_hold;

  clock_reset u_clock_reset (
    .core_clk         (clk),
    .rx_clk           (clk),
    .dclk             (clk),
    .spi_sck          (clk),
    .rst_n            (u_clock_reset_rst_n),
    .test_mode        (1'b0),
    .soft_rx_reset    (soft_rx_reset),
    .soft_dec_reset   (soft_dec_reset),
    .soft_core_reset  (soft_core_reset),
    .rx_reset_request (rx_hold),
    .dec_reset_request (),
    .dp_reset_request (dp_hold),
    .clk_core         (),
    .clk_txdiv        (),
    .clk_rx           (),
    .clk_dec          (),
    .clk_sck          (),
    .rst_core_n       (rst_core_n),
    .rst_rx_core_n    (),
    .rst_rx_n         (),
    .rst_dec_core_n   (rst_dec_core_n),
    .rst_dec_n        (),
    .rst_dp_n         (rst_dp_n),
    .rst_txdiv_n      (),
    .rst_sck_n        ()
  );

  scheduler u_scheduler (
    .clk                    (clk),
    .rst_n                  (rst_dp_n),
    .rst_slot_n             (rst_dp_n & rst_dec_core_n),
    .rst_dec_core_n         (rst_dec_core_n),
    .scan_en                (scan_en),
    .dec_reset              (),
    .enable                 (scheduler_enable),
    .swap                   (scheduler_swap),
    .fill_block             (scheduler_fill_block),
    .epoch                  (scheduler_epoch),
    .remaining              (scheduler_remaining),
    .slot_written           (scheduler_slot_written),
    .tail_ok                (scheduler_tail_ok),
    .fill_reader_busy       (),
    .sched_rd               (),
    .sched_index            (),
    .rd_word                (scheduler_rd_word),
    .start_en               (),
    .start_index            (),
    .start_slot             (),
    .result_en              (),
    .result_index           (),
    .result_decoded         (),
    .finish_en              (),
    .finish_index           (),
    .clear_holds            (),
    .swap_clear             (),
    .swap_block             (),
    .state_flat             (scheduler_state_flat),
    .slot_flat              (scheduler_slot_flat),
    .hold_flat              (scheduler_hold_flat),
    .cancel_start           (cancel_start),
    .cancel_pair0           (cancel_pair0),
    .cancel_slot            (cancel_slot),
    .cancel_busy            (gold_canceller_busy),
    .cancel_done            (gold_canceller_done),
    .cancel_estimate_cycles (gold_canceller_estimate_cycles),
    .cancel_cancel_cycles   (gold_canceller_cancel_cycles),
    .cancel_clk_en          (cancel_clk_en),
    .comb_start             (comb_start),
    .comb_count             (comb_count),
    .comb_pair0_0           (comb_pair0_0),
    .comb_pair0_1           (comb_pair0_1),
    .comb_pair0_2           (comb_pair0_2),
    .comb_phase_0           (comb_phase_0),
    .comb_phase_1           (comb_phase_1),
    .comb_phase_2           (comb_phase_2),
    .comb_header            (comb_header),
    .comb_busy              (gold_combiner_busy),
    .comb_reads_done        (gold_combiner_reads_done),
    .comb_clk_en            (comb_clk_en),
    .arm_toggle             (),
    .release_toggle         (),
    .slot_index             (),
    .slot_epoch             (),
    .done_toggle            (scheduler_done_toggle),
    .done_status            (scheduler_done_status),
    .ack_toggle             (scheduler_ack_toggle),
    .drop_toggle            (scheduler_drop_toggle),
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

  wire clk_cancel;
  wire clk_comb;

  clock_gate u_cancel_gate (
    .clk     (clk),
    .en      (cancel_clk_en),
    .test_en (scan_en),
    .gclk    (clk_cancel)
  );

  clock_gate u_comb_gate (
    .clk     (clk),
    .en      (comb_clk_en),
    .test_en (scan_en),
    .gclk    (clk_comb)
  );

  sample_store gold_store (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .rx_hold      (rx_hold),
    .dp_hold      (dp_hold),
    .scan_en      (scan_en),
    .w_valid      (w_valid),
    .w_addr       (w_addr),
    .w_data       (w_data),
    .w_ready      (gold_store_w_ready),
    .c_valid      (gold_canceller_c_valid),
    .c_row        (gold_canceller_c_row),
    .c_rdata      (gold_store_c_rdata),
    .c_group_next (gold_store_c_group_next),
    .k_valid      (gold_canceller_k_valid),
    .k_row        (gold_canceller_k_row),
    .k_wdata      (gold_canceller_k_wdata),
    .m_valid      (gold_combiner_m_valid),
    .m_row        (gold_combiner_m_row),
    .m_rdata      (gold_store_m_rdata),
    .m_group_next (gold_store_m_group_next)
  );

  canceller gold_canceller (
    .clk             (clk_cancel),
    .rst_n           (rst_dp_n),
    .start           (cancel_start),
    .pair0           (cancel_pair0),
    .slot            (cancel_slot),
    .busy            (gold_canceller_busy),
    .done            (gold_canceller_done),
    .estimate_cycles (gold_canceller_estimate_cycles),
    .cancel_cycles   (gold_canceller_cancel_cycles),
    .rb_rd_en        (gold_canceller_rb_rd_en),
    .rb_rd_addr      (gold_canceller_rb_rd_addr),
    .rb_rd_data      (rb_rd_data),
    .c_group_next    (gold_store_c_group_next),
    .c_valid         (gold_canceller_c_valid),
    .c_row           (gold_canceller_c_row),
    .c_rdata         (gold_store_c_rdata),
    .k_valid         (gold_canceller_k_valid),
    .k_row           (gold_canceller_k_row),
    .k_wdata         (gold_canceller_k_wdata)
  );

  combiner gold_combiner (
    .clk          (clk_comb),
    .rst_n        (rst_dp_n),
    .start        (comb_start),
    .count        (comb_count),
    .pair0_0      (comb_pair0_0),
    .pair0_1      (comb_pair0_1),
    .pair0_2      (comb_pair0_2),
    .phase_0      (comb_phase_0),
    .phase_1      (comb_phase_1),
    .phase_2      (comb_phase_2),
    .header       (comb_header),
    .llr_scale    (llr_scale),
    .busy         (gold_combiner_busy),
    .reads_done   (gold_combiner_reads_done),
    .llr_valid    (gold_combiner_llr_valid),
    .llr_data     (gold_combiner_llr_data),
    .llr_ready    (llr_ready),
    .m_group_next (gold_store_m_group_next),
    .m_valid      (gold_combiner_m_valid),
    .m_row        (gold_combiner_m_row),
    .m_rdata      (gold_store_m_rdata)
  );

  sample_store_mutant mutant_store (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .rx_hold      (rx_hold),
    .dp_hold      (dp_hold),
    .scan_en      (scan_en),
    .w_valid      (w_valid),
    .w_addr       (w_addr),
    .w_data       (w_data),
    .w_ready      (mutant_store_w_ready),
    .c_valid      (mutant_canceller_c_valid),
    .c_row        (mutant_canceller_c_row),
    .c_rdata      (mutant_store_c_rdata),
    .c_group_next (mutant_store_c_group_next),
    .k_valid      (mutant_canceller_k_valid),
    .k_row        (mutant_canceller_k_row),
    .k_wdata      (mutant_canceller_k_wdata),
    .m_valid      (mutant_combiner_m_valid),
    .m_row        (mutant_combiner_m_row),
    .m_rdata      (mutant_store_m_rdata),
    .m_group_next (mutant_store_m_group_next)
  );

  canceller mutant_canceller (
    .clk             (clk_cancel),
    .rst_n           (rst_dp_n),
    .start           (cancel_start),
    .pair0           (cancel_pair0),
    .slot            (cancel_slot),
    .busy            (mutant_canceller_busy),
    .done            (mutant_canceller_done),
    .estimate_cycles (mutant_canceller_estimate_cycles),
    .cancel_cycles   (mutant_canceller_cancel_cycles),
    .rb_rd_en        (mutant_canceller_rb_rd_en),
    .rb_rd_addr      (mutant_canceller_rb_rd_addr),
    .rb_rd_data      (rb_rd_data),
    .c_group_next    (mutant_store_c_group_next),
    .c_valid         (mutant_canceller_c_valid),
    .c_row           (mutant_canceller_c_row),
    .c_rdata         (mutant_store_c_rdata),
    .k_valid         (mutant_canceller_k_valid),
    .k_row           (mutant_canceller_k_row),
    .k_wdata         (mutant_canceller_k_wdata)
  );

  combiner mutant_combiner (
    .clk          (clk_comb),
    .rst_n        (rst_dp_n),
    .start        (comb_start),
    .count        (comb_count),
    .pair0_0      (comb_pair0_0),
    .pair0_1      (comb_pair0_1),
    .pair0_2      (comb_pair0_2),
    .phase_0      (comb_phase_0),
    .phase_1      (comb_phase_1),
    .phase_2      (comb_phase_2),
    .header       (comb_header),
    .llr_scale    (llr_scale),
    .busy         (mutant_combiner_busy),
    .reads_done   (mutant_combiner_reads_done),
    .llr_valid    (mutant_combiner_llr_valid),
    .llr_data     (mutant_combiner_llr_data),
    .llr_ready    (llr_ready),
    .m_group_next (mutant_store_m_group_next),
    .m_valid      (mutant_combiner_m_valid),
    .m_row        (mutant_combiner_m_row),
    .m_rdata      (mutant_store_m_rdata)
  );

  // functional hold
  always @(*) assume (!scan_en);

  // The datapath reset is asserted with the chip reset and released no earlier.
  always @(*) begin
    assert (!u_clock_reset.u_dp_reset_sync.sync_q1 || u_clock_reset.u_core_reset_sync.sync_q1);
    assert (!u_clock_reset.u_dp_reset_sync.sync_q2 || u_clock_reset.u_core_reset_sync.sync_q2);
  end

  // compared outputs
  always @(*) begin
    assert (gold_store_w_ready == mutant_store_w_ready);
    assert (gold_canceller_busy == mutant_canceller_busy);
    assert (gold_canceller_done == mutant_canceller_done);
    assert (gold_canceller_estimate_cycles == mutant_canceller_estimate_cycles);
    assert (gold_canceller_cancel_cycles == mutant_canceller_cancel_cycles);
    assert (gold_canceller_rb_rd_en == mutant_canceller_rb_rd_en);
    assert (gold_canceller_rb_rd_addr == mutant_canceller_rb_rd_addr);
    assert (gold_combiner_busy == mutant_combiner_busy);
    assert (gold_combiner_reads_done == mutant_combiner_reads_done);
    assert (gold_combiner_llr_valid == mutant_combiner_llr_valid);
    assert (gold_combiner_llr_data == mutant_combiner_llr_data);
  end

  // bank write pins and addresses
  // Bank 4 of the mutant also reads in the combiner's idle slots, so only its
  // read enables may differ.
  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : bank_match
      always @(*) begin
        assert (gold_store.g_bank[bank].wen_q == mutant_store.g_bank[bank].wen_q);
        assert (gold_store.g_bank[bank].addr_q == mutant_store.g_bank[bank].addr_q);
        assert (gold_store.g_bank[bank].din_q == mutant_store.g_bank[bank].din_q);
        assert (gold_store.g_bank[bank].u_din_gate.u_cell.enable == mutant_store.g_bank[bank].u_din_gate.u_cell.enable);
        if (bank != 4) begin
          assert (gold_store.g_bank[bank].men_q == mutant_store.g_bank[bank].men_q);
          assert (gold_store.g_bank[bank].ren_q == mutant_store.g_bank[bank].ren_q);
          assert (gold_store.g_bank[bank].read_q == mutant_store.g_bank[bank].read_q);
          assert (gold_store.g_bank[bank].dout_q == mutant_store.g_bank[bank].dout_q);
          assert (gold_store.g_bank[bank].u_dout_gate.u_cell.enable == mutant_store.g_bank[bank].u_dout_gate.u_cell.enable);
        end
      end
    end
  endgenerate

  always @(*) begin
    assert (gold_store.u_bank0.read_q == mutant_store.u_bank0.read_q);
    assert (gold_store.u_bank1.read_q == mutant_store.u_bank1.read_q);
    assert (gold_store.u_bank2.read_q == mutant_store.u_bank2.read_q);
    assert (gold_store.u_bank3.read_q == mutant_store.u_bank3.read_q);
    assert (gold_store.u_bank5.read_q == mutant_store.u_bank5.read_q);
    assert (gold_store.u_bank6.read_q == mutant_store.u_bank6.read_q);
    assert (gold_store.u_bank7.read_q == mutant_store.u_bank7.read_q);
    assert (gold_store.turn == mutant_store.turn);
    assert (gold_store.c_group == mutant_store.c_group);
    if (gold_store.g_bank[4].men_q)
      assert (mutant_store.g_bank[4].men_q);
    if (gold_store.g_bank[4].ren_q)
      assert (mutant_store.g_bank[4].ren_q);
    if (gold_store.g_bank[4].read_q)
      assert (mutant_store.g_bank[4].read_q);
  end

  // requested reads of bank 4
  // A read that a unit asked for reaches the macro output, the bank register
  // and the unit's read register in both copies, in step with its tag.
  wire [3:0] turn = gold_store.turn;

  always @(*) begin
    if ((turn[0] && gold_canceller.tag_valid[2]) || (turn[3] && gold_combiner.tag_valid[2]))
      assert (gold_store.u_bank4.read_q == mutant_store.u_bank4.read_q);
    if ((turn[1] && gold_canceller.tag_valid[3]) || (turn[0] && gold_combiner.tag_valid[3]))
      assert (gold_store.g_bank[4].dout_q == mutant_store.g_bank[4].dout_q);
    if (gold_canceller.tag_valid[4])
      assert (gold_store.c_rdata_q == mutant_store.c_rdata_q);
    if (gold_combiner.tag_valid[4])
      assert (gold_store.m_rdata_q == mutant_store.m_rdata_q);
  end

  // the gated clocks run while a read is in flight
  always @(*) begin
    if (!gold_combiner.reads_done_q || |gold_combiner.tag_valid)
      assert (gold_combiner.running);
    if (gold_combiner.m_valid_q || gold_combiner.waiting)
      assert (!gold_combiner.reads_done_q);
    if (gold_combiner.waiting) begin
      assert (!gold_combiner.m_valid_q);
      assert (gold_combiner.chunk != 5'd31);
    end
    if (gold_canceller.c_valid_q || gold_canceller.done_q)
      assert (gold_canceller.running);
    if (gold_canceller.c_valid_q || |gold_canceller.tag_valid[4:1] || (gold_canceller.running && !gold_canceller.done_q))
      assert (u_scheduler.cancel_run);
    if (cancel_start)
      assert (u_scheduler.cancel_run);
    if (!gold_canceller.running) begin
      assert (gold_canceller.tag_valid[4:1] == 4'd0);
      if (gold_canceller.tag_valid[5])
        assert (u_scheduler.cancel_tail >= 3'd7);
      if (gold_canceller.tag_valid[6])
        assert (u_scheduler.cancel_tail >= 3'd6);
      if (gold_canceller.tag_valid[7])
        assert (u_scheduler.cancel_tail >= 3'd5);
    end
    if (gold_canceller.c_valid_q || |gold_canceller.tag_valid)
      assert (cancel_clk_en);
    if (gold_combiner.m_valid_q || |gold_combiner.tag_valid)
      assert (comb_clk_en);
    if (gold_combiner.write_slot != 0)
      assert (gold_combiner.tag_valid[6]);
  end

  // the final write-back of a pass is its last read
  always @(*) begin
    if (gold_canceller.c_valid_q)
      assert (gold_canceller.rel == {5'd0, gold_canceller.first_rel} + gold_canceller.step[6:0] + (gold_canceller.step[7] ? 7'd16 : 7'd0));
    if (gold_canceller.c_valid_q && !gold_canceller.step[7])
      assert ((gold_canceller.tag_valid & gold_canceller.tag_cancel & 7'b0001111) == 7'd0);
  end

  genvar stage;
  generate
    for (stage = 1; stage <= 4; stage = stage + 1) begin : final_read
      wire final_tag = gold_canceller.tag_valid[stage] && gold_canceller.tag_cancel[stage]
                     && gold_canceller.tag_rel[7*(stage-1) +: 7] == gold_canceller.final_cancel;

      always @(*) begin
        if (final_tag) begin
          assert (!gold_canceller.c_valid_q);
          assert (gold_canceller.running);
          assert ((gold_canceller.tag_valid & ((7'd1 << (stage - 1)) - 7'd1)) == 7'd0);
        end
      end
    end
  endgenerate

  // canceller and combiner state
  // The data registers of a stage hold the same word in both copies while the
  // stage carries a read.
  always @(*) begin
    assert (gold_canceller.accumulator_i == mutant_canceller.accumulator_i);
    assert (gold_canceller.accumulator_q == mutant_canceller.accumulator_q);
    assert (gold_canceller.base == mutant_canceller.base);
    assert (gold_canceller.c_row_q == mutant_canceller.c_row_q);
    assert (gold_canceller.c_valid_q == mutant_canceller.c_valid_q);
    assert (gold_canceller.correction_i == mutant_canceller.correction_i);
    assert (gold_canceller.correction_q == mutant_canceller.correction_q);
    assert (gold_canceller.done_q == mutant_canceller.done_q);
    assert (gold_canceller.elapsed == mutant_canceller.elapsed);
    assert (gold_canceller.estimate_q == mutant_canceller.estimate_q);
    assert (gold_canceller.first_rel == mutant_canceller.first_rel);
    assert (gold_canceller.gain_diff == mutant_canceller.gain_diff);
    assert (gold_canceller.gain_i == mutant_canceller.gain_i);
    assert (gold_canceller.gain_q == mutant_canceller.gain_q);
    assert (gold_canceller.gain_sum == mutant_canceller.gain_sum);
    assert (gold_canceller.k_row_q == mutant_canceller.k_row_q);
    assert (gold_canceller.k_valid_q == mutant_canceller.k_valid_q);
    assert (gold_canceller.partial_i == mutant_canceller.partial_i);
    assert (gold_canceller.partial_q == mutant_canceller.partial_q);
    assert (gold_canceller.rb_addr_q == mutant_canceller.rb_addr_q);
    assert (gold_canceller.rel == mutant_canceller.rel);
    assert (gold_canceller.running == mutant_canceller.running);
    assert (gold_canceller.signs == mutant_canceller.signs);
    assert (gold_canceller.slot_q == mutant_canceller.slot_q);
    assert (gold_canceller.step == mutant_canceller.step);
    assert (gold_canceller.tag_cancel == mutant_canceller.tag_cancel);
    assert (gold_canceller.tag_rel == mutant_canceller.tag_rel);
    assert (gold_canceller.tag_row == mutant_canceller.tag_row);
    assert (gold_canceller.tag_valid == mutant_canceller.tag_valid);
    assert (gold_combiner.base == mutant_combiner.base);
    assert (gold_combiner.chunk == mutant_combiner.chunk);
    assert (gold_combiner.chunk_ready == mutant_combiner.chunk_ready);
    assert (gold_combiner.cosine == mutant_combiner.cosine);
    assert (gold_combiner.count_q == mutant_combiner.count_q);
    assert (gold_combiner.drain_bank == mutant_combiner.drain_bank);
    assert (gold_combiner.drain_i == mutant_combiner.drain_i);
    assert (gold_combiner.drain_index == mutant_combiner.drain_index);
    assert (gold_combiner.drain_q == mutant_combiner.drain_q);
    assert (gold_combiner.drain_valid == mutant_combiner.drain_valid);
    assert (gold_combiner.draining == mutant_combiner.draining);
    assert (gold_combiner.held == mutant_combiner.held);
    assert (gold_combiner.m_row_q == mutant_combiner.m_row_q);
    assert (gold_combiner.m_valid_q == mutant_combiner.m_valid_q);
    assert (gold_combiner.next_bank == mutant_combiner.next_bank);
    assert (gold_combiner.phase == mutant_combiner.phase);
    assert (gold_combiner.position == mutant_combiner.position);
    assert (gold_combiner.queue == mutant_combiner.queue);
    assert (gold_combiner.read_pointer == mutant_combiner.read_pointer);
    assert (gold_combiner.reads_done_q == mutant_combiner.reads_done_q);
    assert (gold_combiner.replica == mutant_combiner.replica);
    assert (gold_combiner.reserved == mutant_combiner.reserved);
    assert (gold_combiner.running == mutant_combiner.running);
    assert (gold_combiner.scale == mutant_combiner.scale);
    assert (gold_combiner.scaled_i == mutant_combiner.scaled_i);
    assert (gold_combiner.scaled_q == mutant_combiner.scaled_q);
    assert (gold_combiner.sine == mutant_combiner.sine);
    assert (gold_combiner.step == mutant_combiner.step);
    assert (gold_combiner.sum_i == mutant_combiner.sum_i);
    assert (gold_combiner.sum_q == mutant_combiner.sum_q);
    assert (gold_combiner.tag_bank == mutant_combiner.tag_bank);
    assert (gold_combiner.tag_first == mutant_combiner.tag_first);
    assert (gold_combiner.tag_last == mutant_combiner.tag_last);
    assert (gold_combiner.tag_position == mutant_combiner.tag_position);
    assert (gold_combiner.tag_replica == mutant_combiner.tag_replica);
    assert (gold_combiner.tag_valid == mutant_combiner.tag_valid);
    assert (gold_combiner.waiting == mutant_combiner.waiting);
    assert (gold_combiner.write_pointer == mutant_combiner.write_pointer);
    assert (gold_combiner.write_slot == mutant_combiner.write_slot);
    if (gold_canceller.tag_valid[5]) begin
      assert (gold_canceller.term_i == mutant_canceller.term_i);
      assert (gold_canceller.term_q == mutant_canceller.term_q);
      assert (gold_canceller.write_data == mutant_canceller.write_data);
    end
    if (gold_canceller.tag_valid[6]) begin
      assert (gold_canceller.lane_sum_i == mutant_canceller.lane_sum_i);
      assert (gold_canceller.lane_sum_q == mutant_canceller.lane_sum_q);
    end
    if (gold_combiner.tag_valid[5]) begin
      assert (gold_combiner.product_ic == mutant_combiner.product_ic);
      assert (gold_combiner.product_qs == mutant_combiner.product_qs);
      assert (gold_combiner.product_qc == mutant_combiner.product_qc);
      assert (gold_combiner.product_is == mutant_combiner.product_is);
    end
    if (gold_combiner.tag_valid[6]) begin
      assert (gold_combiner.rotated_i == mutant_combiner.rotated_i);
      assert (gold_combiner.rotated_q == mutant_combiner.rotated_q);
    end
  end
endmodule
