Sign-off on the routed trial
============================

``signoff run`` was run once on the first routed trial (:doc:`route_first`,
commit 413edff), through a scratch configuration that added its database
and GDS to ``signoff/pamir.toml``. The run took 70 minutes on 6 threads,
most of it in DRC (59 minutes), the RTL comparison and the mutants. Its
verdict was SIGNOFF FAIL. The checks that passed were lock, design, size,
bench, placement, grid, parasitics, corners, power, ir, lvs, coverage, sdc,
exceptions, macros and goals.

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - cause and fix
   * - structure, constrained, equiv, rtl, gatesim
     - 10,368 undriven scan pins (SCD, SCE); 5,172 registers differ from
       synthesis; every final-netlist bench run stops with ``tx_clk has
       stopped``
     - Scan flops were replaced but not stitched, so their scan enables
       floated and the TX divider could shift its scan input. Chains are
       now stitched (:doc:`scan_chains`) and the configuration holds
       ``scan_en`` low in functional mode.
   * - crossings
     - 1,684 functional and 1,958 shift crossings without an entry
     - Every scheme is now listed in ``signoff/pamir.toml`` with its reason.
   * - slack
     - setup -0.68 ns on a combiner product at the slow corner; ``irq``
       -0.42 ns
     - The ``irq``, SPI and shift-mode side budgets now count from the mean
       clock arrival. The route stage now repairs setup on global-route
       parasitics.
   * - electrical
     - 5,690 pins over their slew limit, worst 205.8 ns on ``A_BM[7]`` of
       bank 7; one buffer at 380 fF; the RX FIFO storage clock root at a
       fanout of 16
     - Synthesis left two tie cells for every constant pin of the chip
       (3,524 and 873 loads). The placement stage now splits them, the
       route stage repairs capacitance, and the clock tree stage twins
       clock buffers above a fanout of 8.
   * - clocks
     - clock-pin slew 211 ps at typical on four SRAM registers; in shift,
       ``spi_miso`` clocked 1.64 ns from the mean (limit 1.5)
     - SRAM clock pins shared a leaf with eight registers and now get a twin
       buffer. The test muxes took ``core_clk`` from a leaf and now take
       it from the trunk (:doc:`clock_balance`).
   * - routing
     - 46 ports on TopMetal2, above the signal limit of TopMetal1
     - Signal ports are now drawn on the bond pad's TopMetal1.
   * - antenna
     - 231 nets
     - The trial's detailed route started without the antenna repair. The
       route stage now repairs before and after detailed routing.
   * - drc
     - Activ (AFil.g), GatPoly (GFil.g) and Metal2 (M2.j) global density
       below their minimum; Metal2, Metal3 and Metal5 below 25% in 9, 8 and
       3 windows of 800 um
     - The stream had metal fill only. An own fill step is being added.
   * - mutants
     - 24 of 30 caught (26 needed)
     - Listed in ``signoff/pending``.
   * - record
     - no ``runs/signoff.csv``
     - Written by the first full run.

signoff did not count the 747 Pad.fR markers that lie where a bond pad
meets its I/O cell, inside the kit's cells. LVS passed on all 26 items and
static IR drop on both supplies.
