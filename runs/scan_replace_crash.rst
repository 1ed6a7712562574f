Scan replacement crash
======================

The first run of the scan stage crashed inside ``scan_replace`` on the
floorplan database:

.. code-block:: text

   Signal 11 received
    2# dft::utils::ReplaceCell(odb::dbBlock*, odb::dbInst*, odb::dbMaster*, ...)
    3# dft::ScanReplace::scanReplace(odb::dbBlock*)

At that point the floorplan stage had already joined every standard cell to
VDD and VSS with ``global_connect``, together with the pad supplies. With the
cells' supply pins disconnected in a scratch session, the same command
replaced all 5,039 flops. ``ReplaceCell`` fails on a cell whose supply pins
are connected, which is the same fault that stops it after the power grid.

Fix: the floorplan stage joins only the pad supplies (``vdd``, ``vss``,
``iovdd``, ``iovss``), which must be on the chip nets before the pad ring is
closed by abutment. Standard cells and SRAMs are joined in the power grid
stage, after ``scan_replace``. Placement runs ``global_connect`` again for the
buffers that repair adds, since the flow checks found 6,864 unconnected supply
pins (the 3,432 repair buffers) when it did not.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - cell supplies joined in the floorplan
     - segmentation fault in ``scan_replace``
   * - cell supplies joined after scan
     - 5,184 scan flops, 0 plain flops, grid checks clean on VDD and VSS

The chains are not stitched yet, so 10,368 ``SCD`` and ``SCE`` pins have no
driver. The flow checks count them against the open scan pins of the database
and fail on any other unconstrained endpoint.
