Known risks
===========

CORE_CLK and RXCLK enter at the northwest corner, and the eight sample banks stand in the middle of the core, two columns of four with the logic spine between them.
The requirements name four risks of this arrangement: the far banks press against the insertion cap, interface flops cannot trade skew for margin, the 32-bit read buses crowd the spine and the bank channels, and each cancellation write-back is fixed at five core cycles after its read.
Each is answered here with figures.

The figures come from the first closure run (Closure runs, section "First closure run", clone at commit b832973), with the parasitics that sign-off extracted from its final database.
They stand until the release run's figures replace them.
The slow corner is 1.08 V and 125 C with maximum RC, and the fast corner 1.32 V and -40 C with minimum RC, both in functional mode.

``scripts/known_risks.tcl`` produces them for one corner a session and exits non-zero when a limit is missed or a figure cannot be found.
On the first closure run it fails at both corners, on ``spi_mosi`` and on the missing bench assertion, as described below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - variable
     - use
   * - ``ODB``, ``SPEF``
     - final database and the parasitics of the corner, both required
   * - ``CORNER``
     - ``slow`` (default) or ``fast``
   * - ``MODE``
     - ``func``, the only mode judged
   * - ``REPORT``
     - report file, default ``build/handoff/known_risks_CORNER.txt``, whose first line names the script and its inputs
   * - ``PICTURE``
     - heat map, default ``build/handoff/routing_use.png``
   * - ``KNOWN_RISKS_SRAM_CAP``
     - a tighter insertion cap in ns for every SRAM clock pin, never a looser one

SRAM clock insertion
--------------------

The insertion delay of an SRAM is the latest rising arrival at its clock pin, counted from the clock's edge at its port, so the input pad is included.
The caps are those of the requirements: 3.5 ns for CORE_CLK and 3.0 ns for DCLK, which clocks port A of the return buffer.
The distance is taken from the centre of the ``core_clk`` pad to the clock pin, along x and y.

.. list-table::
   :header-rows: 1

   * - SRAM
     - pin
     - clock
     - place
     - distance (um)
     - slow (ns)
     - fast (ns)
     - cap (ns)
   * - ``u_store/u_bank0``
     - A_CLK
     - CORE_CLK
     - west column, row 1
     - 1,776
     - 2.540
     - 1.147
     - 3.5
   * - ``u_store/u_bank1``
     - A_CLK
     - CORE_CLK
     - west column, row 2
     - 1,676
     - 2.552
     - 1.153
     - 3.5
   * - ``u_store/u_bank2``
     - A_CLK
     - CORE_CLK
     - west column, row 3
     - 1,255
     - 2.571
     - 1.121
     - 3.5
   * - ``u_store/u_bank3``
     - A_CLK
     - CORE_CLK
     - west column, row 4
     - 1,155
     - 2.601
     - 1.129
     - 3.5
   * - ``u_store/u_bank4``
     - A_CLK
     - CORE_CLK
     - east column, row 1
     - 2,493
     - 2.519
     - 1.136
     - 3.5
   * - ``u_store/u_bank5``
     - A_CLK
     - CORE_CLK
     - east column, row 2
     - 2,393
     - 2.515
     - 1.133
     - 3.5
   * - ``u_store/u_bank6``
     - A_CLK
     - CORE_CLK
     - east column, row 3
     - 1,972
     - 2.400
     - 1.058
     - 3.5
   * - ``u_store/u_bank7``
     - A_CLK
     - CORE_CLK
     - east column, row 4
     - 1,872
     - 2.403
     - 1.060
     - 3.5
   * - ``u_table``
     - A_CLK
     - CORE_CLK
     - north edge
     - 1,196
     - 2.642
     - 1.155
     - 3.5
   * - ``u_return_buffer``
     - A_CLK
     - DCLK
     - south edge
     - 3,056
     - 2.812
     - 1.073
     - 3.0
   * - ``u_return_buffer``
     - B_CLK
     - CORE_CLK
     - south edge
     - 3,026
     - 2.578
     - 1.154
     - 3.5

Rows count from the south.
Every pin is within its cap at both corners.
The farthest bank, ``u_bank4`` in the southeast corner of the island, arrives at 2.519 ns, and the latest bank is ``u_bank3`` at 2.601 ns, 0.90 ns under the cap.
The banks span 0.201 ns at the slow corner and arrival does not follow distance, because the tree balances each bank's clock pin with its registers.
The latest CORE_CLK pin of all is the replica table at 2.642 ns.

Interface flops
---------------

Every interface pin must meet exactly one flop.
An input counts the flops whose data pins it reaches before any other register, and an output counts the flops that start its paths.
Asynchronous clears and clock-gate enables are counted apart, because neither captures the pin's data.
The scan input of an RX capture flop is on the same flop and is not a second one.

A flop has useful skew when its clock arrival lies more than half its tree's skew limit from the tree's mean, that is more than 0.30 ns on CORE_CLK and TXCLK_DIV (a branch of the CORE_CLK tree) and more than 0.25 ns on RXCLK and DCLK.
SCK has no skew limit of its own and takes the tightest bound, 0.25 ns.
The mean is taken over every register clock pin of the clock, using the earlier of the two transitions so that flops on the falling edge count alike.

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - flops per pin
     - mean slow (ns)
     - largest difference slow (ns)
     - mean fast (ns)
     - largest difference fast (ns)
   * - ``rx_i_*`` (7)
     - RXCLK
     - 1
     - 1.694
     - -0.137
     - 0.698
     - -0.057
   * - ``rx_q_*`` (7)
     - RXCLK
     - 1
     - 1.694
     - -0.146
     - 0.698
     - -0.064
   * - ``dec_*`` (6)
     - DCLK
     - 1
     - 2.944
     - -0.040
     - 1.121
     - -0.024
   * - ``tx_a_*`` (7)
     - TXCLK_DIV
     - 1
     - 5.307
     - +0.039
     - 2.162
     - +0.014
   * - ``tx_b_*`` (7)
     - TXCLK_DIV
     - 1
     - 5.307
     - -0.026
     - 2.162
     - -0.012
   * - ``spi_cs_n``
     - CORE_CLK
     - 1
     - 2.532
     - +0.115
     - 1.119
     - +0.051
   * - ``spi_mosi``
     - SCK
     - 3
     - 1.526
     - -0.008
     - 0.596
     - -0.006
   * - ``spi_miso``
     - SCK
     - 1
     - 1.526
     - +0.056
     - 0.596
     - +0.025
   * - ``irq``
     - CORE_CLK
     - 1
     - 2.532
     - +0.138
     - 1.119
     - +0.056

No interface flop has useful skew at either corner.
The RX capture flops sit 0.13 to 0.15 ns ahead of the RXCLK mean at the slow corner, all within 16 ps of each other, so the pins farthest down the west edge see no later capture clock than those near ``rx_clk``.

On the first closure run, whose RTL is the frozen one, ``spi_mosi`` missed the rule.
It reaches three flops of the SCK domain directly: ``shift[0]``, ``addr[0]`` and ``wr_data[0]`` of ``u_spi_slave``, because the address and the write word each take their last bit straight from the pin.
The three clock arrivals lie within 16 ps of each other, but the pin does not meet exactly one flop, and the script fails on it.
Since commit 04d1013 the command and the write word load from the shift register on the falling edge after the last bit, and on the database of commit ba9c4e3 ``spi_mosi`` meets ``shift[0]`` alone and the script passes at both corners.
``spi_cs_n`` meets one flop, the first stage of its CORE_CLK synchronizer (``u_spi_regs/u_sync_select``), and besides it enables the SCK clock gate and clears 39 flops asynchronously, as the specification describes.

Routing use
-----------

The share of routing tracks in use is measured on the final routed database.
A layer offers its area divided by its pitch as track length, and the share is the length of signal wire on that layer over that track length.
Each wire segment counts the length of its centre line inside the rectangle that holds that line.
Vias and the power grid are left out, and a wrong-way jog counts only its length.

The spine is the gap between the two bank columns over the height of the island (300 um by 1,004 um).
A channel is the gap between the facing pin edges of one bank pair, over the width of the banks (417 um by 100 um).
All rectangles are read from the placed banks, so the figures follow the floorplan.
The core includes the macros, which cover about a quarter of it.

.. list-table::
   :header-rows: 1

   * - region
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - all layers
   * - spine
     - 0.8%
     - 20.3%
     - 22.1%
     - 36.7%
     - 10.7%
     - 4.9%
     - 17.1%
   * - channel of banks 0 and 1
     - 1.1%
     - 23.7%
     - 35.4%
     - 13.5%
     - 49.4%
     - 1.4%
     - 24.1%
   * - channel of banks 2 and 3
     - 0.6%
     - 23.1%
     - 35.0%
     - 12.0%
     - 32.1%
     - 2.0%
     - 20.0%
   * - channel of banks 4 and 5
     - 1.2%
     - 23.1%
     - 33.4%
     - 11.2%
     - 37.1%
     - 5.1%
     - 20.8%
   * - channel of banks 6 and 7
     - 0.7%
     - 23.4%
     - 29.2%
     - 10.3%
     - 34.1%
     - 5.3%
     - 19.1%
   * - whole core
     - 0.7%
     - 12.3%
     - 14.2%
     - 11.7%
     - 6.2%
     - 2.3%
     - 8.6%

The spine uses twice the share of the whole core, and the channels between 2.2 and 2.8 times.
The busiest layers are Metal4, a vertical layer, in the spine (36.7%) and Metal5, a horizontal one, in the channels (up to 49.4%).
No limit is set on these shares, and global routing of the run had no overflow.

.. image:: images/routing_use.png
   :width: 600
   :alt: heat map of routing track use over the die

Each 8 um bin of the heat map shows the mean share of its tracks over Metal1 to TopMetal1, from dark blue at none to red at 50% and above.
The macros are outlined in grey and the measured rectangles in white.

Cancellation write-back
-----------------------

An immediate assertion in ``rtl/canceller.v`` (commit a10b3b1) holds every cancellation write-back to exactly five core cycles after its read, in every bench run on the RTL; a copy with the write-back one cycle late fails case ``wrap`` on it. Synthesis leaves it out, so the gate-level runs do not evaluate it.
The script looks in ``tb/`` and ``rtl/`` for an assertion that names the write-back port ``k_valid``, and fails while there is none, as on the frozen RTL.

Before the assertion, the rule was covered as follows:


* The workload case reads ``cancel_cycles``, from the first estimation read to the last write-back, and fails outside 129 to 260 cycles.
  The canceller counts it up to the cycle in which it drives its last write-back on K, so the figure rises if the canceller's own pipeline grows, but not if a stage is added inside the store.
* The sample store pipeline model (Protocol models, section "Sample store pipeline") fixes the write-back at five cycles after the read and checks the ordering rules with it.
  It takes the delay as given and does not read the RTL.
* K owns the group that C owned five cycles earlier, so a write-back one cycle early or late goes to a neighbouring bank group.
  Such a fault shows in the bench only as wrong samples when those words are read again.
