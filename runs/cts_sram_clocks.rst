SRAM clock pins and the CORE_CLK skew
=====================================

The tree builder splits each clock net into a register tree and a macro
tree, and it counts the SRAMs' internal clock insertion when it balances
them. With the stock settings the SRAMs were clocked about 1 ns ahead of
their registers, which hides their input hold but breaks the 0.6 ns CORE_CLK
skew limit and the plan's rule that the SRAM clock pins are balanced with the
registers. The clock report gave:

.. code-block:: text

   FAIL CORE_CLK: skew 1.985 ns from u_core/u_store/u_bank6/u_sram/A_CLK to u_core/u_combiner/sum_i[278]$_DFFE_PP_/CLK, limit 0.6 ns
   FAIL DCLK: skew 0.746 ns from u_core/u_return_buffer/u_sram/u_sram/A_CLK to u_core/u_dec_capture/data_q[1]$_DFF_PN0_/CLK, limit 0.5 ns

Building the tree with ``-no_insertion_delay`` put the SRAMs level with the
registers but moved the CORE_CLK clock gates down to the leaves, so the gated
combiner branch ended 4.31 ns after the pad. Adding ``-balance_levels`` to
the next build changed no figure.

The stage now cuts every SRAM clock pin (``A_CLK``, ``B_CLK``) before the
tree is built and joins each one to the nearest register leaf that has room
under the fanout limit. The builder keeps its insertion-delay balancing for
the clock gates, which therefore stay near the root. Hold at the SRAM inputs
is then repaired with delay cells, as the plan foresees, and the slow pass
inserted about 1,000 hold buffers.

The latest sinks were then the 1,501 flops behind the combiner clock gate,
whose branch is about 0.4 ns deeper than the canceller's. The combiner gate
is now taken from the trunk buffer after the ``core_clk`` pad. Moving the
canceller gate there as well made its branch the earliest (skew 0.878 ns),
and joining the SRAM pins one level above their leaf gave 0.727 ns, so
neither was kept.

.. list-table::
   :header-rows: 1

   * - figure (ns, placement parasitics)
     - stock
     - ``-no_insertion_delay``
     - SRAM pins on leaves
     - and combiner gate on the trunk
   * - CORE_CLK earliest sink, slow
     - 1.405 (bank 6 ``A_CLK``)
     - 2.179
     - 2.299
     - 2.365
   * - CORE_CLK insertion, slow (limit 3.5)
     - 3.390
     - 4.312
     - 3.322
     - 3.068
   * - CORE_CLK skew, slow (limit 0.6)
     - 1.985
     - 2.134
     - 1.023
     - 0.702
   * - CORE_CLK insertion and skew, fast
     - not measured
     - not measured
     - 1.945 and 0.689
     - 1.839 and 0.543
   * - DCLK insertion and skew, slow (limits 3.0 and 0.5)
     - 2.221 and 0.746
     - 2.109 and 0.588
     - 1.957 and 0.178
     - 1.957 and 0.178
   * - RXCLK insertion and skew, slow (limits 3.0 and 0.5)
     - 2.286 and 0.379
     - 1.843 and 0.739
     - 2.286 and 0.379
     - 2.286 and 0.379
   * - hold buffers, slow, fast and shift passes
     - 330, 111, 96
     - 1,283 (slow only)
     - 1,043, 170, 76
     - 993, 152, 79
   * - worst setup after repair, slow (``irq``)
     - -0.65
     - -0.50
     - -0.64
     - -0.70

CORE_CLK still misses its skew limit at the slow corner by 0.10 ns. The
remaining spread lies inside the ungated register tree (2.37 to 3.07 ns), where
the leaves beside banks 2 and 3 and the replica table come last. The next run
should build the trunk to the spine and the matched channel branches of the
plan with ``clock_tree_synthesis -clk_nets`` on the tap nets, or trim the
early leaves with delay buffers, before more hold repair is added.

The route in :doc:`route_first` was started from the third tree (SRAM pins on
leaves, gate in place), before the combiner gate was moved.

RXCLK reaches the RX capture flops after 1.9 to 2.0 ns and DCLK reaches the
DEC capture flops after 1.8 to 2.0 ns. Both exceed the hold budgets of the
plan (about 1.6 and 1.1 ns), so hold repair put delay on those input paths.
The per-lane spreads were not measured in these runs. The dclk test mux,
which placement had drawn to the middle of the core, is now set in front of
the ``dclk`` pad before the tree is built.

The clock report was also run on the third tree with RXCLK held to 1.0 ns of
insertion and 0.1 ns of skew (``CLOCK_LIMITS="RXCLK 1.0 0.1"``, the
``clock-report-fault`` target). It exited with status 1:

.. code-block:: text

   FAIL RXCLK: insertion 2.285654 ns at u_core/u_rx_capture/storage[5][1]$_DFFE_PP_/CLK, limit 1.0 ns
   FAIL RXCLK: skew 0.379 ns from u_core/u_rx_capture/capture_sob$_DFF_PN0_/CLK to u_core/u_rx_capture/storage[5][1]$_DFFE_PP_/CLK, limit 0.1 ns
