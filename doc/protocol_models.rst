Protocol models
===============

Two ordering protocols of the design are model-checked with Rumur before their RTL is written.
The first is the handshake that opens and closes the four return-buffer slots between CORE_CLK and DCLK.
The second is the sample store pipeline, cycle by cycle, with the crossbar rotation, the cancellation write-back and the scheduler's interlocks.
Both models are kept small, at the size at which requests first collide, and each run finishes in under five minutes on two threads.

``make model`` runs ``model/murphi/run.sh``, which builds each model with ``rumur`` and ``cc -O2 -mcx16``, runs it, and fails on a property violation, a deadlock, a run that does not finish in 300 s or a missing count of states.
It also runs variants of the models with one protection removed, and fails unless each of them is refuted.
The runs are outside CI.

Return-buffer slot handshake
----------------------------

The model is ``model/murphi/slot_handshake.m``.
It follows Interface, sections "DEC frames", "Where requests meet" and "Clocks, modes and resets", and Microarchitecture, section "DEC capture and return buffer".

Normal operation
~~~~~~~~~~~~~~~~

The core side arms a free slot when it sends a burst, holding the entry index and the epoch in the slot.
The DCLK side opens the slot when it sees the arm toggle, checks each frame header against the open slot, and writes the frame only if the header passes.
At ``dec_last`` a well-formed frame completes the slot, and the DCLK side toggles done with the decode status.
The core side accepts the done only if the slot is still open and the entry is still SENT with that slot in the current epoch.
A decoded slot is held until the last replica of its burst is cancelled, then released.
The DCLK side answers a release with release_ack once no frame is being written into the slot, and the core side reuses the slot only after that acknowledgement.

Size and content
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - in the model
   * - slots, entries
     - 2 and 2
   * - epoch counter
     - modulo 2
   * - decoder
     - remembers up to 2 headers, answers any of them at any time, as often as it likes, with status 1 or 0, and forgets a header one swap after it was sent
   * - malformed frames
     - a frame of any header that fails the length or reserved-bit check; it is written if its header passes and dropped at its end
   * - toggles
     - one message for each of arm, release, done and release_ack on each slot, at most one in flight for each (a second toggle before the first is seen is an error)
   * - resets
     - DEC path reset and core datapath reset, asserted in both domains at once and released in either order
   * - block swap
     - allowed in every state, so frames can straddle it at any point

A message that arrives in a state that does not expect it is an error.
Every field that has no meaning in the current state (an idle slot's index and epoch, an idle frame, a free header place) is undefined, which keeps the state count small.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - form
   * - a completed frame is credited only to the burst it was sent for (same entry and epoch, not an earlier epoch with the same number)
     - assertion when the core accepts a done
   * - a slot is completed only by a frame for its owner, or while the slot is being released
     - assertion at ``dec_last``
   * - decoded bits stay in a held slot until it is released, and no frame writes into it
     - invariant
   * - a free core slot with no toggle in flight has a closed DCLK side, and a slot being released always has its release or release_ack in flight or deferred
     - invariants
   * - every slot is free again from every reachable state
     - liveness, also run with resets disabled because a reset frees every slot by itself
   * - no state without a way forward
     - stuttering deadlock detection

Decisions
~~~~~~~~~

The model makes these choices where the contract leaves them open.
The RTL must follow them.

#. The toggles of one slot in one direction are seen in the order they were sent, both arm before release and done before release_ack. Separate toggle wires do not keep that order by themselves, so a second toggle of a slot must follow the first by at least three cycles of the receiving clock.
#. The DCLK side reads the slot's index and epoch registers when it sees the arm toggle. The core side keeps them unchanged until release_ack, not only while the slot is open.
#. Nibbles of a frame whose header fails are never written into the return buffer.
#. A release that arrives while a frame is being written into the slot is held until ``dec_last``. The frame is then dropped and release_ack is sent.
#. A done that arrives while the slot is being released is dropped.
#. A slot released while the core side of the handshake is in reset is freed at once, without release_ack, because the DCLK side is closed and cannot be armed during the reset.
#. A DEC reset keeps held slots on the core side but closes them on the DCLK side, which then answers their later release with release_ack at once.
#. The core side may arm as soon as its own side leaves reset. A toggle sent before the DCLK side leaves reset is seen when it does, so the two sides may leave reset in either order.
#. A burst is identified by its entry index and its block epoch. A decode failure and the resend of the same burst in the same epoch are one burst, so a late frame of the first send may complete the second.

Counterexamples
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - variant
     - trace
     - directed test
   * - toggles of one slot reordered (``ORDERED`` false)
     - A burst is sent and the block swaps at once. The DCLK side sees release before arm and acknowledges it, so the core side frees the slot while the first arm is still in flight. Either the DCLK side then opens a slot that the core side has freed, or the core side arms the slot again and the two arm toggles cancel. Which of the two a run reports depends on the order in which its threads explore.
     - Send a burst in the last cycles before a swap, so that release follows arm within one DCLK period, at the fastest and slowest DCLK. The slot must be closed on both sides afterwards (``STATUS`` slots held returns to 0) and the next burst on that slot must be decoded normally.
   * - release_ack sent while a frame is being written (``DEFER_ACK`` false)
     - A frame header passes, the block swaps, the DCLK side acknowledges the release at once and the core side frees the slot. The frame then ends and completes a slot that no longer belongs to its burst.
     - Start a frame before a swap and end it after the swap, with the slot armed again for a burst of the new epoch. The frame must be dropped (``CNT_DEC_DROPPED`` counts it) and the new burst's frame must be accepted with its own bits.
   * - decoder answers two swaps late (``MAX_LATE`` 2)
     - With the epoch modulo 2, a frame two block periods late names the same index, slot and epoch as the current burst of that entry and is credited to it.
     - With the epoch modulo 16, send a frame 15 block periods after its header for an entry whose slot is open again. It must be dropped. The decoder must answer within 15 block periods (about 1.07 ms), since a frame 16 periods late cannot be told apart.

Not modelled
~~~~~~~~~~~~

The model leaves out nibble timing (a frame is a header step and an end step), the bits themselves (a ghost tag records which burst wrote a slot), the TX path (a send arms the slot at once), counters, interrupts, the length of each reset, and the scheduler's choice of entry.
Entries are reused in every epoch rather than every second one, which only adds cases.
A host that rewrites an IDLE entry with a different burst after a core reset, in the same epoch, cannot be told apart from the old burst by the header, so the model does not check it.

Sample store pipeline
---------------------

The model is ``model/murphi/store_pipeline.m``.
It follows Interface, sections "Store and blocks", "Bursts and replicas", "Order of work", "Where requests meet" and the RX path reset, and Microarchitecture, section "Sample store".
One rule is one core cycle.

Normal operation
~~~~~~~~~~~~~~~~

The rotation counter ``t`` runs modulo 4, and requester ``r`` owns bank group ``(t + offset_r) mod 4`` with offsets C 0, M 1, W 2 and K 3.
A cancellation reads its replica once for the estimation and once more for the cancellation, one pair a cycle, starting at the pair in the group that C owns.
Each cancellation read enters a five-stage write-back pipeline, and K writes the pair back five cycles later through the same group.
A combine reads each of its replicas in turn, one pair a cycle, and may stall before each replica as the LLR FIFO does.
The RX writer queues words in the RX FIFO at most one every four cycles and writes the next word of the filling block in a cycle in which W owns its group.
When the last word of the filling block is written, the blocks swap.

The scheduler may start any replica of the processing block that meets these rules:

* every pair of the replica is written, and a tail in the filling block also needs no RX reset since the swap;
* no cancellation starts while a combine that overlaps it has not made its last read;
* no combine starts while an overlapping cancellation is in flight, from its start to its last write-back;
* only one cancellation and one combine are in flight;
* enough words remain to be received before the swap, counted at one word every four cycles (4 words for a cancellation of 13 cycles, 3 for a combine of at most 10).

After an RX reset the writer discards words until a start of burst, aligns to ``RX_ALIGN.slot``, and keeps counting without writing while a pass that reads the filling block is in flight.

Size and content
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - in the model
   * - store
     - 2 blocks of 2 slots, each slot 4 pairs (one per bank group), 16 pairs in all
   * - replicas
     - 4 pairs, at offsets 0 and 1 in either slot, so a replica in the last slot with offset 1 ends in the filling block
   * - cancellation
     - 4 estimation reads, 4 cancellation reads, last write-back 12 cycles after the first read
   * - combine
     - 1 or 2 replicas, the second in the other slot, at most 2 stall cycles
   * - RX
     - a word every 4 cycles or later, an RX FIFO of 2 words, RX reset in any cycle, ``RX_ALIGN.slot`` 0

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - form
   * - every access is in the bank group its requester owns, and no two requesters meet on one group in a cycle
     - assertions on each access
   * - a read of a pair whose write-back is in flight returns the value before the write-back
     - assertion on each combine read
   * - a combine reads a given overlapping cancellation's range either all before or all after its write-backs
     - ghost flags checked on each combine read
   * - the writer never writes a pair that a cancellation in flight reads or writes back, or that a combine in flight has still to read, and no write-back lands on a pair written since its read
     - assertions on each write
   * - a pass reads only written pairs, so no pass runs past the swap
     - assertion on each read
   * - the RX FIFO never overflows
     - assertion
   * - a waiting writer always has a pass on the filling block to wait for, and passes end by their own counters
     - invariant, with stuttering deadlock detection

Decisions
~~~~~~~~~

#. The swap guard counts words still to be received, that is the writer's position plus the words waiting in the RX FIFO. Counted on words written, it lets a pass start that the writer overtakes when it drains the FIFO. Counted on words received, the guard needs no margin beyond the pass length at the full RX rate. In the design this means the 136 and 560 symbols of Interface, section "Order of work", must be symbols still to be received at the RX pins, not still to be written.
#. The cancellation reads its pairs in the same order for the estimation and for the cancellation. Starting the cancellation one segment later, as the design does, keeps each pair in the same bank group, so it changes nothing here.
#. A start is decided on the state at the end of a cycle, and the pass makes its first read in the next cycle, in whatever group it owns then.
#. A new cancellation waits until the write-back pipeline is empty.
#. A waiting writer resumes in the first cycle in which no pass reads the filling block.
#. The scheduler's priority order is not modelled, so every eligible choice is explored.

Counterexamples
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - variant
     - trace
     - directed test
   * - swap guard on words written (found while the model was written)
     - A combine starts with 3 words left, one of them already in the RX FIFO. The writer drains the FIFO in two cycles, the block swaps 7 cycles after the start, and the combine's next read hits a pair of the block that has just become the filling block.
     - Hold the RX FIFO partly full (writer delayed by the rotation) and start a combine and a cancellation at exactly the guard, at full RX rate. No pass may end after the swap, and ``MAX_CANCEL`` must stay within 260.
   * - interlocks removed (``INTERLOCKS`` false)
     - A combine starts on a range that a cancellation in flight overlaps and reads some pairs before their write-back and some after.
     - Start a combine of a burst whose replica overlaps a replica being cancelled, in both start orders, and compare the LLRs with the model that cancels first or combines first.

Not modelled
~~~~~~~~~~~~

The model leaves out the sample values (ghost flags record written, cancelled and read pairs), the arithmetic, the SPI and the replica table, the second word of each pair on the read side (a pass reads a pair a cycle), and chunks within a replica (a combine reads whole replicas in turn).
It covers replica offsets 0 and 1 and ``RX_ALIGN.slot`` 0 only, and the run with all four offsets does not finish in five minutes.
A liveness proof over its 13 million states did not finish in five minutes either, so progress rests on the invariant above and the deadlock check.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``slot_handshake``
     - 1,061,784
     - 9,465,700
     - 31 s
     - no error
   * - ``slot_handshake``, resets disabled
     - 921,500
     - 6,385,134
     - 23 s
     - no error, liveness proved
   * - ``store_pipeline``
     - 13,245,450
     - 40,257,712
     - 193 s
     - no error
   * - ``slot_handshake``, ``ORDERED`` false
     - 328
     - 795
     - 0 s
     - refuted: toggle sent twice before it was seen
   * - ``slot_handshake``, ``DEFER_ACK`` false
     - 1,775
     - 6,416
     - 0 s
     - refuted: slot completed by a frame for another entry
   * - ``store_pipeline``, ``INTERLOCKS`` false
     - 321,871
     - 750,161
     - 3 s
     - refuted: combine mixed samples before and after a cancellation

The figures are from one run of ``model/murphi/run.sh`` on two threads, which took 4 min 47 s in all.
The variant of the handshake model with ``MAX_LATE`` 2 was run by hand and refuted within a second (slot completed by a frame for another entry).
The guard counterexample came from an earlier form of ``store_pipeline`` that counted words written, and no variant in ``run.sh`` repeats it.
