Interface
=========

Pamir-SIC is seen from outside through five interfaces: the RX symbol input from the demodulator, the TX LLR output to the decoder, the DEC return of re-encoded bits from the decoder, the SPI target for the host, and the chip clock, reset and test pins.
This chapter gives everything that is visible at the pins and in the registers.
A testbench that drives the pins as described here and predicts the outputs with the arithmetic of `Arithmetic`_ is complete.

Ports
-----

All ports are 3.3 V pad cells of the kit's I/O library.
Inputs use ``sg13g2_IOPadIn`` and every output uses ``sg13g2_IOPadOut16mA``.
Buses are listed most significant bit first where the pad order allows.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - port
     - dir
     - side
     - clock
     - function
   * - ``core_clk``
     - in
     - north
     - own
     - CORE_CLK, 115.2 MHz (50 ns in scan shift)
   * - ``rst_n``
     - in
     - north
     - async
     - chip reset, active low
   * - ``spi_sck``
     - in
     - north
     - own
     - SPI clock, at most 10 MHz, mode 0
   * - ``spi_cs_n``
     - in
     - north
     - SCK
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - north
     - SCK
     - SPI data in, sampled on the rising edge of ``spi_sck``
   * - ``spi_miso``
     - out
     - north
     - SCK
     - SPI data out, changed on the falling edge of ``spi_sck``, low while ``spi_cs_n`` is high
   * - ``irq``
     - out
     - north
     - CORE_CLK
     - interrupt, active high, level
   * - ``test_mode``
     - in
     - north
     - static
     - 0 in functional operation, 1 in scan
   * - ``scan_en``
     - in
     - north
     - static
     - scan shift enable, 0 in functional operation
   * - ``rx_clk``
     - in
     - west
     - own
     - RXCLK, 57.6 MHz from the demodulator
   * - ``rx_i_valid``
     - in
     - west
     - RXCLK
     - the symbol on ``rx_i_data`` and ``rx_q_data`` is valid
   * - ``rx_i_data[5:0]``
     - in
     - west
     - RXCLK
     - in-phase soft symbol, two's complement; scan-in of chains 0 to 5
   * - ``rx_q_sob``
     - in
     - west
     - RXCLK
     - the valid symbol is the first symbol of a slot
   * - ``rx_q_data[5:0]``
     - in
     - west
     - RXCLK
     - quadrature soft symbol, two's complement; scan-in of chains 6 to 11
   * - ``tx_a_valid``
     - out
     - east
     - TXCLK
     - a symbol is on ``tx_a_data`` and ``tx_b_data``
   * - ``tx_a_data[5:0]``
     - out
     - east
     - TXCLK
     - LLR of the in-phase bit, or header field; scan-out of chains 0 to 5
   * - ``tx_clk``
     - out
     - east
     - own
     - TXCLK, 57.6 MHz, forwarded; data changes on its falling edge
   * - ``tx_b_sob``
     - out
     - east
     - TXCLK
     - the symbol is a burst header
   * - ``tx_b_data[5:0]``
     - out
     - east
     - TXCLK
     - LLR of the quadrature bit, or header field; scan-out of chains 6 to 11
   * - ``dec_data[3:0]``
     - in
     - south
     - DCLK
     - DEC nibble
   * - ``dec_valid``
     - in
     - south
     - DCLK
     - ``dec_data`` holds a nibble
   * - ``dclk``
     - in
     - south
     - own
     - DCLK from the decoder, at most 62.5 MHz
   * - ``dec_last``
     - in
     - south
     - DCLK
     - the valid nibble is the last of a frame

Scan chain ``k`` (0 to 11) enters on ``rx_i_data[k]`` for ``k`` below 6 and on ``rx_q_data[k-6]`` otherwise, and leaves on ``tx_a_data[k]`` or ``tx_b_data[k-6]`` in the same way.

Pin timing
----------

RX and DEC inputs are sampled on the rising edge of their own clock at the pin.
The RX inputs change between 2.0 ns and 9.0 ns after a rising edge of ``rx_clk``, and the DEC inputs between 1.5 ns and 8.0 ns after a rising edge of ``dclk``.
TX outputs change on the falling edge of ``tx_clk``, and the decoder samples them on the rising edge, with 7.0 ns of setup and 2.0 ns of hold.
The board load on every output is 8 pF.
The host runs SPI in mode 0 and changes ``spi_cs_n`` and ``spi_mosi`` within 20 ns after a falling edge of ``spi_sck``, and the target samples them on the next rising edge.
``spi_cs_n`` therefore falls at least half an SCK period before the first rising edge of a transfer, and rises no earlier than the falling edge that follows its last rising edge.
``spi_miso`` changes after a falling edge of ``spi_sck`` and is valid 20 ns before the next rising edge, where the host samples it.
``irq`` is a level that the host samples through its own synchronizer, so it has no pin timing to a clock edge. It changes within 1.736 ns (20% of the CORE_CLK period) of the mean arrival of CORE_CLK at the registers.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - relation
   * - CORE_CLK
     - ``core_clk``
     - 8.68 ns
     - master
   * - TXCLK_DIV
     - CORE_CLK divided by two
     - 17.36 ns
     - synchronous to CORE_CLK
   * - TXCLK
     - ``tx_clk``, TXCLK_DIV inverted
     - 17.36 ns
     - forwarded
   * - RXCLK
     - ``rx_clk``
     - 17.36 ns
     - asynchronous
   * - DCLK
     - ``dclk``
     - 16.0 ns or longer
     - asynchronous, runs continuously
   * - SCK
     - ``spi_sck``
     - 100 ns or longer
     - asynchronous, stops between transfers

The chip has two modes.
In functional mode ``test_mode`` and ``scan_en`` are 0.
In scan shift mode both are 1, every domain clock is replaced by CORE_CLK at 20 MHz, reset synchronizers and the SPI clear are bypassed, and every clock gate is open.
Only shift is specified for scan; capture patterns are outside this interface.

There is one chip reset and three soft resets.
Each reset is released synchronously in every clock domain that it reaches, and asserted asynchronously except on the DCLK side (below).
A structure that spans two clocks is reset in both, and its port accepts a transfer again only when both sides are out of reset.

.. list-table::
   :header-rows: 1
   :widths: 16 24 40 20

   * - reset
     - source
     - what it clears
     - minimum length
   * - chip
     - ``rst_n`` low
     - everything, registers included; SRAM contents are kept but no control depends on them
     - 100 ns
   * - RX path
     - ``CTRL.rx_reset``
     - RX capture and FIFO, RX writer alignment; the writer is unaligned afterwards
     - 1 us
   * - DEC path
     - ``CTRL.dec_reset``
     - DEC capture and frame checker, and every return-buffer slot that waits for a frame, on both sides
     - 1 us, and at least three DCLK periods
   * - core datapath
     - ``CTRL.core_reset``
     - scheduler, canceller, combiner, store pipeline, LLR FIFO and TX output, every entry's state, every return-buffer slot on both sides and the DEC frame capture
     - 1 us, and at least three DCLK periods

The chip reset, and every soft reset in the CORE_CLK, RXCLK and TXCLK domains, take effect without a clock, because they are asserted asynchronously.
The DEC and core resets reach the DCLK side on DCLK edges: that side enters and leaves reset on the second or third rising DCLK edge after the CORE_CLK edge that follows the ``CTRL`` write, so that the return buffer is written only in step with DCLK and keeps the slots that hold decoded bits.
The minimum lengths leave a wide margin over the cells' reset pulse width and over the four CORE_CLK cycles that a soft reset bit needs to reach every domain, and cover the three DCLK cycles of the DEC side.
A domain whose clock is stopped leaves reset at its first clock edges after the release, and the ports that it shares stay closed until then.
A soft reset is asserted while its register bit is 1, so a write of 1 followed by a write of 0 gives a pulse of at least one SPI transfer (4 us at 10 MHz), which is longer than 1 us.

What each reset does alone:

* RX path. Samples arriving while the reset is asserted are not captured.
  Samples that the RX FIFO and the writer hold and have not yet written to the store are discarded.
  After the release the writer is unaligned and discards samples until the first ``rx_q_sob``; these samples are counted in ``RX_SKIPPED``, not in ``RX_DROPPED``.
  The first start-of-burst after the release is slot ``RX_ALIGN.slot`` of the filling block.
  Every replica of the processing block that reaches into the filling block becomes ineligible until the next block swap, and the writer does not write until every pass in flight that reads the filling block has ended (it keeps discarding and counting ``RX_SKIPPED`` meanwhile, and keeps counting start-of-burst pulses, so slot numbering is not lost).
* DEC path. Nibbles arriving while the DCLK side is in reset are not captured.
  Every slot that was waiting for a frame is released, and its entry returns from SENT to PENDING.
  Slots that hold decoded bits for a pending cancellation are kept.
  After the release the next valid nibble starts a frame, so a frame cut by the reset fails the length check and is dropped.
  A frame whose completion reaches the core (DEC frames, below) after the ``CTRL`` write that sets ``dec_reset`` is taken is lost: it is not taken, it may or may not be counted in ``CNT_DEC_DROPPED``, and its entry is sent again.
  No combine starts while the DEC reset is asserted.
* Core datapath. Every entry returns to IDLE and every return-buffer slot is released on both sides, so no slot is left held.
  A TX burst in progress ends at once (``tx_a_valid`` falls), asynchronously to ``tx_clk``, so the last symbol of a cut burst is not held to the decoder's setup and hold.
  A DEC frame in progress is dropped as after a DEC reset.
  Registers, counters, SRAM contents, the RX path and the block position are kept.
  The replica table takes no command while the reset holds its entries (Table commands in the datapath reset, below).
  The host sets the entries valid again to resume.
* Chip. All of the above, and every register returns to its reset value.

Ports in reset: the RX capture takes no sample, the DEC capture takes no nibble, TX shows ``tx_a_valid`` and ``tx_b_sob`` low, the replica table refuses ``TABLE_CMD`` while the core datapath is in reset, and the SPI target ignores transfers while the core is in chip reset.
Writes to every other register, ``TABLE_ADDR``, ``TABLE_LO``, ``TABLE_HI`` and ``CTRL`` among them, are taken during a datapath reset, because the logic behind them is reset by the chip reset only.

Table commands in the datapath reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command logic of the replica table is reset by the chip reset, and the entries by the datapath reset.
It sees the datapath reset asserted from the CORE_CLK cycle after the one in which the ``CTRL`` write that sets ``core_reset`` is taken, until two cycles after the one in which the ``CTRL`` write that clears it is taken.
In that time it carries out no command.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - ``TABLE_CMD`` written while the command logic sees the reset, with any of bits 0, 1 and 2
     - refused: no SRAM write, no read into ``TABLE_LO`` and ``TABLE_HI``, no change of entry state; ``IRQ_STATUS.table_err`` is set
   * - a command waiting for its turn, or under way, in the first cycle in which the command logic sees the reset
     - dropped in that cycle, with ``table_err`` set; a word that it has already written to the SRAM stays there, and no other part is carried out
   * - ``TABLE_CMD`` taken in cycle 2 or later, counting the cycle in which the ``CTRL`` write that clears ``core_reset`` is taken as cycle 0
     - carried out as usual
   * - ``TABLE_CMD`` taken in cycle 1 of that count
     - refused, as in the reset
   * - chip reset, alone or with the datapath reset
     - every command is cleared without a flag, and ``table_err`` returns to 0 with the rest of ``IRQ_STATUS``

A word is written to the SRAM in the cycle after its write has had its turn, and a command with bit 0 alone is finished then.
A command with bits 0 and 2 can therefore be dropped after its word is stored, and the entry then reads IDLE with the new word in the SRAM.
A set-valid is under way until the cycle in which its entry takes PENDING, so one whose last cycle falls in the reset is dropped with ``table_err`` set.
A read is finished at the edge at which its word reaches ``TABLE_LO`` and ``TABLE_HI``, so it is dropped if the command logic sees the reset in the cycle before that edge.
During and after the reset ``ENTRY`` reads IDLE for every entry until the host sets it valid again, and ``TABLE_LO`` and ``TABLE_HI`` keep the last value that the host wrote or read.
CORE_CLK must run during SPI transfers.
A write takes effect on the third or fourth rising edge of CORE_CLK after the falling edge of ``spi_sck`` that follows its 40th bit, and the next transfer must not reach the falling edge after its 8th bit before then.
A command ends within 16 cycles and the next write takes effect at least one transfer (about 460 cycles at 10 MHz) later, so from the pins the cycle 1 row is never reached and a command is dropped only where the chip starts from an unknown state.
``tx_clk`` runs whenever CORE_CLK runs and ``rst_n`` is high.

Data formats
------------

Store and blocks
~~~~~~~~~~~~~~~~

The RX writer stores symbols into two blocks of 4096 symbols.
A block holds eight slots of 512 symbols.
Symbol ``n`` of the store (0 to 8191, block 1 from 4096) is symbol ``n mod 512`` of slot ``(n / 512) mod 8`` of block ``n / 4096``.
One block is filling while the other is processed.
After a chip reset block 0 fills first, and block 1 is the (empty) processing block of epoch 0.
When the writer has stored the last symbol of slot 7 of the filling block, the blocks swap: the filled block becomes the processing block, the epoch counter advances by one (modulo 16), and the writer continues with slot 0 of the other block.
At the swap every entry of the block that was processed returns to IDLE, and those that were PENDING, SENT or DECODED are counted in ``CNT_UNDECODED``.

A stored sample is the received 6-bit value times four, an 8-bit two's complement number (so -128 to 124).

RX symbols and slot alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A symbol is received on each rising edge of ``rx_clk`` with ``rx_i_valid`` high.
``rx_q_sob`` is read only with ``rx_i_valid`` high and marks a slot boundary.
The writer counts slots by these pulses and symbols within a slot by itself.
Once aligned, it expects a pulse on symbol 0 of every slot.

* A pulse on any other symbol is ignored for alignment and counted in ``CNT_RX_ALIGN_ERR`` (interrupt ``rx_align``). The writer keeps its own count.
* A missing pulse on symbol 0 is counted in the same way, and the writer goes on.

Bursts and replicas
~~~~~~~~~~~~~~~~~~~

A burst is 512 QPSK symbols.
Each replica-table entry describes one burst of one block: entries 0 to 31 belong to block 0, entries 32 to 63 to block 1.
A replica of the burst starts at symbol ``512 * slot + 4 * offset`` of the entry's block and is 512 symbols long.
Store addresses wrap modulo 8192, so a replica in slot 7 with a non-zero offset ends in slot 0 of the other block.

A replica is eligible when every one of its symbols has been written since the start of the epoch in which its block filled, or (for a tail in the filling block) has been written in the current epoch with no RX reset since the last swap.

TX bursts
~~~~~~~~~

Each TX burst is 513 symbols on consecutive TXCLK cycles, all with ``tx_a_valid`` high.
The first symbol is a header with ``tx_b_sob`` high:

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - table index (0 to 63)
     - ``tx_a_data[5:0]``
   * - return-buffer slot (0 to 3)
     - ``tx_b_data[5:4]``
   * - epoch (0 to 15)
     - ``tx_b_data[3:0]``

It is followed by 512 symbols with ``tx_b_sob`` low, symbol ``j`` carrying the in-phase LLR of combined symbol ``j`` on ``tx_a_data`` and the quadrature LLR on ``tx_b_data``.
Between bursts ``tx_a_valid`` and ``tx_b_sob`` are low and the data pins are 0.

DEC frames
~~~~~~~~~~

A DEC frame is 260 valid nibbles, the last one with ``dec_last`` high.
``dec_valid`` may fall at any point; nibbles count only with ``dec_valid`` high.
Nibbles 0 to 3 are the header, least significant nibble first (nibble 0 carries header bits 3 to 0).
Nibbles 4 to 259 are the 1024 re-encoded bits, nibble ``4 + m`` carrying bits ``4m`` to ``4m+3`` in bit order ``dec_data[0]`` first.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 5:0
     - table index
   * - 7:6
     - return-buffer slot
   * - 11:8
     - epoch
   * - 12
     - status: 1 decoded, 0 failed
   * - 15:13
     - reserved, 0

Re-encoded bit ``2j`` of a burst gives the in-phase sign of symbol ``j`` and bit ``2j+1`` its quadrature sign: bit 0 is +1 and bit 1 is -1.

A frame is accepted when all of these hold:

#. it has exactly 260 nibbles and its reserved bits are 0;
#. its slot was opened by a TX burst whose header carried the same table index and epoch, and no frame has completed in that slot since;
#. the slot has not been released (by a block swap, a DEC reset or a core reset) since the header was checked;
#. the entry named is still SENT with that slot, and the epoch is still current.

The conditions are checked when the frame's completion reaches the core, three DCLK edges after the edge that samples ``dec_last`` and then in the CORE_CLK cycle that begins on the third or fourth rising edge of CORE_CLK after that.
A block swap that comes first drops the frame; a DEC or core reset that comes first drops it, counted in ``CNT_DEC_DROPPED`` or not (Clocks, modes and resets).
Any other frame is dropped and counted in ``CNT_DEC_DROPPED`` (interrupt ``dec_drop``): a late frame whose block has swapped, a stale epoch, a wrong index or slot, a wrong length and a reserved bit set.
A frame that straddles a block swap therefore fails rule 3 or 4 and is dropped, even if its header passed before the swap.
An accepted frame with status 1 moves its entry to DECODED; with status 0 the entry returns to PENDING, is counted in ``CNT_DEC_FAILED``, and is not sent again until at least one replica of another burst has been cancelled.

A released slot is not reused until the DEC side has confirmed the release, and the DEC side confirms only when no frame is being written into that slot.
The epoch counts modulo 16, so the decoder must return each frame within 15 block periods (about 1.07 ms); an older frame can alias to a burst of the current epoch.

Arithmetic
----------

Symbols are ``s = a + jb`` with ``a, b`` of plus or minus one, from the re-encoded bits.
``r = rI + j rQ`` is a stored sample.

Estimation
~~~~~~~~~~

For each 64-symbol segment ``k`` (0 to 7) of a replica:

``accI = sum(rI * a + rQ * b)``, ``accQ = sum(rQ * a - rI * b)``

``gI = (accI + 64) >>> 7``, ``gQ = (accQ + 64) >>> 7``

where ``>>>`` is an arithmetic shift (floor).

Cancellation
~~~~~~~~~~~~

Each sample of segment ``k`` is replaced by

``rI' = sat8(rI - (gI * a - gQ * b))``, ``rQ' = sat8(rQ - (gI * b + gQ * a))``

where ``sat8`` limits to -128 and 127.
The replicas of a burst are cancelled in replica order, each one estimated on the samples as they are when its estimation reads them.

Combining
~~~~~~~~~

With ``C(p) = round(511 * cos(2 pi p / 256))`` and ``S(p) = round(511 * sin(2 pi p / 256))`` (rounded to nearest), each replica ``m`` with phase ``p_m`` gives

``yI = rI * C + rQ * S``, ``yQ = rQ * C - rI * S``

and the combined symbol is ``z = sum over the burst's replicas of y``.
The LLRs are

``LI = sat6((zI * scale + 32768) >>> 16)``, ``LQ = sat6((zQ * scale + 32768) >>> 16)``

with ``scale = LLR_SCALE.scale`` (unsigned, 0 to 255) and ``sat6`` limiting to -32 and 31.

Order of work
-------------

The scheduler works on the processing block.
In each cycle it considers, in this order:

#. the next replica to cancel, of the DECODED entry with the lowest index, in replica order;
#. a combine of the PENDING entry with the lowest index whose replicas are all eligible, which may be sent (it has not failed since the last cancellation), and for which a return-buffer slot is free (lowest slot first).

Only one cancellation (one replica) and one combine are in flight at a time.
A cancellation does not start while a combine in flight has a replica whose symbol range overlaps the replica to be cancelled and has not made its last read, and a combine does not start while a cancellation in flight overlaps any of its replicas.
Neither starts unless it can end before the swap.
At full RX rate a cancellation needs 272 core cycles, the time of 136 symbols, and a combine 1120, the time of 560.
Because the writer can drain a backlog faster than the symbol rate, the guard counts the nine samples that the RX FIFO and the writer can hold as received, so with them empty a cancellation starts only while at least 145 symbols remain to be received and a combine only while 569 remain.
An entry is DONE when its last replica has been cancelled, and its slot is then free.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - the four store requesters (RX writer, cancellation read, cancellation write-back, combine read)
     - never meet: each owns a different bank group in every cycle
   * - a read of a word whose cancellation write-back is in flight
     - returns the value before the write-back
   * - a combine and an overlapping cancellation
     - ordered by start: the later one waits for the earlier one's last read (combine) or last write-back (cancellation); a combine started first reads only uncancelled samples
   * - the RX writer and a pass on the processing block
     - never meet; the writer writes only the filling block
   * - the RX writer and a pass on a tail in the filling block
     - the pass starts only on written symbols; after an RX reset the writer waits for such passes to end
   * - SPI and the scheduler on the replica table
     - the scheduler has priority; a table command from SPI completes within 16 core cycles
   * - an SPI write to an entry that is not IDLE
     - ignored, with ``IRQ_STATUS.table_err`` set
   * - a DEC frame and a release of its slot
     - the frame is dropped; the slot is reused only after the DEC side confirms
   * - a block swap and unfinished work
     - no pass that could not end is started; every entry of the old block returns to IDLE, and those PENDING, SENT or DECODED count as undecoded
   * - a block swap within a few cycles of a core reset
     - the entries that the reset has already returned to IDLE are not counted in ``CNT_UNDECODED``, and ``undecoded`` is set only if some are counted

SPI
---

The SPI target uses mode 0 (CPOL 0, CPHA 0), most significant bit first.
A transfer starts with ``spi_cs_n`` falling and ends with it rising.
Its first byte is a command: bit 7 is 1 for a read and 0 for a write, bits 6 to 0 the register address.

* A write sends four data bytes after the command. The register is written when the 40th bit has been received; a shorter transfer writes nothing.
* A read is followed by one turnaround byte, during which ``spi_miso`` is 0, and then four data bytes. The value is that of the register at a rising edge of CORE_CLK two to four cycles after the falling edge of ``spi_sck`` that follows the 8th bit.
* Bits after the 40th of a write, or the 48th of a read, are ignored.
* A transfer in which ``spi_cs_n`` fell more than one CORE_CLK period before ``rst_n`` rose is ignored to its end, and one that fell later may be taken. A transfer may start as soon as ``rst_n`` has risen.

Registers
---------

All registers are 32 bits. Unlisted addresses read 0 and ignore writes.
Bits that a register does not list read 0 and ignore writes.
RW registers read back what was written in their defined bits, W1C bits clear where a 1 is written, and counters saturate at 65535 and clear on chip reset only.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 12 54

   * - addr
     - name
     - type
     - reset
     - bits
   * - 0x00
     - ``ID``
     - RO
     - 0x50534943
     - chip identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - 0 ``rx_reset``, 1 ``dec_reset``, 2 ``core_reset``, 8 ``enable`` (scheduler may start work)
   * - 0x02
     - ``STATUS``
     - RO
     - 0x10
     - 3:0 epoch, 4 processing block, 7:5 filling slot, 8 writer aligned, 12:9 slots held (bit s is set from the send that takes return-buffer slot s until the DEC side confirms its release), 16 combine busy, 17 cancel busy
   * - 0x03
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0 ``swap``, 1 ``decoded``, 2 ``undecoded``, 3 ``dec_drop``, 4 ``rx_align``, 5 ``rx_overflow``, 6 ``table_err``, 7 ``rx_skip``
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one bit for each bit of ``IRQ_STATUS``; ``irq`` is high while any enabled status bit is set
   * - 0x05
     - ``RX_ALIGN``
     - RW
     - 0
     - 2:0 ``slot``, the slot of the first start-of-burst after an RX reset or chip reset
   * - 0x06
     - ``LLR_SCALE``
     - RW
     - 16
     - 7:0 ``scale``
   * - 0x07
     - ``SCRATCH``
     - RW
     - 0
     - 31:0
   * - 0x08
     - ``TABLE_ADDR``
     - RW
     - 0
     - 5:0 entry index
   * - 0x09
     - ``TABLE_LO``
     - RW
     - 0
     - entry word bits 31:0
   * - 0x0A
     - ``TABLE_HI``
     - RW
     - 0
     - entry word bits 63:32
   * - 0x0B
     - ``TABLE_CMD``
     - WO
     - 
     - 0 write the word to entry ``TABLE_ADDR``, 1 read the entry into ``TABLE_LO`` and ``TABLE_HI``, 2 set the entry valid (IDLE to PENDING). Reads 0.
   * - 0x0C
     - ``ENTRY``
     - RO
     - 0
     - state of entry ``TABLE_ADDR``: 2:0 state (0 IDLE, 1 PENDING, 2 SENT, 3 DECODED, 4 DONE), 5:4 slot
   * - 0x0D
     - ``REV``
     - RO
     - 0x0300
     - release number: 15:8 major, 7:0 minor
   * - 0x10
     - ``CNT_DECODED``
     - RO
     - 0
     - frames accepted with status 1
   * - 0x11
     - ``CNT_UNDECODED``
     - RO
     - 0
     - entries PENDING, SENT or DECODED at a swap
   * - 0x12
     - ``CNT_DEC_DROPPED``
     - RO
     - 0
     - frames dropped
   * - 0x13
     - ``CNT_DEC_FAILED``
     - RO
     - 0
     - frames accepted with status 0
   * - 0x14
     - ``RX_DROPPED``
     - RO
     - 0
     - RX samples lost to a full RX FIFO
   * - 0x15
     - ``RX_SKIPPED``
     - RO
     - 0
     - RX samples discarded while the writer is unaligned or waiting
   * - 0x16
     - ``CNT_RX_ALIGN_ERR``
     - RO
     - 0
     - misplaced or missing start-of-burst pulses
   * - 0x17
     - ``CNT_SENDS``
     - RO
     - 0
     - combines started; a combine cut by a core reset before its header leaves is counted
   * - 0x18
     - ``CNT_CANCELLED``
     - RO
     - 0
     - replicas cancelled
   * - 0x19
     - ``CNT_SWAPS``
     - RO
     - 0
     - block swaps
   * - 0x1A
     - ``MAX_ESTIMATE``
     - RO
     - 0
     - longest estimation pass in core cycles, first read to last read inclusive
   * - 0x1B
     - ``MAX_CANCEL``
     - RO
     - 0
     - longest cancellation in core cycles, the cycle of the last write-back minus the cycle of the first estimation read; saturates at 511, which it reads at two lanes

Each bit of ``IRQ_STATUS`` is set by the event that steps the counter of its name (``swap`` ``CNT_SWAPS``, ``decoded`` ``CNT_DECODED``, ``undecoded`` ``CNT_UNDECODED``, ``dec_drop`` ``CNT_DEC_DROPPED``, ``rx_align`` ``CNT_RX_ALIGN_ERR``, ``rx_overflow`` ``RX_DROPPED``, ``rx_skip`` ``RX_SKIPPED``), and ``table_err`` by a refused, dropped or ignored table command.
An event in the cycle of the write that clears its bit sets it again.

``REV`` reads 0x0101 in release 1.1, 0x0200 in release 2.0, 0x0201 in release 2.1 and 0x0300 in releases 3.0 and 3.1.
Release 1.0 has no ``REV`` and reads 0 at 0x0D, as at any unlisted address, so software can tell it from every later release.
A metal-only release steps the minor number.

Table commands are carried out in the order received, one at a time.
A command written while the core datapath is in reset is refused with ``table_err`` set, and one that has not finished when the reset is asserted is dropped with ``table_err`` set (Table commands in the datapath reset).
Bit 0 and bit 2 are ignored, with ``table_err`` set, when the entry is not IDLE.
Bit 2 is also ignored, with ``table_err`` set, when the stored word's replica count is 0.
Bit 1 may be given at any time.
Bits 0 and 1 together write the word and then read the entry.
Bits 0 and 2 given together write the word and then set the entry valid.
The host should write the entry with bit 0, then set it valid with bit 2.

Entry word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - replica count, 1 to 3
   * - 4:2, 11:5, 19:12
     - replica 0: slot, offset in 4-symbol steps, phase
   * - 22:20, 29:23, 37:30
     - replica 1: slot, offset, phase
   * - 40:38, 47:41, 55:48
     - replica 2: slot, offset, phase
   * - 63:56
     - reserved, 0

Replica slots count within the entry's own block.

Throughput
----------

At four lanes a replica is estimated in 128 core cycles (reads in cycles 0 to 127) and its last write-back lands in cycle 260, whatever bank group the pass starts in.
A send takes 513 TXCLK cycles, 1026 core cycles, so a block period of 8192 core cycles carries at most seven sends; the decoder's latency and the cancellations reduce this, and the work that does not fit is counted as undecoded.
The RX input never stalls, so ``RX_DROPPED`` stays 0 at any workload.
