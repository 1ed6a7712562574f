Release 3.0
===========

Release 3.0 is a new placement of release 2.1's function with five faults of release 2.1 mended (Design review, DR-47 to DR-51), and ``REV`` reads 0x0000_0300.
Three faults were seen at the ports of release 2.1's RTL and two follow from its reset structure and its own timing figures.
The mends change flops and their resets (the return buffer's write port, the DEC side's reset synchronizer, a new request register in ``clock_reset``), which a metal-only ECO from the spare clusters could not build, so the release is a new placement from ``rtl/``.
``rtl/`` now holds release 2.1's RTL (``eco/table_reset.patch`` applied at commit fafe6de) with the mends, and the ECO flow of release 2.1 is no longer part of the build.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - row
     - fault in release 2.1
     - mend
   * - DR-47
     - A host read handed ``rd_word`` to ``TABLE_LO``/``TABLE_HI`` a cycle after the only cycle in which it surely held the host's word; a scheduler read issued in the cycle after the host read replaced it (about 8% of reads while the scheduler reads).
     - ``table_rd_valid`` is the word-ready condition of the read itself, so the word is taken in the cycle in which ``rd_word`` holds it. The boundary against the datapath reset stays where it was.
   * - DR-48
     - The scheduler accepted a frame in cycle c and ``dec_reset`` rose in c+1; the table tested ``dec_reset`` ahead of ``result_en``, so the entry went back to PENDING while the frame was counted decoded and its slot held.
     - The entry takes ``result_en`` ahead of the DEC reset.
   * - DR-49
     - ``cancel_room`` was fixed at 136 symbols, the four-lane figure, so at two lanes a cancellation ran past the swap.
     - ``scheduler`` takes ``LANES``; the guard is 512/``LANES`` + 8 symbols (136 and 264). The combine guard stays at 560 at both lane counts.
   * - DR-50
     - The DEC reset cleared the return buffer's write-port registers through the DCLK synchronizer's clear, launched from ``CTRL`` on CORE_CLK, at a moment unrelated to ``A_CLK``.
     - The DEC and core requests are registered on CORE_CLK (``dec_side_request``) and enter the DCLK synchronizer as data, so the DCLK side is reset on DCLK edges.
   * - DR-51
     - A soft reset's clear reached, through logic, registers that it keeps: 1,002 register bits and clock gates on the placed database of release 2.1's RTL (below).
     - Each kept register takes the request wherever it meets data that the reset clears (Specification, Registers kept through a soft reset).

Tests and checks
----------------

Each fault has a test in the project's own benches, with a fault run on release 2.1's RTL (``tests/faults/release_2_1.patch`` applied to a copy of ``rtl/``), all in ``make ci``.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - target
     - release 3.0's RTL
     - release 2.1's RTL
   * - ``make table-read-race``
     - PASS, 160 reads of entries 13 and 61 against four valid, never eligible entries; 10 reads had a scheduler read in the next cycle
     - 10 of 160 reads return another entry's word (``make table-read-race-fault``)
   * - ``make dec-reset-frame``
     - PASS, 123 points (the ``CTRL`` write 0 to 20 ns after ``dec_last`` in 0.5 ns steps at three phases), 105 taken and 18 dropped
     - 51 points give neither outcome: ENTRY PENDING, ``CNT_DECODED`` +1, slot held
   * - ``make two-lane-room``
     - PASS, ``pamir_core`` at two lanes, 14 epochs, no cancellation started with 150 to 190 symbols left, those at 290 and 310 ended before the swap, 4 combines within 15 symbols of their guard ended 95 to 160 cycles before it
     - a cancellation ends 136 to 216 cycles after the swap, ``CNT_CANCELLED`` rises after it, 66 to 75 LLRs of a later combine differ
   * - ``make reset-paths``
     - no failure on the placed and final databases
     - 1,002 failures on the placed database
   * - ``signoff`` crossings
     - PASS on the final database, 14 of 14 items
     - the DCLK synchronizer's clear from ``CTRL`` unlisted

``make table-reset-block`` counts a read as finished once its word has reached ``TABLE_LO`` and ``TABLE_HI``; with the earlier hand-over its expectation moved by a cycle, and it passes 235 cases (release 2.0's ``replica_table`` still fails it).
The sign-off bench draw left one new survivor, entry 37's slot load with the result condition stuck at 0, which a two-copy k-induction proves equivalent (Design review, DR-52).
The bench of the DEC reset sweep also showed that a frame whose completion reaches the core after the DEC reset's ``CTRL`` write is taken is lost without being counted, in release 2.1 as in release 3.0; the Interface chapter now says so (Clocks, modes and resets).

The check of the soft resets (``scripts/reset_paths.tcl``) was run on the placed database of a build of release 2.1's RTL (commit fafe6de, ``make gds`` at seven threads, stopped in detailed routing once the placed database existed) and on the synthesized and placed databases of release 3.0.
On release 2.1 it failed for every kept register group of Design review DR-51 and for the return buffer's write port under the DEC reset (``runs/excerpts/reset_paths_2_1.txt``):

::

  rx: 805 endpoints reached with the request held, 339 of them on registers that the reset keeps
  dec: 796 endpoints reached with the request held, 460 of them on registers that the reset keeps
  core: 3907 endpoints reached with the request held, 260 of them on registers that the reset keeps
  reset_paths: 1002 failures

On release 3.0's placed database the same check gives no failure, and the DCLK side's 26 kept endpoints (the return buffer's write-port pins) are timed from the synchronizer's edge through the clear-to-output arcs, with +12.978 ns of setup and +0.318 ns of hold at slow and +0.127 ns of hold at fast, without wire parasitics.
On the final database, with sign-off's parasitics and the built tree, the release run's ``make reset-paths`` gives no failure at slow or fast, and the DCLK side's paths keep +9.549 ns of setup and +2.851 ns of hold at slow and +0.998 ns of hold at fast (``runs/excerpts/reset_paths_3_0.txt``); its first run there had failed on 79 scan data pins and lockup latches, which take part only in shift and are now left out.
The crossing check, with release 3.0's entries, fails on release 2.1's placed database with the ``CTRL`` to DCLK synchronizer clears unlisted (``runs/excerpts/crossings_2_1.txt``).

Layout
------

A clean clone of commit 9977cfc (the RTL and flow of the release) ran ``make gds sta`` at seven threads.
Synthesis to the placed database took five minutes, the tree stage six, global and detailed routing 34 and the five repair passes 50.
After routing the flow's own timing read -0.55 ns of setup and -0.19 ns of hold at slow; the first repair pass took them to +0.14 and +0.12 ns, and the hold passes left +0.050 ns at fast in both modes.

The last repair pass stopped on one net over the antenna limit after its three diode rounds: ``net18356``, a 1 mm net from the repeater ``wire18357`` to an ``sg13g2_o21ai_1`` (``_64558_/A1``) at 1.83 times the cumulative limit on Metal3 and Metal4.
Its diodes stood beside two buffers of the same net 730 um away, so they did not protect that gate.
A scripted stage on the routed database (``flow/antenna_fix.tcl``, ``7_6_antenna``) now reads the checker's report, resizes a buffer or inverter gate or puts an ``sg13g2_antennanp`` in the free sites beside any other gate, routes only the nets of the changed cells, and fails on any marker or antenna net left; here it placed one diode and routed one net, with 0 markers and 0 antenna nets.
The final pass hands its leftover antenna nets to that stage instead of failing.

The own report ``make check-rev-ties`` then failed on the first final database: legalization in the tree and route stages had moved the kept tie of ``REV`` bit 4 and the tie-high beside it 11.9 um apart, against the pair reach of 10 um.
The finish stage now puts a partner more than 8 um from its kept tie back in the free sites beside it with every other cell held (bit 4 at 1.92 um); the partner drives no net, so no wire changed, and the final database was written again at commit 1027641.

A second clean clone in another folder, with an empty environment and ``HOME``, built the same commits (``make gds sta`` at 9977cfc up to the antenna stop, then the antenna stage and finish at 1027641).
``scripts/compare_builds.sh`` found every stage output, the final GDS, the views and the hand-off files equal between the two builds.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - global placement
     - 43,669 cells with the 924 spares, timing-driven worst slack -0.135 ns (ideal clocks)
   * - routed, before repair
     - setup -0.55 ns, hold -0.19 ns (func, slow, flow's extraction)
   * - final, flow's timing
     - setup +0.148 ns (func, slow), hold +0.050 ns (func and shift, fast), +0.157 ns at slow

Sign-off
--------

A record run (``make signoff-run SIGNOFF_FLAGS=--record``) on the first final database passed 29 checks and failed ``rebuilt`` alone, because the hand-off copies were renewed while it ran; it wrote ``runs/signoff.csv``.
The release run (``make signoff SIGNOFF_FLAGS=--release`` in the release clone at commit 9cab004, with the final database written again by finish) gave SIGNOFF PASS, 31 checks passed, with ``frozen``, ``levels`` and ``faults`` not applicable; ``record`` compared 18 figures with the record run and ``drc`` ran 863 rules, the kit's extra rules and density included, with no marker.

::

  PASS  slack        39 of 39 items passed
  PASS  crossings    14 of 14 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          25 of 25 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS pamir: 31 passed; not applicable: frozen, levels, faults


.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 2.1
   * - setup, func, slow
     - +0.148 ns
     - +0.107 ns
   * - hold, fast, after uncertainty
     - +0.050 ns
     - +0.054 ns
   * - power, bench workload, typical
     - 25.52 mW (clock network 6.17 mW)
     - 25.80 mW
   * - synthesized cells, logic cells, registers
     - 46,394, 36,243, 5,191
     - 46,393, 36,169, 5,191
   * - wire
     - 3.009 m
     - 2.982 m
   * - CORE_CLK insertion and skew, slow
     - 2.209 to 2.646 ns, 0.436 ns
     - 2.299 to 2.747 ns, 0.447 ns
   * - TX skew, slow and fast
     - 0.367, 0.403 ns
     - 0.377, 0.408 ns
   * - DRC
     - 0 over 863 rules, extra rules included
     - 0 (extra rules not run)

Not run, or open
----------------

Every own report of ``make signoff`` passed in the release run, the strict antenna deck found no marker over 31 rules on the final GDS, ``make own-faults`` failed every fault case as it must, and ``make known-risks`` reported no failure at slow or fast.
The release run is ``make signoff`` as one command in the release clone; its final database came from the finish stage of commit 1027641 on the antenna stage's database, and the first final database of that clone, before the ``REV`` partner was moved back, had passed the record run.

Not run or open:

- A build from synthesis to the final database in one ``make`` with the flow of commit 1027641 or later was not run: both builds stopped at the last repair pass under the earlier recipe and went on from there. The second build was then run again from the repair passes (its ``7_6_eco.odb`` removed) in one ``make`` at commit 1027641: the last pass handed its antenna net to the antenna stage as the final recipe intends, and the final GDS came out the same (MD5 ``92a89d70705720466c2197af26b1218f`` in both builds); ``scripts/compare_builds.sh`` found no stage output that differs.
- A frame whose completion reaches the core after the DEC reset's ``CTRL`` write is taken is lost without being counted (Interface, Clocks, modes and resets), so it is neither of the two outcomes of DR-48 (taken, or dropped and counted in ``CNT_DEC_DROPPED`` and sent again).
- ``make reset-paths`` holds each request constant and does not time the first cycle, in which the request must reach the kept registers before the clear does; the clear passes through the synchronizer and the reset tree, so it comes later, but this is argued and not timed.
- The idle bank read mutant still has no proof (DR-45).
- The protocol models were not run again.
