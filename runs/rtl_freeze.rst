RTL freeze
==========

The RTL is frozen at commit cce7589, the last change to ``rtl/`` (soft
resets ignored in test mode, found by the scan shift simulation). Later
RTL changes need a reason from a report, a review finding or a failing
test, and are recorded here.

The outline is the one that 53% utilization gave on the second full run
(:doc:`full_second`), with the synthesized cells grown by 48% for scan, the
scan-enable tree, tie cells, the clock tree and repair:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,419.00 x 2,419.00 um
   * - core
     - 355.20, 355.32 to 2,064.00, 2,063.88 um (1,708.80 x 1,708.56 um)
   * - cells and SRAMs after routing
     - 1,546,277 um2, 53% of the core
   * - pad ring
     - 62 pad cells, 70 um bond pads outside them, seal ring at the die edge

At freeze the bench passes all twelve runs on the RTL and on the
synthesized and final netlists, and line and branch coverage passes its
90% bar in CI. The limits file is locked and is not edited by the project,
so the outline is recorded here and in the README.
