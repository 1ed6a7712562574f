Release 3.1
===========

Release 3.1 is release 3.0's netlist, placement and clock tree routed again, with two breaches of the kit's rules that release 3.0's sign-off did not show mended (Design review, DR-53 and DR-54).
The RTL is unchanged, and ``REV`` still reads 0x0000_0300.

- DR-54: the core ring's VDD and VSS lines, 10 um wide, stood 3 um apart on TopMetal2 along the north and south sides, against the kit's recommended 5 um beside a TopMetal2 line wider than 5 um over a parallel run of more than 50 um (TM2.bR). They now stand 5 um apart on both top metals (``flow/pdn.tcl``).
- DR-53: every pad cell was defined twice in each sign-off corner's Liberty, in the kit's dummy I/O library and in the corner's own. Sign-off now reads the pads from the corner's library alone, and the pad ring's corner and filler cells from ``build/lib/sg13g2_io_physical.lib``, which make writes from the dummy library without its pads (``scripts/io_physical_lib.py``). Judged by the corner's library, the ``test_mode`` pad's core-side output was over its slew limit; the repair passes now repair a pad's core-side output like any other driver, and put a ``sg13g2_buf_4`` beside that pad.

Release 3.0 reproduced
----------------------

A clone of commit 6a930d0 (release 3.0's flow) built ``make gds`` at seven threads in a folder of its own.
Its final GDS has release 3.0's MD5 (``92a89d70705720466c2197af26b1218f``).
On it ``scripts/tm2_wide_spacing.py`` gives the two TM2.bR markers of release 3.0, and nothing else:

::

  TopMetal2: 329 polygons, 277 with a part wider than 5.0 um; 2 pairs under 5.0 um over more than 50.0 um
  FAIL TM2.bR: 2 markers
    TM2.bR at (1209.60, 2080.38): 3.00 um apart beside 1738.8 um of wide line
    TM2.bR at (1209.60, 338.82): 3.00 um apart beside 1738.8 um of wide line

The kit's deck reports no TM2.bR marker on ``tests/cases/tm2_spacing_fault.py`` (two TopMetal2 lines 10 um wide, 3 um apart over 100 um): its runner, ``run_drc.py --table=topmetal2`` with the recommended rules on, gave 0 markers there, and ``signoff``'s drc runs that deck with the recommended rules on.
The deck writes the rule as a separation (``sep``) between TopMetal2 and its own wide part; in a KLayout script on the fault layout, that separation gave no pair, where ``space`` with the same 5 um and projection limit gave one.

With release 3.0's configuration, ``scripts/liberty_duplicates.py`` finds 15 cells defined twice at each corner, the 6 pad cells of the layout among them (``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA``, ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``); ``make liberty-duplicates-fault`` keeps that case.
On that clone's final database, with the corner's I/O library and the flow's parasitics of the database before its last repair pass, the ``test_mode`` pad's ``p2c`` reads 1.26 ns at slow against its limit of 1.2 ns; release 3.0's sign-off passed the slew check.

Builds
------

Both builds ran in this checkout's build folder, which began empty, at seven threads.

First layout (commit 6e3ef2e, ``make gds sta`` from synthesis): the ring respaced and the dummy library dropped from the configuration.
The COMPONENTS sections of the placed and tree databases (``5_2_place``, ``6_3_cts_shift``, written as DEF) equal those of the release 3.0 clone; the routed nets differ (TopMetal1, on which the ring's side lines moved, is a signal layer).
The flow's timing read +0.101 ns of setup (func, slow) and +0.051 ns of hold (fast).
Its sign-off run (``make signoff SIGNOFF_FLAGS=--release`` at commit 6dd0710) gave SIGNOFF FAIL:

- ``design``, ``bench``, ``coverage``, ``gatesim``, ``power``, ``ir``, ``goals`` and ``record``: the RTL did not elaborate, since ``rtl/pamir_chip.v`` instantiates ``sg13g2_Corner``, which only the dummy library defines;
- ``mutants``: 25 of 30 caught, a different draw from release 3.0's on the same RTL, with the pad ring's corner cells undefined;
- ``electrical``: ``u_pad_test_mode/p2c`` at 1.335 ns against 1.2 ns at slow, in both modes.

Its ``drc`` noted and did not count 747 Pad.fR markers where a bond pad meets its I/O cell.

Final layout (commit 5e54714, ``make gds sta`` from the repair passes on the unchanged routed database): the first repair pass put a ``sg13g2_buf_4`` (``eco_slew_518316``) at (879.84, 2060.10), just below the ``test_mode`` pad, which now drives only it, and the buffer the 20 loads.
The last pass routed 9 nets again and left 0 DRC markers and 0 antenna nets; the antenna stage found nothing to mend.
The flow's timing read +0.092 ns of setup (func, slow) and +0.024 ns of hold (func and shift, fast).

Sign-off
--------

The release run (``make signoff SIGNOFF_FLAGS=--release`` at commit 1b06705, after ``make handoff-update`` had renewed the hand-off files from the final database) gave SIGNOFF PASS, 31 checks passed, with ``frozen``, ``levels`` and ``faults`` not applicable (``runs/excerpts/signoff_3_1.txt``).
``record`` compared 18 figures with ``runs/signoff.csv``, which holds release 3.0's, and passed; the file was not renewed.
``corners`` notes that each corner takes ``build/lib/sg13g2_io_physical.lib`` as given.
``drc`` ran 591 rules with density and the recommended rules, without the kit's extra rules, which ``signoff`` leaves out at a release of over 10,000 cells, and found no marker; it noted and did not count 747 Pad.fR markers where a bond pad meets its I/O cell.
A run of ``drc`` alone on the same GDS with ``extra_rules = true`` in a copy of the configuration (``build/signoff/drc_extra``) ran 863 rules and found no marker.

Every own report of ``make signoff`` passed, among them ``make tm2-wide-spacing`` (no TM2.bR marker; 329 TopMetal2 polygons, 0 pairs under 5 um over more than 50 um) and ``make liberty-duplicates`` (6 files and 109 cells a corner, none defined twice), and the strict antenna deck found no marker over 31 rules.
``make own-faults`` then failed every fault case as it must, ``tm2-wide-spacing-fault`` and ``liberty-duplicates-fault`` among them, and ``make known-risks`` reported no failure at slow or fast (``a 0, b 0, c 0, d 0``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1
     - release 3.0
   * - setup, func, slow
     - +0.092 ns
     - +0.148 ns
   * - hold, fast, after uncertainty
     - +0.024 ns
     - +0.050 ns
   * - power, bench workload, typical
     - 25.53 mW (clock network 6.17 mW, pads 8.64 mW)
     - 25.52 mW
   * - cell area, placed cells
     - 758,695 um2, 51,325
     - 758,397 um2, 51,290
   * - wire
     - 3.008 m
     - 3.009 m
   * - CORE_CLK insertion and skew, slow
     - 2.205 to 2.639 ns, 0.434 ns
     - 2.209 to 2.646 ns, 0.436 ns
   * - TX skew, slow and fast
     - 0.367, 0.403 ns
     - 0.367, 0.403 ns
   * - IR drop, VDD and VSS
     - 0.17%, 0.16%
     - 0.17%, 0.16%
   * - DRC
     - 0 over 591 rules; 0 over 863 with the extra rules in a run of ``drc`` alone; TM2.bR by the own check: 0
     - 0 over 863 rules; TM2.bR by the own check: 2

Not run, or open
----------------

Not run or open:

- The build ran once, in this checkout's build folder, not in a clean clone; no second build was compared. The final layout's repair passes, antenna stage and finish ran from the routed database of the first layout (the route stage's inputs did not change), so no single ``make`` from synthesis to the final database was run with the final flow.
- Hold at fast keeps +0.024 ns, against the margin of 0.02 ns.
- ``REV`` reads 0x0300, as in release 3.0.
- The 747 Pad.fR markers at the kit's bond pads stay; no exit metal of the project's own was drawn.
- ``runs/signoff.csv`` was not renewed, and keeps release 3.0's figures.
- CI (``.ci/run``, empty ``HOME``, bare environment) passed on a clean clone of commit 51b24fb in about 17 minutes, with the TM2.bR and Liberty fault cases.
