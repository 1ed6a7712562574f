First full run
==============

The first run of the whole flow from a clean clone (commit 7864dab, core
1,656 um) went through synthesis, placement, the chains, the clock tree
(:doc:`clock_balance`), the new route stage and the finishing stage.

The route stage first stopped at its gate before detailed routing:

.. code-block:: text

   global route: setup 0.067 ns, hold -0.102 ns
   Error: route.tcl, 109 timing at global route too far from closure for detailed routing

The setup repair on global-route parasitics had taken setup from -0.90 ns
to +0.07 ns and left hold at -0.10 ns into the second stage of the
``spi_cs_n`` synchronizer. The stage now repairs hold at the slow corner
as well, and the rerun passed the gate at +0.067 and +0.082 ns. Antenna
repair before detailed routing went from 182 nets to none in five checks,
and after detailed routing from 30 nets to none in two rounds of repair
and incremental routing. Detailed routing left no DRC marker. Global
routing had no overflow (17.05% of the capacity used).

Timing of the routed database (OpenROAD's nominal extraction, one corner
and mode a session):

.. code-block:: text

   func fast: setup 0.734 ns, hold -0.032 ns, tns 0.000 ns
   func slow: setup 0.167 ns, hold 0.071 ns, tns 0.000 ns
   shift fast: setup 12.057 ns, hold -0.079 ns, tns 0.000 ns
   shift slow: setup 8.410 ns, hold -0.260 ns, tns 0.000 ns

The clock tree stage repairs hold at the fast corner only. In shift, the
DEC tree hangs from its test mux, whose ``core_clk`` input comes from the
trunk, and the path from ``arm_toggle`` in CORE_CLK to the first DEC
synchronizer stage missed hold by 0.26 ns at the slow corner. The flow now
ends with a hold ECO on the routed database (``flow/eco.tcl``), one mode
and corner a session. On this database its first pass inserted one buffer
and took that path to +0.07 ns, with no DRC marker and no antenna net
after the incremental route.

Two faults of the first ECO script are recorded here. Run on parasitics
that it had extracted itself, it left non-orthogonal wires for the router
(``DRT-1010``), because extraction drops the router's patches from the
database; the ECO now reads parasitics written by a session of its own.
Legalizing the new buffers also moved routed neighbours, so placed cells
are now locked while the buffers are legalized.

The area after routing was 1,549,942 um2 of cells and SRAMs, 57% of the
core, against 53% planned, so the core was resized for 48% growth of the
synthesized cells (:doc:`full_second`). The per-lane report failed every
RX data pin here as reaching two endpoints, the capture flop's D and its
scan input; it now counts the flop once.
