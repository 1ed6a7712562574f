First placement
===============

The first placement used plain global placement (density 0.60, one site of
padding on each side of a cell), ``repair_design`` and legalization, and was
timed with both corners loaded.

.. code-block:: text

   worst slack max -3.82
   tns max -688.14
   u_core/u_combiner/product_is[67]$_DFF_P_/D   8.05   11.27   -3.21 (VIOLATED)
   tx_a_data[2] (output)                        1.18    4.80   -3.62 (VIOLATED)

Two causes were found.

The CORE_CLK misses were wiring, not logic. On the combiner path from
``sine[9]`` to ``product_is[67]`` the repair buffers drove 0.27 to 0.42 pF at
slews of 1.3 to 1.4 ns, and five stages of buffering took 5.8 ns of the 11.3.
Timing-driven global placement followed by ``repair_timing -setup`` removed
every CORE_CLK miss.

The TX misses came from the timer. TXCLK is a generated clock on ``tx_clk``,
and with the slow and fast corners in one session its latency took the fast
corner's pad delay (1.53 ns) against the slow corner's data pad (4.48 ns).
Placement and its timing report now load the slow corner alone and propagate
TXCLK_DIV and TXCLK, so that ``tx_clk`` carries its own mux and pad. The other
clocks stay ideal until the tree is built.

A clean run then showed one more miss, on ``spi_cs_n``, which reaches the
register file through its own synchronizer:

.. code-block:: text

   Startpoint: spi_cs_n (input port clocked by SCK)
   Endpoint: u_core/u_spi_regs/u_sync_select/sync_q1$_DFF_P_
                            20.000   20.000 v input external delay
                                    -12.677   slack (VIOLATED)

The SCK to CORE_CLK bound of 8.68 ns counted the 20 ns input delay. That port
now has its own bound of 28.68 ns, the input delay plus one CORE_CLK period,
which is the same bound that the SCK flops get from their launching edge.

A last change repairs setup to a margin of 0.3 ns, since setup reads worse
once the tree and the global routes exist. It upsized six cells, added two
buffers and took no longer.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - after the fixes
     - with the 0.3 ns margin
   * - WNS, slow corner
     - -3.82 ns
     - +0.03 ns
     - +0.16 ns
   * - TNS
     - -688.14 ns
     - 0
     - 0
   * - worst CORE_CLK path
     - -3.21 ns (combiner products)
     - +0.28 ns (``u_combiner/sum_q``)
     - +0.41 ns (``u_combiner/sum_i``)
   * - worst TX port
     - -3.62 ns (mixed corners)
     - +0.03 ns (``tx_a_data[3]``)
     - +0.16 ns (``tx_a_data[3]``)
   * - legalized HPWL
     - 2.36 m
     - 2.32 m
     - 2.32 m

Clocks are ideal at this stage apart from TXCLK_DIV and TXCLK, and hold was
not timed. The TX margin is the tightest figure. It rests on the
pad cells' 10% derate (about 0.4 ns on each 4 ns pad path) and on the launch
flops' clock-to-output (0.73 ns) against the ``tx_clk`` mux (0.18 ns), so the
clock tree stage must keep the TXCLK_DIV leaf of the launch flops and of the
``tx_clk`` mux matched.
