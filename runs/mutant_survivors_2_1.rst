Surviving mutants on release 2.1
================================

The function checks were run on the release 2.1 RTL with
``make function THREADS=4`` (``signoff`` lock, design, bench, coverage and
mutants). The first run failed in ``spi_map``, which still expected the
release 2.0 value of ``REV``:

.. code-block:: text

   fail run/test=spi_map: BENCH FAIL spi_map at 163520.00 ns: register 0x0d reads 0x00000201, expected 0x00000200

The register-map case now expects 0x0201, as the Interface chapter gives it
for release 2.1. The second run passed every check it ran:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 76 s
   PASS  coverage     3 of 3 items passed, 78 s
   PASS  mutants      2 of 2 items passed, 419 s
   SIGNOFF PARTIAL pamir (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 run
     - release 2.1 run
     - bar
   * - lines covered
     - 98.7%
     - 98.72%
     - 90%
   * - branches covered
     - 97.1%
     - 97.15%
     - 90%
   * - mutants caught, all modules
     - 27 of 30
     - 27 of 30 (one more set aside by rule)
     - 26 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20 (one proved equivalent)
     - 14 of 20

The change to ``replica_table.v`` did not move the draw, so the four
survivors of release 2.0 survive again.

Survivors
---------

No run of the bench can catch any of the four, because none of them changes
an output in functional operation.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - number
     - mutant
     - why no output shows it
   * - all 6
     - ``cancel_last`` inverted in the scheduler
     - The inverted register toggles in every cycle in which no cancellation
       is loaded, and it is read only when the canceller reports the last
       write-back. That report comes a fixed, even number of cycles after the
       load, because an estimation and cancellation pass has a fixed length
       (128 reads, last write-back in cycle 260), so the value read there is
       the loaded one.
   * - all 10
     - select of the LLR FIFO read reset inverted in ``tx_output``
     - With ``scan_en`` low the read side takes the TXCLK_DIV reset alone
       instead of the joint one. Both come from the same datapath reset
       source, and the read side leaves reset earlier only while the write
       side is still closed and the FIFO is empty, so the TX pins stay low.
       The difference shows only with ``scan_en`` high, where the read clock
       gate is open. On netlists that is scan shift, where the TX pins carry
       the chains.
   * - all 28
     - ``m_valid`` stuck at 1 at bank 4 in ``sample_store``
     - Bank 4 makes an extra read in the combiner's slot when the combiner
       has no request. The write pins and the address are unchanged, and the
       word read lands only in registers that the combiner and the canceller
       ignore in that slot.
   * - control 103
     - ``estimate_cycles > max_estimate`` stuck at 1 in ``spi_regs``
     - Every estimation pass takes 128 cycles, so the estimate reported with
       each cancellation is 128, and loading it always gives the same
       ``MAX_ESTIMATE`` as loading only a larger value. Only a clock-gate test
       pin (``scan_en``) can clock the register without a cancellation.

Equivalence runs
----------------

``scripts/mutant_equiv.sh`` builds each survivor as a patch on a copy of the
RTL (``tests/formal/*.patch``), cuts both copies to the units named in the
patch, flattens them and joins them in a Yosys miter. The pins of the cut
units become free inputs and compared outputs, the SRAM wrappers are replaced
by a model whose read word is a free input shared while the write pins and
address agree, and the clock gates use a function model of
``sg13g2_slgcp_1``. The proof starts from zeros with the core clock toggling
at every step, and ``yosys-abc dprove`` gives the verdict. ``make
mutant-equiv`` runs the four cases and ``make mutant-equiv-fault`` runs the
fault case, which must fail.

.. list-table::
   :header-rows: 1

   * - case
     - kept units
     - held pins
     - result
   * - ``read_reset_shift`` (fault case: survivor 10 with ``scan_en`` free)
     - ``clock_reset``, ``tx_output``
     - none
     - FAIL, an output differs in frame 13, in about 5 s
   * - ``read_reset`` (survivor 10)
     - ``clock_reset``, ``tx_output``
     - ``scan_en`` = 0
     - undecided: no difference within 20 frames, then induction,
       interpolation and 900 s of PDR without a verdict
   * - ``max_estimate`` (survivor 103)
     - ``scheduler``, ``canceller``, ``spi_regs``
     - ``scan_en`` = 0
     - undecided, as ``read_reset``
   * - ``cancel_last`` (survivor 6)
     - ``scheduler``, ``canceller``
     - none
     - undecided after 60 s of PDR, run once with the core clock free
   * - ``bank_read`` (survivor 28)
     - ``sample_store``, ``combiner``, ``canceller``
     - none
     - FAIL, a compared pin differs in frame 15

None of the four is proved. In ``read_reset``, ``max_estimate`` and
``cancel_last`` bounded model checking found no difference within 20 frames,
and induction and interpolation left the miter undecided. PDR was still
adding frames when its time ran out. The invariants that these proofs need
relate counters and synchronizer stages of the two copies (the canceller's
step, elapsed and tag pipeline, or the reset synchronizers of both TX
domains), and the default engines did not find them. A run of
``read_reset`` with ``test_mode`` held at 0 as well was also undecided after
600 s of PDR.

``bank_read`` failed in frame 15, about seven core cycles from reset. The
pin that differs has not been traced. It is either a real difference at the
boundary of the kept units, which would contradict the reasoning above, or
a difference that the cut units ignore, such as read data outside a valid
slot, in which case the cut has to move out to include the unit that ignores
it.

The mutants were not run on the bench from scratch copies, since no bench
test was added for any of them. ``make mutant-equiv`` therefore fails, and
it is not part of ``make ci``.
