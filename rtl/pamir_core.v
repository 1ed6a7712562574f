module pamir_core #(
  parameter LANES = 4
) (
  input        core_clk,
  input        rst_n,
  input        spi_sck,
  input        spi_cs_n,
  input        spi_mosi,
  output       spi_miso,
  output       irq,
  input        test_mode,
  input        scan_en,
  input        rx_clk,
  input        rx_i_valid,
  input  [5:0] rx_i_data,
  input        rx_q_sob,
  input  [5:0] rx_q_data,
  output       tx_a_valid,
  output [5:0] tx_a_data,
  output       tx_clk,
  output       tx_b_sob,
  output [5:0] tx_b_data,
  input  [3:0] dec_data,
  input        dec_valid,
  input        dclk,
  input        dec_last
);

  localparam GROUP_BITS = (LANES == 2) ? 3 : 2;
  localparam WIDTH = 16 * LANES;

  // clocks and resets
  wire clk_core;
  wire clk_txdiv;
  wire clk_rx;
  wire clk_dec;
  wire clk_sck;
  wire rst_core_n;
  wire rst_rx_core_n;
  wire rst_rx_n;
  wire rst_dec_core_n;
  wire rst_dec_n;
  wire rst_dp_n;
  wire rx_reset_request;
  wire dec_reset_request;
  wire dp_reset_request;
  wire rst_txdiv_n;
  wire rst_sck_n;
  wire soft_rx_reset;
  wire soft_dec_reset;
  wire soft_core_reset;

  clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .rx_clk          (rx_clk),
    .dclk            (dclk),
    .spi_sck         (spi_sck),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .soft_rx_reset   (soft_rx_reset),
    .soft_dec_reset  (soft_dec_reset),
    .soft_core_reset (soft_core_reset),
    .rx_reset_request (rx_reset_request),
    .dec_reset_request (dec_reset_request),
    .dp_reset_request (dp_reset_request),
    .clk_core        (clk_core),
    .clk_txdiv       (clk_txdiv),
    .clk_rx          (clk_rx),
    .clk_dec         (clk_dec),
    .clk_sck         (clk_sck),
    .rst_core_n      (rst_core_n),
    .rst_rx_core_n   (rst_rx_core_n),
    .rst_rx_n        (rst_rx_n),
    .rst_dec_core_n  (rst_dec_core_n),
    .rst_dec_n       (rst_dec_n),
    .rst_dp_n        (rst_dp_n),
    .rst_txdiv_n     (rst_txdiv_n),
    .rst_sck_n       (rst_sck_n)
  );

  // the core side of the slot handshakes is cleared by a core or a dec reset because the dec side is cleared by both
  wire rst_slot_n = rst_dp_n & rst_dec_core_n;

  // A soft reset's clear reaches its registers at an untimed moment, so
  // what they pass to registers that it keeps is held off by its request.
  wire rx_run = ~rx_reset_request;
  wire core_run = ~dp_reset_request;
  wire dec_reset;

  // rx path
  wire        fifo_valid;
  wire [12:0] fifo_data;
  wire        fifo_pop;
  wire        rx_overflow;

  rx_capture u_rx_capture (
    .clk_rx        (clk_rx),
    .rst_rx_n      (rst_rx_n),
    .clk_core      (clk_core),
    .rst_rx_core_n (rst_rx_core_n),
    .scan_en       (scan_en),
    .rx_i_valid    (rx_i_valid),
    .rx_i_data     (rx_i_data),
    .rx_q_sob      (rx_q_sob),
    .rx_q_data     (rx_q_data),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_pop      (fifo_pop),
    .overflow      (rx_overflow)
  );

  wire         w_valid;
  wire [11:0]  w_addr;
  wire [31:0]  w_data;
  wire         w_ready;
  wire [2:0]   rx_align_slot;
  wire         fill_reader_busy;
  wire         swap;
  wire         fill_block;
  wire [3:0]   epoch;
  wire [2:0]   fill_slot;
  wire         writer_aligned;
  wire [12:0]  remaining;
  wire [127:0] slot_written;
  wire         tail_ok;
  wire         ev_rx_skip;
  wire         ev_rx_align;

  rx_writer u_rx_writer (
    .clk              (clk_core),
    .rst_core_n       (rst_core_n),
    .rst_rx_core_n    (rst_rx_core_n),
    .rx_hold          (rx_reset_request),
    .scan_en          (scan_en),
    .fifo_valid       (fifo_valid),
    .fifo_data        (fifo_data),
    .fifo_pop         (fifo_pop),
    .w_valid          (w_valid),
    .w_addr           (w_addr),
    .w_data           (w_data),
    .w_ready          (w_ready),
    .align_slot       (rx_align_slot),
    .fill_reader_busy (fill_reader_busy & core_run),
    .swap             (swap),
    .fill_block       (fill_block),
    .epoch            (epoch),
    .fill_slot        (fill_slot),
    .aligned          (writer_aligned),
    .remaining        (remaining),
    .slot_written     (slot_written),
    .tail_ok          (tail_ok),
    .ev_rx_skip       (ev_rx_skip),
    .ev_rx_align      (ev_rx_align)
  );

  // sample store
  wire                  c_valid;
  wire [8:0]            c_row;
  wire [WIDTH-1:0]      c_rdata;
  wire [GROUP_BITS-1:0] c_group_next;
  wire                  k_valid;
  wire [8:0]            k_row;
  wire [WIDTH-1:0]      k_wdata;
  wire                  m_valid;
  wire [8:0]            m_row;
  wire [WIDTH-1:0]      m_rdata;
  wire [GROUP_BITS-1:0] m_group_next;

  // the store runs through a core reset because the rx path writes on, and its read pipeline
  // empties by itself once the canceller and combiner are held in reset
  sample_store #(.LANES(LANES)) u_store (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .rx_hold      (rx_reset_request),
    .dp_hold      (dp_reset_request),
    .scan_en      (scan_en),
    .w_valid      (w_valid),
    .w_addr       (w_addr),
    .w_data       (w_data),
    .w_ready      (w_ready),
    .c_valid      (c_valid),
    .c_row        (c_row),
    .c_rdata      (c_rdata),
    .c_group_next (c_group_next),
    .k_valid      (k_valid),
    .k_row        (k_row),
    .k_wdata      (k_wdata),
    .m_valid      (m_valid),
    .m_row        (m_row),
    .m_rdata      (m_rdata),
    .m_group_next (m_group_next)
  );

  // replica table
  wire         sched_rd;
  wire [5:0]   sched_index;
  wire [63:0]  rd_word;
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
  wire [191:0] state_flat;
  wire [127:0] slot_flat;
  wire [63:0]  hold_flat;
  wire [2:0]   table_cmd;
  wire [5:0]   table_addr;
  wire [63:0]  table_word;
  wire         table_rd_valid;
  wire [2:0]   entry_state;
  wire [1:0]   entry_slot;
  wire         ev_table_err;

  replica_table u_table (
    .clk            (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_dp_n       (rst_dp_n),
    .dp_reset_request (dp_reset_request),
    .scan_en        (scan_en),
    .sched_rd       (sched_rd),
    .sched_index    (sched_index),
    .rd_word        (rd_word),
    .start_en       (start_en),
    .start_index    (start_index),
    .start_slot     (start_slot),
    .result_en      (result_en),
    .result_index   (result_index),
    .result_decoded (result_decoded),
    .finish_en      (finish_en),
    .finish_index   (finish_index),
    .clear_holds    (clear_holds),
    .swap_clear     (swap_clear),
    .swap_block     (swap_block),
    .dec_reset      (dec_reset),
    .state_flat     (state_flat),
    .slot_flat      (slot_flat),
    .hold_flat      (hold_flat),
    .table_cmd      (table_cmd),
    .table_addr     (table_addr),
    .table_word     (table_word),
    .table_rd_valid (table_rd_valid),
    .entry_state    (entry_state),
    .entry_slot     (entry_slot),
    .table_err      (ev_table_err)
  );

  // dec path and return buffer
  wire [3:0]  arm_toggle;
  wire [3:0]  release_toggle;
  wire [23:0] slot_index;
  wire [15:0] slot_epoch;
  wire [3:0]  done_toggle;
  wire [3:0]  done_status;
  wire [3:0]  ack_toggle;
  wire        drop_toggle;
  wire        rb_wr_en;
  wire [7:0]  rb_wr_addr;
  wire [15:0] rb_wr_data;
  wire        rb_rd_en;
  wire [7:0]  rb_rd_addr;
  wire [15:0] rb_rd_data;

  dec_capture u_dec_capture (
    .clk_dec        (clk_dec),
    .rst_dec_n      (rst_dec_n),
    .scan_en        (scan_en),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_last       (dec_last),
    .arm_toggle     (arm_toggle),
    .release_toggle (release_toggle),
    .slot_index     (slot_index),
    .slot_epoch     (slot_epoch),
    .done_toggle    (done_toggle),
    .done_status    (done_status),
    .ack_toggle     (ack_toggle),
    .drop_toggle    (drop_toggle),
    .rb_wr_en       (rb_wr_en),
    .rb_wr_addr     (rb_wr_addr),
    .rb_wr_data     (rb_wr_data)
  );

  return_buffer u_return_buffer (
    .clk_dec   (clk_dec),
    .rst_dec_n (rst_dec_n),
    .wr_en     (rb_wr_en),
    .wr_addr   (rb_wr_addr),
    .wr_data   (rb_wr_data),
    .clk_core  (clk_core),
    .rst_dp_n  (rst_dp_n),
    .rd_en     (rb_rd_en),
    .rd_addr   (rb_rd_addr),
    .rd_data   (rb_rd_data)
  );

  // canceller and combiner behind their clock gates
  wire        cancel_clk_en;
  wire        comb_clk_en;
  wire        clk_cancel;
  wire        clk_comb;

  clock_gate u_cancel_gate (
    .clk     (clk_core),
    .en      (cancel_clk_en),
    .test_en (scan_en),
    .gclk    (clk_cancel)
  );

  clock_gate u_comb_gate (
    .clk     (clk_core),
    .en      (comb_clk_en),
    .test_en (scan_en),
    .gclk    (clk_comb)
  );

  wire        cancel_start;
  wire [10:0] cancel_pair0;
  wire [1:0]  cancel_slot;
  wire        cancel_busy;
  wire        cancel_done;
  wire [8:0]  cancel_estimate_cycles;
  wire [8:0]  cancel_cancel_cycles;

  canceller #(.LANES(LANES)) u_canceller (
    .clk             (clk_cancel),
    .rst_n           (rst_dp_n),
    .start           (cancel_start),
    .pair0           (cancel_pair0),
    .slot            (cancel_slot),
    .busy            (cancel_busy),
    .done            (cancel_done),
    .estimate_cycles (cancel_estimate_cycles),
    .cancel_cycles   (cancel_cancel_cycles),
    .rb_rd_en        (rb_rd_en),
    .rb_rd_addr      (rb_rd_addr),
    .rb_rd_data      (rb_rd_data),
    .c_valid         (c_valid),
    .c_row           (c_row),
    .c_rdata         (c_rdata),
    .c_group_next    (c_group_next),
    .k_valid         (k_valid),
    .k_row           (k_row),
    .k_wdata         (k_wdata)
  );

  wire        comb_start;
  wire [1:0]  comb_count;
  wire [10:0] comb_pair0_0;
  wire [10:0] comb_pair0_1;
  wire [10:0] comb_pair0_2;
  wire [7:0]  comb_phase_0;
  wire [7:0]  comb_phase_1;
  wire [7:0]  comb_phase_2;
  wire [11:0] comb_header;
  wire [7:0]  llr_scale;
  wire        comb_busy;
  wire        comb_reads_done;
  wire        llr_valid;
  wire [12:0] llr_data;
  wire        llr_ready;

  combiner #(.LANES(LANES)) u_combiner (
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
    .busy         (comb_busy),
    .reads_done   (comb_reads_done),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_ready    (llr_ready),
    .m_valid      (m_valid),
    .m_row        (m_row),
    .m_rdata      (m_rdata),
    .m_group_next (m_group_next)
  );

  // tx path
  tx_output u_tx_output (
    .clk_core    (clk_core),
    .rst_dp_n    (rst_dp_n),
    .clk_txdiv   (clk_txdiv),
    .rst_txdiv_n (rst_txdiv_n),
    .scan_en     (scan_en),
    .llr_valid   (llr_valid),
    .llr_data    (llr_data),
    .llr_ready   (llr_ready),
    .tx_a_valid  (tx_a_valid),
    .tx_a_data   (tx_a_data),
    .tx_clk      (tx_clk),
    .tx_b_sob    (tx_b_sob),
    .tx_b_data   (tx_b_data)
  );

  // scheduler
  wire        ev_decoded;
  wire        ev_undecoded;
  wire [5:0]  undecoded_count;
  wire        ev_dec_drop;
  wire        ev_dec_failed;
  wire        ev_send;
  wire        ev_cancelled;
  wire [8:0]  estimate_cycles;
  wire [8:0]  cancel_cycles;
  wire [3:0]  slots_held;
  wire        combine_active;
  wire        cancel_active;
  wire        enable;

  scheduler #(.LANES(LANES)) u_scheduler (
    .clk                    (clk_core),
    .rst_n                  (rst_dp_n),
    .rst_slot_n             (rst_slot_n),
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
    .tail_ok                (tail_ok & rx_run),
    .fill_reader_busy       (fill_reader_busy),
    .sched_rd               (sched_rd),
    .sched_index            (sched_index),
    .rd_word                (rd_word[55:0]),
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
    .state_flat             (state_flat),
    .slot_flat              (slot_flat),
    .hold_flat              (hold_flat),
    .cancel_start           (cancel_start),
    .cancel_pair0           (cancel_pair0),
    .cancel_slot            (cancel_slot),
    .cancel_busy            (cancel_busy),
    .cancel_done            (cancel_done),
    .cancel_estimate_cycles (cancel_estimate_cycles),
    .cancel_cancel_cycles   (cancel_cancel_cycles),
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
    .comb_busy              (comb_busy),
    .comb_reads_done        (comb_reads_done),
    .comb_clk_en            (comb_clk_en),
    .arm_toggle             (arm_toggle),
    .release_toggle         (release_toggle),
    .slot_index             (slot_index),
    .slot_epoch             (slot_epoch),
    .done_toggle            (done_toggle),
    .done_status            (done_status),
    .ack_toggle             (ack_toggle),
    .drop_toggle            (drop_toggle),
    .ev_decoded             (ev_decoded),
    .ev_undecoded           (ev_undecoded),
    .undecoded_count        (undecoded_count),
    .ev_dec_drop            (ev_dec_drop),
    .ev_dec_failed          (ev_dec_failed),
    .ev_send                (ev_send),
    .ev_cancelled           (ev_cancelled),
    .estimate_cycles        (estimate_cycles),
    .cancel_cycles          (cancel_cycles),
    .slots_held             (slots_held),
    .combine_active         (combine_active),
    .cancel_active          (cancel_active)
  );

  // spi
  wire        spi_rd_toggle;
  wire        spi_wr_toggle;
  wire [6:0]  spi_addr;
  wire [31:0] spi_wr_data;
  wire [31:0] spi_rd_data;

  spi_slave u_spi_slave (
    .clk_sck   (clk_sck),
    .rst_sck_n (rst_sck_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .rd_toggle (spi_rd_toggle),
    .wr_toggle (spi_wr_toggle),
    .addr      (spi_addr),
    .wr_data   (spi_wr_data),
    .rd_data   (spi_rd_data)
  );

  spi_regs u_spi_regs (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .spi_cs_n        (spi_cs_n),
    .rd_toggle       (spi_rd_toggle),
    .wr_toggle       (spi_wr_toggle),
    .addr            (spi_addr),
    .wr_data         (spi_wr_data),
    .rd_data         (spi_rd_data),
    .soft_rx_reset   (soft_rx_reset),
    .soft_dec_reset  (soft_dec_reset),
    .soft_core_reset (soft_core_reset),
    .enable          (enable),
    .rx_align_slot   (rx_align_slot),
    .llr_scale       (llr_scale),
    .irq             (irq),
    .table_cmd       (table_cmd),
    .table_addr      (table_addr),
    .table_word      (table_word),
    .table_rd_valid  (table_rd_valid),
    .table_rd_word   (rd_word),
    .entry_state     (entry_state),
    .entry_slot      (entry_slot),
    .epoch           (epoch),
    .proc_block      (~fill_block),
    .fill_slot       (fill_slot & {3{rx_run}}),
    .writer_aligned  (writer_aligned & rx_run),
    .slots_held      (slots_held & {4{core_run}}),
    .combine_busy    (combine_active & core_run),
    .cancel_busy     (cancel_active & core_run),
    .ev_swap         (swap),
    .ev_decoded      (ev_decoded & core_run),
    .ev_undecoded    (ev_undecoded & core_run),
    .undecoded_count (undecoded_count & {6{core_run}}),
    .ev_dec_drop     (ev_dec_drop & core_run),
    .ev_dec_failed   (ev_dec_failed & core_run),
    .ev_rx_overflow  (rx_overflow & rx_run),
    .ev_rx_skip      (ev_rx_skip & rx_run),
    .ev_rx_align     (ev_rx_align & rx_run),
    .ev_send         (ev_send & core_run),
    .ev_cancelled    (ev_cancelled & core_run),
    .estimate_cycles (estimate_cycles & {9{core_run}}),
    .cancel_cycles   (cancel_cycles & {9{core_run}}),
    .ev_table_err    (ev_table_err)
  );

endmodule
