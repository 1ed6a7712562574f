Closure runs
============

Two full runs followed the second full run's sign-off, each from a clean
clone, with the locked limits that count ``irq`` from the mean clock
arrival and give every tester-driven input in shift the 5 to 20 ns window.

First closure run
-----------------

The clone was made at commit b832973: SPI inputs from the falling SCK
edge, ``irq`` from the mean clock arrival, the shift tester window, and
the replica table moved east of the SPI and interrupt pads. It was built
with ``make route`` through detailed routing. The ECO stage, its timing
sessions, the make recipe and ``scripts/clock_report.tcl`` were then taken
from commit c22ba27 into the clone, with the route stage's key left as it
was, and ``make signoff`` ran from there. The flow of this run is
therefore not one commit, and it was not run with ``--record``. The clock
tree is the one of the second full run's stage, before the leaf-net step.

Moving the table took the SPI nets off the detour round its west end: on
the second full run the ``spi_miso`` D net carried 150 fF (726 um of wire
for a 220 um span) and a 3.34 ns transition. The clock tree stage left
CORE_CLK at 2.713 to 3.177 ns (0.464 ns) at slow with placement
parasitics. Global routing had no overflow and met setup +0.083 ns and
hold +0.056 ns. Detailed routing left no DRC marker.

The ECO extracted each database with the kit's rules and sign-off's
capacitance scale (1.12 at slow, 0.88 at fast) and repaired in five
passes:

.. list-table::
   :header-rows: 1

   * - pass
     - timing before the pass
     - cells new or changed
   * - func, slow: slew, capacitance, setup, hold
     - setup +0.136 ns, hold -0.098 ns (10 slew and 15 capacitance misses)
     - 31
   * - shift, slow: hold
     - hold -0.295 ns
     - 5
   * - func, fast: hold
     - hold -0.005 ns
     - 5
   * - shift, fast: hold
     - hold +0.027 ns
     - 1
   * - func, slow: slew, capacitance, setup, hold, antennas
     - setup +0.136 ns, hold +0.066 ns
     - 4, then 2 antenna rounds

Timing of the final database with the same parasitics:

.. code-block:: text

   func fast: setup 0.744 ns, hold 0.038 ns, tns 0.000 ns
   func slow: setup 0.135 ns, hold 0.063 ns, tns 0.000 ns
   shift fast: setup 11.048 ns, hold 0.038 ns, tns 0.000 ns
   shift slow: setup 6.196 ns, hold 0.138 ns, tns 0.000 ns

Sign-off read setup +0.131 ns and hold +0.038 ns, so the flow's
extraction and sign-off's agree within 4 ps on setup and exactly on hold.
On the second full run's routed database the same extraction read
-0.238 ns, as sign-off had, where the nominal extraction read -0.028 ns.

Sign-off gave SIGNOFF FAIL with 24 checks passing, slack, electrical,
sdc, DRC (density included), LVS, IR, routing, antenna and gatesim among
them. Every slack and electrical item passed; those two checks failed only
on pending rows of the second full run under which nothing failed any
more. The open checks were:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - clocks
     - clock-pin slew 199.44 ps at typical at 18 of 5,211 pins (limit 150)
     - the tree stage of this run had no leaf-net step
   * - mutants
     - 24 of 30
     - the clone's bench predates commit e9181bc, which catches 27 of 30
   * - record
     - setup slack, wire length and excepted endpoints moved
     - not run with ``--record``

The own reports: CORE_CLK 2.241 to 2.688 ns (0.447 ns) and RXCLK 0.220 ns
at slow pass, DCLK insertion 3.039 ns at slow fails its 3.0 ns limit (the
fast and typical clock reports did not run after that failure); every lane
passes at both corners (TX skew 0.435 ns slow, 0.440 ns fast); utilization
52.61%; chains, scan shift, current density and views pass. Power is
53.0 mW.

Second closure run
------------------

The clone was made at commit c22ba27, with the leaf-net clock tree step
and the clock routing rule, and started from the first closure run's
stitched placement. The tree stage left no sink on a branch net, 58 new
leaf buffers and 38 split leaves, CORE_CLK 2.884 to 3.286 ns (0.402 ns) at
slow with placement parasitics, and DCLK 2.853 to 3.162 ns, whose
insertion is over its 3.0 ns limit because the split leaves moved the long
wires to the DEC reset synchronizers up a level. The rule went on 1,533
clock nets. Global routing had no overflow (15.75% of the capacity) and
met setup +0.055 ns and hold +0.085 ns; detailed routing left no DRC
marker, and the routed database read setup +0.140 ns and hold +0.012 ns at
slow with maximum RC.

The first ECO pass routed clean. The second (shift, slow, 7 hold buffers)
stopped in detailed routing with DRT-0206, pins not visited on trunk and
branch clock nets that carry the rule, so the run has no sign-off. The
rule is now applied only with ``CLOCK_NDR=1`` (commit c117d70). The
committed flow, with the leaf-net tree and without the rule, has not been
run end to end.
