Specification
=============

Pamir-SIC is the interference canceller and replica combiner of a DVB-RCS2 random-access return link.
It sits on the hub's return-link card between the demodulator and the turbo-decoder FPGAs and keeps the pinout of the part it replaces.
The chip stores the soft symbols of each random-access block, sends the combined replicas of every pending burst to the decoder, and subtracts every replica of each burst that the decoder returns.
Cancelling a decoded burst uncovers the bursts that collided with it, which can then be combined and decoded in turn.

The chip is one flat design on IHP SG13G2, named ``pamir`` for sign-off.
The top module ``pamir_chip`` holds the pad ring and ``pamir_core``.
The core has about 32,000 standard cells and ten SRAM macros and runs on CORE_CLK at 115.2 MHz (8.68 ns), twice the symbol rate.
A flat run fits the machine at this size, and each lane budget runs from a pad through a single port flop, which a partition edge would cut in two.

What is seen at the pins and in the registers is defined in the Interface chapter, and module boundaries in the Microarchitecture chapter.
This chapter gives the design behind them.

Function and data flow
----------------------

Soft symbols arrive on RX at 57.6 Msym/s as 6-bit I and Q values.
The RX writer scales them to 8 bits and writes them into the filling block of the sample store.
When the filling block is full the two blocks swap, and the block just filled is processed for one block period while the other fills.
The host enters the bursts of the processing block into the replica table over SPI.
For each pending burst the combiner reads its replicas, derotates and adds them, and sends two LLRs per symbol on TX.
The decoder returns the re-encoded bits of each burst on DEC into the return buffer.
The canceller then estimates a complex gain for every replica of the decoded burst and subtracts the reconstructed burst from the stored samples.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - unit
     - clock
     - function
   * - ``rx_capture``
     - RXCLK
     - one capture flop per RX pin and the write side of an eight-entry async FIFO
   * - ``rx_writer``
     - CORE_CLK
     - slot alignment, scaling by four, packing of two symbols a word, writes to the filling block
   * - ``sample_store``
     - CORE_CLK
     - eight bank wrappers with their input and output registers and the rotating crossbar
   * - ``replica_table``
     - CORE_CLK
     - the 64x64 SRAM for what the host writes, and flops for each entry's valid bit, state and slot
   * - ``dec_capture``
     - DCLK
     - one capture flop per DEC pin, frame checker, nibble packer, return-buffer write port, DEC side of the slot handshakes
   * - ``return_buffer``
     - DCLK, CORE_CLK
     - the two-port 256x16 SRAM, written on DCLK and read on CORE_CLK
   * - ``canceller``
     - CORE_CLK
     - estimation and cancellation passes over one replica at a time
   * - ``combiner``
     - CORE_CLK
     - derotation, replica sum, LLR scaling and saturation
   * - ``tx_output``
     - TXCLK_DIV
     - read side of the LLR FIFO and the TX launch flops
   * - ``scheduler``
     - CORE_CLK
     - block ownership and deadline, order of work, core side of the slot handshakes, interrupts
   * - ``spi_slave``, ``spi_regs``
     - SCK, CORE_CLK
     - SPI mode 0 target and the register file, joined by a toggle handshake
   * - ``clock_reset``
     - all
     - TXCLK divider, test clock muxes, reset synchronizers

Every kit cell outside the pads sits behind a wrapper (``sram_512x32``, ``sram_64x64``, ``sram_2p_256x16``, ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``rev_bit``).

Sample store and crossbar
-------------------------

The store holds two blocks of eight 512-symbol slots, 8192 symbols in all.
A 32-bit word holds two symbols, each as 8-bit I and Q.
Symbol ``n`` lies in word ``n/2``, which is in bank ``(n/2) mod 8`` at row ``n/16``.
Two consecutive words form a pair of four symbols, and the two banks of a pair form a bank group.
Addresses wrap modulo 8192, so a replica that starts in slot 7 with a non-zero offset runs on into slot 0 of the other block.
Every write is a whole word, and the bit masks of the macros are tied to ones.

The crossbar is a fixed rotation.
With ``LANES`` = 4 there are four groups of two banks, and requester ``r`` owns group ``(t + offset_r) mod 4`` in cycle ``t``.

.. list-table::
   :header-rows: 1
   :widths: 10 40 14 36

   * - requester
     - use
     - offset
     - demand at four lanes
   * - C
     - estimation and cancellation reads
     - 0
     - one pair a cycle during a pass
   * - M
     - combine reads
     - 1
     - one pair a cycle, in bursts
   * - W
     - RX writer
     - 2
     - one word every four cycles
   * - K
     - cancellation write-back
     - 3
     - one pair a cycle, five cycles after its read

No two requesters can meet on a bank, so the crossbar needs no arbiter.
A pass does not wait for a particular group.
It starts at whichever of the replica's first four pairs falls in the group it owns, reads one pair a cycle and wraps round the replica's 128 pairs, which are a whole number of rotations.
The RX writer waits at most three cycles for the group of its next word, well inside the four cycles between words, and the RX FIFO absorbs the wait.

The cancellation read-modify-write is fixed at the stages below.
K's offset is C's minus five, modulo four, so the write-back goes through the group from which the word was read.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - stage
   * - t
     - C owns the group, read address into the bank input register
   * - t+1
     - SRAM captures the address
   * - t+2
     - SRAM read access, bank output register
   * - t+3
     - crossbar into the requester read register
   * - t+4
     - subtraction and saturation into the write register
   * - t+5
     - K owns the group, data into the bank input register
   * - t+6
     - SRAM write

No stage can be added without breaking the offsets, so every timing fix on this path must be made within the stages.
There is no bypass.
A read of a word whose write-back is still in this pipeline returns the value before the write-back, and the scheduler orders passes so that no such read affects a result.

Each SRAM output goes straight into a register beside the macro, and each SRAM input comes from a register beside the macro, because the slow-corner access time leaves no room for logic after a read.

Canceller and combiner
----------------------

A burst is 512 QPSK symbols in eight segments of 64.
The decoder returns its 1024 re-encoded bits, 64 words of the return buffer.

Estimation reads the replica once and accumulates the correlation of each segment with the decoded symbols.
Since the symbols are plus or minus one on each axis, the correlation needs only adders, and the gain is the rounded sum shifted right by seven.
Cancellation reads the replica again straight after the estimation and writes back the sample less the gain times the symbol, saturated to 8 bits.
The exact arithmetic is given in Interface, Arithmetic.

The cancellation pass starts 16 pairs (one segment, the same bank group) after the estimation's first pair.
The segment whose gain completes last is then the segment cancelled last.
At four lanes the timeline of one replica, counted from the first estimation read, is:

.. list-table::
   :header-rows: 1

   * - event
     - core cycle
   * - first estimation read
     - 0
   * - last estimation read
     - 127
   * - first cancellation read
     - 128
   * - last cancellation read
     - 255
   * - last write-back
     - 260

This holds at every start phase of the rotation.
The segment gain that is used earliest after it completes is used 97 cycles later, which leaves the gain pipeline free to take several stages.
The next pass starts no earlier than the cycle after the last write-back, so its first read follows the last write.

The combiner reads each replica of a pending burst (one to three) in 16-symbol chunks, four pairs at a time.
Each sample is derotated by the replica's 8-bit phase with a quarter-wave sine table, four 8x10 multipliers per lane, and the replicas are added.
The real and imaginary parts of the sum are scaled by ``LLR_SCALE``, rounded and saturated to 6 bits.
At three replicas a chunk takes 12 store cycles, against the 32 core cycles that TX needs for 16 symbols.
The combiner therefore runs ahead in bursts, and the sixteen-entry LLR FIFO paces it.

Every TX burst starts with a header symbol that carries the table index, the return-buffer slot and the block epoch.
The decoder echoes the header at the start of its DEC frame.
``dec_capture`` checks the header when it arrives and checks again at ``dec_last``, so a frame whose slot was released in the meantime is dropped.
The rules are listed in Interface, DEC frames.

Scheduler and capacity
----------------------

A replica-table entry is one burst.
The SRAM holds only what the host writes (replica count, slot, offset and phase of up to three replicas).
The valid bit, state and return-buffer slot of each entry are flops with a reset, so no reset leaves control in an SRAM word.
Entries 0 to 31 belong to block 0 and entries 32 to 63 to block 1.

An entry moves through these states:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - when
   * - IDLE
     - PENDING
     - the host sets the entry valid
   * - PENDING
     - SENT
     - its combine starts and takes a return-buffer slot
   * - SENT
     - DECODED
     - a frame with status 1 is accepted
   * - SENT
     - PENDING
     - a frame with status 0 is accepted, or a DEC reset
   * - DECODED
     - DONE
     - its last replica is cancelled, which frees the slot
   * - any
     - IDLE
     - the swap that ends the processing of its block
   * - any
     - IDLE
     - a core or chip reset

The order of work and the interlocks between a combine and a cancellation are given in Interface, Order of work.
The slot handshake between the scheduler and ``dec_capture`` is a pair of toggles in each direction per slot.
A released slot is reused only after the DEC side acknowledges the release, and the DEC side acknowledges only when no frame is being written into the slot.
The slot protocol and the store pipeline are model-checked, and the models are described in Protocol models.

Processing of a block ends at the swap.
The scheduler starts no pass that cannot end before it, and every entry left PENDING, SENT or DECODED at the swap is counted as undecoded, so RX never stalls and ``RX_DROPPED`` stays 0 at any workload.

The capacity is the number of bursts of one block that can be sent, decoded and cancelled within its block period of 8192 core cycles.
Three limits apply:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - limit
     - derivation
     - bursts per block
   * - TX
     - a send is 513 TXCLK cycles (1026 core cycles), and a combine starts only while 1120 core cycles remain
     - at most 7
   * - decode and cancel
     - the n-th send ends near ``1026 n``, the frame takes at least 480 core cycles at 62.5 MHz, then ``R`` cancellations of 272 cycles, all before 8192
     - see below
   * - host set-up
     - one entry takes four or five 40-bit SPI writes, 16 to 20 us at 10 MHz, against a block period of 71.1 us
     - about 3 to 4 on average

With decoder latency ``D`` in core cycles from the last TX symbol to the first DEC nibble, the decode-and-cancel limit is the largest ``n`` with ``1026 n + D + 480 + 272 R <= 8192``.

.. list-table::
   :header-rows: 1

   * - replicas per burst R
     - D = 0
     - D = 1000
   * - 1
     - 7
     - 6
   * - 2
     - 6
     - 6
   * - 3
     - 6
     - 5

These figures assume that no cancellation waits for an overlapping combine.
The host set-up limit is the tightest in sustained traffic at 10 MHz SPI.
Entries of a block can be written during its filling period as well, so one block can carry more bursts than the average when the next carries fewer.

Clocks and clocking
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 14 30

   * - clock
     - source
     - period
     - insertion limit
     - notes
   * - CORE_CLK
     - ``core_clk`` pad, NW corner
     - 8.68 ns
     - 3.5 ns, skew 0.6 ns
     - 50 ns in shift mode
   * - TXCLK_DIV
     - divider flop on CORE_CLK, then a clock buffer and the test mux
     - 17.36 ns
     - part of CORE_CLK
     - clocks the TX launch flops and the LLR FIFO read side
   * - TXCLK
     - ``tx_clk``, TXCLK_DIV inverted
     - 17.36 ns
     -
     - forwarded, data changes on its falling edge
   * - RXCLK
     - ``rx_clk`` pad, beside ``core_clk``
     - 17.36 ns
     - 3.0 ns, skew 0.5 ns
     - asynchronous
   * - DCLK
     - ``dclk`` pad, south
     - 16.0 ns or longer
     - 3.0 ns, skew 0.5 ns
     - asynchronous
   * - SCK
     - ``spi_sck`` pad, north
     - 100 ns or longer
     -
     - asynchronous, stops between transfers

RXCLK, DCLK and SCK reach the core only through the RX FIFO, the slot handshakes, the return buffer and the SPI handshake, each with ``sync_2ff`` on the crossing controls.
Timing sign-off uses propagated clocks throughout, as set out in Ideal Versus Propagated Clocks, section What the review looks for.

CORE_CLK tree
~~~~~~~~~~~~~

The pad is at the NW corner and the memory island is in the centre.
A buffered trunk runs from the pad to a root in the spine, and the tree is balanced from there.
Every channel opens onto the spine at the same distance from the root, so the eight banks and their registers are reached through matched branches.
The west and east bands, the replica table and the return-buffer read port get their own branches from the same root.
The RX writer lies near the pad but is still fed from the spine root, so that it gets no early clock.

The tree builder places the trunk and the balanced tree, and the clock tree stage then corrects them in the following steps.
A test clock mux whose output net spans more than 150 um drives it through a ``sg13g2_buf_16`` placed beside the mux. Driving the first DCLK branch wire itself, the mux took 0.83 ns at the slow corner and put the DEC flops over the 3.0 ns insertion limit.
Every register that the builder hung on a branch net (a net that also drives clock buffers) joins a leaf of the same branch with room, within 150 um and switching within 0.1 ns of the branch's buffers, or gets a leaf buffer of its own at the centroid of such sinks. A register on a branch net switches a buffer level early and sees the slew of the whole branch wire.
A leaf whose sinks lie more than 150 um from its buffer, or spread over more than 200 um of half-perimeter, is split into groups of at most eight sinks within 120 um, each driven by a twin of the leaf buffer at the group's centroid. The clock wire estimate of 2.49 ohm and 0.145 fF per um gives such a leaf about 4 ps of wire delay, against 180 ps for the 1 mm leaves that the builder left.
The leaf buffers of each TX lane hang on a net of their own, driven from the middle of the lane, so that both lanes and the regenerator see the same branch depth.
A leaf buffer more than 300 um from its driver is moved to the nearest inner net of the same branch that switches no later, never across a clock gate, and buffers left without loads are removed.
Each SRAM clock pin is driven by a twin of the nearest leaf buffer, on that buffer's input net, so the macro is clocked with its registers without loading their leaf.
A clock buffer with more than eight sinks gets twins on its own input net.
Finally every clock net whose sinks all arrive early gets one more buffer of its driver's size, from the root down, until the sinks of CORE_CLK lie within 0.40 ns of the latest and those of RXCLK and DCLK within 0.30 ns.
The insertion that this leaves is above the budget below, about 3.3 ns at the slow corner (Runs, Clock balance), because the latest sinks are the ones on the longest leaf wires.

The test clock muxes take ``core_clk`` from the trunk, not from a leaf, so that in shift mode each domain tree starts near the mean CORE_CLK arrival.
The stage fails if a register is left on a branch net, a leaf is out of these bounds or a clock net drives more than eight pins.
Clock nets are routed with the default rule. A rule of double width and double spacing on Metal3 to Metal5 (``CLOCK_WIDE`` in ``flow/clock_ndr.tcl``, applied at the start of routing with ``CLOCK_NDR=1``) routed clean, but the next routing ECO on that database stopped with DRT-0206 on clock nets, so it is left out of the sign-off flow.

.. list-table::
   :header-rows: 1

   * - CORE_CLK insertion item
     - slow corner
   * - pad
     - 0.3 ns
   * - trunk to the spine
     - 0.7 ns
   * - balanced tree
     - 1.2 ns
   * - clock gate
     - 0.25 ns
   * - total, against 3.5 ns
     - 2.45 ns

The SRAM inputs need up to 0.91 ns of hold at the slow corner (1.05 ns on the 64x64, 0.85 ns on the two-port) and about 0.36 ns at the fast one.
Clocking the macros that much early would break the 0.6 ns skew limit, and port A of the return buffer cannot use it at all because its registers are on DCLK.
The SRAM clock pins are therefore balanced with their registers, and each register-to-macro net gets one or two ``sg13g2_dlygate4sd3_1``, about 700 nets in all.

Useful skew may be used inside CORE_CLK where a path needs it (Clock Skew and Its Effect on Timing, section Useful Skew).
It is never used on interface flops, because every interface pin meets exactly one flop and its lane budget counts the clock arrival at that flop.

RX and DEC capture
~~~~~~~~~~~~~~~~~~

Each RX and DEC input meets one capture flop, placed within 100 um of its pad.
Both inputs are hold-critical.
The data and the clock pass through the same pad type, so the capture clock tree after the clock pad must be shorter than the minimum input delay, less the flop's hold time, the 0.05 ns hold uncertainty and about 0.25 ns for pad mismatch and derate (Clock Skew and Its Effect on Timing, section How Skew Changes the Hold Equation).
This gives about 1.6 ns for RXCLK and 1.1 ns for DCLK.
These bounds count from the output of the clock pad.
The clock report counts insertion from the clock pin, so its figures include the input pad, and its DCLK maximum lies on a DCLK flop other than the capture flops; it is not the figure that these bounds limit.
The figure that binds is the hold slack of each capture flop, which the lane report gives with clock and data counted from the pins (Hand-off, Delivered files).
On the release run (Runs, Release run) the RX capture clocks arrive 1.548 to 1.605 ns after the ``rx_clk`` edge and the DEC capture clocks 2.011 to 2.036 ns after the ``dclk`` edge at the slow corner, with at least 0.697 ns and 0.847 ns of hold slack.

The RX pins run 1.1 mm down the west edge from the ``rx_clk`` pad, and the pins farthest south see the latest clock.
The RXCLK branch to the thirteen capture flops is a buffered spine down the west band with matched taps, built apart from the FIFO branch.
The ``dclk`` pad is in the middle of its lane, so its capture branch is short and symmetric.

The per-lane figure is the spread, over the pins of a lane, of capture clock arrival minus data arrival.
It must stay within 0.4 ns for each RX lane and for DEC, and within 1.0 ns over both RX lanes, at both corners.
The budget allows 0.2 ns of capture-flop skew and 0.1 ns of pad-to-flop wire mismatch.

TXCLK regeneration
~~~~~~~~~~~~~~~~~~

The fifteen TX launch flops are clocked by TXCLK_DIV, and ``tx_clk`` is TXCLK_DIV inverted.
A data change leaves on a rising edge of TXCLK_DIV, which is a falling edge of ``tx_clk``, and the decoder samples 8.68 ns later on the rising edge.
This meets 7.0 ns setup and 2.0 ns hold without a timing exception.

``tx_clk`` is made from the same ungated TXCLK_DIV leaf that clocks the launch flops, after the test mux.
It passes through a ``clock_mux`` with constant inputs and the clock on its select, whose select-to-output delay matches a flop's clock-to-output.
All sixteen outputs use ``sg13g2_IOPadOut16mA``, and the branch to the launch flops and the mux is balanced from a root at the ``tx_clk`` pad.
The TXCLK_DIV clock gate is on the LLR FIFO branch only, so ``tx_clk`` runs whenever CORE_CLK runs and ``rst_n`` is high.

.. list-table::
   :header-rows: 1

   * - data-to-TXCLK skew item
     - slow
     - fast
   * - mux against clock-to-output
     - 0.1 ns
     - 0.1 ns
   * - leaf skew
     - 0.2 ns
     - 0.2 ns
   * - pad rise and fall mismatch
     - 0.2 ns
     - 0.35 ns
   * - total, against 0.8 ns
     - 0.5 ns
     - 0.65 ns

Note that setup at the decoder is tighter than the skew limit.
After uncertainty and about 0.4 ns of derate on both pad paths it leaves 0.78 ns for skew at the slow corner, against the 0.8 ns limit.

Clock power
~~~~~~~~~~~

Release 2.0 must draw at most 45.0 mW on the bench workload at the typical corner (``power_mw`` in ``signoff``, the whole ``workload`` run).
Release 1.1 drew 53.44 mW, of which the clock network took 24.85 mW, the flops 15.59 mW and the pads 8.64 mW (Runs, Power of release 1.1).
Its tree had ``sg13g2_buf_16`` at every level and on 228 dummy loads, and its clock pins saw 43 ps of slew at the typical corner against a limit of 150 ps.
The pad power drives the 8 pF board loads and is fixed.
Release 2.0 takes the power from three places, in this order: the size of every clock buffer, clock gates on the register groups that rarely change, and SRAM enables raised only on an access.

Clock-pin slew target
^^^^^^^^^^^^^^^^^^^^^

The target is 100 ps at the slow corner on every register and SRAM clock pin, which gives about 70 ps at the typical corner against the 150 ps limit.
It follows from the tables of ``sg13g2_sdfrbpq_1`` at the slow corner.
Clock-to-output grows by 0.55 ps for each ps of clock slew (0.392 to 0.435 ns from 19 to 97 ps at 23 fF), and the setup time of D falls by 0.19 ps for each ps (0.318 to 0.222 ns from 19 to 516 ps).
A register-to-register path therefore loses about 0.36 ps for each ps of clock slew, or 20 ps going from the 45 ps of release 1.1 to 100 ps. The worst such path had 0.307 ns of setup slack at slow in release 1.1, and the TX output path, whose 0.157 ns is the smallest margin of the chip, keeps its leaves.
Leaves of different load then see slews between about 40 and 100 ps, and the 0.55 ps/ps spread of clock-to-output turns this into at most 33 ps of extra skew, inside the 0.6 ns limit.

Smaller buffers make the insertion deeper where they drive long wires, and the 5% late and early derates act on the part of each path below its common point.
At 1.5 ns of uncommon clock path the derates take 0.15 ns, and each extra 0.1 ns of uncommon insertion costs 10 ps more.
The insertion and skew limits stay as in the table above (CORE_CLK 3.5 and 0.6 ns, RXCLK and DCLK 3.0 and 0.5 ns, at slow and fast), and every RX and DEC capture flop keeps a positive hold slack after the hold uncertainty at fast, with its lane's spread within budget (RX and DEC capture).
Hold at fast has a line of its own in the timing budgets below.

Buffer sizes
^^^^^^^^^^^^

The clock tree stage sizes every clock buffer after the tree is built and corrected, and before the skew balance.
It takes the leaves first and then each level up, since a smaller leaf lightens the net above it.
A leaf buffer takes the smallest of ``sg13g2_buf_4``, ``_8`` and ``_16`` whose worst sink slew stays within the target at the slow corner with placement parasitics; ``sg13g2_buf_2`` is left out, since one with seven sinks took 0.33 ns on the latest CORE_CLK path of a trial.
A branch or trunk buffer does the same from ``sg13g2_buf_8`` up, because from ``sg13g2_buf_4`` the latest CORE_CLK sink of the gated design came at 3.66 ns before the skew balance, over the 3.5 ns limit, and from ``sg13g2_buf_8`` at 3.44 ns (Runs, Release 2.0 progress).
Three structural steps come before the sizing.
The buffer after the ``core_clk`` pad drove the root of the register tree, the combiner gate and the test mux inputs over one wire, with 0.49 ns of slew at its loads; each buffer load of that net now gets a twin of it on the pad net, so that the wire to the register tree's root carries no other branch.
A clock gate that drives several loads gets one buffer beside it for all of them, while a gate that drives one tree buffer keeps it alone, since a further buffer there adds only a level.
Each SRAM clock pin hangs on a twin of the nearest register leaf buffer, placed on the way to the pin and at most 60 um from it, so that the twin's wire stays within the leaf bounds.
With these steps and branches from ``sg13g2_buf_8``, the latest CORE_CLK sink came at 3.28 ns before the balance with placement parasitics, where release 1.1's tree stage read 3.25 ns for a routed and extracted 2.76 ns (Runs, Release 2.0 progress).
Placement parasitics are estimated again after each trial size, because ``replace_cell`` drops them from the nets it touches, and a first trial that read the slews without them chose sizes that put the latest CORE_CLK sink at 4.5 ns. The tree builder adds no dummy loads, and the balance adds buffers of the size of the driver they follow.

The TX launch leaves, the lane buffers above them, the buffer that feeds both lanes and the ``tx_clk`` regenerator keep the cells and structure of release 1.1 (``sg13g2_buf_16``, two lanes, the regenerator on the leaf of lane A).
The buffers above them up to the divider's test mux, through which TXCLK_DIV reaches the launch flops about 4.65 ns after the ``core_clk`` pad at slow, keep the builder's size too, so that the divided clock's timing against CORE_CLK is not moved by the sizing.
Their matched delays hold the TX skew (0.381 ns at slow and 0.414 ns at fast in release 1.1, against 0.8 ns), and a smaller size there would move the launch flops' clock-to-output and the regenerator's select-to-output apart.
Every TX leaf stays within the fanout of 8.

Register clock gates
^^^^^^^^^^^^^^^^^^^^

A register group that changes in few workload cycles gets a ``clock_gate`` of its own (Microarchitecture, Register clock gates), with ``scan_en`` as its test enable.
The gate replaces the group's load enable, so its registers are written on every edge of the gated clock and the enable mux goes.
A gate that is held open therefore changes the stored values, and the bench sees it.
The tree builder treats each gate as a sink of the tree above it and builds the group's leaves below it, so the gate sits one level above its leaves and the leaves stop when the group is idle.
The gate's enable is timed against the gate's own clock pin, one leaf level ahead of the flops.
The tree stage reports, for every gate at slow, the slew at its output, the arrival at its clock pin against the span of its sinks, and the slack of its enable; the SRAM clock pins must lie below no gate, and the stage fails if one does (``make cts-check``, with ``make cts-check-fault`` on a copy where one does).

SRAM enables
^^^^^^^^^^^^

Every SRAM enable is already raised only on an access (store banks 5.62% of the workload's cycles, replica table 0.25%, return buffer 1.72% on port A and 8.41% on port B), so none is changed (Runs, Power of release 1.1).

Clock routing rule
^^^^^^^^^^^^^^^^^^

Trunk and branch nets, that is clock nets that drive only clock buffers, gates and test muxes and no register or SRAM pin, are routed with double spacing on Metal3 to Metal5 at the default width (``CLOCK_SPACED`` in ``flow/clock_ndr.tcl``).
The spacing cuts their coupling capacitance.
Leaf nets, nets on a pad and every net that a repair can change keep the default rule.
Release 1.0 tried double width and double spacing on every clock net, and a routing ECO on that database stopped with DRT-0206 (pins not visited) on clock nets that carried it, so that rule was left out.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - path
     - budget at the slow corner
     - margin
   * - SRAM read into its register
     - 8.68 - 0.25 uncertainty - 6.8 access (6.47 ns at 20 fF, with 5% derate) - 0.3 setup and wire
     - 1.33 ns
   * - register into SRAM input, hold
     - 0.91 ns (1.05 ns on the 64x64) covered by delay cells
     - by repair
   * - RX capture, setup
     - 17.36 - 9.0 input delay - 0.5 uncertainty, for wire, pad mismatch and setup
     - about 7 ns
   * - RX capture, hold
     - 2.0 input delay against the RXCLK tree after its pad, less the data pin's own pad and wire delay
     - hold slack of each capture flop at fast (lane report)
   * - DEC capture, setup
     - 16.0 - 8.0 input delay - 0.5 uncertainty
     - about 7 ns
   * - DEC capture, hold
     - 1.5 input delay against the DCLK tree after its pad, less the data pin's own pad and wire delay; the tree may be longer than 1.1 ns (2.0 ns at slow in release 1.0, with 0.847 ns of hold slack)
     - hold slack of each capture flop at fast (lane report)
   * - register to register, hold at fast
     - 0.05 uncertainty and 0.02 margin, plus 10% of the uncommon clock path (the 5% early and late derates) and, across a register clock gate, the offset of the gated sinks from the free ones
     - by repair: hold buffers at the tree stage (0.1 ns margin), at global route (0.05 ns) and in the ECO stage on sign-off's parasitics
   * - TX setup at the decoder
     - 8.68 - 7.0 - 0.5 uncertainty - 0.4 derate - 0.5 skew
     - 0.28 ns
   * - TX hold at the decoder
     - 8.68 - 2.0 - 0.05 uncertainty - 0.65 skew
     - about 6 ns
   * - cancellation stages t+3 and t+4
     - one cycle each for the crossbar read mux and for the subtraction with saturation
     - not yet timed
   * - SPI read
     - one turnaround byte (800 ns at 10 MHz) against about 61 ns of core path
     - about 0.8 us
   * - SPI inputs, setup and hold
     - launched by the host on the falling edge of ``spi_sck``, 20 ns at most, and sampled on the rising edge
     - about 30 ns and 50 ns
   * - ``irq`` output
     - 1.736 ns (20% of the period) from the mean CORE_CLK arrival at the registers, into 8 pF
     - by placement beside the pad

Each SRAM data output drives at most 64 fF.
At about 0.17 fF/um this limits the wire to roughly 350 um, which is why the bank registers sit in the channel beside the pins.

Resets
------

There is one chip reset (``rst_n``) and three soft resets in ``CTRL`` for the RX path, the DEC path and the core datapath.
Their pin-visible behaviour and minimum lengths are given in Interface, Clocks, modes and resets.

Each reset asserts asynchronously and releases after two edges of the clock of the domain it reaches, through a synchronizer in ``clock_reset``.
The DCLK side is the exception: the DEC and core requests are registered on CORE_CLK (``dec_side_request``) and pass through its synchronizer as data, so that side enters and leaves reset on DCLK edges.
The return buffer's write port is registered on DCLK and cleared by that reset, so its inputs change only in step with DCLK, and a DEC or core reset cannot write into a slot that holds decoded bits.
SCK has no synchronizer, because its clock stops between transfers and a clocked release would swallow the first edges of a transfer.
Its bit counter and shift register are cleared asynchronously while ``spi_cs_n`` is high, and the core side ignores requests during a chip reset.

A structure that spans two clocks (RX FIFO, slot handshakes, LLR FIFO, SPI handshake) is reset in both domains through their own synchronizers.
Its port accepts a transfer again only when both sides are out of reset, to avoid phantom entries, false full states and repeated slot toggles.
The core soft reset reaches the DCLK side, so the slot state there is cleared with the core's.
The valid bit, state and slot of every table entry are reset flops, so a core reset in mid-cancellation leaves no slot held.

After an RX reset the writer is unaligned until the first ``rx_q_sob``, which is taken as slot ``RX_ALIGN.slot``.
Replicas of the processing block that reach into the filling block become ineligible until the next swap, and the writer does not write while a pass that reads the filling block is in flight.

Registers kept through a soft reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A soft reset in the CORE_CLK domain clears its registers through the asynchronous clear of its synchronizer, a path that static timing does not follow.
Its clear therefore reaches them at an unknown point of the cycle, and a register that the reset keeps must not take data from them meanwhile.
Each such register takes the request instead: the ``CTRL`` bit while ``test_mode`` is 0, which is a CORE_CLK register, so the path is timed.
From the CORE_CLK edge of the ``CTRL`` write on, the inputs that come from the reset's registers are held at their reset values, ahead of the synchronizer's clear.
The release still comes from the synchronizer two cycles after the request falls, and the held inputs show reset values throughout.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - reset
     - kept registers
     - inputs held by the request
   * - RX
     - sample store
     - the writer's requests
   * - RX
     - RX writer
     - the written word and its address, the block end while discarding, and the position that ``remaining`` counts from
   * - RX
     - register file
     - ``rx_skip``, ``rx_align`` and ``rx_overflow`` events, ``STATUS`` filling slot and writer aligned
   * - RX
     - scheduler
     - ``tail_ok``
   * - core
     - sample store
     - the canceller's and the combiner's requests
   * - core
     - RX writer
     - ``fill_reader_busy``
   * - core
     - replica table
     - scheduler reads, and the state and slot of the addressed entry
   * - core
     - register file
     - ``decoded``, ``undecoded``, ``dec_drop``, ``dec_failed``, send and cancel events, the longest-pass figures, ``STATUS`` slots held and busy bits
   * - DEC
     - scheduler and entries
     - the DEC reset level, ORed with the request, and the done, acknowledge and drop events

The replica table's command logic takes the datapath reset from the same two sources, the synchronizer's output ``rst_dp_n`` and the request.
While either shows the reset, the next state of the pending and waiting flags, of the read strobe and of the SRAM write enable is forced to 0, and ``table_err`` is set when a command is given or under way (Interface, Table commands in the datapath reset).

``make reset-paths`` holds each request by case analysis and fails on any timing path from a register that the reset clears to one that it keeps.
Registers without a reset count with their unit where every reset register of that unit is cleared, clock gates count with the registers that they clock, and the read port of the return buffer, whose write enable is tied low, keeps no state.
Scan data and enable pins and the lockup latches between chains are left out, since functional mode holds ``scan_en`` low.
For the DCLK side, whose reset asserts on a clock edge, it enables the clear-to-output arcs and times every path from the synchronizer to a register or SRAM pin that the reset keeps.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - as above
   * - scan shift
     - 1
     - 1
     - CORE_CLK at 20 MHz replaces RXCLK, DCLK, SCK and TXCLK_DIV

The design is full scan.
In shift mode every domain clock comes from CORE_CLK through a ``clock_mux``, the reset synchronizers and the SPI clear are bypassed, and every clock gate is held open by ``scan_en``.
Only shift is specified, and capture patterns are outside the design.

In shift the tester drives every data input (``rx_i_*``, ``rx_q_*``, ``dec_*``, ``spi_cs_n`` and ``spi_mosi``) between 5.0 ns and 20.0 ns after the rising edge of ``core_clk`` at its pin, and samples the scan outputs on ``tx_a_data`` and ``tx_b_data`` with 20.0 ns of setup and no hold.
The side inputs are held steady during a load, and the same window lets their pins keep the functional lane timing without delay cells.
The other outputs are given 20% of the 50 ns period, and ``irq`` counts it from the mean clock arrival as in functional mode.

There are 12 chains.
Chain ``k`` starts at the capture flop of RX data bit ``k`` and ends at the TX launch flop of TX data bit ``k``, with the pin assignment given in Interface, Ports.
The capture flop takes the pin as its functional D, so no scan mux is placed on an interface path.
The 5,184 flops give 432 flops a chain, about 22 us per load at 20 MHz.
Sections on different clock trees are joined by lockup latches, because the trees keep their own insertion delays in shift mode.
Each synchronizer's two stages stay next to each other on a chain, first stage then second.
The soft resets of the register file are ignored in test mode, because their flops carry scan data in shift.
With ``test_mode`` high and ``scan_en`` low the functional logic runs with CORE_CLK on every domain and every reset taken from ``rst_n``.
The SCK side of the SPI target is not reset in test mode, so after a chip reset in test mode the core can take the last SPI command again. A chip reset in functional mode must follow test.

.. list-table::
   :header-rows: 1

   * - clock gate
     - domain
     - gates
   * - canceller
     - CORE_CLK
     - ``canceller`` while no pass is in flight
   * - combiner
     - CORE_CLK
     - ``combiner`` while no combine is in flight
   * - RX
     - RXCLK
     - the RX FIFO storage, enabled for each write
   * - DEC
     - DCLK
     - the frame logic, enabled for each valid nibble
   * - SPI
     - SCK
     - the transfer logic, enabled while ``spi_cs_n`` is low
   * - LLR FIFO
     - TXCLK_DIV
     - the LLR FIFO read side, never the launch flops or ``tx_clk``

Floorplan
---------

Macros
~~~~~~

Sizes are taken from the kit's LEF views.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 8
     - 416.64 x 191.34
     - 637,759
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - 784.48 x 64.36
     - 50,489
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 1
     - 419.95 x 136.97
     - 57,521
   * - total
     - 10
     -
     - 745,769

All signal pins of the three macros are on one long edge (the lower edge in R0).

Cells
~~~~~

The cell area is estimated from the expected mix until the first synthesis replaces it.
The flop count covers about 600 bank register bits, 310 FIFO bits, 320 entry state bits, 700 register and counter bits, and the datapath pipelines.

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - area each (um2)
     - area (um2)
   * - scan flops (``sg13g2_sdfrbpq_1``)
     - 4,000
     - 63.5
     - 254,000
   * - logic, average cell
     - 27,000
     - 12.0
     - 324,000
   * - hold delay cells (``sg13g2_dlygate4sd3_1``)
     - 1,000
     - 16.3
     - 16,300
   * - clock tree and repair buffers
     - 400
     - 20.0
     - 8,000
   * - total
     - 32,400
     -
     - 602,300

Core and die
~~~~~~~~~~~~

Utilization is counted as macro and cell area over core area.
At 53% the core needs (745,769 + 602,300) / 0.53 = 2.54 mm2, a square of 1,595 um on a side.
The side is set again from the first synthesis so that the utilization is 53%.

The floorplan takes the synthesized cell area without the ABC buffers, scales it by 1.48 for the scan flops, tie cells, clock tree and repair that follow (``cell_growth`` in ``flow/settings.tcl``), adds the macro area and divides by 0.53.
It then rounds the height up to whole rows of 3.78 um and the width up to whole sites of 0.48 um.
Rounding only adds area, at most one row to the height and one row and one site to the width, so on a side of about 1,708 um the utilization as sized lies between 52.75% and 53%, and the sides differ by less than one site (0.028%).
``scripts/utilization.tcl`` holds the final database to these limits, which it derives from its own rows, and reads the synthesized cell area from the floorplan database.
It reports the utilization with the final cells too, but does not judge it, because that figure measures how well the growth was estimated rather than the floorplan (52.80% in the release run).

From the core edge outwards the die holds 35 um for the core ring (``ring_space`` in ``flow/settings.tcl``), the 180 um pad cells, the 70 um bond pads and a 70 um seal-ring margin.
The core ring is a VDD and a VSS ring of 10 um lines on TopMetal1 and TopMetal2, 5 um from the core and 5 um apart, so it takes 30 um of the 35; the 5 um between its lines is the kit's recommended space TM2.bR beside a TopMetal2 line wider than 5 um over a run of more than 50 um (``flow/pdn.tcl``).
The die side is 1,595 + 2 x (35 + 180 + 70 + 70) = 2,305 um, about 2.3 mm.
Between the corner cells each side has 2,305 - 2 x 320 = 1,665 um for pads, which holds the 19 pads of the west and east sides (1,520 um), so the die is core-limited.

Memory island
~~~~~~~~~~~~~

The eight banks form an island in the centre of the core, in two columns of four with a 300 um logic spine between them.
In each column the banks pair up across a 100 um channel with their pin edges facing (R0 above, MX below), and each channel opens onto the spine.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - dimension
     - derivation
   * - channel
     - 15 um halo + 70 um of rows (18 rows of 3.78 um) + 15 um halo = 100 um
   * - pair
     - 191.34 + 100 + 191.34 = 482.68 um
   * - column
     - 2 x 482.68 + 40 um between the pairs' outer edges = 1,005.36 um
   * - island width with halos
     - 40 + 2 x 416.64 + 300 + 40 = 1,213.28 um
   * - island height with halos
     - 40 + 1,005.36 + 40 = 1,085.36 um

The halos are 15 um on pin edges and 40 um on every other edge, and two 40 um halos may overlap.
Each channel has 28,300 um2 of rows for the registers of its two banks (about 150 flops, their muxes and hold delay cells), near 55% dense.
With the island centred, 190 um remain on the west and east for the RX and TX bands and 255 um to the north and south.

Other placement
~~~~~~~~~~~~~~~

The replica table lies along the north edge just east of the SPI and interrupt pads, and the return buffer along the south edge beside the DEC pads, each with a 40 um halo on its inner edges.
The flops in front of the SPI and interrupt pads then reach the SPI logic directly, since a net cannot cross an SRAM below Metal5 and went round the table's end when it lay under the pads.
That leaves about 150 um of rows between the table and the island and about 78 um between the island and the return buffer.
The crossbar and the canceller sit in the spine.
The RX capture flops, FIFO and writer fill the west band, and the combiner output, LLR FIFO and TX launch flops the east band.
Interface flops are placed by script within 100 um of their pads.
Logic is kept out of the macros' shadow by soft blockages.

Signals are routed on Metal1 to TopMetal1, and power uses TopMetal1 and TopMetal2 stripes over Metal1 follow-pins.
Static IR drop must stay within 3% on each rail.
The design is flat, so the whole 3% belongs to this level.

The island is a starting point.
It is judged at the first placement against a ring of macros along the core edges.

Choice of LANES
---------------

``LANES`` is the number of samples a pass handles per core cycle.
The store delivers 16 samples a cycle, shared by four requesters, so each requester can have at most four and ``LANES`` is 2 or 4.
At 2 lanes a replica takes 256 cycles to estimate and about 520 to cancel.
Six bursts of three replicas would then need about 9,500 cycles of cancellation, more than a block period, and the canceller would set the capacity.
At 4 lanes the figures are 128 and 260, and the same work takes about 4,900 cycles.
``LANES`` = 8 would need 24 samples a cycle for C, K and M alone, against the 16 that eight banks can give.
``LANES`` is therefore 4.

The first synthesis at four lanes gave 36,650 logic cells (534,513 um2) with the 10,094 buffers that ABC inserts counted apart, against the estimate of 32,400.
Two lanes would save about 2,500 cells, because the combiner then needs a second accumulator bank, and would break the 128 and 260 cycle figures, so ``LANES`` stays at 4.
The count and its run are recorded in the run record of the first synthesis.

The scheduler's start guard follows ``LANES``: a cancellation reads 1024/``LANES`` words and ends a few cycles after its last read, so it starts only while at least 512/``LANES`` + 8 symbols remain to be received (136 at four lanes, 264 at two), with the FIFO's nine samples counted as received (Interface, Order of work).
A combine is paced by TX at either lane count, so its guard of 560 symbols is the same at both.
At two lanes a cancellation takes about 517 cycles, beyond the 511 that the 9-bit ``MAX_CANCEL`` holds, so that register saturates.

Release number
--------------

The register ``REV`` gives the release of the chip, a major number in bits 15:8 and a minor number in bits 7:0 (Interface, Registers).
A new placement steps the major number and clears the minor number, and an ECO on a released layout steps the minor number.
Release 1.1, an ECO on release 1.0, reads 0x0101, release 2.0, a new placement, reads 0x0200, release 2.1, a metal-only ECO on release 2.0, reads 0x0201, release 3.0, a new placement, and release 3.1, release 3.0 routed again with the same logic, read 0x0300.
Release 1.0 has no ``REV`` and reads 0 at its address, so a host driver can tell release 1.0 from every later release and work round its behaviour.
Bits 31:16 read 0.

Each of the 16 bits is driven by a tie cell of its own, ``sg13g2_tiehi`` for a 1 and ``sg13g2_tielo`` for a 0, in a ``rev_bit`` wrapper.
The cell of bit ``n`` is ``u_core/u_spi_regs/u_rev_n/tie.u_cell`` in the flat netlist, and it is kept through synthesis under that name.
The physical flow places a tie cell of the other value, unconnected, beside each of them.
A metal-only release changes a bit by moving its net from one cell to the other on the metal layers, and steps the minor number.
Release 1.1 was made by an ECO on the routed database of release 1.0, which added the ``REV`` path and nothing else to the logic.
From release 2.0 the ``REV`` path is part of the RTL, and the placement stage puts the tie cells of the other value beside the sixteen kept ones.
In release 2.1 the net of bit 0 moved from its kept ``sg13g2_tielo`` to the ``sg13g2_tiehi`` beside it.
