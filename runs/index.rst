Runs
====

Each row is a run that decided something. Figures are at the slow corner with
5% derates (10% on the pads) and ideal clocks apart from TXCLK_DIV and TXCLK.
Hold is timed only once the clock tree exists, and no run has reached detailed
routing, so there are no DRC figures yet. Utilization counts cells and SRAMs
over the core.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - utilization
   * - :doc:`synth_first`
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 36,650 logic cells, 534,513 um2
   * - :doc:`scan_replace_crash`
     - scan replacement (crashed), then power grid
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - :doc:`place_first`, first placement
     - detailed placement
     - -3.82
     - -688.14
     - not timed
     - not routed
     - not run
     - not measured
   * - :doc:`place_first`, after the fixes
     - detailed placement
     - +0.16
     - 0
     - not timed
     - not routed
     - not run
     - 50.5%
   * - :doc:`early_constraints`
     - early sign-off on the placed design
     - not judged
     - not judged
     - not judged
     - not routed
     - not run
     - 50.5%
   * - :doc:`island_ring`, island
     - global route
     - +0.03
     - 0
     - not timed
     - 0
     - not run
     - 50.5%
   * - :doc:`island_ring`, edge columns
     - global route
     - +0.03
     - 0
     - not timed
     - 0
     - not run
     - 50.5%
   * - :doc:`sram_registers`
     - detailed placement
     - +0.03
     - 0
     - not timed
     - not routed
     - not run
     - 50.5%
   * - :doc:`check_floorplan_fault`
     - floorplan check on a damaged copy
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 50.5%

.. toctree::
   :hidden:

   synth_first
   scan_replace_crash
   place_first
   early_constraints
   island_ring
   sram_registers
   check_floorplan_fault
