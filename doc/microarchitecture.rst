Microarchitecture
=================

This chapter fixes the module boundaries inside ``pamir_core``.
Every module is in its own file under ``rtl/`` with the module's name.
All signals are active high unless their name ends in ``_n``.
Single-bit control between units in one clock domain is a registered level or a one-cycle pulse, as stated.

Hierarchy
---------

``pamir_chip`` holds one pad cell for each port, the supply and corner pads, and ``u_core`` (``pamir_core``).
A signal pad is named ``u_pad_`` followed by the port name, with a bus bit as a suffix (``u_pad_rx_i_data_3``).
``pamir_core`` has exactly the chip's ports, with the same names and widths, and holds these instances:

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
   * - ``u_clock_reset``
     - ``clock_reset``
     - all
   * - ``u_rx_capture``
     - ``rx_capture``
     - RXCLK, CORE_CLK
   * - ``u_rx_writer``
     - ``rx_writer``
     - CORE_CLK
   * - ``u_store``
     - ``sample_store``
     - CORE_CLK
   * - ``u_table``
     - ``replica_table``
     - CORE_CLK
   * - ``u_dec_capture``
     - ``dec_capture``
     - DCLK, CORE_CLK
   * - ``u_return_buffer``
     - ``return_buffer``
     - DCLK, CORE_CLK
   * - ``u_canceller``
     - ``canceller``
     - CORE_CLK (gated)
   * - ``u_combiner``
     - ``combiner``
     - CORE_CLK (gated)
   * - ``u_tx_output``
     - ``tx_output``
     - CORE_CLK, TXCLK_DIV
   * - ``u_scheduler``
     - ``scheduler``
     - CORE_CLK
   * - ``u_spi_slave``
     - ``spi_slave``
     - SCK, CORE_CLK
   * - ``u_spi_regs``
     - ``spi_regs``
     - CORE_CLK

Wrappers hold every kit cell outside the pads, each as instance ``u_cell`` (``u_sram`` for memories):
``sram_512x32`` (``RM_IHPSG13_1P_512x32_c2_bm_bist``), ``sram_64x64`` (``RM_IHPSG13_1P_64x64_c2_bm_bist``), ``sram_2p_256x16`` (``RM_IHPSG13_2P_256x16_c2_bm_bist``), ``clock_gate`` (``sg13g2_slgcp_1``), ``clock_mux`` (``sg13g2_mux2_1``), ``sync_2ff`` (two flops in RTL, kept by name ``sync_q1`` and ``sync_q2``) and ``rev_bit`` (``sg13g2_tiehi`` or ``sg13g2_tielo`` as ``tie.u_cell``, kept through synthesis).
SRAM wrappers tie every bit mask to ones, ``A_DLY`` and ``B_DLY`` to 1 and every BIST input to 0.

The parameter ``LANES`` (2 or 4, default 4) is passed from ``pamir_core`` to ``sample_store``, ``canceller`` and ``combiner``.
``pamir_core`` also holds ``u_cancel_gate`` and ``u_comb_gate`` (``clock_gate``), whose enables come from ``scheduler``.
Each gate is open from the cycle of ``start`` until seven cycles after the pass ends, so that ``done`` and ``busy`` fall under a running clock.
``sample_store`` is reset by ``rst_core_n``, not by ``rst_dp_n``, because the RX writer goes on writing through a core reset.
Its read pipeline empties by itself once the canceller and the combiner are held in reset.

Shared wrappers
---------------

.. code-block:: verilog

   module clock_gate (input clk, input en, input test_en, output gclk);
   module clock_mux (input clk0, input clk1, input sel, output clk_out);   // sel 1 selects clk1
   module sync_2ff #(parameter WIDTH = 1) (input clk, input rst_n, input [WIDTH-1:0] d, output [WIDTH-1:0] q);
   module rev_bit #(parameter VALUE = 0) (output value);   // sg13g2_tiehi if VALUE is 1, else sg13g2_tielo
   module sram_512x32 (input clk, input men, input wen, input ren, input [8:0] addr, input [31:0] din, output [31:0] dout);
   module sram_64x64 (input clk, input men, input wen, input ren, input [5:0] addr, input [63:0] din, output [63:0] dout);
   module sram_2p_256x16 (input a_clk, input a_men, input a_wen, input [7:0] a_addr, input [15:0] a_din,
                          input b_clk, input b_men, input b_ren, input [7:0] b_addr, output [15:0] b_dout);

``clock_gate`` passes ``clk`` while ``en`` or ``test_en`` was high at its last low phase.
The test enable of every clock gate is ``scan_en``.

Clocks and resets
-----------------

.. code-block:: verilog

   module clock_reset (
     input  core_clk, input rx_clk, input dclk, input spi_sck,
     input  rst_n, input test_mode,
     input  soft_rx_reset, input soft_dec_reset, input soft_core_reset,   // CORE_CLK register bits
     output clk_core, output clk_txdiv, output clk_rx, output clk_dec, output clk_sck,
     output rst_core_n,        // chip reset, CORE_CLK
     output rst_rx_core_n,     // chip or RX soft reset, CORE_CLK
     output rst_rx_n,          // chip or RX soft reset, RXCLK
     output rst_dec_core_n,    // chip or DEC soft reset, CORE_CLK
     output rst_dec_n,         // chip, DEC soft or core soft reset, DCLK
     output rst_dp_n,          // chip or core soft reset, CORE_CLK
     output rst_txdiv_n,       // chip or core soft reset, TXCLK_DIV
     output rst_sck_n);        // chip reset for the SCK side: asynchronous, test_mode forces it high

Each synchronized reset releases after two edges of its clock, and asserts asynchronously except ``rst_dec_n`` under the DEC and core soft resets, which enter its synchronizer as data (``dec_side_request``) and assert it on DCLK edges.
In ``test_mode`` every reset output follows ``rst_n`` directly and every domain clock output is ``core_clk`` through a ``clock_mux``.
``clk_txdiv`` is the divider flop's output after a clock buffer and the test mux; it runs from the release of ``rst_n``.
The core soft reset reaches the DCLK side through ``rst_dec_n``, so the slot state there is cleared with the core's.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Wide register groups that change in few cycles are clocked through a ``clock_gate`` of their own, in the clock domain of the group and with ``scan_en`` as test enable.
The gate takes the place of the load enable in front of each flop: the registers load on every edge of the gated clock, so the enable is high in exactly the cycles in which the group loads, and a data mux remains only where a group has two sources.
Where one gate serves registers with different loads (the table entries, the configuration registers, the longest passes), the per-register selects stay in front of the flops and the enable is the OR of their loads.
A gate is clocked about one tree level ahead of its flops, so every enable is a register or one or two gates of logic after registers.
The read registers of the SRAMs load in the cycle after the macro reads, which ``read_q`` in each bank and ``mem_read`` in the replica table mark.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - flops
     - enable
     - enable duty
     - Q change
   * - ``u_store.g_bank[b].u_din_gate`` (8)
     - ``din_q``
     - 256
     - ``take_w | take_k``, the next ``wen_q``
     - 2.47%
     - 17.6%
   * - ``u_store.g_bank[b].u_dout_gate`` (8)
     - ``dout_q``
     - 256
     - ``read_q``, ``ren_q`` a cycle later
     - 3.15%
     - 1.25%
   * - ``u_table.u_entry_gate``
     - ``g_entry[e].state``, ``slot``, ``hold``
     - 384
     - any of ``host_set_valid``, ``swap_clear``, ``dec_reset``, ``start_en``, ``result_en``, ``finish_en``, ``clear_holds``
     - 0.14%
     - 0%
   * - ``u_table.u_write_data_gate``
     - ``mem_din``
     - 64
     - ``pend_write``
     - 0.015%
     - 0%
   * - ``u_table.u_read_word_gate``
     - ``rd_word``
     - 64
     - ``mem_read``, a macro read a cycle before
     - 0.24%
     - 0.02%
   * - ``u_tx_output.u_storage_gate``
     - ``storage``
     - 208
     - ``write_en``
     - 7.49%
     - 0.22%
   * - ``u_rx_writer.u_queue_gate``
     - ``q_data``, ``q_addr``
     - 72
     - ``push``
     - 11.3%
     - 2.65%, 0.94%
   * - ``u_rx_writer.u_prefix_gate``
     - ``g_slot[g].prefix``
     - 128
     - ``swap | written``
     - 11.3%
     - 0.09%
   * - ``u_spi_regs.u_config_gate``
     - ``ctrl``, ``irq_enable``, ``align_slot``, ``taddr``
     - 21
     - a write to 0x01, 0x04, 0x05 or 0x08
     - below 0.1%
     - 0%
   * - ``u_spi_regs.u_scratch_gate``
     - ``scratch``
     - 32
     - ``write_scr``
     - below 0.1%
     - 0%
   * - ``u_spi_regs.u_table_lo_gate``
     - ``table_lo``
     - 32
     - ``table_rd_valid | write_tlo``
     - below 0.1%
     - 0.01%
   * - ``u_spi_regs.u_table_hi_gate``
     - ``table_hi``
     - 32
     - ``table_rd_valid | write_thi``
     - below 0.1%
     - 0%
   * - ``u_spi_regs.u_rd_data_gate``
     - ``rd_data``
     - 32
     - ``rd_request``
     - 0.069%
     - 0%
   * - ``u_spi_regs.u_longest_gate``
     - ``max_estimate``, ``max_cancel``
     - 18
     - ``ev_cancelled``
     - 0.033%
     - 0%
   * - ``u_spi_regs.u_cnt_*.u_count_gate`` (10)
     - ``count`` of each event counter
     - 160
     - a nonzero ``step``
     - 0.033% or less
     - 0%
   * - ``u_scheduler.u_eval_gate``
     - ``eval_pair``, ``eval_phase``
     - 55
     - ``eval_load`` (``S_WAIT`` with ``seq_count`` 0)
     - 0.22%
     - 0.01%
   * - ``u_scheduler.u_comb_job_gate``
     - ``comb_count``, ``comb_pair0_*``, ``comb_phase_*``, ``comb_header``
     - 69
     - ``comb_go``
     - 0.015%
     - 0%
   * - ``u_scheduler.u_left_mask_gate``
     - ``left_mask``
     - 32
     - ``swap``
     - 0.006%
     - 0%

The enable duty is the share of CORE_CLK cycles in which the enable is high on the bench workload and the Q change the share in which a flop of the group changes.
Both are taken from the gate-level activity of release 1.1's sign-off power run, the duty from the register that gives the enable or, for an OR of events, the sum of their duties, and both are therefore estimates for this design.
The event counters of ``spi_regs`` each have a gate inside ``sat_counter``.
``scale`` stays on the free clock because its reset value is 16: the bench holds ``rst_n`` low from time zero without a falling edge, and a gated flop would then see its reset only on a clock edge that never comes.

Every SRAM enable is raised only on an access.
On the bench workload ``A_MEN`` is high in 5.62% of cycles on each bank of the sample store, 0.25% on the replica table and 1.72% on the return buffer's write port, and ``B_MEN`` in 8.41% on its read port, which reads on every estimation and cancellation read of the canceller.

Ports between units
-------------------

RX capture and writer
~~~~~~~~~~~~~~~~~~~~~

.. code-block:: verilog

   module rx_capture (
     input clk_rx, input rst_rx_n, input clk_core, input rst_rx_core_n, input scan_en,
     input rx_i_valid, input [5:0] rx_i_data, input rx_q_sob, input [5:0] rx_q_data,
     output fifo_valid, output [12:0] fifo_data,   // {sob, q[5:0], i[5:0]}
     input  fifo_pop,
     output overflow);                           // CORE_CLK pulse, one for each sample lost

The FIFO has eight entries with Gray-coded pointers.
A sample with valid high that finds the FIFO full is lost and counted by ``overflow``.
Either reset input clears the pointers of both sides, and the write side accepts samples only after the read side is out of reset.

``rx_writer`` takes each sample into an input register and queues up to two words for port W.
For each of the 16 slots it counts the 4-symbol pairs written without a gap from the start of the slot since the slot's block began to fill, and ``scheduler`` judges eligibility from these counts.
The swap guard counts the nine symbols that the FIFO and the input register can hold as already received, so a start that passes the guard ends before the swap whatever the FIFO holds.
After an RX reset the writer resumes writing at the first pair boundary after the last pass on the filling block has ended.

Sample store
~~~~~~~~~~~~

Pair ``P`` (0 to 2047) is four symbols, words ``2P`` and ``2P+1``, in banks ``2(P mod 4)`` and ``2(P mod 4)+1`` at row ``P/4``.
Word bits 15:0 hold the even symbol (I in 7:0, Q in 15:8) and bits 31:16 the odd one.
A rotation counter ``t`` (modulo ``16/LANES``) runs from reset; requester ``r`` owns group ``(t + offset_r)`` with offsets C 0, M 1, W 2 and K 3 at four lanes.

.. code-block:: verilog

   module sample_store #(parameter LANES = 4) (
     input clk, input rst_n,                             // rst_dp_n
     input scan_en,                                      // test enable of the bank register gates
     // W: RX writer, one word
     input w_valid, input [11:0] w_addr, input [31:0] w_data, output w_ready,
     // C, K, M stay inside the datapath, between sample_store, canceller and combiner
     ...);

``w_ready`` is high in the cycles in which W owns the group of ``w_addr``; a word is written in a cycle with both high.
The C, K and M ports are defined by the datapath's author, with the write-back exactly five cycles after its read.
They are ``c_valid``, ``c_row[8:0]`` and ``c_rdata`` for C, ``k_valid``, ``k_row[8:0]`` and ``k_wdata`` for K, and ``m_valid``, ``m_row[8:0]`` and ``m_rdata`` for M, where the row selects a word in each bank of the group that the requester owns in that cycle and the data buses are ``16*LANES`` bits wide with sample ``j`` of the unit in bits ``16j+15`` to ``16j``.
Read data is in the requester read register (``c_rdata``, ``m_rdata``) four cycles after the request, and ``c_group_next`` and ``m_group_next`` give the group that C and M will own in the next cycle, so that a requester can drive its port from registers.

Canceller
~~~~~~~~~

.. code-block:: verilog

   module canceller #(parameter LANES = 4) (
     input clk, input rst_n,                  // gated clock, rst_dp_n
     input start, input [10:0] pair0, input [1:0] slot,
     output busy,                             // from start to the last write-back
     output done,                             // pulse in the cycle of the last write-back
     output [8:0] estimate_cycles,            // of the pass that ended, valid with done
     output [8:0] cancel_cycles,
     output rb_rd_en, output [7:0] rb_rd_addr,   // slot * 64 + word
     input  [15:0] rb_rd_data,                // valid three cycles after rb_rd_en
     ... store ports C and K ...);

The first read is in the cycle after ``start``, and bit ``k`` of return-buffer word ``w`` of the slot is re-encoded bit ``16w+k`` of the burst.
At two lanes ``cancel_cycles`` (516) saturates at 511.

Combiner
~~~~~~~~

.. code-block:: verilog

   module combiner #(parameter LANES = 4) (
     input clk, input rst_n,                  // gated clock, rst_dp_n
     input start, input [1:0] count,
     input [10:0] pair0_0, input [10:0] pair0_1, input [10:0] pair0_2,
     input [7:0] phase_0, input [7:0] phase_1, input [7:0] phase_2,
     input [11:0] header,                     // [5:0] to tx_a_data, [11:6] to tx_b_data
     input [7:0] llr_scale,
     output busy,                             // from start to the last LLR written to the FIFO
     output reads_done,                       // high from the last store read until the next start
     output llr_valid, output [12:0] llr_data,   // {sob, b[5:0], a[5:0]}
     input  llr_ready,
     ... store port M ...);

The header is offered on ``llr_data`` in the cycle after ``start``, and the first LLR pair 15 cycles after ``start`` with one replica and 23 with three, at four lanes.

TX output
~~~~~~~~~

.. code-block:: verilog

   module tx_output (
     input clk_core, input rst_dp_n, input clk_txdiv, input rst_txdiv_n, input scan_en,
     input llr_valid, input [12:0] llr_data, output llr_ready,
     output tx_a_valid, output [5:0] tx_a_data, output tx_clk, output tx_b_sob, output [5:0] tx_b_data);

The LLR FIFO has sixteen entries with Gray-coded pointers, read on TXCLK_DIV behind its clock gate.
Either reset input clears both sides in the same way, and symbols found at the head outside a burst (the tail of a burst cut by a reset) are dropped.
A burst is sent without gaps: the read side starts a burst only when its 513 symbols can follow at one a cycle, which the combiner guarantees by running ahead of TX and by the FIFO holding at least eight symbols before the header leaves.
``tx_clk`` comes from ``clk_txdiv`` through a ``clock_mux`` with constant inputs (``clk0`` 1, ``clk1`` 0, ``sel`` the clock), so it is TXCLK_DIV inverted.

DEC capture and return buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dec_capture`` holds the DEC pin flops, the frame checker, the nibble packer and the DCLK side of the four slot handshakes.
``return_buffer`` wraps the two-port SRAM with an input and an output register on each port: a read with ``b_ren`` in cycle ``t`` gives data in cycle ``t+3``.
The core side of the slot handshakes is in ``scheduler``.
For each slot the core side holds the table index and epoch, stable while the slot is open, and toggles ``arm`` to open it and ``release`` to close it; the DEC side toggles ``done`` with its status when a frame completes in the slot, and ``release_ack`` once the slot is closed and no frame is being written to it.
A second toggle of one slot in one direction follows the first by at least three cycles of the receiving clock, so arm always arrives before release and done before release_ack.
The core keeps a slot's index and epoch until ``release_ack``, not only while the slot is open.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - function
   * - ``arm_toggle[3:0]``
     - ``scheduler``
     - opens slot ``s`` when bit ``s`` changes
   * - ``release_toggle[3:0]``
     - ``scheduler``
     - closes slot ``s`` when bit ``s`` changes
   * - ``slot_index[23:0]``, ``slot_epoch[15:0]``
     - ``scheduler``
     - table index (bits ``6s+5`` to ``6s``) and epoch (bits ``4s+3`` to ``4s``) of slot ``s``
   * - ``done_toggle[3:0]``, ``done_status[3:0]``
     - ``dec_capture``
     - a frame has completed in slot ``s``, with its decode status
   * - ``ack_toggle[3:0]``
     - ``dec_capture``
     - release of slot ``s`` confirmed
   * - ``drop_toggle``
     - ``dec_capture``
     - changes once for each frame that the DCLK side drops

Each side takes the other's toggles through a ``sync_2ff``.
On the core side the toggles and their synchronizer are reset by ``rst_dp_n`` and ``rst_dec_core_n`` together, because the DCLK side is reset by both.
``done`` changes two DCLK cycles after ``dec_last``, when the last word is in the macro, and a release of that slot is confirmed no earlier than two cycles later.
A release that arrives during a frame whose header passed stops the frame's writes, and the confirmation waits for ``dec_last``, at which the frame is dropped.

Scheduler
~~~~~~~~~

A cancellation starts only when the replica to be cancelled is eligible.
A replica that an RX reset has made ineligible stays so until the swap, so when the scheduler finds one as the next replica of a decoded entry it releases the entry's return-buffer slot without cancelling, and the entry stays DECODED until the swap counts it in ``CNT_UNDECODED``.
The block's other cancellations and combines go on meanwhile, and ``ENTRY`` still shows the slot that the entry held.

SPI target
~~~~~~~~~~

``spi_mosi`` meets only the first flop of the shift register (``shift[0]``).
The command (``addr``, ``rd_toggle``) and the write word (``wr_data``, ``wr_toggle``) are loaded from the shift register on the falling edge of ``spi_sck`` after the 8th and the 40th bit, which the host gives before ``spi_cs_n`` rises.

``spi_regs`` holds ``u_rev_0`` to ``u_rev_15`` (``rev_bit``), which drive the bits of ``REV`` from the local parameter ``REVISION``.
