First route
===========

The first route started from the clock tree with the SRAM clock pins on
register leaves (:doc:`cts_sram_clocks`, before the combiner gate was moved).
Signals were routed on Metal1 to TopMetal1 and clocks on Metal3 to TopMetal1,
with global-route adjustments of 0.9 on Metal1, 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above. Each SRAM input and each gate driven by an SRAM output
got an ``sg13g2_antennanp`` before global routing, 2,031 in all.

Global routing found no overflow:

.. code-block:: text

   Total          2551813        402551           15.78%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3727764 um
   [INFO GRT-0303] Global routing runtime = 00:01:19
   worst slack max -1.03
   worst slack min 0.20
   tns max -7.25

Antenna repair took three checks of about ten minutes each. The first
found 240 violations and inserted 310 jumpers on 225 nets, the second found
4, and the third none. Then 87,106 filler cells were placed.

Detailed routing then stopped at once, because this OpenROAD version no
longer accepts layer flags on ``detailed_route``:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The database had been saved only after global routing, so the antenna
repair and the fill were lost. The stage now takes the layers from
``set_routing_layers`` and saves ``7_2_antennas`` before detailed routing.
To keep within the session, detailed routing was run from the saved global
route (its guides are kept in the database) with filler cells added, but
without the antenna jumpers. Antenna faults therefore have to be checked
and repaired after this route.

.. list-table::
   :header-rows: 1

   * - figure
     - after the clock tree
     - global route
     - detailed route
   * - WNS, slow (``irq``)
     - -0.64 ns
     - -1.03 ns
     - +0.23 ns
   * - TNS, slow
     - -0.64 ns
     - -7.25 ns
     - 0
   * - worst hold, slow
     - +0.11 ns
     - +0.20 ns
     - +0.02 ns (fast: -0.01 ns)
   * - overflow
     - not routed
     - 0
     - not applicable
   * - DRC markers
     - not routed
     - not run
     - 0
   * - area (cells and SRAMs over the core)
     - 1,479,881 um2, 54%
     - 54%
     - 1,490,936 um2, 54%

Detailed routing converged in 18 minutes on 8 threads, with no DRC marker
left by the router:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13725.
   [INFO DRT-0199]   Number of violations = 2294.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2934101 um.
   Total number of vias = 293729.

Timing of the routed design was read in functional mode with parasitics
extracted by OpenROAD (the platform's pattern rules), one corner per session.
Setup is met at both corners, ``irq`` included (+0.42 ns). At the fast
corner two SRAM address pins miss hold by 10 ps:

.. code-block:: text

   u_core/u_store/u_bank4/u_sram/A_ADDR[1] (RM_IHPSG13_1P_512x32_c2_bm_bist)    0.93    0.93   -0.01 (VIOLATED)
   u_core/u_store/u_bank5/u_sram/A_ADDR[1] (RM_IHPSG13_1P_512x32_c2_bm_bist)    0.93    0.93   -0.01 (VIOLATED)

Without the jumpers, the routed database breaks the antenna rule again:

.. code-block:: text

   [INFO ANT-0002] Found 231 net violations.
   [INFO ANT-0001] Found 297 pin violations.

The next run must go through the corrected stage, so that detailed routing
starts from ``7_2_antennas``, and then repeat ``repair_antennas`` and an
incremental detailed route until ``check_antennas`` is clean.

The finishing stage streamed this database with the seal ring and metal fill
(Metal1 to TopMetal2, Activ and GatPoly fill left out) into a 96 MB GDS. The
stream reported no missing cell apart from the SRAMs' empty bit-cell kit
cells. No density, DRC or LVS deck was run on it, and it is not a release
candidate while the antenna faults stand.

The root buffer of the RX FIFO storage clock drives 16 sinks against the
fanout limit of 8 (``clkbuf_0_u_core/u_rx_capture/storage_clk``), so the
tree stage must also repair the roots of gated branches. The output pads
exceed their own Liberty slew limit under the 8 pF board load, which the
sign-off configuration already lists. Shift mode, the per-lane spreads and
TX skew, and the kit's DRC and LVS decks were not run on this database, and
``signoff`` was not run on it.

Figures after the clock tree and at global route use estimated wires. The
setup gate between the two steps read the slack in internal units and
printed 0, so it let the route go on although the WNS was 3 ps past its
floor of -1.0 ns. It now converts to nanoseconds, and the floor is -1.2 ns
to allow for ``irq`` and for the 0.4 to 0.6 ns by which global-route
estimates read worse than extracted wires.
