Repeatable build
================

Release 1.0 did not repeat: a clean checkout of commit 841750d, built with
``make signoff`` at eight threads, failed ``rebuilt`` on 8 of the 10
committed hand-off files (README, Release 1.0). This run looked for the
stage at which two builds of one commit part.

Two builds of one commit
------------------------

Two clean clones of commit 841750d, at ``/work/main`` and
``/work/pamir-b``, each with an empty build folder under ``/var/cache``,
ran ``make gds sta`` side by side at eight threads, each in about 130
minutes.
``scripts/compare_builds.sh`` then compared their outputs in flow order,
each database as the DEF that OpenROAD writes from it.

.. list-table::
   :header-rows: 1

   * - output
     - result
   * - synthesized netlist (``1_2_yosys.v``)
     - differs in the ``src`` attributes only, which hold the absolute path of each RTL file
   * - every database from ``2_1_floorplan`` to ``8_pamir``, 19 in all
     - identical
   * - the flow's timing of the final database (``7_7_sta.log``)
     - identical
   * - extracted parasitics of each ECO pass
     - identical but for the ``*DATE`` line
   * - GDS (``8_pamir.gds``)
     - differs in the write dates of its library and cell records

So, on this machine, the layout does not depend on where the project is
checked out, and the multi-threaded steps (placement at eight threads,
global and detailed routing, extraction) gave the same result twice.

Against release 1.0
-------------------

``make handoff`` on the first build wrote views whose differences from the
committed files of release 1.0 are exactly those that the clean checkout
showed: only the LEF and the pad order are equal, the written constraints
take ``u_rx_writer/q_data[0][28]`` as the reference register of ``irq``,
and the Liberty views differ by a few ps and by 0.5 um2 of cell area. The
two new builds and the clean checkout therefore agree, and it is the
release 1.0 build that differs. Its databases no longer exist, so the
first stage at which it parted cannot be named. Its records put the
difference at or before detailed routing: global routing used 14.76% of
the resources in both, but the routed database read setup +0.161 ns at
slow in the release build and +0.159 ns in the new ones, and the final
databases +0.161 and +0.158 ns. The release build ran in an earlier
session, alone on the machine of that session, which need not be the same
machine.

One cause that depends on the machine was tested. The C library selects
its ``exp``, ``log`` and ``pow`` by the processor's features, and a test
program gave other results with FMA and AVX2 masked
(``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``). Global placement run again
that way on the first build's power-grid database gave the same placement,
so it is not the cause there. The later stages were not run that way.

Cause
-----

A third clean build, of commit bac2799 at ``/work/rel-c``, whose synthesis
reads the RTL by relative paths, gave the flow's final timing of release
1.0 to the last digit (setup +0.161 ns and hold +0.208 ns at slow, hold
+0.044 ns at fast), where the two builds of 841750d read +0.158 and
+0.210 ns. Compared with the first build, its databases are equal up to the
chains and first differ after the clock tree (``6_1_cts``), in two nets
alone: ``clknet_leaf_repair_68`` and ``clknet_leaf_repair_69``, the nets
of the TX launch leaves, hold the same pins in another order. Every later
stage differs from there.

Those nets are built by ``flow/cts.tcl``, which takes the leaf buffers of
each TX lane in the order of ``lsort -unique`` over their database handles.
A handle names the object's memory address, so the order follows where the
session happened to allocate each buffer. That depends on what the session
read before, and the length of the RTL paths in the netlist's source
attributes was enough to change it. The router and the timing repair then
take the pins in that order.

Fixes
-----

- Synthesis reads the RTL by paths from the project's root
  (``flow/config.mk``), so that the netlist and the session's memory no
  longer depend on the checkout's path.
- ``scripts/fill.py`` writes the GDS without timestamps, so that two
  streams of one database have one checksum.
- The SPEF views are written with an empty ``*DATE``.

None of them costs measurable time. The two clean builds of release 1.1
are compared in Runs, Release 1.1.

The order in ``flow/cts.tcl`` itself is not changed in release 1.1. Taking
the leaf buffers by instance name fixes it, but gives the tree another leaf
order, so the database of release 1.0 that the ECO starts from would
change, and the whole flow and sign-off would have to run again (about four
hours here). Until then a build whose session
allocates differently can still part at the tree stage.

Release 2.0: orders by name
---------------------------

Release 2.0 is a new placement and tree, so the order in ``flow/cts.tcl``
is now taken by instance name. Every own script was read for other lists
whose order comes from memory or from a hash and then reaches a created
object, a name or a report: ``flow/*.tcl``, ``flow/*.mk``, ``Makefile``,
``scripts/*.tcl``, ``scripts/*.py``, ``scripts/*.sh``,
``tests/cases/*.tcl`` and ``tests/cases/*.py``.

.. list-table::
   :header-rows: 1

   * - file
     - line
     - what it ordered
     - now ordered by
   * - ``flow/cts.tcl``
     - 978
     - leaf buffers of each TX lane, moved to the lane's own net
       (``lsort -unique`` over database handles, that is memory addresses)
     - instance name
   * - ``scripts/current_density.py``
     - 576
     - pin names of each instance on a supply net, a Python ``set`` of
       strings, whose order follows the per-process hash seed; it sets the
       order of the pin shapes that the current walk takes
     - pin name

The rest was left as it is, for these reasons:

- Loops over ``getInsts``, ``getNets``, ``getITerms`` and ``getRows`` take
  the database's own order, which the stage before wrote, so they repeat.
- Tcl dictionaries keep the order in which keys were added, so ``dict
  keys`` and ``dict for`` repeat wherever the keys came from such a loop.
  This covers the chains (``flow/chains.tcl``), the spare-cluster bins
  (``flow/spares.tcl``), the tree's leaf lists and the reports. No own
  script calls ``array names``.
- Every other ``lsort`` sorts names, numbers or coordinates. A sort on a
  coordinate is stable, so equal coordinates keep the database order.
- The timer's collections (``all_registers``, ``get_cells``, ``get_pins``)
  come in the order of object ids in this OpenROAD, not of addresses. The
  slew nets of ``flow/eco.tcl`` are taken in the order of the violator
  report, which the timer sorts by slack. How it orders two nets of equal
  slack was not looked into.
- Python dictionaries keep insertion order. The other sets in
  ``scripts/fill.py``, ``scripts/known_risks_rst.py``,
  ``scripts/current_density.py`` and ``tests/cases/generate.py`` are only
  tested for membership, counted or sorted before use.
- The shell scripts sort what they list (``sort -u``, ``sort -V``) or loop
  over fixed lists and indexed arrays.

The new checks of release 2.0 (``scripts/check_rev_ties.tcl``,
``tests/cases/rev_ties_fault.tcl``) take instances by name or in database
order. No two builds of release 2.0 have been compared yet, so this
section rests on the reading above and not on a run.
