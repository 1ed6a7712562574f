Runs
====

Each row is a run that decided something. Figures are at the slow corner with
5% derates (10% on the pads). Up to placement the clocks are ideal apart from
TXCLK_DIV and TXCLK, and hold is timed only once the clock tree exists. The
routed run was made stage by stage from the placed database, not yet by
``make route`` end to end, and its DRC figure is the router's own checker; the
kit's decks and ``signoff`` have not been run on it. Utilization counts cells
and SRAMs over the core.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - utilization
   * - :doc:`synth_first`
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 36,650 logic cells, 534,513 um2
   * - :doc:`scan_replace_crash`
     - scan replacement (crashed), then power grid
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - :doc:`place_first`, first placement
     - detailed placement
     - -3.82
     - -688.14
     - not timed
     - not routed
     - not run
     - not measured
   * - :doc:`place_first`, after the fixes
     - detailed placement
     - +0.16
     - 0
     - not timed
     - not routed
     - not run
     - 50.5%
   * - :doc:`early_constraints`
     - early sign-off on the placed design
     - not judged
     - not judged
     - not judged
     - not routed
     - not run
     - 50.5%
   * - :doc:`island_ring`, island
     - global route
     - +0.03
     - 0
     - not timed
     - 0
     - not run
     - 50.5%
   * - :doc:`island_ring`, edge columns
     - global route
     - +0.03
     - 0
     - not timed
     - 0
     - not run
     - 50.5%
   * - :doc:`sram_registers`
     - detailed placement
     - +0.03
     - 0
     - not timed
     - not routed
     - not run
     - 50.5%
   * - :doc:`check_floorplan_fault`
     - floorplan check on a damaged copy
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 50.5%
   * - :doc:`cts_tx_clock`, select on the tree
     - clock tree and hold repair, slow corner
     - -1.09
     - -1.09
     - -1.05
     - not routed
     - not run
     - 54%
   * - :doc:`cts_tx_clock`, select on a launch leaf
     - clock tree and hold repair, slow corner
     - -0.65
     - -0.65
     - +0.10
     - not routed
     - not run
     - 54%
   * - :doc:`cts_sram_clocks`, SRAM pins on leaves
     - clock tree and hold repair, three passes
     - -0.64
     - -0.64
     - +0.10
     - not routed
     - not run
     - 54%
   * - :doc:`cts_sram_clocks`, combiner gate on the trunk
     - clock tree and hold repair, three passes
     - -0.70
     - -0.70
     - +0.10
     - not routed
     - not run
     - 54%
   * - :doc:`route_first`, global route
     - global route and antenna repair
     - -1.03
     - -7.25
     - +0.20
     - 0
     - not run
     - 54%
   * - :doc:`route_first`, detailed route
     - detailed route (231 antenna nets open), GDS
     - +0.23
     - 0
     - +0.02 (fast -0.01)
     - 0
     - 0
     - 54%
   * - :doc:`signoff_trial`
     - sign-off of the routed trial
     - -0.68
     - not read
     - met
     - 0
     - density only (6 rules)
     - 54%
   * - :doc:`scan_chains`
     - scan stitching and shift simulation
     - +0.14
     - 0
     - not timed
     - not routed
     - not run
     - 54%
   * - :doc:`clock_balance`
     - clock tree, placed trial
     - +0.15
     - 0
     - +0.11
     - not routed
     - not run
     - 54%
   * - :doc:`full_first`
     - routed, 1,656 um core
     - +0.17
     - 0
     - -0.26 (shift, slow)
     - 0
     - 0
     - 57%
   * - :doc:`full_second`
     - routed and hold ECO, 1,709 um core
     - -0.03
     - -0.03
     - +0.05
     - 0
     - 0
     - 53%
   * - :doc:`rtl_freeze`
     - RTL freeze and outline
     - as :doc:`full_second`
     - as :doc:`full_second`
     - as :doc:`full_second`
     - 0
     - 0
     - 53%
   * - :doc:`closure`, first run
     - routed, ECO on sign-off's parasitics, sign-off
     - +0.131
     - 0
     - +0.038
     - 0
     - 0
     - 52.6%
   * - :doc:`closure`, second run
     - routed with the leaf-net tree, ECO stopped (DRT-0206)
     - +0.140 (routed)
     - 0
     - +0.012 (routed)
     - 0
     - 0
     - 52%
   * - :doc:`closure`, third run
     - sign-off at commit de68bb8, stopped in DRC (one slew net, then one capacitance net)
     - +0.174
     - 0
     - +0.051
     - 0
     - not run
     - 52% (tree stage)
   * - :doc:`closure`, run with the RTL changes
     - SIGNOFF PASS at commit ba9c4e3, every own report passing
     - +0.157
     - 0
     - +0.043
     - 0
     - 0
     - 52.80%
   * - :doc:`closure`, fourth run
     - SIGNOFF PASS at commit 34f1abe, every own report passing
     - +0.171
     - 0
     - +0.051
     - 0
     - 0
     - 52.81%
   * - :doc:`release`
     - SIGNOFF PASS with ``--release`` at commit a238368 (release 1.0), every own report passing
     - +0.157
     - 0
     - +0.044
     - 0
     - 0
     - 52.80%

   * - :doc:`handoff_checks`
     - worst paths and utilization on a clean build of commit 841750d, after the ECO
     - +0.158
     - 0
     - +0.044
     - not read
     - not run
     - 52.80% (52.97% as sized)

   * - :doc:`repeatable_build`
     - two clean builds of commit 841750d to the filled GDS, compared stage by stage
     - +0.158
     - 0
     - +0.044
     - 0
     - 0 (router)
     - 52.80%

   * - :doc:`release_1_1`
     - SIGNOFF PASS with ``--release`` at commit 5f7c816 (release 1.1, ECO on release 1.0's database), a second clean build equal at every stage
     - +0.157
     - 0
     - +0.050
     - 0
     - 0
     - 52.97% as sized

   * - :doc:`power_1_1`
     - power breakdown of the release 1.1 sign-off run, typical corner, nothing rebuilt
     - as :doc:`release_1_1`
     - as :doc:`release_1_1`
     - as :doc:`release_1_1`
     - as :doc:`release_1_1`
     - as :doc:`release_1_1`
     - as :doc:`release_1_1`

   * - :doc:`release_2_0_progress`
     - release 2.0 to the tree stage (commit 168f15b, then branch buffers from ``sg13g2_buf_8``): CORE_CLK sinks 2.92 to 3.44 ns after the balance with placement parasitics; the stage stopped at its leaf check on one DCLK leaf (160 um against 150); not routed
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 51.2% in global placement

   * - :doc:`release_2_0`
     - release 2.0 (commit 037e712 built, sign-off at 959f4eb): tree stage with trunk twins and leaves from ``sg13g2_buf_4``, routed with the clock routing rule, five ECO passes, SIGNOFF PASS with ``--release``; two clean builds equal
     - +0.107
     - 0
     - +0.055 (fast)
     - 0
     - 0 router markers, 0 DRC violations (591 rules; 863 with the extra rules)
     - 52.82% as sized

   * - :doc:`power_2_0`
     - power of release 2.0 from its sign-off run: 25.80 mW, clock network 6.52 mW
     - as :doc:`release_2_0`
     - as :doc:`release_2_0`
     - as :doc:`release_2_0`
     - as :doc:`release_2_0`
     - as :doc:`release_2_0`
     - as :doc:`release_2_0`

   * - :doc:`mutant_survivors_2_1`
     - function checks of the release 2.1 RTL: bench, 98.72% of lines, 97.15% of branches, 27 of 30 and 19 of 20 mutants; three of the four survivors proved by k-induction, the idle bank read without a verdict
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured

   * - :doc:`release_2_1`
     - release 2.1, metal-only ECO on release 2.0's database (clean clone of b5a03f9, ECO stage of 9259ff4, sign-off at 5075814): 24 spares, 70 nets rerouted, ``frozen`` passes; SIGNOFF FAIL on ``record`` alone (31 passed with ``--release``); two earlier layouts missed setup (-1.559, -0.874 ns) and one left an antenna net
     - +0.107
     - 0
     - +0.054 (fast)
     - 0
     - 0 router markers, 0 DRC violations
     - 52.82% as sized

   * - :doc:`release_3_0`
     - release 3.0, a new placement with the five mends of release 2.1's faults (clean clone of 9977cfc; antenna stage and finish at 1027641): one antenna net left by the last repair pass mended by the new antenna stage, one REV tie pair moved back by finish; SIGNOFF PASS with ``--release`` at 9cab004; two clean builds equal
     - +0.148
     - 0
     - +0.050 (fast)
     - 0
     - 0 router markers, 0 DRC violations (863 rules, extra rules included)
     - 52.76% as sized

   * - :doc:`release_3_1`
     - release 3.1, release 3.0's placement and tree routed again with the core ring's lines 5 um apart (DR-54) and the ``test_mode`` pad buffered, the pads read from their corner's Liberty alone (DR-53); a first layout failed sign-off on the pad ring's corner cell left undefined and on that pad's slew; SIGNOFF PASS with ``--release`` at 1b06705
     - +0.092
     - 0
     - +0.024 (fast)
     - 0
     - 0 router markers, 0 DRC violations (591 rules; 863 with the extra rules in a run of drc alone), no TM2.bR marker by the own check
     - 52.76% as sized

.. toctree::
   :hidden:

   synth_first
   scan_replace_crash
   place_first
   early_constraints
   island_ring
   sram_registers
   check_floorplan_fault
   cts_tx_clock
   cts_sram_clocks
   route_first
   signoff_trial
   scan_chains
   clock_balance
   full_first
   full_second
   rtl_freeze
   closure
   release
   handoff_checks
   repeatable_build
   release_1_1
   power_1_1
   release_2_0_progress
   release_2_0
   power_2_0
   mutant_survivors_2_1
   release_2_1
   release_3_0
   release_3_1
