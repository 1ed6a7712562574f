SRAM registers in the channels
==============================

After the first placements met setup, the registers on the SRAM pins were
measured against the floorplan, which puts each one in the channel beside its pin
so that an ``A_DOUT`` pin drives no more than 64 fF. Global placement had
pulled many of them into the spine:

.. code-block:: text

   dout nets 352, longest pin-to-load 360.607 um
     (u_core\/u_store\/u_bank3\/u_sram/A_DOUT[8] -> u_core\/u_store\/g_bank\[3\].dout_q\[8\]$_DFF_P_),
   buffered loads 3

Placement now sets every flop on an SRAM pin in front of that pin before
global placement, starting on the first row outside the 15 um pin-edge halo
and stepping into the channel where a row is taken, then releases them for
legalization, in the same way as the interface flops. The floorplan check
holds each of these registers to within one channel width (100 um) of its pin.

.. list-table::
   :header-rows: 1

   * - figure
     - placer's choice
     - set by script
   * - longest ``A_DOUT`` pin to register
     - 360.6 um
     - 39.9 um
   * - farthest SRAM register, any pin
     - not measured
     - 95.7 um
   * - buffers on ``A_DOUT`` nets
     - 3
     - 0
   * - registers set by script
     - 0
     - 754
   * - legalized HPWL
     - 2.29 m
     - 2.32 m
   * - WNS / worst CORE_CLK slack
     - +0.03 / +0.29 ns
     - +0.03 / +0.28 ns

The register count of the floorplan check (796) is higher than the number set
by script because an address or control register that feeds two banks of a
group is counted once for each pin. Hold at the SRAM inputs (about 0.9 ns at
the slow corner) is not repaired yet, and the delay cells that it needs will
also go into the channels.
