Hand-off
========

Pamir-SIC leaves the project as one routed chip, ``pamir_chip``, with its pad ring, seal ring and metal fill, on a die of IHP SG13G2.
The receiving team gets the layout, the routed netlist, the constraints of both modes, the abstract and timing views, the parasitics, the pad order and the per-lane report, all written from the final database of one run.
Figures in the delivered files belong to the run that made them, and none are restated here.

Delivered files
---------------

Every file is built by ``make`` into the build folder.
The views are written from the final database ``build/flow/8_pamir.odb`` and the parasitics that sign-off's own extraction wrote for it.
The files under ``handoff/`` are those of release 3.1, written from its final database (Runs, Release 3.1).
The files that a receiving team reads as text are also committed under ``handoff/``, copied from the release run by ``make handoff-update``: the LEF, both Liberty views, both written constraint files, the TX tables, both lane reports, the pad order and the checksums.
The full sign-off run compares each committed copy but the checksums with the one just built (``signoff`` check ``rebuilt``, entries ``[[rebuilt]]`` in ``signoff/pamir.toml``), so a change of the design that moves a view fails sign-off until the copies are renewed.
The layout, the netlists and the parasitics are not committed; their checksums are.
What each view holds and leaves out is described in Integration, Hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 36 46 18

   * - file
     - content
     - target
   * - ``build/flow/views/pamir_chip.gds``
     - layout of the chip with seal ring and metal fill
     - ``views``
   * - ``build/flow/views/pamir_chip.v``
     - routed netlist without supply pins, physical-only cells left out
     - ``views``
   * - ``build/flow/views/pamir_chip_pg.v``
     - routed netlist with supply pins and every cell, for LVS
     - ``views``
   * - ``build/flow/views/pamir_chip_func.sdc``
     - constraints of the functional mode
     - ``views``
   * - ``build/flow/views/pamir_chip_shift.sdc``
     - constraints of the scan shift mode
     - ``views``
   * - ``build/flow/views/pamir_chip.lef``
     - abstract of the chip with its pad pins
     - ``views``
   * - ``build/flow/views/pamir_chip_slow.lib``
     - timing model at the slow corner (1.08 V, 125 C)
     - ``views``
   * - ``build/flow/views/pamir_chip_fast.lib``
     - timing model at the fast corner (1.32 V, -40 C)
     - ``views``
   * - ``build/flow/views/pamir_chip_slow.spef``
     - parasitics at the slow corner, maximum RC
     - ``views``
   * - ``build/flow/views/pamir_chip_fast.spef``
     - parasitics at the fast corner, minimum RC
     - ``views``
   * - ``build/flow/views/pamir_tx_outputs_slow.txt``
     - clock-to-output of every TX pin from ``core_clk`` and from ``tx_clk`` at the slow corner
     - ``views``
   * - ``build/flow/views/pamir_tx_outputs_fast.txt``
     - the same at the fast corner
     - ``views``
   * - ``build/handoff/pad_order.csv``
     - pad order with pad and bond pad centres
     - ``pad-order``
   * - ``build/handoff/lanes_slow.txt``
     - margin and skew of every lane at the slow corner
     - ``lane-report``
   * - ``build/handoff/lanes_fast.txt``
     - margin and skew of every lane at the fast corner
     - ``lane-report``
   * - ``build/handoff/checksums.txt``
     - SHA-256 of each file above
     - ``handoff``

The constraints are written by ``write_sdc`` in the session that reads the slow-corner parasitics.
Port budgets that count from the mean clock arrival (``irq`` in both modes) therefore appear with a ``-reference_pin`` on a register of the routed netlist, and they hold only with that netlist.

Building
--------

From a clean checkout the files are built in two steps:

.. code-block:: sh

   make signoff
   make handoff

``make signoff`` builds the database through the whole flow, then runs ``signoff`` with the parasitics check alone (``build/signoff/extract``) to extract the parasitics of each corner of the final database.
From those it writes the views and reads each one back, writes and checks the pad order and runs the lane report at both corners, and only then runs the full sign-off (``build/signoff/pamir``), which compares the committed copies with these files.
The other own reports follow, and the target fails if the verdict is not a pass or any report failed.
``make handoff`` writes the checksums last, and fails if a delivered file is missing.
``make handoff-update`` copies the text files into ``handoff/`` after a release run.

Checksums
---------

``scripts/checksums.sh`` writes ``build/handoff/checksums.txt`` with one ``sha256sum`` line for each delivered file, the path relative to the root of the checkout.
It fails, and writes nothing, if a file is missing or empty.
The receiving team checks a copy with ``sha256sum -c checksums.txt`` from the root of a tree with the same paths.

The file of the release 3.1 build is committed as ``handoff/checksums.txt`` (Runs, Release 3.1).
Its layout and netlists are:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - SHA-256
   * - ``pamir_chip.gds``
     - ``34b26ac1d0b4724617992c3eb84932f189f9a3e7f9eb845fc1fb5c94d8093735``
   * - ``pamir_chip.v``
     - ``4e6d1e1bb198eeb217900c7054cf642925d0ce8d3e42829cc7f04c5c2aa199e8``
   * - ``pamir_chip_pg.v``
     - ``af248acfa551a77d4afbc696524541af6b0ceeb59e626c518afe9e52ba0280e9``

The stream is written without timestamps and the SPEF views without the extraction's date, so a second build of the same commit gives the same checksums (Runs, Release 1.1).
Release 1.0's file, at commit a238368, belongs to a build that could not be made again (Runs, Repeatable build).

Pins and pad order
------------------

The function and timing of each pin are given in Interface, Ports and Interface, Pin timing.
``scripts/pad_order.tcl`` reads the pads from the final database and lists every signal and supply pad by side.
Each side is numbered from its first corner counterclockwise round the die, so south runs west to east, east south to north, north east to west and west north to south.
Note that the tables of Integration, Pad order count north and east from the other end.
Corner cells and I/O fillers are counted but not listed.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``side``
     - south, east, north or west
   * - ``position``
     - position on the side, from 1
   * - ``instance``
     - pad cell instance
   * - ``signal``
     - chip port, or supply net for a supply pad
   * - ``direction``
     - input, output or supply
   * - ``cell``
     - pad cell
   * - ``x_um``, ``y_um``
     - centre of the pad cell in die coordinates
   * - ``bond_x_um``, ``bond_y_um``
     - centre of the bond pad

The script also writes the same list as a reStructuredText table (``build/handoff/pad_order.rst``).
It then checks the pads against the pin table of Interface, Ports and against Integration, Pad order, and exits non-zero with a ``FAIL`` line for each of these:

* a port of the pin table without a pad, or with several
* a pad whose signal is not in the pin table, or a chip port without a pad
* a direction or side that differs from the pin table
* a side whose pads or pad cells differ in number or order from Integration, Pad order

A file that is missing or a table line that it cannot read is a failure as well.
``make pad-order-fault`` runs the check on a copy of the pin table with ``rst_n`` given as an output and on a copy of the pad order with ``tx_clk`` and ``tx_b_sob`` swapped, and passes only if both runs fail with the expected message.

The table below is a generated copy, taken from the final database of the release run (Runs, Release run), as is ``handoff/pad_order.csv``.

.. include:: generated/pad_order.rst

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - clock
     - pin
     - period, functional
     - period, shift
     - relation
   * - CORE_CLK
     - ``core_clk``
     - 8.68 ns
     - 50 ns
     - master
   * - TXCLK_DIV
     - none
     - 17.36 ns
     - CORE_CLK
     - CORE_CLK divided by two inside the chip, clocks the TX launch flops
   * - TXCLK
     - ``tx_clk``
     - 17.36 ns
     - 50 ns
     - TXCLK_DIV inverted and forwarded, so TX data change on its falling edge
   * - RXCLK
     - ``rx_clk``
     - 17.36 ns
     - CORE_CLK
     - asynchronous
   * - DCLK
     - ``dclk``
     - 16.0 ns or longer
     - CORE_CLK
     - asynchronous, runs continuously
   * - SCK
     - ``spi_sck``
     - 100 ns or longer
     - CORE_CLK
     - asynchronous, stops between transfers

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - constraints
   * - ``func``
     - 0
     - 0
     - ``pamir_chip_func.sdc``
   * - ``shift``
     - 1
     - 1
     - ``pamir_chip_shift.sdc``

In shift mode every domain clock is CORE_CLK through its test mux, so the inputs ``rx_clk``, ``dclk`` and ``spi_sck`` are not used.
The clock structure and insertion limits are given in Specification, Clocks and clocking.

Reset sequence
--------------

The chip is started in functional mode, with ``test_mode`` and ``scan_en`` low:

#. ``rst_n`` is held low for at least 100 ns while ``core_clk``, ``rx_clk`` and ``dclk`` run.
#. ``rst_n`` is released. Every domain leaves reset on its own clock, and ``tx_clk`` starts.
#. SPI transfers may start at once. A transfer whose ``spi_cs_n`` fell more than one CORE_CLK period before ``rst_n`` rose is ignored to its end, and one that fell later may be taken.
#. The host writes the control registers and sets ``CTRL.enable``, which lets the scheduler start work.

After the release the RX writer is unaligned and takes the first ``rx_q_sob`` as slot ``RX_ALIGN.slot`` of block 0.
The three soft resets in ``CTRL`` are asserted while their bit is 1.
Their minimum lengths, and what each reset clears alone and together, are given in Interface, Clocks, modes and resets.

Scan test
---------

The design is full scan with 12 chains, and only shift is specified.
The tester holds ``test_mode`` and ``scan_en`` high and ``rst_n`` high, and clocks ``core_clk`` at 20 MHz.
Chain ``k`` enters on ``rx_i_data[k]`` for ``k`` below 6 and on ``rx_q_data[k-6]`` otherwise, and leaves on ``tx_a_data[k]`` or ``tx_b_data[k-6]`` in the same way.
Each rising edge of ``core_clk`` shifts every chain by one bit, and the chain lengths are given in Specification, Test.

.. list-table::
   :header-rows: 1

   * - tester timing, from the rising edge of ``core_clk`` at its pin
     - value
   * - data inputs (``rx_i_*``, ``rx_q_*``, ``dec_*``, ``spi_cs_n``, ``spi_mosi``) driven
     - 5.0 ns to 20.0 ns after the edge
   * - scan outputs (``tx_a_data``, ``tx_b_data``) strobed
     - 20.0 ns before the next edge, no hold

Inputs that are not scan inputs are held steady during a load.
A chip reset in functional mode must follow every test, because the SCK side of the SPI target is not reset in test mode.

Registers
---------

The register map, the SPI protocol and the replica-table entry word are given in Interface, SPI and Interface, Registers.

Worst paths
-----------

``make path-wall`` writes ``build/handoff/path_wall_MODE_CORNER.txt`` for both modes at the slow and fast corners from the final database and sign-off's parasitics, one ``openroad`` session each (``scripts/path_wall.tcl``, targets in ``flow/paths.mk``).
Each file lists the five worst setup and the five worst hold paths of every path group, one line a path: the check, the group, the startpoint, the endpoint, and the slack, required time and arrival in ns.
A last word gives the check's role where it is not a plain setup or hold, such as recovery, removal, a latch or a max-delay bound.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - group
     - paths
   * - ``reg_to_reg``
     - CORE_CLK register to register
   * - ``reg_to_sram``
     - CORE_CLK register to an SRAM input
   * - ``sram_to_reg``
     - CORE_CLK SRAM output to a register
   * - ``bound_A_to_B``
     - registers and SRAM ports of clock A to those of clock B, one group for each ``set_max_delay`` between two clocks in the mode's constraints
   * - ``inputs``
     - input ports to registers
   * - ``outputs``
     - registers to output ports
   * - ``CLOCK_domain``, ``A_to_B``
     - any other group in which an endpoint's worst path lies, such as the RXCLK, DCLK and SCK domains and CORE_CLK to TXCLK_DIV

Every group of the first six rows must have a setup path, and a hold path unless a ``set_false_path -hold`` covers its clocks, or the report fails.
Each endpoint's worst setup and hold path is sorted into a group first, and a path that fits no group fails the report too.
At the slow corner in functional mode the file ends with the number of CORE_CLK endpoint pins within 0.1, 0.2 and 0.5 ns of zero setup slack, the scan data pins among them.
The files are not delivered and have no checksum.
``make path-wall-fault`` runs the report without its parasitics and on a copy of the database whose SRAM clock pins are cut, and both runs must fail.

Spare cells
-----------

The chip carries clusters of spare gates for later metal-only changes.
The placement stage (``flow/place.tcl``, with ``flow/spares.tcl``) places them once the cells are legal, before the scan chains and the clock tree, and holds every cell placed so far where it is.
In release 1.1 the ECO stage placed them around the routed cells of release 1.0.
Each cluster holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, a ``sg13g2_mux2_1``, a ``sg13g2_a21oi_1``, a ``sg13g2_buf_4``, a scan flop with reset (``sg13g2_sdfrbpq_1``), a ``sg13g2_tiehi`` and a ``sg13g2_tielo``.
The inputs are tied to the cluster's own tie cells at their non-controlling values (the NAND inputs and the AND inputs of the AOI high, all others low), and the outputs are open.
The flop is held in reset with its clock, data and scan pins low, so it is no clock-tree sink.
Every spare is marked dont_touch, and a change that uses one runs ``unset_dont_touch`` on it first.

The clusters stand on a 9 by 9 grid over the core at a pitch of 189.9 by 189.8 um.
A grid point over an SRAM or its keep-out moves to the nearest 30 um bin with free sites for the cluster, and a cluster is added beside any cell still more than 200 um from one.

A metal-only release takes only NAND2, NOR2 and inverter spares, at most one of each kind from any cluster, and builds any other gate from them.
Every cluster then keeps an unused cell of every kind, and the reach of release 2.0 (208.5 um) holds for each kind.
A used spare has its dont_touch cleared and its inputs moved from the cluster's tie nets to logic.
``make check-spares`` (``scripts/check_spares.tcl``) judges each cluster by the kinds that it still holds unused, and fails if any of the following is found:

* a cluster lacks a cell of its contents, or a spare is unplaced or has an unconnected supply
* an unused spare is not dont_touch or has an input that is not tied within its cluster
* a used spare is still dont_touch, has an undriven input or drives no load
* a placed standard cell lies more than 250 um (Manhattan distance to the centre of the cluster) from every cluster that holds an unused cell of one kind

A spare counts as used once an input is driven from outside its cluster's tie cells or its output drives a load, and a tie cell once it drives a load outside its cluster.
The check prints, for each kind, the clusters holding it unused, the used count and the worst distance, followed by the used cells and what they drive.
``make check-spares-fault`` uses both NAND2 cells of the cluster nearest the core centre and of every cluster within 250 um of it in a copy of the database, which leaves the cells around that cluster about 400 um from an unused NAND2.
The check must then fail for the NAND2 reach alone.

The clusters of the final database are listed below, as written by ``make spare-table`` (``scripts/spare_table.tcl``).
The table marks each used cell with the pins that it drives.
It is that of release 3.1, in which no spare is used.

.. include:: generated/spare_cells.rst

REV tie pairs
-------------

Each bit of ``REV`` is driven by the kept tie cell of its wrapper (``u_core/u_spi_regs/u_rev_N/tie.u_cell``).
The placement stage marks these sixteen cells dont_touch before it repairs the tie fanout, which would otherwise replace each of them by a copy beside its load.
After legalization it places a tie cell of the other value beside each (``rev_spare_N``), with its output open and marked dont_touch, so that a metal-only release can change any bit by moving its net from one cell to the other.
Release 2.1 moved bit 0 from its kept tie-low cell to the tie-high cell beside it; release 3.0 is a new placement in which every bit is driven by its kept cell.

``make check-rev-ties`` (``scripts/check_rev_ties.tcl``) reads ``REVISION`` from the ``spi_regs.v`` that ``design.json`` lists, and ``SPI_REGS`` names another file.
``make check-rev-ties-fault`` also checks the database against a copy of ``rtl/spi_regs.v`` with bit 0 of ``REVISION`` flipped, which must fail for bit 0 alone.
Each bit's pair is its kept tie cell and the nearest tie of the other value within 10 um, each tie serving one bit.
While the kept cell drives a net, its partner must be open, and a pair in which both cells drive the net fails.
Once the kept cell is open, the partner must drive the bit's net, which is the wrapper's net (``u_core/u_spi_regs/u_rev_N/value``) where the change kept it and otherwise the net that the partner drives.
The bit's net must have loads and no other driver, its driver must give the bit of ``REVISION``, and the kept cell and the open tie of every pair must be dont_touch.
``make check-rev-ties-fault`` removes the open tie beside bit 9 from a copy, and the check must then fail for that bit alone.
It also checks the database against the ``REVISION`` of the other release (``REV_OTHER``, by default ``rtl/spi_regs.v``), which differs in bit 0 only, and the check must then fail for bit 0 alone.

Open items
----------

The open items of the hand-off are listed in the status section of the README.
