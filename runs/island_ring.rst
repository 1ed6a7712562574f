Memory island against edge columns
==================================

The memory island was compared at placement with the banks moved to
the core edges. In the second floorplan the two columns of four banks keep
their pairs, channels and halos but stand 60 um inside the west and east core
edges, the same inset as the replica table, which leaves a strip of rows for
the lane flops in front of the RX and TX pads. The replica table and the
return buffer stay where they are, and the soft blockages along the backs of
the island are left out. Both runs used the same netlist and the same scan,
grid and placement scripts (before the SRAM registers were set by script),
and global routing ran on Metal2 to TopMetal1 with
adjustments of 0.65, 0.5 and 0.15.

.. list-table::
   :header-rows: 1

   * - figure
     - island (kept)
     - edge columns
   * - WNS, slow corner
     - +0.03 ns (TX)
     - +0.03 ns (TX)
   * - worst CORE_CLK slack
     - +0.29 ns
     - +0.63 ns
   * - TNS
     - 0
     - 0
   * - legalized HPWL
     - 2.29 m
     - 2.03 m
   * - global route wire length
     - 3.34 m
     - 3.05 m
   * - global route overflow
     - 0
     - 0
   * - utilization
     - 50.5%
     - 50.5%
   * - farthest interface flop
     - 90.7 um
     - 90.7 um
   * - far bank corner to the ``core_clk`` pad (Manhattan)
     - about 2,750 um
     - about 2,950 um

The edge columns give 9% less wire and 0.34 ns more CORE_CLK slack, and both
route globally without overflow, so neither floorplan fails at this stage.
The island is kept. The edge columns move the far bank corner about 200 um
further from the ``core_clk`` pad, against the 3.5 ns insertion limit that the
far banks already press, and they leave only 20 um of rows in front of the RX
and TX pads, so the RX FIFO and the TX output logic would sit behind the banks.
The comparison should be made again at the clock tree, where insertion delay
and skew decide it. Neither run had a clock tree, hold repair or scan chains.
