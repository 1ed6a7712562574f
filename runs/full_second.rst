Second full run, resized core
=============================

The second full run started from a clean clone at commit ade524e, with the
core sized for 48% growth of the synthesized cells: 1,708.56 um square in
a 2,419 um die. Utilization was 48.5% after placement and 53% after the
clock tree and after routing (1,546,277 um2 of cells and SRAMs). The clock
tree stage left CORE_CLK at 2.71 to 3.25 ns (0.54 ns of skew) at the slow
corner with placement parasitics, because one canceller register stayed
on a leaf whose other sinks could not move; the next sink was at 2.82 ns.
A per-sink lift tried for it made the latest sink 0.24 ns later and was
dropped (commit cafd8c4).

Global routing had no overflow (15.88% of the capacity used) and met the
gate at setup +0.084 ns and hold +0.123 ns. Antenna repair before detailed
routing went from 240 nets to none, and after it from 45 to none in three
rounds. Detailed routing left no DRC marker.

The hold ECO (``flow/eco.tcl``, from commit 0c80f47) then ran three
passes, each with no DRC marker and no antenna net after its incremental
route:

.. list-table::
   :header-rows: 1

   * - pass
     - endpoints below the 0.05 ns margin
     - hold buffers
   * - shift, slow
     - 1
     - 1
   * - func, fast
     - 15
     - 12
   * - shift, fast
     - 1
     - 1

Timing of the final database (OpenROAD's nominal extraction, one corner
and mode a session):

.. code-block:: text

   func fast: setup 0.738 ns, hold 0.053 ns, tns 0.000 ns
   func slow: setup -0.028 ns, hold 0.139 ns, tns -0.028 ns
   shift fast: setup 11.774 ns, hold 0.053 ns, tns 0.000 ns
   shift slow: setup 7.828 ns, hold 0.139 ns, tns 0.000 ns

The only setup miss is the ``irq`` output, whose 8 pF load makes the
output pad most of its path.
