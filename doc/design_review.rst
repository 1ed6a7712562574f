Design review
=============

The architecture was reviewed against the requirements before design work began, by working concrete cases through it and recomputing its budgets.
Every finding below has a failing case that was shown, and the fix is in the Specification and Interface chapters.
Rows DR-1 to DR-11 come from the first review of the architecture.
Rows DR-12 to DR-15 come from a second review of the fixed architecture, and their fixes are in Interface.
Rows DR-16 to DR-22 come from the closure runs and from the directed cases written for them.
Row DR-23 comes from the plan of release 1.1.
Rows DR-24 to DR-26 come from the plan of release 2.0, and rows DR-27 to DR-37 from a review of that plan (Specification, Clock power) against the requirements, made before the clock tree of release 2.0 was built. Their status is that of the release 2.0 run (commit 959f4eb; Runs, Release 2.0) unless a row names another run.
Rows DR-38 and DR-39 come from the plan of release 2.1, and rows DR-40 to DR-42 from a review of the specification's change, the RTL change as drafted and the plan of the ECO (its spares and nets), made before the ECO stage was run on the change as fixed (Runs, Release 2.1).
Rows DR-43 to DR-46 answer the four mutants that survived the bench of release 2.0 and still survive it in release 2.1 (the draw did not move).
Their status is that of the release 2.1 run (Runs, Release 2.1) unless a row names another run.
Rows DR-47 to DR-51 are faults of release 2.1 that were seen at the ports of its RTL or follow from its structure and its timing figures; release 3.0 mends them in a new placement, and their status is that of the release 3.0 run (Runs, Release 3.0).
Row DR-52 answers a mutant that survived the bench of release 3.0.
Rows DR-53 and DR-54 are breaches of the kit's rules in release 3.0 that its sign-off did not show; release 3.1 mends them, and their status is that of the release 3.1 run (Runs, Release 3.1).

The last column gives the state of the covering test or run in the release run (release 1.0, commit a238368; Runs, Release run), and names an earlier commit only for a test that the release run did not repeat.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - DR-1
     - The DEC header named a table index that had never been sent to the decoder, so a frame could be applied to the wrong entry. A frame arriving after its block closed could name the next burst of the same entry.
     - high
     - Each TX burst opens with a header symbol (table index, return-buffer slot, block epoch) that the decoder echoes. A frame that names no outstanding burst of the current epoch is dropped and counted.
     - bench ``dec_frames``
     - passes in the release run (commit a238368): all twelve bench runs on the RTL, and the gate-level runs on the synthesized and final netlists
   * - DR-2
     - A slot-7 replica with a non-zero offset ran off the end of its block, or read its tail from the filling block before it had been written. A rule kept per slot let a combine of slot 4 read words that a slot-3 cancellation was still rewriting.
     - high
     - Store addresses wrap over both blocks. A replica with its tail in the filling block is eligible only once the tail is written. Ordering rules are kept over symbol ranges.
     - bench ``wrap``, Murphi model of the store pipeline
     - passes in the release run (commit a238368): all twelve bench runs on the RTL, and the gate-level runs on the synthesized and final netlists; protocol models at commit 4e0624d
   * - DR-3
     - A pass that waited up to three cycles for its first bank group needed up to 131 cycles to estimate, and estimation with cancellation reached 263 cycles against 260.
     - high
     - A pass starts in whichever group it owns and wraps round the replica. Cancellation follows estimation directly, one segment later, giving 128 and 260 cycles at every start phase.
     - bench ``wrap`` and ``workload`` (``estimate_cycles``, ``cancel_cycles``)
     - passes in the release run (commit a238368): all twelve bench runs on the RTL, and the gate-level runs on the synthesized and final netlists, with ``estimate_cycles`` 128 and ``cancel_cycles`` 260
   * - DR-4
     - Entry state and return-buffer slot were kept in the SRAM, which no reset clears. After power-up the scheduler acted on random states, the four-state simulation went unknown, and a core reset during a cancellation lost a return-buffer slot for good.
     - high
     - The valid bit, state and slot of all 64 entries are flops with a reset. The SRAM holds only what the host writes.
     - four-state reset simulation, bench ``reset_core``
     - passes in the release run (commit a238368): all twelve bench runs on the RTL, and the gate-level runs on the synthesized and final netlists, and the four-state reset simulation
   * - DR-5
     - A soft reset of one side of the RX FIFO, a slot handshake, the LLR FIFO or the SPI handshake left the other side's pointers or toggles as they were. This gave phantom entries, false full states or a burst cancelled twice.
     - high
     - Every two-clock structure is reset in both domains through their own synchronizers, and its port reopens only when both sides are out of reset.
     - bench ``reset_min``, ``reset_rx``, ``reset_dec``
     - passes in the release run (commit a238368): all twelve bench runs on the RTL, and the gate-level runs on the synthesized and final netlists
   * - DR-6
     - With a clocked reset release in the SCK domain, the first two SCK edges of the first transfer after a reset were lost and the transfer was shifted by two bits.
     - medium
     - SCK has no reset synchronizer. The bit counter and shift register are cleared asynchronously while ``spi_cs_n`` is high.
     - bench ``reset_chip``, ``reset_min``
     - passes in the release run (commit a238368): all twelve bench runs on the RTL, and the gate-level runs on the synthesized and final netlists
   * - DR-7
     - The TX data path had a test mux, a clock gate, a buffer and a clock-to-output delay that ``tx_clk`` did not have. This gave 1.1 to 1.2 ns of skew at the slow corner against 0.8 ns, and almost no setup margin at the decoder once derate was counted.
     - medium
     - ``tx_clk`` is regenerated from the ungated leaf of the launch flops through a constant-input mux matched to clock-to-output. All sixteen outputs use one pad cell, and pad mismatch and derate are in the TX budget.
     - per-lane report at slow and fast, signoff timing
     - passes in the release run (commit a238368): TX data-to-TXCLK skew 0.381 ns at slow and 0.414 ns at fast, and every TX output meets the decoder's setup and hold at every corner in ``signoff``, the tightest being ``tx_b_sob`` with +0.157 ns of setup at slow
   * - DR-8
     - Seven bursts of three replicas each left the last cancellation 235 cycles past the block period, so the work could not keep to the ping-pong window and the input would have to stall.
     - high
     - Processing of a block ends at the swap. No pass starts that cannot end before it, late frames are dropped by epoch, bursts left over are counted as undecoded, and the capacity is stated.
     - bench ``overload``, ``workload``, ``swap``
     - passes in the release run (commit a238368): all twelve bench runs on the RTL, and the gate-level runs on the synthesized and final netlists
   * - DR-9
     - Clocking the SRAMs 0.64 to 0.78 ns early to meet their input hold of 0.9 to 1.05 ns would break the 0.6 ns CORE_CLK skew limit. Port A of the return buffer, on DCLK, could not be clocked early at all.
     - medium
     - SRAM clock pins are balanced with their registers, and the register-to-macro nets get hold delay cells.
     - clock skew script, signoff hold at slow and fast
     - passes in the release run (commit a238368): CORE_CLK skew 0.468 ns at slow against 0.6 (insertion 2.294 to 2.762 ns) and 0.275 ns at fast, and no SRAM input misses hold at any corner or mode (worst hold +0.044 ns, at fast)
   * - DR-10
     - Two 40 um halos in a 60 um channel left no rows, so the bank registers moved into the spine. Each SRAM data output then drove about 476 um of wire (82 fF), over the macro's 64 fF limit.
     - medium
     - Channels are 100 um wide with 15 um halos on the pin edges, which leaves 70 um of rows. The bit masks are tied off.
     - placement run (register-to-pin distances, A_DOUT load)
     - passes: every slew and capacitance item, SRAM outputs included, passes in the release run's ``signoff`` (commit a238368). The placement run gave a longest A_DOUT net of 39.9 um with no buffer and the farthest SRAM register at 95.7 um
   * - DR-11
     - An SPI read could not return its data in time, because the core path took about 61 ns against the 50 ns before the first data edge.
     - low
     - Every read carries one turnaround byte between the address and the data.
     - bench ``spi_map``
     - passes in the release run (commit a238368): all twelve bench runs on the RTL, and the gate-level runs on the synthesized and final netlists
   * - DR-12
     - A DEC frame that straddled a block swap passed the header check before the swap, and was then credited to a new burst that had reused its return-buffer slot.
     - high
     - Index, epoch and slot release are checked again at ``dec_last``. A released slot is reused only after the DEC side confirms the release.
     - bench ``dec_frames`` (straddling and paused frames), Murphi model of the slot protocol
     - passes in the release run (commit a238368): all twelve bench runs on the RTL, and the gate-level runs on the synthesized and final netlists, with a frame that straddles a swap and pauses in mid-frame while the next block wants every slot (the fourth burst waits, takes slot 0 once the frame is dropped, and is cancelled with its own bits)
   * - DR-13
     - Taking ``rx_q_sob`` as the start of a block lost the slot numbering. Pulses on consecutive slots restarted the block, and after an RX reset the writer took slot 4 as slot 0 and rotated every block that followed.
     - high
     - The pulse marks a slot boundary only. The slot number of the first pulse after a reset comes from ``RX_ALIGN``, and misplaced or missing pulses are counted.
     - bench ``rx_align``
     - passes in the release run (commit a238368): all twelve bench runs on the RTL, and the gate-level runs on the synthesized and final netlists
   * - DR-14
     - After an RX reset the writer could overwrite the tail of a slot-7 replica while it was being combined or cancelled.
     - high
     - After an RX reset every replica that reaches into the filling block is ineligible until the swap, and the writer waits until the passes on the filling block have ended.
     - bench ``reset_rx``, Murphi model of the store pipeline, case ``late_cancel``
     - passes in the release run (commit a238368): all twelve bench runs on the RTL, and the gate-level runs on the synthesized and final netlists. The writer is realigned after an RX reset while a combine still reads its tail from the filling block, and the LLRs match the tail as written before the reset. The cancellation of a decoded replica that reaches into the filling block is fixed under DR-20
   * - DR-15
     - A cancellation could start while an overlapping combine was half-way through its reads, so the LLRs depended on timing.
     - medium
     - The interlock is symmetric. A cancellation waits for the last read of an overlapping combine in flight, as a combine waits for an overlapping cancellation.
     - bench ``wrap``, Murphi model of the store pipeline
     - passes in the release run (commit a238368): all twelve bench runs on the RTL, and the gate-level runs on the synthesized and final netlists; protocol models at commit 4e0624d
   * - DR-16
     - The SPI inputs were timed from the rising edge of ``spi_sck`` with a 0 ns minimum, so hold repair saw 1.142 ns of miss on a path that the host launches half a period earlier.
     - medium
     - The host launches ``spi_cs_n`` and ``spi_mosi`` on the falling edge in mode 0, and the constraints count them from it. Interface, Pin timing gives the launch edges and the chip-select set-up and hold.
     - ``signoff`` slack, hold items in func
     - passes: every hold item passes at every corner in both modes in the release run's ``signoff`` (commit a238368), worst +0.044 ns at fast
   * - DR-17
     - The flow repaired setup on its nominal extraction, which read -0.028 ns where sign-off's maximum RC read -0.238 ns on 18 endpoints.
     - high
     - The routed database is extracted with sign-off's rules and capacitance scale, and the ECO repairs setup, slew and capacitance at slow with maximum RC and hold at every corner and mode on those parasitics.
     - ``signoff`` slack and electrical, Runs, Closure
     - passes in the release run (commit a238368): the flow's extraction read +0.161 ns of setup at slow where ``signoff`` read +0.157 ns, and every setup, hold, slew and capacitance item passes
   * - DR-18
     - The tree builder hung registers directly on branch nets up to 1.2 mm long, and left leaf buffers up to 1.3 mm from their sinks, so 15 clock pins saw up to 399.6 ps of slew at typical against 150 ps.
     - high
     - Registers sit on leaf nets only, and every leaf is held within 150 um of its buffer and 200 um of half-perimeter. The clock tree stage fails on a register left on a branch net.
     - ``signoff`` clocks, ``scripts/clock_report.tcl`` at typical, Runs, Closure
     - passes in the release run (commit a238368): worst clock-pin slew 43.1 ps at typical over 5,235 pins with sign-off's parasitics, and ``signoff`` clocks passes
   * - DR-19
     - The replica table lay under the SPI pads, so the nets between the flops in front of those pads and the SPI logic below it went round the table's west end. The ``spi_miso`` D net carried 150 fF and a 3.34 ns transition.
     - medium
     - The table lies east of the SPI and interrupt pads.
     - ``signoff`` electrical, Runs, Closure
     - passes: every electrical item passes in the release run's ``signoff`` (commit a238368)
   * - DR-20
     - After an RX reset the scheduler still cancels a decoded entry whose replica reaches into the filling block. If its frame returns after the writer has rewritten the tail, the cancellation subtracts from the new block's samples, and the next burst in that slot gets wrong LLRs.
     - high
     - A cancellation starts only when its replica is eligible. A decoded entry whose next replica is ineligible has its return-buffer slot released without cancellation and stays DECODED until the swap, which counts it as undecoded, so the block's other cancellations and combines go on.
     - case ``late_cancel`` (``make bench-directed``, in CI), outside the sign-off bench
     - passes: the release run (commit a238368) carries the fix and signs off, with all twelve bench runs passing, 98.7% of lines and 97.1% of branches covered, and 27 of 30 mutants caught over all modules and 19 of 20 in control. ``late_cancel`` passes at commit 9850ce5 and in CI, and failed on the frozen RTL (LLRs of entry 34, symbol 0)
   * - DR-21
     - The DCLK test clock mux, a ``sg13g2_mux2_1``, drove the first branch wire of its tree itself and took 0.83 ns at slow, which put the DEC flops at 3.162 ns against the 3.0 ns insertion limit.
     - medium
     - A test clock mux whose output net spans more than 150 um drives it through a ``sg13g2_buf_16`` placed beside it.
     - ``scripts/clock_report.tcl``, Runs, Closure
     - passes in the release run (commit a238368): DCLK insertion 2.204 ns at slow and 0.968 ns at fast with sign-off's parasitics, skew 0.259 ns and 0.152 ns
   * - DR-22
     - ``repair_design`` in the ECO left some nets over the slew or capacitance limit on sign-off's parasitics, where the driver has no stronger size (a ``sg13g2_a221oi_1`` on 310 um at 2.532 ns against 2.507 ns, a ``sg13g2_inv_1`` with 345 fF against 300 fF).
     - medium
     - After ``repair_design`` the slow ECO pass puts a ``sg13g2_buf_4`` beside the driver of every net still over either limit, pad pins apart.
     - ``signoff`` electrical, Runs, Closure
     - passes: every slew and capacitance item passes in the release run's ``signoff`` (commit a238368)
   * - DR-23
     - A host driver that must work round a behaviour of release 1.0 has no way to detect release 1.0, because ``ID`` reads 0x50534943 in every release and no register names the release.
     - medium
     - Fixed in release 1.1 by ``REV`` at 0x0D (15:8 major, 7:0 minor). It reads 0x0101, and release 1.0 reads 0 at that address. Each bit comes from a tie cell of its own with a spare of the other value beside it, so a metal-only release can step the minor number.
     - bench ``spi_map``
     - passes in the release 1.1 run (commit 5f7c816): ``spi_map`` reads ``ID`` and ``REV`` and checks that a write to ``REV`` is ignored, on the patched RTL and on the synthesized and final netlists, with all twelve sign-off runs, 98.69% of lines and 97.11% of branches covered, 27 of 30 mutants caught over all modules and 19 of 20 in control, and ``equiv`` and ``rtl`` passing on the final netlist
   * - DR-24
     - Locking the whole testbench before the power work would freeze the register-map case at ``REV`` 0x0101, so release 2.0's 0x0200 fails the bench, and a survivor on a new gate or enable could not get a better test.
     - high
     - Only the bench program and the workload's case files are locked. The register-map case reads 0x0200. Each new gate replaces its group's load enable. Survivors get tests in the open cases or RTL assertions.
     - ``signoff`` lock, bench and mutants on release 2.0
     - release 2.0 run: lock passes, all twelve bench runs pass on the RTL and on the synthesized and final netlists, 98.7% of lines and 97.1% of branches, 27 of 30 and 19 of 20 mutants, ``equiv`` and ``rtl`` pass. No mutant on a gate enable was drawn, and the shared gates keep their per-register selects, so a gate held open there changes no stored value (open)
   * - DR-25
     - Sizing every clock buffer to a new slew target would also resize the TX launch leaves and the ``tx_clk`` regenerator, whose matched delays hold TX skew at 0.381 / 0.414 ns against 0.8. The leaf of fifteen loads must also stay split under the fanout of 8.
     - medium
     - The TX launch leaves, their lane buffers, the buffer above both lanes and the regenerator keep release 1.1's cells and structure. ``flow/cts.tcl`` leaves them out of the sizing.
     - per-lane report at slow and fast with 5% derate; ``signoff`` electrical
     - release 2.0 run: TX skew 0.377 ns at slow and 0.408 ns at fast, every TX leaf within the fanout of 8 (``signoff`` electrical passes)
   * - DR-26
     - With ``REV`` folded into the RTL as a constant, synthesis folds it into the read mux and no tie cells remain, so the next metal-only release has nothing to reconnect.
     - medium
     - Each bit comes from the kept tie cell of its ``rev_bit`` wrapper. The placement stage keeps the sixteen ties through the tie fanout repair, which removed all of them before, and puts a tie of the other value beside each.
     - ``make check-rev-ties`` and ``check-rev-ties-fault``
     - pass on the final database of release 2.0 (sixteen pairs for 0x0200); the fault case fails on a placed copy without the tie beside bit 9 (commit eb3b0d2, and in CI)
   * - DR-27
     - A ``sg13g2_slgcp_1`` that drives four leaf buffers (about 36 fF) takes 0.31 ns and gives 240 ps of slew at slow, over the 100 ps target. Balanced with the other sinks, its registers arrive about 0.55 ns late. Left early, its enable loses up to 2.2 ns (``u_comb_gate`` clocked at 0.88 ns against 2.92 ns at the launching flop in release 1.1).
     - high
     - A gate that drives several loads gets one buffer for all of them (3 of the 47), and a gate that drives one tree buffer keeps it alone. The tree stage reports every gate's output slew, its clock arrival against its sinks and its enable slack at slow, and the enable is timed by ``signoff`` like any other setup path.
     - the tree stage's gate report; ``signoff`` setup
     - tree stage of commit 037e712: largest gate output slew 0.128 ns, smallest enable slack 1.215 ns (``u_comb_gate``); ``signoff`` setup and gating checks pass in the release 2.0 run (commit 959f4eb), setup +0.107 ns at slow
   * - DR-28
     - Each SRAM clock pin is driven by a twin of the nearest leaf buffer. If that leaf is below a register-group gate, the bank is clocked only when the gate opens and writes are lost.
     - high
     - The twin search keeps to nets named after the SRAM's own clock net, and the tree stage's check walks every SRAM clock pin up to its clock source and fails on a clock gate on the way (``make cts-check``).
     - the tree stage's check and ``make cts-check-fault``; ``signoff`` gatesim on the final netlist
     - the check passes on the tree stage of commit 037e712 (11 SRAM clock pins) and fails on a copy with a gate put in front of the return buffer's ``A_CLK``; ``signoff`` gatesim passes on the final netlist of release 2.0 (all twelve runs from three random starts and all ones)
   * - DR-29
     - The largest candidates have one enable per entry (64 table entries, 16 TX FIFO words), so a gate per group either clocks every entry on any write or needs one gate per entry.
     - medium
     - One gate per group whose enable is the OR of the entries' loads, with the per-entry selects kept as data muxes (Microarchitecture, Register clock gates). The list of gates is in the microarchitecture.
     - ``signoff`` power on the workload
     - release 2.0 run: 25.80 mW on the workload, flops 6.95 mW against 15.59 mW in release 1.1 (Runs, Power of release 2.0)
   * - DR-30
     - A trial sizing of release 1.1's tree to 100 ps gives 38.9 mW with placement parasitics before any gate, so the target does not depend on the gates, while the gates carry the risks of DR-27, DR-28 and DR-36.
     - medium
     - Accepted as the order of work: the sized tree is built and measured first, and each gate group is judged by its timing on a layout.
     - ``signoff`` power; a run record of the sized tree
     - release 2.0 run: clock network 6.52 mW against 24.85 mW, every gate's enable met at slow (Runs, Release 2.0)
   * - DR-31
     - The plan quoted release 1.1's setup margin of 0.157 ns, which is the TX output path whose leaves are kept. The worst register-to-register path has 0.307 ns, and with 20 ps from the slew target and 0.15 ns of derate on 1.5 ns of uncommon path it keeps about 0.14 ns. Hold at fast has no budget line.
     - medium
     - The specification quotes the register-to-register margin (Clock-pin slew target) and has a hold line at fast in the timing budgets.
     - ``signoff`` setup at slow and hold at fast in both modes
     - release 2.0 run: setup +0.107 ns at slow, hold +0.055 ns at fast in both modes, after the uncertainty
   * - DR-32
     - The divider, its buffer, the test mux and the trunk to the TX parent lie above the kept TX buffers and are resized. TXCLK_DIV already reaches the launch flops 4.65 ns after the pad at slow.
     - medium
     - The buffers from the divider's test mux down to the TX launch parent keep the builder's size (Specification, Buffer sizes).
     - clock report per clock; ``signoff`` setup and hold between CORE_CLK and TXCLK_DIV; per-lane TX report
     - release 2.0 run: ``signoff`` slack passes, TXCLK_DIV reaches its registers 4.569 to 4.672 ns after the pad at slow, TX skew 0.377 ns at slow and 0.408 ns at fast
   * - DR-33
     - The DEC capture clocks arrive about 1.7 ns after the ``dclk`` pad in release 1.1, over the 1.1 ns cap of RX and DEC capture, while their hold slack is 0.847 ns, so the cap is not the figure that binds.
     - medium
     - The timing budgets judge RX and DEC capture hold by each capture flop's hold slack at fast, and no longer give a tree length as the bound.
     - per-lane report; ``signoff`` hold at fast
     - release 2.0 run: capture spreads 0.042, 0.007 and 0.039 ns at slow, ``signoff`` hold passes at fast
   * - DR-34
     - A routing ECO can still reroute a net that carries the clock routing rule, the case that stopped release 1.0 with DRT-0206.
     - medium
     - The rule is spacing only at the default width, so pin access on Metal1 and Metal2 is unchanged, and the ECO's slew buffers skip nets that carry it. A routing ECO is to be rehearsed on the routed database before release.
     - the ECO stage's five repair passes, each a routing ECO on the routed database that carries the rule
     - release 2.0 build: the five ECO passes rerouted their nets with no DRC marker and no DRT-0206 (Runs, Release 2.0)
   * - DR-35
     - A scan chain step from a gated flop into an ungated one on the same tree gets no lockup latch, while the gate puts 0.2 to 0.55 ns between their clocks and release 1.1's shift hold at fast is 0.050 ns.
     - medium
     - Hold in shift is repaired at fast by the tree stage and the ECO stage like any other hold path, so no lockup is added within a clock; the chains are stitched by location as before.
     - ``signoff`` hold in shift at fast; scan shift through every chain on the final netlist
     - release 2.0 run: hold in shift +0.055 ns at fast; ``make scan-shift`` passes through all 12 chains on the final netlist
   * - DR-36
     - Every SRAM enable in the RTL is already an access strobe (store banks 5.62% of cycles, table 0.25%, return buffer 1.72% and 8.41%), so the SRAM enable item changes nothing.
     - low
     - No SRAM enable is changed (Runs, Power of release 1.1).
     - ``signoff`` power
     - closed
   * - DR-37
     - Synchronizer stages, Gray pointers and reset synchronizers have low activity and would be drawn onto a gate list made from activity alone. The RX FIFO bound ignores clock latency, so the later clock of gated storage is not counted in it.
     - low
     - No synchronizer, Gray pointer or reset synchronizer is gated. The directed case ``table_after_reset`` writes a table entry and sets it valid on the first, second and third core edge after a core reset (CORE_CLK stopped during the SPI transfers), reads the word back and then combines, decodes and cancels the three bursts. It fails on an RTL copy whose entry gate or staging gate stays closed for 16 edges after the reset, where ``reset_core`` still passes.
     - ``signoff`` crossings; ``make bench-directed``
     - release 2.0 run: ``signoff`` crossings passes; ``table_after_reset`` passes on RTL in ``make bench-directed`` and in CI
   * - DR-38
     - The ECO takes a cluster's only AOI21 or MUX2, or both of its NAND2s, near the command logic. A check that judges each cluster by the kinds it still holds then finds cells beside that cluster more than 250 um from the nearest unused cell of that kind, because the next cluster is one grid pitch (about 190 um) away, and a check that still counts the used cluster judges nothing.
     - medium
     - The ECO takes only NAND2, NOR2 and inverters, at most one of each kind from any cluster, so every cluster keeps one cell of every kind and the reach is unchanged. ``scripts/check_spares.tcl`` judges the reach of each kind from the clusters that still hold an unused cell of it.
     - ``make check-spares`` on the ECO's database, and ``make check-spares-fault``, in which the NAND2s of the central cluster and its neighbours are taken
     - the check passes on the release clone's ECO database (79 clusters, 24 spares in use, 208.5 um for every kind); its fault case fails for the NAND2 reach alone (407.9 um) on release 2.0's database and in CI on the placed database, and was not run on the ECO's database
   * - DR-39
     - A set-valid has found its entry IDLE and will write the state a few cycles later. CORE_CLK stops, the host writes ``CTRL.core_reset`` = 1, the clock restarts and the datapath reset reaches the entries before the command ends, so the set-valid is lost with no flag.
     - medium
     - A command that has not finished when the command logic sees the reset is dropped in that cycle with ``table_err`` set; a word that it has already written to the SRAM stays and the entry reads IDLE (Interface, Table commands in the datapath reset).
     - bench ``reset_core`` (``CTRL`` taken three cycles after a set-valid, a read with set-valid and a write with set-valid, CORE_CLK stopped between the writes) on the patched RTL and the synthesized and final netlists; ``make table-reset-block`` (the reset in every cycle of every command kind)
     - release run (Runs, Release 2.1): ``bench`` and ``gatesim`` pass, ``reset_core`` on the patched RTL and on the synthesized and final netlists from three random starts and all ones; it fails on release 2.0's ``replica_table``; ``make table-reset-block`` passes in CI (241 cases) and fails on release 2.0's in 78
   * - DR-40
     - A set-valid whose last cycle (``host_set_valid``) falls in the first cycle of the reset is lost without a flag: the drafted condition for ``table_err`` covered the pending and waiting flags but not that cycle, and the entry it would set is held in reset. Bits 0 and 2 and bits 1 and 2 fail the same way.
     - high
     - ``host_set_valid`` is part of the condition that sets ``table_err`` in the reset; the ECO adds one NOR2 for it. The interface says when a set-valid and a read are finished.
     - ``make table-reset-block`` (reset in the ``host_set_valid`` cycle of commands 4, 5 and 6); ``signoff`` equiv and rtl on the ECO's netlist
     - ``make table-reset-block`` passes in CI, and failed on the drafted patch in the four cases that end in a set-valid; ``equiv`` and ``rtl`` pass in the release run
   * - DR-41
     - The synchronizer asserts ``rst_dp_n`` through its flops' asynchronous clear, which static timing does not follow. Launched by the ``CTRL`` write, it reaches the copies that the command logic would read 10.7 to 11.3 ns after the launching edge at slow, against required times of 10.4 to 10.7 ns at the capturing edge, so the flops would see the reset one cycle late and not all in the same cycle.
     - high
     - The command logic also takes the reset from its request ``dp_reset_request`` (``CTRL.core_reset`` while ``test_mode`` is 0) ahead of the synchronizer, a path from a CORE_CLK register that ``signoff`` times; the release still comes from the synchronizer's clocked output (Specification, Registers kept through a soft reset).
     - ``signoff`` setup and hold on the ECO's database; ``signoff`` equiv and rtl
     - release run: ``slack`` passes, setup +0.107 ns at slow (release 2.0's worst path) with the command flops at +0.292 ns or more in the flow's timing; two earlier layouts missed by 1.559 ns and 0.874 ns until the stage took the reset one or more buffers below the root of its tree and kept chains of new gates together (Runs, Release 2.1)
   * - DR-42
     - Once the net of ``REV`` bit 0 has moved to the tie-high beside its kept tie-low, the release 2.0 pair check fails whichever value it reads, because it expects the kept cell to drive the bit.
     - low
     - ``scripts/check_rev_ties.tcl`` finds each bit's net from its pair, takes the driving tie wherever it is and reads ``REVISION`` from the register file that ``design.json`` lists.
     - ``make check-rev-ties`` on the ECO's database and ``make check-rev-ties-fault`` (tie beside bit 9 taken out, and the database checked against the other release's value)
     - the check counts sixteen pairs for 0x0201 on the release clone's ECO database and for 0x0200 on release 2.0's, and fails on both fault cases (in CI on the placed database)
   * - DR-43
     - Survivor of the release 2.0 draw: ``cancel_last`` inverted in ``rtl/scheduler.v``. The mutated register toggles in every cycle but is read only at the last write-back of a cancellation, 261 cycles after it is loaded, so its value there is the loaded one.
     - low
     - No bench run can show it, so it is answered by a proof. ``tests/formal/cancel_pass.sv`` keeps the scheduler, the canceller and the register file and proves by k-induction, with the canceller's pass invariants, that the inverted copy equals ``cancel_last`` at every finished cancellation.
     - ``make mutant-proved`` (``scripts/mutant_equiv.sh tests/formal/cancel_last.patch``), in CI
     - PASS by k-induction in about 15 s. The proof checks the design with the condition under which the mutated line gives the same next state, not a second copy of the mutant, so the step from that condition to the mutant's behaviour is argued and not proved.
   * - DR-44
     - Survivor of the release 2.0 draw: the ``scan_en`` select of the LLR FIFO read reset inverted in ``rtl/tx_output.v``. With ``scan_en`` at 0 the mutant takes the TX domain reset in place of the FIFO's read reset, which differs only while the FIFO is empty; with ``scan_en`` at 1 the netlists shift their chains, so the bench cannot raise it.
     - low
     - Answered by a proof in functional mode. ``tests/formal/read_reset.sv`` puts ``tx_output`` and its mutant behind one ``clock_reset`` with ``scan_en`` and ``test_mode`` at 0 (Interface, Clocks, modes and resets) and proves the TX outputs and ``llr_ready`` equal by k-induction. With ``scan_en`` free the same harness finds a difference at step 29, the fault case.
     - ``make mutant-proved`` and ``make mutant-equiv-fault``, in CI
     - PASS by k-induction in about 2 s; the fault case fails as it must. With ``test_mode`` free the induction fails on a state that only a switch of the clock muxes reaches, so the proof holds in functional mode only.
   * - DR-45
     - Survivor of the release 2.0 draw: ``m_valid`` stuck at 1 in the bank 4 take of ``rtl/sample_store.v``, an extra idle read of bank 4 whose data no unit uses.
     - low
     - A two-copy harness (``tests/formal/bank_read.sv``) with the sample store, canceller and combiner twice behind one scheduler was tried; it has no verdict yet.
     - ``make mutant-equiv`` (not in CI)
     - open: no verdict after 19 minutes of induction; a bounded check from reset found no difference in 18 core cycles (Runs, Mutant survivors of release 2.1)
   * - DR-46
     - Survivor of the release 2.0 draw: ``estimate_cycles > max_estimate`` stuck at 1 in ``rtl/spi_regs.v``. Every estimation pass takes 128 cycles, so the comparison never changes what ``MAX_ESTIMATE`` loads.
     - low
     - Answered by a proof: ``tests/formal/cancel_pass.sv`` proves by k-induction that at every edge of the register's gated clock the estimate is at least ``MAX_ESTIMATE``, with the canceller's invariants (the estimate is 0 or 128).
     - ``make mutant-proved`` (``tests/formal/max_estimate.patch``), in CI
     - PASS by k-induction in about 11 s, with the same caveat as DR-43: the design is checked against the condition, not a second copy of the mutant.
   * - DR-47
     - With the scheduler reading the table, a host read (``TABLE_CMD`` bit 1) returned another entry's word in about 8% of reads: ``table_rd_valid`` came a cycle after the only cycle in which ``rd_word`` surely held the host's word, and a scheduler read issued in the cycle after the host read replaced it.
     - high
     - The read is handed to ``TABLE_LO`` and ``TABLE_HI`` in the cycle in which ``rd_word`` holds its word (``table_rd_valid`` is the word-ready condition itself). The reset boundary of a read is unchanged: one that the command logic sees the reset before the word reaches ``TABLE_LO`` and ``TABLE_HI`` is dropped (Interface, Table commands in the datapath reset).
     - ``make table-read-race`` (chip level, host reads while the scheduler reads its entries) and ``make table-read-race-fault`` (release 2.1's RTL must return another entry's word); ``make table-reset-block``
     - ``make table-read-race`` passes, 160 reads of which 10 met a scheduler read in the next cycle; on release 2.1's RTL those 10 return another entry's word; in CI
   * - DR-48
     - A DEC reset whose ``CTRL`` write came 6 to 15 ns after a frame's ``dec_last`` (DCLK at 16 ns) left the frame counted in ``CNT_DECODED`` and its slot held, while its entry went back to PENDING: the scheduler accepted the frame in the cycle before ``dec_reset`` rose, and the table tested ``dec_reset`` ahead of the result.
     - high
     - An entry takes a result ahead of the DEC reset, as the scheduler does, so a frame accepted before the reset reached the scheduler is taken and one after it is dropped.
     - ``make dec-reset-frame`` (a sweep of the ``CTRL`` write across the frame's end, each point one of the two outcomes) and ``make dec-reset-frame-fault``
     - ``make dec-reset-frame`` passes, 123 points with 105 taken and 18 dropped; on release 2.1's RTL 51 points give neither outcome; in CI
   * - DR-49
     - At ``LANES`` = 2 a cancellation started with 150 to 190 symbols left ran about 516 cycles, past the swap, and wrote back into slot 0 of the new filling block over samples already stored: the start guard was fixed at the four-lane figure of 136 symbols.
     - medium
     - The guard follows ``LANES`` (512/``LANES`` + 8 symbols: 136 at four lanes, 264 at two). A combine is paced by TX at either lane count, so its guard stays at 560 (Specification, Choice of LANES).
     - ``make two-lane-room`` (``pamir_core`` at ``LANES`` = 2, cancellations and combines near their guards) and ``make two-lane-room-fault``
     - ``make two-lane-room`` passes over 14 epochs, combines started within 15 symbols of their guard end 95 to 160 cycles before the swap; on release 2.1's RTL a cancellation ends after the swap and 66 to 75 LLRs of a later combine differ; in CI
   * - DR-50
     - The DEC reset cleared the return buffer's write-port registers through the DCLK synchronizer's asynchronous clear, launched from the ``CTRL`` register on CORE_CLK, so the clear could land in the setup and hold window of the macro's ``A_CLK`` and write a partly cleared address or word into a slot that holds decoded bits. The ``reset`` crossing entry named ``ctrl`` with a reason that covered only the release.
     - high
     - The DEC and core requests are registered on CORE_CLK and reach the DCLK synchronizer as data, so the DEC side enters reset on a DCLK edge and the write port changes only in step with DCLK. The ``reset`` crossing entry for ``ctrl`` now covers the RXCLK synchronizer alone, and ``dec_side_request`` is a listed synchroniser.
     - ``signoff`` crossings (fails on the RTL of release 2.1 with the DCLK synchronizer's clear unlisted); ``make reset-paths`` (times the DCLK side's clear-to-output paths to the macro's pins)
     - release run: ``crossings`` passes, 14 of 14 items, and fails on release 2.1's placed database; ``make reset-paths`` times the DCLK side at +9.549 ns setup and +2.851 ns hold at slow and +0.998 ns hold at fast
   * - DR-51
     - Each soft reset clears its registers through a synchronizer's asynchronous clear, so its assertion reached registers that it keeps (the store's bank enables, the writer's block position, ``IRQ_STATUS``, the event counters, ``MAX_ESTIMATE`` and ``MAX_CANCEL``, the table's entries under a DEC reset) through logic at a moment that static timing does not follow; DR-41 had mended this for the table's command logic alone.
     - high
     - Every register that a soft reset keeps takes the reset's request, a timed path from the ``CTRL`` register, wherever it meets data that the reset clears, and the inputs from the reset's registers are held at their reset values while the request is asserted (Specification, Registers kept through a soft reset).
     - ``make reset-paths`` (every request held by case analysis, no timing path from a register that the reset clears to one that it keeps), in CI on the placed database with ``make reset-paths-fault``; it fails on the placed database of release 2.1's RTL with 1,002 registers
     - release run: ``make reset-paths`` passes at slow and fast on the final database, and in CI on the placed database with its fault case
   * - DR-52
     - Survivor of the release 3.0 draw: ``result_index == e`` stuck at 0 in the result condition of entry 37's ``slot`` in ``rtl/replica_table.v``. The mutant's slot differs only in a cycle in which the scheduler gives a start and a result for the same entry, which it never does.
     - low
     - Answered by a proof: ``tests/formal/result_slot.sv`` puts the design's table and the mutant's behind one scheduler, RX writer and ``clock_reset``, with the other units as free inputs, and proves every output and register of the two tables equal by k-induction, with invariants of the scheduler's start sequence (a start and a result never name one entry).
     - ``make mutant-proved`` (``tests/formal/result_slot.patch``), in CI
     - PASS by k-induction in about 49 s, two copies compared
   * - DR-53
     - Every pad cell of the layout was defined twice in the Liberty of each sign-off corner: in the kit's dummy I/O library, read first, and in the corner's own I/O library. The dummy definitions give every pad a fixed delay of 1 ns and a fixed output transition of 0.2 ns whatever its load. Release 3.0's sign-off passed the slew check, although with the corner's library the ``test_mode`` pad's core-side output, which drives 20 loads across the core, reads 1.26 ns at slow on release 3.0's final database (its rebuild at commit 6a930d0, with the flow's parasitics of the database before the last repair pass) against its limit of 1.2 ns, so the pads were judged by the dummy definitions there. On the first layout of release 3.1 the sign-off slew check, with each pad read from its corner's library alone, failed on that pin at 1.335 ns in both modes.
     - medium
     - Sign-off reads each pad from its corner's I/O library alone, and the pad ring's corner and filler cells, which have no timing, from a Liberty that make writes from the dummy library without the pads (``scripts/io_physical_lib.py``). The repair passes now repair a pad's core-side output like any other driver, and put a ``sg13g2_buf_4`` beside the ``test_mode`` pad.
     - ``make liberty-duplicates`` and its fault case (the dummy library read again), in CI; ``signoff`` electrical
     - PASS: no cell defined twice at any corner; ``signoff`` electrical 19 of 19, with ``u_pad_test_mode/p2c`` within 1.2 ns (release 3.1 run, commit 1b06705); the fault case fails for the dummy library's cells alone
   * - DR-54
     - The core ring's VDD and VSS lines, 10 um wide on TopMetal2 along the north and south sides, stood 3 um apart over 1,738.8 um, against the kit's recommended 5 um beside a TopMetal2 line wider than 5 um over a parallel run of more than 50 um (TM2.bR), at (1209.60, 338.82) and (1209.60, 2080.38). The kit's deck, which ``signoff`` runs with the recommended rules on, reports nothing for this rule, so the sign-off DRC passed.
     - medium
     - The ring's lines stand 5 um apart on both top metals (``flow/pdn.tcl``), and take 30 um of the 35 um between the core and the pads. An own check judges TM2.bR from the rule's text.
     - ``make tm2-wide-spacing`` on the final GDS; its fault case (two such lines 3 um apart), in CI
     - PASS: no TM2.bR marker on release 3.1's final GDS; the two markers above on release 3.0's GDS (rebuilt at commit 6a930d0, MD5 equal to release 3.0's); the fault case fails on TM2.bR alone
