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

Third closure run
-----------------

The clone was made at commit 7ad4b21 and built through the scan chains;
it was then pulled to commit bee5a8a, whose only change to a stage input
is the buffer after each test clock mux, and built from the clock tree on.
The stage keys left synthesis to the chains as they were.

The buffer went after the DCLK, SCK and TXCLK_DIV muxes. On the DCLK tree
the mux (``sg13g2_mux2_1``) had driven the first branch wire itself and
taken 0.83 ns at slow; with the buffer the tree stage left DCLK at 2.345 to
2.654 ns instead of 2.853 to 3.162 ns with placement parasitics. CORE_CLK
came out at 2.884 to 3.287 ns (0.403 ns) and RXCLK at 1.618 to 1.917 ns,
clock-pin slew 58.4 ps worst at typical. Global routing had no overflow
(14.89% of the capacity) and met setup +0.08 ns and hold +0.13 ns; detailed
routing left no marker, and the routed database read setup +0.149 ns and
hold +0.022 ns at slow with maximum RC.

.. list-table::
   :header-rows: 1

   * - ECO pass
     - timing before the pass
     - cells new or changed
   * - func, slow: slew, capacitance, setup, hold
     - setup +0.149 ns, hold +0.022 ns
     - 30
   * - shift, slow: hold
     - hold +0.050 ns
     - 0
   * - func, fast: hold
     - hold -0.002 ns
     - 16
   * - shift, fast: hold
     - hold +0.048 ns
     - 0
   * - func, slow: slew, capacitance, setup, hold, antennas
     - setup +0.173 ns, hold +0.152 ns
     - 2, then 1 antenna round

The final database read setup +0.173 ns at slow and hold +0.051 ns at
fast, in both modes. ``make signoff`` at commit de68bb8 (the flow
unchanged) then failed on two checks only: electrical, with three pins at
2.532 ns against 2.507 ns at slow, all on one net of a ``sg13g2_a221oi_1``
that drives 310 um and has no stronger size, and clocks, where the two
pending rows of clock-pin slew no longer had anything under them. LVS
passed with its 25 items, and slack, sdc, crossings, gatesim, mutants, IR
and routing passed; the run was stopped in DRC to repair the net. On its
database with sign-off's parasitics the clock report read CORE_CLK 2.326 to
2.755 ns (0.429 ns), DCLK 2.093 to 2.446 ns and RXCLK 1.436 to 1.739 ns at
slow, and 37.2 ps worst clock-pin slew at typical.

The ECO stage then gave a ``sg13g2_buf_4`` beside the driver of each net
still over the slew limit after ``repair_design`` (commit 4ee9b73), and
the five passes ran again from the routed database (three such nets,
setup +0.174 ns, hold +0.051 ns). Sign-off of that database found one
capacitance miss, a ``sg13g2_inv_1`` with 345 fF over 900 um against
300 fF, which had been over the limit since detailed routing and which
``repair_design`` had also left. Clocks failed again on the two stale
pending rows, and slack and every other item that had run passed; the run
was stopped in DRC. The buffer step now takes capacitance misses too (commit 34f1abe).

Run with the RTL changes
------------------------

Commits 1177bc5 to 65a0268 change the frozen RTL for three findings: the
scheduler cancels only an eligible replica and releases the slot of a
decoded entry that an RX reset made ineligible (design review DR-20), the
SPI target loads its command and write word from the shift register on the
falling edge after the last bit, so that ``spi_mosi`` meets one flop, and
the canceller holds an assertion that every write-back comes five cycles
after its read. On the RTL the twelve bench runs and ``late_cancel`` pass,
with 98.69% of lines and 97.11% of branches covered and 27 of 30 mutants
caught over all modules and 19 of 20 in control.

A clone of the branch at commit 65a0268, whose flow is that of commit
eef42f8, was built from synthesis. The chains hold 433 flops each but one
(423), and chain 5 ends with the SPI target's 42 falling-edge flops. The
tree stage left CORE_CLK at 2.849 to 3.247 ns, RXCLK at 1.715 to 1.921 ns
and DCLK at 2.120 to 2.410 ns; global routing had no overflow (14.76%) and
met setup +0.10 ns and hold +0.11 ns, and detailed routing left no marker.
The routed database read setup +0.160 ns at slow, but 19 nets, most of
them write data of the sample store driven from up to 480 um away, stood
at up to 3.29 ns of slew, which ``repair_design`` left through all five ECO passes; the last
pass began at -0.380 ns. This is the run that showed the leftover nets.
The clone was pulled to the buffer step (commit 4ee9b73) and the ECO ran
again from the routed database: the first pass buffered 19 nets, the last
began at -0.343 ns (``u_scheduler/left_mask[17]``) and closed setup, and
the final database read setup +0.160 ns at slow and hold +0.043 ns at
fast. Its sign-off failed on one capacitance pin
(``u_canceller/first_rel[1]``, 323.6 fF against 300 fF) and on the stale
clock pending rows, with slack, crossings, sdc and the function checks
passing.

The chain check counted only rising-edge flops as shift length, so in CI
of the branch the scan shift simulation of chain 5 on the placed database
failed with 352 mismatches at a length of 391. With the shift cycles counted (commit 1854039) the chain shifts
432 cycles with no mismatch.

The branch was then brought up to the capacitance step (commit ba9c4e3, a
merge of commit 34f1abe) in a clone that kept this run's build folder, so
that the ECO ran again from the same routed database. The last pass began
at -0.354 ns and closed setup, and the final database read setup
+0.160 ns at slow and hold +0.043 ns at fast. ``make signoff
SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for ``pamir``: 28 checks passed,
DRC clean and LVS with its 25 items among them, with setup +0.157 ns
(``launch_b_sob`` to ``tx_b_sob`` against TXCLK) at slow and hold
+0.043 ns at fast, and every own report passed.

.. list-table::
   :header-rows: 1

   * - report
     - result
   * - clocks, slow
     - CORE_CLK 2.300 to 2.761 ns (0.461 ns), RXCLK 1.548 to 1.748 ns (0.201 ns), DCLK 1.943 to 2.200 ns (0.257 ns)
   * - clocks, fast
     - CORE_CLK 0.275 ns, RXCLK 0.089 ns, DCLK 0.152 ns of skew
   * - clock-pin slew, typical
     - 43.1 ps worst over 5,235 pins
   * - lanes, slow
     - RX I 0.039, RX Q 0.023, DEC 0.039, across RX 0.057, TX 0.384 ns
   * - lanes, fast
     - RX I 0.028, RX Q 0.024, DEC 0.023, across RX 0.037, TX 0.415 ns
   * - utilization
     - 52.80%, core square within 0.014%
   * - chains and scan shift
     - 12 chains, 5,186 flops, 27 lockups, every bit out in order
   * - current density, views, pad order, reset
     - pass
   * - known risks, slow and fast
     - pass: every SRAM clock pin within its cap, ``spi_mosi`` meets one flop, the write-back assertion stands in ``rtl/canceller.v``

Power is 53.4 mW on the bench workload, IR drop 0.40%. This run's
figures were in ``runs/signoff.csv`` until the release run renewed them
(Release run), its clock and lane lines are in
``runs/excerpts/clocks_lanes_closure_rtl.txt``, its worst paths in
``runs/excerpts/worst_paths_closure_rtl.txt``, and its layout was
``doc/images/routed.png`` until the release run's replaced it.

Fourth closure run
------------------

The clone was made at commit 34f1abe and given the third closure run's
build folder, so that the stage keys kept synthesis to detailed routing
and the ECO ran again from the same routed database, with the buffer step
for nets over the slew or capacitance limit. The first pass buffered ten
such nets, three over the slew limit and seven over the capacitance limit.

.. list-table::
   :header-rows: 1

   * - ECO pass
     - timing before the pass
     - cells new or changed
   * - func, slow: slew, capacitance, setup, hold
     - setup +0.149 ns, hold +0.022 ns
     - 40, ten of them buffers at leftover nets
   * - shift, slow: hold
     - hold +0.051 ns
     - 0
   * - func, fast: hold
     - hold -0.002 ns
     - 15
   * - shift, fast: hold
     - hold +0.047 ns
     - 0
   * - func, slow: slew, capacitance, setup, hold, antennas
     - setup +0.173 ns, hold +0.150 ns
     - 2, then 2 antenna rounds

Timing of the final database with the flow's extraction:

.. code-block:: text

   func fast: setup 0.774 ns, hold 0.051 ns, tns 0.000 ns
   func slow: setup 0.171 ns, hold 0.149 ns, tns 0.000 ns
   shift fast: setup 11.095 ns, hold 0.051 ns, tns 0.000 ns
   shift slow: setup 6.437 ns, hold 0.149 ns, tns 0.000 ns

Sign-off read setup +0.171 ns (``u_combiner/write_slot[12]`` to
``u_combiner/sum_i[19]``) at slow and hold +0.051 ns at fast, the same
figures as the flow's extraction, and every electrical item passed
(worst paths in ``runs/excerpts/worst_paths_closure_fourth.txt``).
``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for ``pamir``:
28 checks passed, DRC with no violation (density included) and LVS with its
25 items among them, and lock, frozen, rebuilt, levels, faults and record
were not applicable (the clone had no lock folder beside it, and the run
wrote ``runs/signoff.csv``). Every own report passed:

.. list-table::
   :header-rows: 1

   * - report
     - result
   * - clocks, slow
     - CORE_CLK 2.326 to 2.757 ns (0.432 ns), RXCLK 1.436 to 1.739 ns (0.303 ns), DCLK 2.070 to 2.447 ns (0.377 ns)
   * - clocks, fast
     - CORE_CLK 0.198 ns, RXCLK 0.135 ns, DCLK 0.146 ns of skew
   * - clock-pin slew, typical
     - 38.3 ps worst over 5,233 pins
   * - lanes, slow
     - RX I 0.030, RX Q 0.034, DEC 0.033, across RX 0.053, TX 0.368 ns; least TX setup 0.208 ns (``tx_a_valid``)
   * - lanes, fast
     - RX I 0.024, RX Q 0.035, DEC 0.019, across RX 0.040, TX 0.400 ns
   * - utilization
     - 52.81%, core square within 0.014%
   * - chains and scan shift
     - 12 chains of 432 flops, 27 lockups, every bit out in order
   * - current density, views, pad order, reset
     - pass

Power is 53.6 mW on the bench workload, IR drop 0.41%. The excerpt
``runs/excerpts/clocks_lanes_closure_fourth.txt`` holds the clock and lane
lines; ``doc/images/routed.png`` showed this run's layout until a later
run's replaced it.
