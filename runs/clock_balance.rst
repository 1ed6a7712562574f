Clock balance
=============

The first routed trial missed the CORE_CLK skew limit (0.70 ns against
0.6 at the slow corner), and the trial sign-off found the test muxes and
the SRAM clock pins in the wrong place on the tree (:doc:`signoff_trial`).
All figures below are from ``scripts/clock_report.tcl`` at the slow corner
after the tree stage, with placement parasitics.

The spread had no single branch behind it. A dump of every CORE_CLK sink
showed the north of the core at 2.50 ns and the south at 2.8 to 3.0 ns,
and within the canceller's gated branch alone 0.44 ns. Tracing the latest
sinks back to the pad found leaf buffers hung on taps far across the die:

.. code-block:: text

   clkbuf_leaf_136_u_core/clk_cancel/A    2.799  (  446.2   459.5)
   clkbuf_5_8_0_u_core/clk_cancel/A       2.491  (  956.0   588.0)
   clkbuf_leaf_63_core_clk_c_regs/A       2.954  (  815.3  1468.3)
   clkbuf_7_15__f_core_clk_c_regs/A       2.377  ( 1084.1   504.8)

The tree stage now does four things after the tree is built:

* Each leaf buffer more than 300 um from its driver moves to the nearest
  inner net of the same branch that switches no later, never across a
  clock gate (83 to 140 moves).
* Each SRAM clock pin gets a twin of the nearest leaf buffer on that
  buffer's input net.
* A clock buffer above a fanout of 8 gets twins on its own input net.
* From the root down, every clock net whose sinks are all early gets one
  more buffer of its driver's size, until the sinks lie within 0.40 ns
  (CORE_CLK) or 0.30 ns (RXCLK, DCLK) of the latest.

The test muxes' ``core_clk`` inputs now leave the tree before it is built
and join the buffered net with the earliest arrival after 1 ns for each
millimetre of new wire. Joined to the pad net itself they added 0.9 ns to
every sink, and to the trunk buffer 0.3 ns.

.. list-table::
   :header-rows: 1

   * - tree
     - CORE_CLK (ns)
     - skew
     - RXCLK skew
     - DCLK skew
   * - stock, as routed in :doc:`route_first`
     - 2.37 to 3.07
     - 0.70
     - 0.38
     - 0.18
   * - lifting CORE_CLK only, on the stock tree
     - 2.67 to 3.07
     - 0.40
     - not changed
     - not changed
   * - leaf moves, twins and lifting (placed trial)
     - 2.62 to 3.04
     - 0.42
     - 0.27
     - 0.21
   * - same, fast corner
     - 1.41 to 1.79
     - 0.37
     - 0.16
     - 0.20

Holding the test muxes in front of their pads during the tree raised RXCLK
insertion from 2.24 to 2.57 ns and DCLK from 1.98 to 2.37 ns, because the
tree builder otherwise sets each mux at the middle of its sinks. The muxes
are left free.

A canceller register placed in the north-east corner, 1.3 mm from its
clock gate, keeps the latest CORE_CLK sink near 3.29 ns on the full
flow's placement; the window then lifts the rest to about 2.85 ns.
