Release 2.0
===========

Release 2.0 is a new placement and clock tree of release 1.1's function, built from ``rtl/`` with ``REV`` at 0x0000_0200 and 41 register clock gates in place of the groups' load enables (Specification, Clock power; Microarchitecture, Register clock gates).
Its goal is at most 45.0 mW on the bench workload at the typical corner, against 53.44 mW in release 1.1, with every other target of the requirements met and the pinout unchanged.
The work up to the first tree stage of the gated design is in :doc:`release_2_0_progress`.

Clock tree stage
----------------

The tree stage of commit f8b0b85 stopped at its leaf check on the DCLK leaf of the return buffer's SRAM (160 um to the farthest sink against 150 um), and its latest CORE_CLK sink came at 3.44 ns with placement parasitics.
A trace of the latest sink showed where the time went, at slow:

::

  clkbuf_leaf_2_u_core/clk_cancel/X      sg13g2_buf_2     arr 3.532 slew 0.129 fanout 7
  clkbuf_5_21__f_u_core/clk_cancel/X     sg13g2_buf_16    arr 3.206 slew 0.155 fanout 4
  ...                                    six sg13g2_buf_8 of about 0.15 ns each
  gclk_buf_116670/X                      sg13g2_buf_8     arr 2.183 slew 0.030 fanout 1
  u_core/u_cancel_gate/u_cell/GCLK       sg13g2_slgcp_1   arr 2.055 slew 0.076 fanout 1
  clkbuf_leaf_9_core_clk_c/X             sg13g2_buf_8     arr 1.838 slew 0.100 fanout 3
  clkbuf_1_0_0_core_clk_c/X              sg13g2_buf_16    arr 1.410 slew 0.332 fanout 8
  clkbuf_0_core_clk_c/X                  sg13g2_buf_16    arr 1.218 slew 0.076 fanout 2
  wire16669/X                            sg13g2_buf_16    arr 0.688 slew 0.485 fanout 5
  u_pad_core_clk/p2c                     sg13g2_IOPadIn   arr 0.261 slew 0.428 fanout 1

The buffer after the pad drove the register tree's root, the combiner gate and the test mux inputs over one wire, and the root came 0.53 ns after it.
The leaf, an ``sg13g2_buf_2`` with seven sinks, took 0.33 ns.
A buffer that the stage had put after every clock gate added a level even where the gate drove one tree buffer.

A first fix upsized every buffer on the paths to the sinks later than 3.0 ns back to ``sg13g2_buf_16`` and put repeaters on long wires of those paths.
It made the latest sink later (3.53, 3.55, 3.66 ns over three rounds), because each larger input loaded the net above it, and it was taken out.
The stage now makes three structural changes before the sizing, and starts leaves at ``sg13g2_buf_4``:

- each buffer load of the trunk net gets a twin of the trunk buffer on the pad net, so the wire to the register tree's root carries no other branch;
- a clock gate gets a buffer for its loads only where it drives several loads, so 3 of 47 gates have one;
- each SRAM twin stands on the way to its clock pin, at most 60 um from it.

The TXCLK_DIV buffers above the kept TX launch buffers keep their size too (Design review DR-32).

.. list-table::
   :header-rows: 1

   * - tree stage, placement parasitics at slow
     - latest CORE_CLK sink before the balance
     - CORE_CLK after the balance
     - estimated total power
   * - commit f8b0b85
     - 3.44 ns
     - 2.92 to 3.44 ns (stage stopped at the leaf check)
     - not estimated
   * - upsizing on late paths (trial)
     - 3.53 to 3.66 ns over the rounds
     - not reached
     - not estimated
   * - structural changes, branches from ``sg13g2_buf_8`` (commit 037e712)
     - 3.28 ns
     - 2.88 to 3.28 ns
     - 38.1 mW
   * - the same with branches above height 1 at ``sg13g2_buf_16`` (trial)
     - 3.20 ns
     - 2.80 to 3.20 ns
     - 39.0 mW

The power estimates use release 1.1's activity file on the tree stage database at the typical corner, so they leave out what the gates save on the flops; they compare trees only.
Release 1.1's own tree stage had read 3.25 ns for its latest CORE_CLK sink, which sign-off's extraction put at 2.76 ns, so the committed tree was kept and the trial with larger branches was not.
The stage's checks passed: longest leaf 185 um in half-perimeter and no leaf over its bounds, and the 11 SRAM clock pins below no clock gate.
Every gate's enable had at least 1.215 ns of setup slack at slow (``u_comb_gate``, whose clock pin is at 1.106 ns and its sinks at 2.88 to 3.19 ns), and the largest slew at a gate output was 0.128 ns.

Release build
-------------

A clean clone of commit 037e712 at ``/work/rel2``, with an empty build folder, ran ``make gds sta`` at seven threads from 16:18 to 18:57 (synthesis to the filled GDS; the detailed router runs at eight threads, as ``flow/route.tcl`` sets).
Synthesis gave 46,239 cells, 36,169 logic cells and 5,191 registers, and the floorplan sized the core to 1,708.56 um from them, the outline of release 1.1, in the same 2,419 um die.
Placement put 79 spare clusters (948 cells) on a 9 by 9 grid and the sixteen ``REV`` tie pairs.
The tree stage gave the results of the trial above, to the digit.

The router ran with the clock routing rule ``CLOCK_SPACED`` on 647 trunk and branch nets.
Global routing had no overflow (Metal2 32%, Metal3 27%), and detailed routing ended with no violation after two rounds of antenna repair, with no antenna net left.
The five ECO passes on the flow's own extraction then rerouted their nets on the database that carries the rule, with no DRC marker:

.. list-table::
   :header-rows: 1

   * - pass
     - cells new or changed
     - timing after the pass
   * - setup, slew and hold, func slow
     - 32 (14 slew buffers in 27 nets)
     - shift slow: setup +6.209 ns, hold +0.169 ns
   * - hold, shift slow
     - 0
     - func fast: setup +0.756 ns, hold +0.027 ns
   * - hold, func fast
     - 4 hold buffers
     - shift fast: setup +11.006 ns, hold +0.055 ns
   * - hold, shift fast
     - 0
     - func slow: setup +0.109 ns, hold +0.169 ns
   * - setup, slew and hold, func slow, with antenna rounds
     - 1, and 8 diodes over two antenna rounds
     - final (``7_7_sta.log``): func slow +0.107 / +0.169 ns, func fast +0.756 / +0.055 ns, shift slow +6.209 / +0.169 ns, shift fast +11.006 / +0.055 ns

The rule did not stop the router, and none of the routing ECOs met DRT-0206 (Design review DR-34).
The routing rule is therefore kept on by default.

Hand-off files and a second build
---------------------------------

``make handoff`` in the clone extracted the database by ``signoff``, wrote the views, the pad order, the lane reports and the checksums.
The pad order and the LEF, pin shapes included, are equal to release 1.1's files (``diff`` printed nothing for ``handoff/pad_order.csv`` and ``handoff/pamir_chip.lef``).
A run of ``signoff`` with ``--only size,placement,routing,power,slack,constrained,exceptions --record`` wrote the main figures into ``runs/signoff.csv``.

A second clean clone at ``/var/cache/rel2-b/checkout/pamir-sic``, built beside it with another ``HOME`` and a further variable of 10,240 bytes in the environment, ran ``make gds sta`` and ``make handoff`` the same way.
``scripts/compare_builds.sh`` first found every database, both netlists, the GDS, the final timing, the lane reports, the pad order and the TX tables equal, and the two Liberty views, both written SDC files and the checksums different.
The differing files held the same lines in another order: OpenSTA writes the derates of the pad cells and the timing groups of ``rst_n`` (which meets three clocks) in the order of their addresses in memory.
``flow/views.tcl`` now sorts each run of derate lines and each run of a pin's timing groups (commit 8f34ee5), the views of both builds were written again, and the hand-off files were committed from the release clone (commit 959f4eb).
``scripts/compare_builds.sh`` then found all 39 stage outputs of the two builds equal, from the synthesized netlist through every database (as DEF), the final timing and the GDS to every view and hand-off file, ``checksums.txt`` included (``runs/excerpts/compare_builds_2_0.txt``):

::

  flow/7_6_eco.odb      91e6fa116cdefcf1e1ec158e9cd6ec30 91e6fa116cdefcf1e1ec158e9cd6ec30 same
  flow/8_pamir.gds      1b611c52c271bd59f85f84b971bd1ac3 1b611c52c271bd59f85f84b971bd1ac3 same
  handoff/checksums.txt ef7ec7da8b4255533d364a55d8fa757e ef7ec7da8b4255533d364a55d8fa757e same
  PASS builds equal: every stage output is the same

Sign-off
--------

The clone was pulled to commit 959f4eb, whose stage keys equal those of 037e712, and ``make signoff SIGNOFF_FLAGS=--release`` gave

::

  SIGNOFF PASS pamir: 31 passed; not applicable: frozen, levels, faults

with ``lock`` (seven locked files), the ``power_mw`` goal at 25.796 mW against at most 45.0, ``equiv``, ``rtl``, ``rebuilt`` and ``record`` among the passing checks.
An earlier start of the same run, at commit 1b0f9e2, was stopped after 15 minutes when the two builds were found to write their views in different orders, and started again once the views were fixed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - power, bench workload, typical
     - 53.44 mW
     - 25.80 mW
   * - clock network, flops
     - 24.85, 15.59 mW
     - 6.52, 6.95 mW
   * - setup, slow, max RC
     - +0.157 ns
     - +0.107 ns
   * - hold, fast, both modes
     - +0.050 ns
     - +0.055 ns
   * - CORE_CLK insertion and skew, slow
     - 2.294 to 2.762 ns, 0.468 ns
     - 2.299 to 2.746 ns, 0.447 ns
   * - RXCLK, DCLK insertion and skew, slow
     - 1.749 and 0.201 ns, 2.204 and 0.259 ns
     - 1.519 and 0.233 ns, 2.028 and 0.143 ns
   * - TX skew, slow and fast
     - 0.381, 0.414 ns
     - 0.377, 0.408 ns
   * - clock-pin slew, typical
     - 43.2 ps
     - 62.1 ps
   * - IR drop, VDD
     - 0.40%
     - 0.18%
   * - cells placed, wire
     - 51,991, 2.93 m
     - 51,378, 2.97 m
   * - CORE_CLK endpoints within 0.1, 0.2, 0.5 ns of zero setup slack
     - 0, 0, 6
     - 0, 8, 56

The smaller setup margin is the TX output path, whose launch leaves are kept, against the smaller buffers elsewhere in the tree; the worst paths by group are in ``runs/excerpts/path_wall_*.txt``.
The split of the power, with release 1.1's beside it, is in :doc:`power_2_0`.

Every own report of ``make signoff`` passed: clocks at three corners (``runs/excerpts/clocks_2_0.txt``), lanes, utilization (52.82% as sized, square within 0.014%), chains (12 chains, 5,191 flops, 27 lockups) and the scan shift through all 12, current density, views, pad order, spare reach (79 clusters, worst 208.5 um over 50,430 cells), the sixteen ``REV`` tie pairs, worst paths and the reset simulation.
Beside them, ``make antenna-strict`` read the GDS with the stricter copy of the kit's antenna deck: no marker over 31 rules.

Checks outside the release verdict
----------------------------------

``signoff`` leaves the kit's extra DRC rules out of a release of over 10,000 cells.
``signoff run signoff/pamir.toml --only drc --out build/signoff/drc_extra`` without ``--release``, on the same GDS, ran 863 rules with them and found no marker (84 minutes).

``make known-risks`` on the final database first failed on all 79 spare flops, whose clock pins are tied and which it took for interface flops without a clock; the report now leaves spare flops out and counts them (commit 3501111), and then passed at slow and fast.
``make own-faults`` passed: each own report failed on its bad input, and the new ``cts-check-fault`` failed on a copy of the tree database with a clock gate in front of the return buffer's ``A_CLK``.

CI (``.ci/run``) passed on a clean clone of commit 1b0f9e2 with an empty ``HOME`` and a bare environment; in that clone, outside the project's folder tree, ``lock`` had no locked copy to compare and was not applicable.

Not done
--------

None of the four surviving mutants (listed in the README) got a new test in this release.
No mutant on a clock gate enable was drawn.
The protocol models were not run again.
