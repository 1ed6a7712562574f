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

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from the same clone at commit
c5ea1f1, whose stages up to the ECO are those of the run above. The
verdict was SIGNOFF FAIL: 23 checks passed (design, size, bench,
structure, placement, antenna, crossings, grid, equiv, parasitics,
corners, constrained, exceptions, coverage, macros, power, gatesim, ir,
routing, rtl, lvs, drc, goals), mutants were open on their pending row,
and slack, clocks, electrical and sdc failed. DRC took 64 minutes and
found nothing outside the 747 Pad.fR markers that signoff does not count
where a bond pad meets its I/O cell; density passed with ``scripts/fill.py``.
Power was 53.7 mW on the bench workload.

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 197 s
           fail setup/func/slow_1p08V_125C: -0.23799 ns (at least 0), u_core/u_combiner/tag_first[6]$_DFF_P_/Q to u_core/u_combiner/sum_q[299]$_DFFE_PP_/D; 18 of 10869 endpoints miss, by 1.743 ns in all
   FAIL  sdc          19 of 23 items passed, 294 s
           fail output_delay/func: irq: [-2.574, -0.8376] ns against the pin edge at slow_1p08V_125C (min at most 0, max at least 1.736)

The sdc check failed because the SPI, ``irq`` and shift side-port budgets
counted from the mean clock arrival, while the limits give these ports pin
timing, the default at pads. With the budgets moved back to the pin edge
(commit e512718), sdc passed on the same database (``signoff run --only
sdc,slack,clocks,constrained,exceptions``), and slack then showed the
misses that those budgets hide:

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -2.5771 ns (at least 0), u_core/u_spi_regs/irq$_DFF_PN0_/Q to irq
   fail hold/func/slow_1p08V_125C: -1.1424 ns (at least 0), spi_mosi to u_core/u_spi_slave/shift[0]$_DFF_PN0_/D; 4 of 10802 endpoints miss
   fail hold/shift/slow_1p08V_125C: -1.9506 ns (at least 0), dec_data[1] to u_core/u_dec_capture/data_q[1]$_DFF_PN0_/D; 13 of 10850 endpoints miss

A hold false path on the shift side inputs, tried in between, made the
constrained check fail (``port_hold``, 10 ports) and was dropped.

The own reports, run by hand on sign-off's parasitics while DRC ran:

.. list-table::
   :header-rows: 1

   * - report
     - slow corner
     - fast corner
   * - CORE_CLK insertion and skew
     - 2.349 to 2.976 ns, 0.627 ns (fails 0.6)
     - 1.089 to 1.409 ns, 0.320 ns
   * - RXCLK, DCLK skew
     - 0.216, 0.159 ns
     - 0.092, 0.093 ns
   * - RX I, RX Q, DEC spread; across RX
     - 0.012, 0.013, 0.048; 0.013 ns
     - 0.008, 0.009, 0.014; 0.011 ns
   * - TX data-to-TXCLK skew
     - 0.371 ns
     - 0.394 ns
   * - utilization
     - 52.97%, core square within 0.014%
     -
   * - current density
     - worst 0.40 of the DC limit (VSS, Metal1 pin stub)
     -

``make signoff`` then ran every own report on the final database and
failed on ``signoff`` and ``clock-report-final`` only: the lane report,
utilization, the chain check, the scan shift simulation (12 chains of 432
flops, 688 bits each, no mismatch), current density, the hand-off views
with their read-back and the four-state reset simulation passed.
``make own-faults`` then ran each own report on a bad input, and every one
failed as it must (RXCLK held to 1.0 and 0.1 ns, TX skew to 0 ns,
utilization to no tolerance, current limits at 1%, a truncated timing
model).
