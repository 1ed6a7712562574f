Scan chains
===========

``flow/chains.tcl`` stitches the chains on the placed database. The 5,184
scan flops lie on five clock trees in shift: CORE_CLK (4,778 flops), RXCLK
(144), DCLK (134), SCK (80) and TXCLK_DIV (48), each domain tree hanging
from its own test mux. Twelve chains of 432 flops run from the capture flop
of RX data bit k to the launch flop of TX data bit k. CORE_CLK flops are
shared out in twelve bands in pad order, each walked west to east, and the
small domains go whole into one chain each. Every synchronizer pair stays
together, first stage then second, and 27 lockup latches join the sections
on different trees. Scan wiring is 8.7 to 15.3 mm a chain.

``scripts/scan_shift.sh`` shifted a pattern through the netlist of the
chain database in Icarus and lost bits on chains 1, 2, 3 and 8, starting
as X:

.. code-block:: text

   chain 2: first mismatch at bit 0, read x
   chain  1: length 432, bits checked 688, mismatches 285
   chain  2: length 432, bits checked 688, mismatches 326
   chain  3: length 432, bits checked 688, mismatches 188
   chain  8: length 432, bits checked 688, mismatches 341
   FAIL scan shift: 1140 errors

The reset synchronizers of the RX, DEC, datapath and TX domains were
cleared through the soft-reset bits of the register file. In shift those
bits carry scan data, so the synchronizers were reset in the middle of
the chains. With the soft resets held off in test mode
(``rtl/clock_reset.v``), all twelve chains passed with no mismatch, both on
the chain database and after the three clock-tree passes.

Two workarounds stand in the simulation. The kit's flop and latch models
get 0.1 ns on Q in a run-time copy, because with zero delay Icarus let a
new Q reach flops whose clock passes more buffers, and eight chains lost
bits. Bond pads are left out of the netlist, since they have no model.

``scripts/check_chains.tcl`` and ``scripts/scan_shift.sh`` both fail on a
damaged copy (``tests/cases/chain_fault.tcl``: two chain ends swapped, a
lockup bypassed, a flop between synchronizer stages and one scan enable
cut). The check reported one FAIL line for each fault, and the simulation
492 mismatches on chain 0.

Shift timing at the slow corner with ideal clocks left 22.86 ns of setup
on the scan inputs, and the clock tree's shift pass added 184 hold
buffers. ``repair_design`` buffered the ``scan_en`` net (5,190 loads) and
the Q nets that the scan inputs pushed over the fanout limit of 8, 1,012
buffers in all.
