Release 2.1
===========

Release 2.1 makes the replica table refuse a ``TABLE_CMD`` while the core datapath reset is asserted, and drop a command that has not finished when the command logic sees the reset, with ``IRQ_STATUS.table_err`` set (Interface, Table commands in the datapath reset; Specification, Release 2.1).
It is a metal-only ECO on the routed database of release 2.0 (``build/flow/8_pamir.odb``), built from spare NAND2, NOR2 and inverter cells and from wires, and ``REV`` reads 0x0000_0201.
``rtl/`` stays at release 2.0; the RTL and test changes are ``eco/table_reset.patch``.

Review and the fixed patch
--------------------------

A review of the specification's change, the drafted patch and the plan of the ECO (Design review, DR-40 to DR-42) showed two faults in the draft.
A set-valid in its last cycle (``host_set_valid``) when the reset arrived was lost without a flag, and the synchronizer's asynchronous assertion of ``rst_dp_n``, which static timing does not follow, reached the command flops at slow about 0.3 ns after the edge that ends the first reset cycle.
The patch now counts ``host_set_valid`` as an unfinished command and takes the reset also from its request ``dp_reset_request`` (``CTRL.core_reset`` while ``test_mode`` is 0), a timed path from the ``CTRL`` register.

Tests
-----

The bench of release 2.1 is release 2.0's with ``reset_core`` and ``reset_min`` extended (refused commands with each bit, commands dropped when ``CTRL`` is taken three cycles after them with CORE_CLK stopped between the writes, commands three cycles either side of the release, chip reset with the datapath reset, commands right after power-up) and ``spi_map`` reading ``REV`` 0x0201.
The workload's case files and run are those of release 2.0: ``git diff 959f4eb -- tests/cases/workload.*`` and the patch's file list show no change to them.
Two SPI writes are taken at least three core cycles apart, so the cycle 1 and cycle 2 rows of the Interface table are placed by a block test of the replica table (``make table-reset-block``, 241 cases), which release 2.0's ``replica_table`` fails in 78 cases (``make table-reset-block-fault``).
Both chip-level runs fail on release 2.0's ``replica_table`` (``table_err`` not set; with the flag checks masked, the word written in the reset is read back).
``table_after_reset`` gives its commands in cycles 3 to 5 after the clearing ``CTRL`` write, the first that two writes reach, so its outcome does not change.

In CI on a clean clone of commit f00694e, with an empty ``HOME`` and a bare environment, ``signoff`` gave bench 18 of 18, 98.72% of lines and 97.15% of branches, and 27 of 30 and 19 of 20 mutants, with the same four survivors as release 2.0.
Three of them are proved equivalent in functional mode by k-induction and the fourth has no verdict (Design review, DR-43 to DR-46; :doc:`mutant_survivors_2_1`).

ECO stage
---------

``flow/eco_table.tcl`` reads the release 2.0 database with sign-off's parasitics of it (``build/signoff/eco_start``, extracted with ``final_odb`` pointed at ``8_pamir.odb``), checks that the patched netlist holds the same 5,191 registers, finds every flop, existing gate, reset copy and spare by query, and connects the gates below.
``REV`` bit 0 moves from ``u_core/u_spi_regs/u_rev_0/tie.u_cell`` to ``rev_spare_0`` beside it.
The touched nets lose their wires and are routed again by incremental global route and ``detailed_route`` at six threads, and the stage fails on any router marker, antenna violation, touched net without wires, or a change in the cell count.

.. list-table::
   :header-rows: 1

   * - flop
     - new D input
     - gates
   * - ``pend_write``, ``pend_read``
     - D and R', with R' = ``rst_dp_n`` and not ``dp_reset_request``
     - NOR2 of the inverted D and of not R'
   * - ``pend_valid``, ``wait_read``, ``wait_valid``, ``table_rd_valid``, ``mem_wen``
     - D and R'
     - inverter after a NAND2 of D and R'
   * - ``table_err``
     - D or (not R' and a command given or unfinished)
     - NOR2 of the inverted condition and of a NOR2 of D and not R'
   * - R'
     - ``rst_dp_n`` and not ``dp_reset_request``
     - NAND2 of ``rst_dp_n`` and the inverted request, then an inverter

Spares used
-----------

The release clone's stage (commit 9259ff4) used 24 spares from 10 clusters, never more than one of a kind from a cluster, and moved ``REV`` bit 0 to ``rev_spare_0``; it changed or added 59 nets, listed with the gates in ``runs/excerpts/eco_changes_2_1.txt`` (the stage's own table, ``build/flow/10_2_eco_changes.txt``).
Names beginning with an underscore are nets of the synthesized netlist of release 2.0, found by the stage from the flops and gates that drive them.

.. list-table::
   :header-rows: 1

   * - gate
     - spare
     - inputs
     - output
     - distance from its cells (um)
   * - ``mem_wen_n``
     - ``spare_gap1_nand2_a``
     - ``u_core/u_table/host_write``, ``eco_table_reset_n``
     - ``eco_mem_wen_n``
     - 16.7
   * - ``mem_wen_next``
     - ``spare_gap1_inv_a``
     - ``eco_mem_wen_n``
     - ``eco_mem_wen_next``
     - 31.6
   * - ``pend_write_n``
     - ``spare_c7_5_inv_b``
     - ``_00613_``
     - ``eco_pend_write_n``
     - 328.0
   * - ``pend_write_next``
     - ``spare_c7_5_nor2_a``
     - ``eco_pend_write_n``, ``eco_table_reset``
     - ``eco_pend_write_next``
     - 324.5
   * - ``pend_read_n``
     - ``spare_c5_3_inv_a``
     - ``_31909_``
     - ``eco_pend_read_n``
     - 357.8
   * - ``pend_read_next``
     - ``spare_c6_3_nor2_a``
     - ``eco_pend_read_n``, ``eco_table_reset``
     - ``eco_pend_read_next``
     - 209.0
   * - ``pend_valid_n``
     - ``spare_c6_3_nand2_a``
     - ``_01082_``, ``eco_table_reset_n``
     - ``eco_pend_valid_n``
     - 190.3
   * - ``pend_valid_next``
     - ``spare_c6_3_inv_b``
     - ``eco_pend_valid_n``
     - ``eco_pend_valid_next``
     - 210.4
   * - ``wait_read_n``
     - ``spare_c7_4_nand2_b``
     - ``_01168_``, ``eco_table_reset_n``
     - ``eco_wait_read_n``
     - 89.5
   * - ``wait_read_next``
     - ``spare_c7_4_inv_b``
     - ``eco_wait_read_n``
     - ``eco_wait_read_next``
     - 103.2
   * - ``wait_valid_n``
     - ``spare_c6_4_nand2_a``
     - ``_01170_``, ``eco_table_reset_n``
     - ``eco_wait_valid_n``
     - 301.8
   * - ``wait_valid_next``
     - ``spare_c6_4_inv_a``
     - ``eco_wait_valid_n``
     - ``eco_wait_valid_next``
     - 304.5
   * - ``table_rd_valid_n``
     - ``spare_c8_4_nand2_a``
     - ``_00615_``, ``eco_table_reset_n``
     - ``eco_table_rd_valid_n``
     - 319.9
   * - ``table_rd_valid_next``
     - ``spare_c8_4_inv_a``
     - ``eco_table_rd_valid_n``
     - ``eco_table_rd_valid_next``
     - 308.3
   * - ``command_or_busy``
     - ``spare_c7_2_nand2_a``
     - ``_26087_``, ``_26050_``
     - ``eco_command_or_busy``
     - 240.3
   * - ``no_write_read``
     - ``spare_c7_2_nor2_b``
     - ``_26039_``, ``_26058_``
     - ``eco_no_write_read``
     - 230.9
   * - ``no_valid_or_set``
     - ``spare_c7_4_nor2_a``
     - ``_26056_``, ``_26062_``
     - ``eco_no_valid_or_set``
     - 113.9
   * - ``pending``
     - ``spare_c8_3_nand2_a``
     - ``eco_no_write_read``, ``eco_no_valid_or_set``
     - ``eco_pending``
     - 141.2
   * - ``no_command``
     - ``spare_c7_3_nor2_a``
     - ``eco_command_or_busy``, ``eco_pending``
     - ``eco_no_command``
     - 47.6
   * - ``error_kept``
     - ``spare_gap1_nor2_a``
     - ``_00614_``, ``eco_table_reset``
     - ``eco_error_kept``
     - 322.4
   * - ``table_err_next``
     - ``spare_c8_3_nor2_b``
     - ``eco_no_command``, ``eco_error_kept``
     - ``eco_table_err_next``
     - 153.4
   * - ``request_n``
     - ``spare_c7_3_inv_a``
     - ``_25035_``
     - ``eco_request_n``
     - 18.7
   * - ``table_reset``
     - ``spare_c7_3_nand2_b``
     - ``net13579``, ``eco_request_n``
     - ``eco_table_reset``
     - 56.6
   * - ``table_reset_n``
     - ``spare_c8_3_inv_b``
     - ``eco_table_reset``
     - ``eco_table_reset_n``
     - 137.3
   * - ``rev_0``
     - ``rev_spare_0``
     - -
     - ``u_core/u_spi_regs/u_rev_0/value``
     - 1.9

Trial layouts
-------------

The stage went through these layouts before the release build; each row was routed on release 2.0's database.

.. list-table::
   :header-rows: 1

   * - layout
     - result
     - what followed
   * - drafted patch, 21 spares, incremental route
     - ``frozen``, ``equiv``, ``rtl``, ``routing``, ``antenna``, ``slack``, ``clocks`` and ``electrical`` pass; setup +0.107 ns
     - the patch was fixed after the review
   * - fixed patch, other wires held as special nets while the touched nets route
     - no marker and no antenna reported, but every touched net was left without wires (``signoff`` routing: 57 open nets)
     - dropped; the stage now fails on a touched net without wires
   * - fixed patch, jumpers placed by ``repair_antennas`` on the global routes
     - every touched net without wires again
     - dropped
   * - fixed patch, plain incremental route with jumper rounds after it
     - one antenna net (``eco_pend_write_next`` at ``pend_write``'s D pin, ratio 232.74 against 200); ``repair_antennas`` placed no jumper on the detailed routes (GRT-0121), and routing the net again alone kept its path
     - a gate on a net that breaks the rule now moves to the nearest free spare of its kind
   * - the same layout through ``signoff`` (development build, not the release clone)
     - ``slack`` fails: -1.559 ns at slow from ``u_dp_reset_sync/sync_q2`` through two hold delay cells, the test mux, four levels of the reset tree and four spare gates to ``wait_valid``; ``antenna`` fails on the net above; 20 other checks pass, ``crossings``, ``frozen``, ``equiv``, ``routing`` and ``power`` among them
     - the reset is taken at the root of the reset tree and the reset gates choose their spares first

Release clone
-------------

A clean clone of commit b5a03f9 (release 2.0's sources; empty build folder, seven threads) ran ``make gds sta`` from 22:12 to 01:50 and ended, as release 2.0 did, at setup +0.107 ns at slow and hold +0.055 ns at fast (``build/flow/7_7_sta.log``).
A second clean clone in another folder, with another ``HOME`` and a 10,240-byte variable in its environment, built the same stages beside it; its ECO was stopped once the stage changed, and the two builds were not compared.
The release clone was then pulled to each new commit of the ECO stage, whose stage keys leave release 2.0's stages untouched, and ran the ECO stage through finish and timing (``make build/flow/11_pamir.gds build/flow/10_3_sta.log``):

.. list-table::
   :header-rows: 1

   * - commit of the stage
     - stage
     - ``signoff`` on the result
   * - d19d1bd, jumpers on the global routes
     - failed: 57 touched nets without wires
     - not run
   * - 25cd768, jumper rounds after the detailed route
     - failed: one antenna net after three rounds (``eco_pend_write_next``, 232.74 against 200)
     - the development build's run above, on a copy of this database
   * - 41397a8, reset at the root of the tree, reset gates first, antenna moves
     - 0 router markers, 0 antenna nets, 58 nets changed or added; flow timing at slow -0.875 ns
     - ``parasitics``, ``antenna``, ``equiv``, ``electrical``, ``frozen``, ``clocks`` and ``routing`` pass; ``slack`` fails: -0.874 ns at slow to ``wait_valid`` (1 of 10,908 endpoints), whose gates lay 300 um from the flop and 370 um from each other
   * - 9259ff4, reset one or more buffers below the root, gates that feed one another moved toward their ends
     - 0 router markers, 0 antenna nets, 59 nets changed or added; flow timing +0.107 ns setup at slow (release 2.0's worst path, the TX outputs) and +0.055 ns hold at fast; the command flops keep +0.292 ns (``wait_valid``) to +1.950 ns
     - the release run below

Figures of the layout at commit 41397a8, the last that missed, from ``signoff`` (``--only parasitics,slack,antenna,frozen,equiv,routing,electrical,clocks``), against release 2.0's release run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1 layout of 41397a8
   * - cells added, removed, moved, resized
     - 
     - 1, 1, 0, 0 (the two ties of ``REV`` bit 0, which change roles in place)
   * - nets rerouted
     - 
     - 69
   * - setup, func, slow
     - +0.107 ns
     - -0.874 ns (``wait_valid``); +0.107 ns elsewhere
   * - hold, fast, func and shift
     - +0.055 ns
     - +0.054 ns
   * - hold, slow
     - +0.169 ns
     - +0.168 ns
   * - wire length
     - 2.974 m
     - 2.984 m
   * - clock-pin slew, typical
     - 62.1 ps
     - 62.1 ps
   * - router markers, antenna nets
     - 0, 0
     - 0, 0

The development build's run on the layout of commit 25cd768 also passed ``lock``, ``design``, ``size``, ``bench``, ``structure``, ``placement``, ``grid``, ``corners``, ``crossings``, ``equiv``, ``rtl``, ``constrained``, ``exceptions``, ``sdc``, ``coverage``, ``macros``, ``power``, ``gatesim`` (24 of 24), ``ir``, ``mutants`` and ``lvs``; its ``rebuilt`` could not run because no views had been written there.

The ECO was hard to close for one reason: only five clusters lie within 250 um of the command flops, each gives one NAND2, one NOR2 and one inverter, and the change needs 24 gates, so about ten of them sit 250 to 330 um away.
A spare of size 1 on such a wire takes about 1 ns a stage at slow, the reset reaches the command logic after four levels of its tree, and a wire over about 230 um into a single gate input can break the antenna ratio, which only moving the gate has repaired.


Sign-off
--------

The clone was pulled to commit 5075814 (the hand-off files of this build committed, the pending rows removed; no stage input changed) and ran ``make signoff-run SIGNOFF_FLAGS=--release THREADS=12``, the sign-off command of ``make signoff`` with the views, lane reports and pad order that an earlier start of ``make signoff`` had written at twelve threads.
That earlier start had failed ``rebuilt`` against release 2.0's committed views and was stopped; ``make handoff-update`` then copied the views of this build into ``handoff/``.

The run ended

::

  FAIL  record       17 of 18 items passed, 0 s
          fail excepted_endpoints: 4657, recorded as 4641 (within 0.02)
  SIGNOFF FAIL pamir (not signed off): 31 passed; failed: record; not applicable: levels, faults

Every other check passed with the release bars, ``lock``, ``rebuilt``, ``design``, ``bench``, ``gatesim`` (24 of 24), ``coverage``, ``mutants``, ``equiv``, ``rtl``, ``crossings``, ``frozen``, ``slack``, ``clocks``, ``routing``, ``antenna``, ``power``, ``ir``, ``drc`` and ``lvs`` among them, and the ``power_mw`` goal at 25.798 mW against at most 45.0.
``record`` compares the run's main figures with ``runs/signoff.csv``, which still held release 2.0's, and holds the count of endpoints under the constraints' exceptions closer than the others: it rose by 16 to 4,657. The likely cause is that the eight command flops now take the datapath reset as data, in two modes, where the exceptions on the reset paths reach them; this was not traced endpoint by endpoint.
A run with ``--only size,placement,routing,power,slack,constrained,exceptions --record`` on the same database then renewed ``runs/signoff.csv``; the release run has not been repeated with it, so release 2.1 has no SIGNOFF PASS yet.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - power, bench workload, typical
     - 25.80 mW
     - 25.80 mW
   * - setup, slow, max RC
     - +0.107 ns
     - +0.107 ns (the command flops: +0.292 ns at ``wait_valid``, flow timing)
   * - hold, fast, both modes
     - +0.055 ns
     - +0.054 ns
   * - CORE_CLK insertion and skew, slow
     - 2.299 to 2.746 ns, 0.447 ns
     - 2.299 to 2.747 ns, 0.447 ns
   * - CORE_CLK insertion and skew, fast
     - 0.981 to 1.167 ns, 0.186 ns
     - 0.981 to 1.168 ns, 0.186 ns
   * - RXCLK, DCLK insertion and skew, slow
     - 1.519 and 0.233 ns, 2.028 and 0.143 ns
     - 1.519 and 0.233 ns, 2.028 and 0.143 ns
   * - TX skew, slow and fast
     - 0.377, 0.408 ns
     - 0.377, 0.408 ns
   * - clock-pin slew, typical
     - 62.1 ps
     - 62.1 ps
   * - cells added, removed, moved, resized
     - 
     - 1, 1, 0, 0
   * - nets rerouted
     - 
     - 70

``frozen`` counts the two ties of ``REV`` bit 0 as one cell added and one removed, because it counts a cell only while its output is connected and the two cells change roles in place; ``placement`` and ``base_layers`` find no cell moved or changed.
The 70 rerouted nets are the 59 that the stage changed or added and 11 neighbours that the detailed route moved on the metal layers, four of them clock nets; the clock figures moved by at most 1 ps (``runs/excerpts/clocks_2_1.txt``).
The hand-off files differ from release 2.0's in the Liberty constraint arcs of ``rst_n`` (up to 7 ps), the register that the written SDC names as ``irq``'s reference pin, and single picoseconds of the lane and TX tables; ``git diff 959f4eb -- handoff/pad_order.csv handoff/pamir_chip.lef`` prints nothing.

The own reports of ``make signoff`` were run on the release clone's final database beside and after the sign-off command, and all passed: clocks at three corners (``runs/excerpts/clocks_2_1.txt``), lanes at both corners and the pad order (in the stopped start of ``make signoff``, before the views were committed), the views read back, utilization (52.82% as sized, square within 0.014%), chains (12 chains, 5,191 flops, 27 lockups) and the scan shift through all 12, current density, spare reach (79 clusters, 24 spares in use, 208.5 um for every kind), the sixteen ``REV`` tie pairs for 0x0201, worst paths and the reset simulation.
The strict antenna deck on the release GDS was started at the same time and had not finished when these records were written.

Not done
--------

- ``make signoff SIGNOFF_FLAGS=--release`` as one command: its parts ran as described above, and the strict antenna deck on the release GDS had not finished when these records were written.
- The comparison of two clean builds of release 2.1 (the second build was stopped when the stage changed), ``make known-risks``, ``make own-faults`` and the kit's extra DRC rules on the release 2.1 database.
- A release run with the renewed ``runs/signoff.csv``, which would give the first SIGNOFF PASS of release 2.1.
- A proof of the idle bank read mutant (DR-45).

