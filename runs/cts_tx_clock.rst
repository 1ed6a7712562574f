Clock tree and the tx_clk regenerator
=====================================

The first clock tree build on the placed design stopped while it balanced
TXCLK_DIV:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock TXCLK_DIV
   [WARNING ODB-0047] instance u_pad_tx_clk has no output pin
   Signal 11 received
    2# odb::dbITerm::getNet() const
    3# cts::LatencyBalancer::buildGraph(odb::dbNet*)

The latency balancer treats the ``tx_clk`` regenerator mux, whose select is
on the TXCLK_DIV tree, as a macro sink and follows its output into the pad
cell. Leaving the mux output net out with ``set_cts_config -skip_nets`` did
not help. Cutting the pad from the mux while the tree was built avoided the
crash, but the builder then balanced the mux select against the register
tree with a chain of sixty ``sg13g2_buf_16`` (``delaybuf_0_TXCLK_DIV`` to
``delaybuf_59_TXCLK_DIV``). The TX data then changed 1.05 ns before the
decoder's hold window closed.

The clock tree stage now cuts the regenerator select before the tree is
built and joins it afterwards to the leaf net of a TX launch flop, the one
with the fewest sinks. ``tx_clk`` is therefore made from the same leaf that
clocks its launch flops, and the leaf keeps to the fanout limit of 8:

.. code-block:: text

   tx_clk regenerator on clknet_2_0_0_u_core\/clk_txdiv_regs, 8 sinks

The second build also spaced the clock buffers 200 um apart instead of 100 um.

.. list-table::
   :header-rows: 1

   * - figure, slow corner, placement parasitics
     - pad cut, select on the tree
     - select on a launch leaf
   * - regenerator select
     - behind 60 delay buffers
     - on a launch leaf, 8 sinks
   * - worst TX output hold after repair
     - -1.05 ns (``tx_b_data[3]``)
     - met
   * - worst setup
     - -1.09 ns (``irq``)
     - -0.65 ns (``irq``)
   * - worst hold after repair
     - -1.05 ns
     - +0.10 ns
   * - hold buffers
     - 234
     - 330

The remaining setup miss is the ``irq`` output. Its output delay counts from
an ideal CORE_CLK edge, while the launch flop sees the whole tree latency
(about 2.9 ns) and the pad drives 8 pF, so no repair inside the core can meet
it. Per-lane TX skew was not measured in these runs.
