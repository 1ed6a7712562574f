First synthesis and core size
=============================

The first synthesis of the complete RTL (ORFS, flat, ``ABC_AREA = 1``, slow
corner Liberty, ``SYNTH_HIER_SEPARATOR = /``) stopped in the Yosys front end:

.. code-block:: text

   ERROR: Module `\sg13g2_Corner' referenced in module `\pamir_chip' in cell `\u_corner_se' is not part of the design.

The corner cell has a LEF view but is missing from the pad Liberty files.
``flow/io_cells.v`` declares it as an empty black box, and the floorplan places
the netlist's own four corner instances.

With that, synthesis took 75 s on 8 threads. The floorplan stage removes the
ABC buffers before it counts cells and sizes the core.

.. list-table::
   :header-rows: 1

   * - figure
     - first synthesis
     - current RTL
   * - ABC buffers removed
     - 10,094
     - 10,190
   * - logic cells (ABC buffers apart)
     - 36,650
     - 36,411
   * - logic cell area
     - 534,513 um2
     - 539,572 um2
   * - flops
     - 5,039
     - 5,184
   * - SRAM area
     - 745,769 um2
     - 745,769 um2

Core and die
------------

The core is sized for 53% utilization at the end of the flow, so the
synthesized cell area is scaled by 1.30 before the division: 1.10 for the
scan flops (a scan flop of 60 um2 replaces a 49 um2 flop, and flops are about
half the cell area) and 1.18 for the clock tree and timing repair.

.. code-block:: text

   core area = (745,769 + 1.30 x 539,572) / 0.53 = 2.731 mm2
   core side = 1,652.4 um, rounded up to 438 rows of 3.78 um = 1,655.64 um

The die adds the pad ring on each side: 140 um from the die edge to the pad
row (bond pad and seal ring), 180 um of pad and 35 um for the core power ring.
That gives a die of 1,655.64 + 2 x 355 = 2,366 um. The longest pad side
(east and west, 19 pads of 80 um and four 10 um fillers beside the supply
pads) needs 1,560 um between the corner cells, against 1,726 um available,
so the die is set by the core and not by the pads.

After placement the core holds 50.5% (cells, repair buffers and SRAMs); the
clock tree, hold repair and scan stitching are still to come.
