Integration
===========

Pamir-SIC is a standalone chip with a full pad ring of the IHP SG13G2 I/O library.
Each signal port has one pad cell, named ``u_pad_`` followed by the port name, and the core logic behind it.
The pad order keeps the pinout of the part that the chip replaces, with the lanes grouped on their own sides so that each lane's pins, clock and capture or launch flops stay together.

Pad order
---------

Positions count from the corner named in the heading of each table.
Supply pads stand at the ends of each side, outside the lane groups.

North, west to east
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - position
     - pad
     - cell
   * - 1
     - ``core_clk``
     - ``sg13g2_IOPadIn``
   * - 2
     - ``rst_n``
     - ``sg13g2_IOPadIn``
   * - 3
     - ``spi_sck``
     - ``sg13g2_IOPadIn``
   * - 4
     - ``spi_cs_n``
     - ``sg13g2_IOPadIn``
   * - 5
     - ``spi_mosi``
     - ``sg13g2_IOPadIn``
   * - 6
     - ``spi_miso``
     - ``sg13g2_IOPadOut16mA``
   * - 7
     - ``irq``
     - ``sg13g2_IOPadOut16mA``
   * - 8
     - ``test_mode``
     - ``sg13g2_IOPadIn``
   * - 9
     - ``scan_en``
     - ``sg13g2_IOPadIn``
   * - 10
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
   * - 11
     - IOVSS
     - ``sg13g2_IOPadIOVss``
   * - 12
     - VDD
     - ``sg13g2_IOPadVdd``
   * - 13
     - VSS
     - ``sg13g2_IOPadVss``

West, north to south
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - position
     - pad
     - cell
   * - 1
     - ``rx_clk``
     - ``sg13g2_IOPadIn``
   * - 2
     - ``rx_i_valid``
     - ``sg13g2_IOPadIn``
   * - 3 to 8
     - ``rx_i_data[5]`` to ``rx_i_data[0]``
     - ``sg13g2_IOPadIn``
   * - 9
     - ``rx_q_sob``
     - ``sg13g2_IOPadIn``
   * - 10 to 15
     - ``rx_q_data[5]`` to ``rx_q_data[0]``
     - ``sg13g2_IOPadIn``
   * - 16
     - VDD
     - ``sg13g2_IOPadVdd``
   * - 17
     - VSS
     - ``sg13g2_IOPadVss``
   * - 18
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
   * - 19
     - IOVSS
     - ``sg13g2_IOPadIOVss``

East, north to south
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - position
     - pad
     - cell
   * - 1
     - VDD
     - ``sg13g2_IOPadVdd``
   * - 2
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
   * - 3
     - ``tx_a_valid``
     - ``sg13g2_IOPadOut16mA``
   * - 4 to 9
     - ``tx_a_data[5]`` to ``tx_a_data[0]``
     - ``sg13g2_IOPadOut16mA``
   * - 10
     - ``tx_clk``
     - ``sg13g2_IOPadOut16mA``
   * - 11
     - ``tx_b_sob``
     - ``sg13g2_IOPadOut16mA``
   * - 12 to 17
     - ``tx_b_data[5]`` to ``tx_b_data[0]``
     - ``sg13g2_IOPadOut16mA``
   * - 18
     - IOVSS
     - ``sg13g2_IOPadIOVss``
   * - 19
     - VSS
     - ``sg13g2_IOPadVss``

South, west to east
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - position
     - pad
     - cell
   * - 1
     - VDD
     - ``sg13g2_IOPadVdd``
   * - 2
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
   * - 3, 4
     - ``dec_data[1]``, ``dec_data[0]``
     - ``sg13g2_IOPadIn``
   * - 5
     - ``dec_valid``
     - ``sg13g2_IOPadIn``
   * - 6
     - ``dclk``
     - ``sg13g2_IOPadIn``
   * - 7
     - ``dec_last``
     - ``sg13g2_IOPadIn``
   * - 8, 9
     - ``dec_data[3]``, ``dec_data[2]``
     - ``sg13g2_IOPadIn``
   * - 10
     - IOVSS
     - ``sg13g2_IOPadIOVss``
   * - 11
     - VSS
     - ``sg13g2_IOPadVss``

``core_clk`` is the first pad after the NW corner and ``rx_clk`` the first below it, so both clocks enter at one corner.
``tx_clk`` and ``dclk`` sit in the middle of their lanes to keep the clock-to-data distances of each lane short and even.
The four corners hold ``sg13g2_Corner``, the gaps are closed with the ``sg13g2_Filler`` cells, and a 70 um bond pad is placed outside each pad cell.
On the die of 2,419 um each side has 1,779 um between its corner cells, and the longest (west and east, 19 pads) uses 1,520 um of it for pads.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - net
     - use
     - nominal
     - sign-off corners
     - pads
   * - VDD, VSS
     - core logic, SRAMs and the pad's core side
     - 1.2 V
     - 1.08 V slow, 1.32 V fast
     - one pair on each side
   * - IOVDD, IOVSS
     - pad drivers and receivers
     - 3.3 V
     - 3.0 V slow, 3.6 V fast
     - one pair on each side

The pad cells join the four rings by abutment.
The core grid is fed from the core ring, which connects to every VDD and VSS pad.
Static IR drop is checked to 3% on each rail.
Simultaneous switching of the sixteen TX outputs against the east side's single I/O pair is not analysed by the sign-off flow, so it must be checked with the board's own supply model.

Board and pin conditions
------------------------

Every output drives an 8 pF board load, and timing is signed off against that load.
The pin timing of each lane is given in Interface, Pin timing, and the per-lane budgets in Specification, Clocks and clocking.

.. list-table::
   :header-rows: 1

   * - pins
     - board condition
   * - ``core_clk``
     - 115.2 MHz in functional operation, 20 MHz in scan shift
   * - ``rx_clk`` and RX lanes
     - 57.6 MHz from the demodulator, data centre-aligned
   * - ``dclk`` and DEC lane
     - at most 62.5 MHz from the decoder
   * - ``tx_clk`` and TX lanes
     - forwarded to the decoder, data changes on the falling edge of ``tx_clk``
   * - SPI
     - at most 10 MHz, mode 0
   * - ``test_mode``, ``scan_en``
     - tied low on the board in functional operation
   * - ``rst_n``
     - held low for at least 100 ns with ``core_clk``, ``rx_clk`` and ``dclk`` running

``tx_clk`` starts once ``rst_n`` is high and runs whenever ``core_clk`` runs, so the decoder sees a free-running forwarded clock.
The RX inputs must be driven from the same ``rx_clk`` edge on every pin of both lanes, because the chip has no per-pin deskew.

Hand-off views
--------------

The Makefile builds every view from a clean checkout into the build folder.
The text views of the release run (LEF, Liberty, written constraints and TX tables) are also committed under ``handoff/``, and sign-off compares them with the ones it built (Hand-off, Delivered files); the layout, netlists and parasitics are not committed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - the full chip with seal ring and metal fill
   * - LEF
     - abstract of the chip with its pad pins
   * - Liberty
     - timing model of the chip pins at the slow and fast corners
   * - netlist
     - Verilog of the routed chip, pad cells included
   * - SPEF
     - extracted parasitics of the routed chip
   * - SDC
     - constraints for the functional and the scan shift modes
   * - pad order
     - the tables above, as used by the floorplan
   * - lane report
     - margin and skew of every lane at the slow and fast corners (RX I, RX Q, DEC spread, TX data-to-TXCLK skew)

``make views`` writes them from the final database and the parasitics of the last sign-off run, one corner a session, and reads each back.
The Liberty model has no arcs for the TX data outputs, because their launch clock TXCLK_DIV is generated inside the chip and ``write_timing_model`` ties an arc only to a port on which the launching clock is defined.
Defining TXCLK_DIV on ``core_clk`` as well gives those arcs, but the model then drops the insertion delay of ``core_clk`` and writes the rising edge of ``tx_clk`` after a falling edge of ``core_clk``, so it is not done.
Instead each functional session writes a table beside the model (``pamir_tx_outputs_slow.txt``, ``pamir_tx_outputs_fast.txt``) with the earliest and latest arrival of every TX pin from the rising edge of ``core_clk`` that launches it and from the falling edge of ``tx_clk``, and the read-back fails if a pin is missing from it.
The table counts the derates of the constraints and the Liberty arcs do not, so the table is the more pessimistic.

Lane margins and skew
---------------------

The lane report (``make lane-report``) reads the routed database in functional mode with the parasitics of one corner, and each corner in its own session.
Every RX and DEC pin reaches exactly one flop.
The margin of a pin is the arrival of the capture clock at the flop's clock pin minus the arrival of the data at its D pin, both counted from the clock edge at the chip's clock pin, so the input delay and the pad are included.
The late margin pairs the latest data with the earliest clock, as the setup check does, and the early margin the earliest data with the latest clock, as the hold check does.
The spread of a lane is the larger of its late and early spreads, and the spread across the RX lanes is taken the same way over the pins of both.

The offset of a TX pin is the data arrival at its port minus the arrival of the falling edge of ``tx_clk`` at its port, both launched by the same TXCLK_DIV edge.
Offsets are taken for rising and falling data, late data against the late clock and early against early, so the common clock path cancels.
The TX skew is the spread of all offsets together with zero, so data that leave uniformly late or early also count.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
   * - spread of lane ``rx_i``, ``rx_q`` and ``dec``
     - 0.4 ns
   * - spread across both RX lanes
     - 1.0 ns
   * - TX skew
     - 0.8 ns

Each TX lane is judged on its own and both lanes together, against the same limit.
Every pin row also gives the pad's side and centre along its edge, and the setup and hold slack against the pin's budget, and each lane names its worst pins.
For each RX lane the report sets the pin farthest down the west edge against the pin with the earliest capture clock, which answers the known risk of the requirements.
The report is written to ``build/handoff/lanes_slow.txt`` and ``lanes_fast.txt``, with its generator and inputs on the first line.
It fails when a pin reaches no flop or several, when a pin is unconstrained or its pad is missing or on another side, when a path or an arrival is missing, when a slack is negative, or when a figure exceeds its limit. ``make lane-report-fault`` shows it failing on a TX skew limit of 0 ns.
