Worst paths and utilization on a clean build
============================================

The worst-path report (``scripts/path_wall.tcl``, ``make path-wall``) and
the tightened utilization check were first run on a clean build of commit
841750d, made from an empty build folder at eight threads. That build has
the release run's stage inputs but not its layout (README). They ran
first on its routed database before the ECO (``7_3_route.odb``) with the
parasitics that the flow extracts there with sign-off's rules, and then
on its database after the ECO (``7_6_eco.odb``, which the finish stage
copies to ``8_pamir.odb`` unchanged) with the parasitics of a ``signoff``
run of the parasitics check alone (187 s at four jobs).

Worst paths
-----------

``make path-wall`` ran the four sessions in 4.6 minutes at four threads,
and each passed. In functional mode every expected group had paths: the
three CORE_CLK groups, the six clock-crossing bounds (hold none, as
``set_false_path -hold`` covers them), the inputs and the outputs. Six
more groups were found from the endpoints' worst paths: the DCLK, RXCLK,
SCK and TXCLK_DIV domains, CORE_CLK to TXCLK_DIV and TXCLK_DIV to CORE_CLK.
Shift mode has no bounds between clocks and gave the five expected groups.
The functional session at slow after the ECO ended with:

.. code-block:: text

   setup outputs u_core/u_tx_output/launch_b_sob$_DFF_PN0_/Q tx_b_sob 0.158 10.003 9.845
   CORE_CLK setup endpoints within 0.1 ns of zero slack: 0 of 9956 pins
   CORE_CLK setup endpoints within 0.2 ns of zero slack: 0 of 9956 pins
   CORE_CLK setup endpoints within 0.5 ns of zero slack: 6 of 9956 pins

.. list-table::
   :header-rows: 1

   * - mode and corner
     - before the ECO, setup and hold (ns)
     - after the ECO, setup and hold (ns)
   * - func slow
     - +0.159 ``outputs``, +0.062 ``DCLK_domain``
     - +0.158 ``outputs`` (``tx_b_sob``), +0.210 ``reg_to_reg``
   * - func fast
     - +0.746 ``outputs``, -0.002 ``DCLK_domain``
     - +0.746 ``outputs``, +0.044 ``reg_to_reg`` (``rotated_q[59]``)
   * - shift slow
     - +6.827 ``outputs``, +0.062 ``reg_to_sram``
     - +6.827 ``outputs``, +0.210 ``reg_to_reg``
   * - shift fast
     - +22.541 ``reg_to_reg``, -0.002 ``reg_to_sram``
     - +11.200 ``outputs``, +0.044 ``reg_to_reg``

Before the ECO the figures at slow in functional mode equal the flow's own
timing of the same database (``func slow: setup 0.159 ns, hold 0.062
ns``), and the hold miss at fast comes before the ECO's hold passes.
After the ECO all four equal the flow's final timing
(``build/flow/7_7_sta.log``), and no CORE_CLK endpoint lies within 0.2 ns
of zero setup slack at slow (6 of 9,956 within 0.5 ns).

``make path-wall-fault`` on the database before the ECO failed as it must on both
of its cases: without its parasitics (``FAIL parasitics ... are
missing``), and on a copy whose SRAM clock pins were cut, where
``reg_to_sram`` and ``sram_to_reg`` found no setup or hold path and no
other group failed. A database that is not an OpenDB file ended in ``FAIL
stopped: database file is not an OpenDB Database``.

Utilization
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - database after the ECO
   * - synthesized cell area (ABC buffers removed)
     - 540,969 um2, 36,636 cells
   * - sized, with a growth of 1.48
     - 800,634 um2
   * - core
     - 1,708.80 x 1,708.56 um, square within 0.014%
   * - utilization as sized (judged)
     - 52.97%, limit 52.75% to 53.00%
   * - utilization with the cells of the database
     - 52.80%, a growth of 1.471

``make utilization-fault`` grew the core by two rows and sixteen sites to
1,716.48 x 1,716.12 um, and the check failed on the utilization alone
(52.50%), where its earlier tolerance of three points would have passed it.

Not run
-------

The path wall and the utilization check were not run on the release
database, which is no longer built. ``make path-wall-fault`` ran on the
routed database before the ECO only. No ``signoff`` check but the
parasitics ran on this build here.
