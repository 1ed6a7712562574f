module cancel_pass_check (
  input         rst_core_n,
  input         rst_dp_n,
  input         scan_en,
input scheduler_rst_slot_n,
  input scheduler_rst_dec_core_n,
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
  input scheduler_comb_busy,
  input scheduler_comb_reads_done,
  input [3:0] scheduler_done_toggle,
  input [3:0] scheduler_done_status,
  input [3:0] scheduler_ack_toggle,
  input scheduler_drop_toggle,
  input [15:0] canceller_rb_rd_data,
  input [1:0] canceller_c_group_next,
  input [63:0] canceller_c_rdata,
  input spi_regs_spi_cs_n,
  input spi_regs_rd_toggle,
  input spi_regs_wr_toggle,
  input [6:0] spi_regs_addr,
  input [31:0] spi_regs_wr_data,
  input spi_regs_table_rd_valid,
  input [63:0] spi_regs_table_rd_word,
  input [2:0] spi_regs_entry_state,
  input [1:0] spi_regs_entry_slot,
  input [3:0] spi_regs_epoch,
  input spi_regs_proc_block,
  input [2:0] spi_regs_fill_slot,
  input spi_regs_writer_aligned,
  input [3:0] spi_regs_slots_held,
  input spi_regs_combine_busy,
  input spi_regs_cancel_busy,
  input spi_regs_ev_swap,
  input spi_regs_ev_decoded,
  input spi_regs_ev_undecoded,
  input [5:0] spi_regs_undecoded_count,
  input spi_regs_ev_dec_drop,
  input spi_regs_ev_dec_failed,
  input spi_regs_ev_rx_overflow,
  input spi_regs_ev_rx_skip,
  input spi_regs_ev_rx_align,
  input spi_regs_ev_send,
  input spi_regs_ev_table_err
);

  // CORE_CLK toggles at every step of the proof
  wire clk;

  formal_clock u_clock (
    .clock (clk)
  );

  wire        cancel_start;
  wire [10:0] cancel_pair0;
  wire [1:0]  cancel_slot;
  wire        cancel_busy;
  wire        cancel_done;
  wire [8:0]  cancel_estimate_cycles;
  wire [8:0]  cancel_cancel_cycles;
  wire        cancel_clk_en;
  wire        ev_cancelled;
  wire [8:0]  estimate_cycles;
  wire [8:0]  cancel_cycles;

  scheduler u_scheduler (
    .clk                    (clk),
    .rst_n                  (rst_dp_n),
    .rst_slot_n             (scheduler_rst_slot_n),
    .rst_dec_core_n         (scheduler_rst_dec_core_n),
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
    .cancel_busy            (cancel_busy),
    .cancel_done            (cancel_done),
    .cancel_estimate_cycles (cancel_estimate_cycles),
    .cancel_cancel_cycles   (cancel_cancel_cycles),
    .cancel_clk_en          (cancel_clk_en),
    .comb_start             (),
    .comb_count             (),
    .comb_pair0_0           (),
    .comb_pair0_1           (),
    .comb_pair0_2           (),
    .comb_phase_0           (),
    .comb_phase_1           (),
    .comb_phase_2           (),
    .comb_header            (),
    .comb_busy              (scheduler_comb_busy),
    .comb_reads_done        (scheduler_comb_reads_done),
    .comb_clk_en            (),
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
    .ev_cancelled           (ev_cancelled),
    .estimate_cycles        (estimate_cycles),
    .cancel_cycles          (cancel_cycles),
    .slots_held             (),
    .combine_active         (),
    .cancel_active          ()
  );

  wire clk_cancel;

  clock_gate u_cancel_gate (
    .clk     (clk),
    .en      (cancel_clk_en),
    .test_en (scan_en),
    .gclk    (clk_cancel)
  );

  canceller u_canceller (
    .clk             (clk_cancel),
    .rst_n           (rst_dp_n),
    .start           (cancel_start),
    .pair0           (cancel_pair0),
    .slot            (cancel_slot),
    .busy            (cancel_busy),
    .done            (cancel_done),
    .estimate_cycles (cancel_estimate_cycles),
    .cancel_cycles   (cancel_cancel_cycles),
    .rb_rd_en        (),
    .rb_rd_addr      (),
    .rb_rd_data      (canceller_rb_rd_data),
    .c_group_next    (canceller_c_group_next),
    .c_valid         (),
    .c_row           (),
    .c_rdata         (canceller_c_rdata),
    .k_valid         (),
    .k_row           (),
    .k_wdata         ()
  );

  spi_regs u_spi_regs (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .spi_cs_n        (spi_regs_spi_cs_n),
    .rd_toggle       (spi_regs_rd_toggle),
    .wr_toggle       (spi_regs_wr_toggle),
    .addr            (spi_regs_addr),
    .wr_data         (spi_regs_wr_data),
    .rd_data         (),
    .soft_rx_reset   (),
    .soft_dec_reset  (),
    .soft_core_reset (),
    .enable          (),
    .rx_align_slot   (),
    .llr_scale       (),
    .irq             (),
    .table_cmd       (),
    .table_addr      (),
    .table_word      (),
    .table_rd_valid  (spi_regs_table_rd_valid),
    .table_rd_word   (spi_regs_table_rd_word),
    .entry_state     (spi_regs_entry_state),
    .entry_slot      (spi_regs_entry_slot),
    .epoch           (spi_regs_epoch),
    .proc_block      (spi_regs_proc_block),
    .fill_slot       (spi_regs_fill_slot),
    .writer_aligned  (spi_regs_writer_aligned),
    .slots_held      (spi_regs_slots_held),
    .combine_busy    (spi_regs_combine_busy),
    .cancel_busy     (spi_regs_cancel_busy),
    .ev_swap         (spi_regs_ev_swap),
    .ev_decoded      (spi_regs_ev_decoded),
    .ev_undecoded    (spi_regs_ev_undecoded),
    .undecoded_count (spi_regs_undecoded_count),
    .ev_dec_drop     (spi_regs_ev_dec_drop),
    .ev_dec_failed   (spi_regs_ev_dec_failed),
    .ev_rx_overflow  (spi_regs_ev_rx_overflow),
    .ev_rx_skip      (spi_regs_ev_rx_skip),
    .ev_rx_align     (spi_regs_ev_rx_align),
    .ev_send         (spi_regs_ev_send),
    .ev_cancelled    (ev_cancelled),
    .estimate_cycles (estimate_cycles),
    .cancel_cycles   (cancel_cycles),
    .ev_table_err    (spi_regs_ev_table_err)
  );

  // functional hold
`ifndef SCAN_FREE
  always @(*) assume (!scan_en);
`endif

  // canceller pass invariants
  // From its start a pass reads in every canceller cycle, so the elapsed
  // count equals the read step and every estimate ends at 128 cycles.
  localparam [8:0] ESTIMATE = 9'd128;

  wire [8:0] canceller_estimate = u_canceller.estimate_q;

`ifndef SCAN_FREE
  always @(*) begin
    assert (canceller_estimate == 9'd0 || canceller_estimate == ESTIMATE);
    if (u_canceller.c_valid_q) begin
      assert (u_canceller.running);
      assert (u_canceller.elapsed == {1'b0, u_canceller.step});
    end
    if (u_canceller.c_valid_q && !u_canceller.step[7]) begin
      assert (!u_canceller.done_q);
      assert ((u_canceller.tag_valid & u_canceller.tag_cancel & 7'b0001111) == 7'd0);
    end
    if (u_canceller.done_q) begin
      assert (u_canceller.running);
      assert (u_canceller.elapsed == 9'd260);
    end
    if (u_canceller.step[7])
      assert (canceller_estimate == ESTIMATE);
    if (|(u_canceller.tag_valid & u_canceller.tag_cancel))
      assert (canceller_estimate == ESTIMATE);
    if (u_canceller.done_q)
      assert (canceller_estimate == ESTIMATE);
    assert (estimate_cycles == 9'd0 || estimate_cycles == ESTIMATE);
    if (ev_cancelled)
      assert (estimate_cycles == ESTIMATE);
    if (u_canceller.c_valid_q)
      assert (u_canceller.rel == {5'd0, u_canceller.first_rel} + u_canceller.step[6:0] + (u_canceller.step[7] ? 7'd16 : 7'd0));
    if (u_canceller.c_valid_q || |u_canceller.tag_valid[4:1] || (u_canceller.running && !u_canceller.done_q))
      assert (u_scheduler.cancel_run);
    if (cancel_start)
      assert (u_scheduler.cancel_run);
  end

  // the final write-back is the last read of its pass
  genvar stage;
  generate
    for (stage = 1; stage <= 4; stage = stage + 1) begin : final_read
      wire final_tag = u_canceller.tag_valid[stage] && u_canceller.tag_cancel[stage]
                     && u_canceller.tag_rel[7*(stage-1) +: 7] == u_canceller.final_cancel;

      always @(*) begin
        if (final_tag) begin
          assert (!u_canceller.c_valid_q);
          assert (u_canceller.running);
          assert (u_canceller.elapsed == 9'd255 + stage);
          assert ((u_canceller.tag_valid & ((7'd1 << (stage - 1)) - 7'd1)) == 7'd0);
        end
      end
    end
  endgenerate

  always @(*) begin
  end
`endif

`ifdef MAX_ESTIMATE
  // MAX_ESTIMATE loads only at an edge of its gated clock. The comparison
  // can be left out exactly when the reported estimate is never below the
  // held maximum at such an edge.
  wire longest_clk = u_spi_regs.longest_clk;

  always @(posedge longest_clk)
    assert (estimate_cycles >= u_spi_regs.max_estimate);

`ifndef SCAN_FREE
  always @(*)
    assert (u_spi_regs.max_estimate == 9'd0 || u_spi_regs.max_estimate == ESTIMATE);
`endif
`endif

`ifdef CANCEL_LAST
  // copy of the mutant's cancel_last, which toggles in every cycle without a load
  reg toggled_last;

  always @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n)
      toggled_last <= 1'b0;
    else if (u_scheduler.cancel_go)
      toggled_last <= u_scheduler.cand_last;
    else
      toggled_last <= ~toggled_last;
  end

  always @(*) begin
    if (u_scheduler.cancel_finish)
      assert (~toggled_last == u_scheduler.cancel_last);
`ifndef SCAN_FREE
    if (u_scheduler.cancel_start)
      assert (toggled_last == u_scheduler.cancel_last);
    if (u_scheduler.cancel_run && !u_scheduler.cancel_start)
      assert ((toggled_last ^ u_scheduler.cancel_last) == ~u_canceller.elapsed[0]);
`endif
  end
`endif

endmodule
