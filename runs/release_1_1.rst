Release 1.1
===========

Release 1.1 is commit 5f7c816: the routed database of release 1.0 with
a functional ECO, the revision register ``REV`` at 0x0D (design review
DR-23), and 81 clusters of spare gates. This run is its build and
sign-off.

Build of release 1.0's database
-------------------------------

A clean clone of commit bac2799 at ``/work/rel-c``, with an empty build
folder, ran ``make gds sta`` at eight threads. Its flow stages read the
same files as those of 5f7c816, so the stage keys left them as built
when the clone was pulled forward. The final database read, in the flow's
own timing, exactly the figures of the release 1.0 build:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ns)
     - hold (ns)
   * - func slow
     - +0.161
     - +0.208
   * - func fast
     - +0.746
     - +0.044
   * - shift slow
     - +6.828
     - +0.208
   * - shift fast
     - +11.201
     - +0.044

The two builds of commit 841750d had read +0.158 and +0.210 ns at slow
(Runs, Repeatable build).

ECO stage
---------

The clone was pulled to commit 747ef36 and ``make handoff`` ran the ECO
stage (``flow/eco.mk``):

1. The patch ``eco/rev_register.patch`` was applied to a copy of the RTL,
   bench, cases and model (``build/eco/tree``), and the copy was
   synthesized by ORFS into ``build/flow/eco_synth``. That netlist is
   ``files.synth``: ``equiv`` compares the final netlist with it, and
   ``rtl`` compares it with the patched Verilog.
2. ``flow/eco_rev.tcl`` read ``8_pamir.odb`` and checked that the
   patched netlist holds exactly the 5,186 registers of the database, by
   name without the flop-type suffix that Yosys appends. It then added the
   patch, written from the RTL difference: the 16 ``REV`` tie cells under
   their synthesized names (``u_core/u_spi_regs/u_rev_N/tie.u_cell``), a
   tie cell of the other value beside each (``rev_other_bN``), an address
   decode of 0x0D qualified by the read request (five gates), and one
   ``sg13g2_a21o_1`` in front of the D pin of each of ``rd_data[15:0]``,
   which ORs the old next state with ``REV[i]`` on a read of 0x0D. Release
   1.0 read 0 at that address, so the old next state is 0 there. The
   patch is 54 cells, placed beside their registers and legalized with
   every cell of release 1.0 locked.
3. A diode went beside ``_57109_`` on its input ``A2``, the net that the
   strict antenna deck read at 200.17 against 200 on release 1.0.
4. ``place_spare_clusters`` (``flow/spares.tcl``) added 81 clusters of 12
   cells (972 cells) on a 9 by 9 grid, 9 of them beside cells that were
   more than 200 um from a grid cluster, again with every other cell
   locked.
5. The 27 routed nets that reach a new cell lost their wires, and the new
   nets were routed with them: 0 router markers, 0 antenna nets, in 19
   minutes.
6. The five repair passes of release 1.0 ran on sign-off's extraction
   rules through ``flow/eco_held.tcl``, which lets setup repair only add
   buffers and clones and locks every cell that a pass starts from around
   each legalization. The first pass buffered the two address registers
   (``addr[0]``, ``addr[3]``) that the decode had taken to a fanout of
   nine, the fourth changed one cell, and no pass moved, resized or
   removed a start cell or left a router marker or antenna net. The flow's
   timing of the result (``build/flow/10_4_sta.log``): setup +0.161 ns and
   hold +0.208 ns at slow, hold +0.050 ns at fast in both modes.
7. The finish stage wrote ``11_pamir.odb`` and the GDS.

The stage from the start database to the filled GDS took about 45 minutes at
eight threads, beside the second build.

Sign-off
--------

The text files of the hand-off were committed as 5f7c816, the clone was
pulled to it, and ``make signoff SIGNOFF_FLAGS=--release`` gave

::

   SIGNOFF PASS pamir: 32 passed; not applicable: levels, faults

with ``lock``, ``rebuilt`` (10 items), ``frozen`` (7 items), ``equiv``,
``rtl``, ``record`` (18 items), DRC and LVS (25 items) among the passing
checks. ``frozen`` kept the ports, pins, pin order, outline, clock tree and
placement of release 1.0, with the 81 spare flops under ``except``
because its clock-tree item counts every new flop, and gave:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``cells_added``
     - 1,013
   * - ``cells_removed``
     - 0
   * - ``cells_resized``
     - 0
   * - ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - 617

``nets_rerouted`` counts every net whose wires changed. The stage itself
took the wires off 27 routed nets and routed the new ones, and the router
moved neighbouring wires where the new cells' pins needed room.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (a238368)
     - release 1.1 (5f7c816)
   * - setup, func slow
     - +0.157 ns
     - +0.157 ns
   * - hold, fast
     - +0.044 ns
     - +0.050 ns
   * - cell area
     - 795,819 um2
     - 809,300 um2
   * - wire length
     - 2.918 m
     - 2.928 m
   * - power, bench workload
     - 53.44 mW
     - 53.44 mW
   * - IR drop, VDD
     - 0.40%
     - 0.40%
   * - CORE_CLK at slow
     - 2.294 to 2.762 ns
     - 2.294 to 2.762 ns
   * - TX skew, slow and fast
     - 0.381, 0.414 ns
     - 0.381, 0.414 ns

The clock, lane and pad figures are those of release 1.0, as the frozen
clock tree and pins say they must be. Every own report passed: clocks at
three corners (typical clock-pin slew 43.2 ps), lanes, utilization
(52.97% as sized), chains and the scan shift through all 12, current
density, views, pad order, spare reach (81 clusters, worst 194.7 um over
51,019 cells), worst paths (0, 0 and 6 of 9,956 CORE_CLK endpoint pins
within 0.1, 0.2 and 0.5 ns of zero setup slack at slow) and the reset
simulation. ``make antenna-strict``, beside them, read the GDS with the
strict copy of the kit's antenna deck in 75 minutes and found no marker
over its 31 rules, so the diode at ``_57109_/A2`` cleared the one net of
release 1.0 and no rerouted net broke the rule. The target ended with exit
status 0.

Second build
------------

A second clean clone, of commit d1cc742 at ``/work/rel-d``, whose stage
inputs are those of 5f7c816, ran the same two steps beside the first
(``make gds sta``, then ``make handoff`` and ``make eco-sta``).
``scripts/compare_builds.sh /var/cache/rel-c /var/cache/rel-d`` found
every one of its stage outputs equal: both synthesized netlists, the 26
databases from the floorplan to ``11_pamir`` as DEF, the flow's timing of
both final databases, both GDS files, every view and every hand-off file,
``checksums.txt`` with the checksums of the GDS, netlists and parasitics
included. Its views were equal to the committed copies before the
comparison ran.

Not run
-------

The kit's extra DRC rules, left out by ``signoff`` in a release of this
size, were not run on this GDS. ``make known-risks`` and
``make own-faults`` were not run on the release 1.1 database; the fault
cases of the two new reports, ``check-spares-fault`` and
``path-wall-fault``, were run during their development on earlier
databases.
