Floorplan check on a damaged design
===================================

``tests/cases/floorplan_fault.tcl`` takes a copy of the placed database,
turns ``u_bank1`` from R0 to MX, moves the capture flop of ``rx_i_data[0]``
to the bottom of the core, and swaps the ``spi_mosi`` and ``spi_miso`` pads.
``make check-floorplan-fault`` runs ``scripts/check_floorplan.tcl`` on it and
fails unless the check fails.

.. code-block:: text

   FAIL order_north: 9 signal pads in pad order
   FAIL orient_u_core\/u_store\/u_bank0\/u_sram: MX, pins on the top edge, 330.3 um of room in front
   FAIL orient_u_core\/u_store\/u_bank1\/u_sram: MX, pins on the top edge, 230.6 um of room in front
   FAIL halo_u_core\/u_store\/u_bank1\/u_sram: 754 cells inside the halo
   FAIL interface_flops: 38 flops, farthest 1960.1 um from its pad pin (Manhattan), too far: ...
   check_floorplan: 5 failed

Each of the three faults is caught, the flipped bank twice: its partner
``u_bank0`` no longer faces a pin edge, and the flipped bank covers placed
cells. The first version of the orientation rule missed the flip, because it
only checked banks that had a neighbour at the channel distance. Every bank
must now face exactly one partner across the channel. On the undamaged
database every item passes.

.. list-table::
   :header-rows: 1

   * - database
     - result
   * - ``5_2_place.odb``
     - all passed (utilization 50.5%, interface flops within 90.7 um)
   * - damaged copy, first orientation rule
     - 3 failed, flipped bank seen only through the halo
   * - damaged copy, current rule
     - 5 failed
