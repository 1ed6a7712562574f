Release 2.0 progress
====================

Release 2.0 is a new placement and clock tree of release 1.1's function, to draw at most 45.0 mW on the bench workload at the typical corner against 53.44 mW (Specification, Clock power).
This record covers the work up to the clock tree stage.
No release 2.0 database has been routed, extracted or signed off.

Power of release 1.1
--------------------

:doc:`power_1_1` splits sign-off's 53.44 mW of the release 1.1 run.
The clock network takes 24.85 mW, and 24.14 mW of the whole chip is drawn by the 1,655 ``sg13g2_buf_16`` of the tree and its dummy loads.
The flops take 15.59 mW, of which 9.02 mW is in 1,973 ungated flops that change in fewer than 1% of the workload's cycles.
Every SRAM enable is already an access strobe, so none is changed.
The estimates there put buffer sizing at 12.9 mW, dummy loads at 2.5 mW and gates on idle groups at up to 14.6 mW.

Buffer sizes on release 1.1's tree
----------------------------------

The sizing step of ``flow/cts.tcl`` was first run alone on the tree stage database of the release 1.1 build (``6_1_cts.odb``), at the slow corner with placement parasitics, and the power was estimated on that database at the typical corner with sign-off's activity file of the release 1.1 run.
The same estimate on the unchanged database gave 53.5 mW, within 0.1 mW of sign-off's figure, so the tree stage is a fair place to judge the tree's power.

.. list-table::
   :header-rows: 1

   * - tree
     - clock network (mW)
     - total (mW)
   * - release 1.1, tree stage
     - 24.9
     - 53.5
   * - every clock buffer sized to 100 ps at slow
     - 10.4
     - 38.9

Sizing at the tree stage
------------------------

The first runs of the sizing inside the tree stage read the slews after ``replace_cell`` without the wire parasitics of the nets it had touched, and chose sizes that were too small.
A fresh session on the saved database read the latest CORE_CLK sink at 4.54 ns, behind a chain of ``sg13g2_buf_4`` with up to 662 ps of slew on the trunk.
The step now sizes one tree height at a time and estimates the placement parasitics again after each trial size.
On release 1.1's placement (``5_5_chains.odb`` of its build, so without the new gates) it then chose:

.. list-table::
   :header-rows: 1

   * - height
     - sg13g2_buf_2
     - sg13g2_buf_4
     - sg13g2_buf_8
     - sg13g2_buf_16
   * - 0 (leaves)
     - 596
     - 344
     - 43
     - 0
   * - 1
     - 0
     - 120
     - 52
     - 48
   * - 2 to 11
     - 0
     - 137
     - 48
     - 18

Before the skew balance the latest CORE_CLK sink was then at 3.65 ns, in the combiner branch behind ``u_comb_gate``, whose gate release 1.1 moved up to the trunk. A few long branch wires stay above the target even on ``sg13g2_buf_16`` (309 ps in that branch, 357 ps on a DCLK branch, 501 ps at the trunk buffer after the ``core_clk`` pad).

Tree stage of the gated design
------------------------------

Commit 168f15b (41 register clock gates, the ``REV`` ties and the spare clusters in the placement stage) was built from synthesis to the tree stage at eight threads.
Placement put 79 spare clusters (948 cells) on a 9 by 9 grid and reached 51.2% utilization in global placement.
The sizing step chose 724, 240 and 129 leaves of ``sg13g2_buf_2``, ``_4`` and ``_8``.
Before the balance the CORE_CLK sinks spread from 1.81 to 3.66 ns, against an insertion limit of 3.5 ns and a skew limit of 0.6 ns, so the balance, which only delays early sinks, cannot close CORE_CLK on this tree.
The same stage with branch buffers from ``sg13g2_buf_8`` up (225 of them at height 1 and 39 of ``sg13g2_buf_16``) put the latest sink at 3.44 ns and the earliest at 1.81 ns before the balance, and the flow now starts branches there.
After twelve rounds of the balance the CORE_CLK sinks lay from 2.92 to 3.44 ns (0.52 ns) with placement parasitics, under both limits but without the margin that routed wires need.
Both runs then stopped at the stage's leaf check, on one DCLK leaf that feeds an SRAM (``clknet_1_0__leaf_u_core/clk_dec_sram1``, 160 um to its farthest sink against 150 um), so no tree stage database of the gated design was written.
The late sinks, the trunk wire after the ``core_clk`` pad and the gated branches (design review DR-27) are the next work, ahead of routing.

Not done
--------

The tree of the gated design has not been routed, so neither its power nor its timing is known.
The clock routing rule, the lane reports, the spare and ``REV`` checks on a final database, ``make known-risks``, ``make own-faults``, the kit's extra DRC rules, the strict antenna deck and the comparison of two builds are all still to run on release 2.0.
