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

None of the four changes an output in functional operation, so no bench run
can catch them. Three are now proved equivalent under the functional hold,
and one is still open.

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
       write-back. The canceller's elapsed count is 260 at that report, which
       is 261 core cycles after the load. After an odd number of toggles the
       inverted read gives the loaded value.
   * - all 10
     - select of the LLR FIFO read reset inverted in ``tx_output``
     - With ``scan_en`` low the read side takes the TXCLK_DIV reset alone
       instead of the joint one. Both resets are asserted together, and the
       read side can leave reset early only while the write side is still
       closed and the FIFO is empty, so it stays idle and the TX pins stay
       low. The difference shows with ``scan_en`` high, which on netlists is
       scan shift.
   * - all 28
     - ``m_valid`` stuck at 1 at bank 4 in ``sample_store``
     - Bank 4 makes an extra read in the combiner's slot when the combiner
       has no request. The write pins and the address are unchanged, and the
       word read lands only in registers that the combiner and the canceller
       ignore in that slot.
   * - control 103
     - ``estimate_cycles > max_estimate`` stuck at 1 in ``spi_regs``
     - Every estimation ends at 128 canceller cycles, so the estimate
       reported with each cancellation is 128 and never below
       ``MAX_ESTIMATE``. Only ``scan_en`` can clock the register without a
       cancellation, after a datapath reset has cleared the estimate.

Equivalence runs
----------------

The first round built a Yosys miter of the design against each mutant and
left three proofs undecided after 600 to 900 s of PDR. Those miters needed
invariants between counters and synchronizers of the two copies, which the
engines did not find. The second round writes the invariants down. A case
file in ``tests/formal`` can now name a harness, and ``scripts/mutant_equiv.sh``
then proves it by k-induction with SymbiYosys (``smtbmc`` with yices), where
every invariant is an assertion proved together with the compared outputs.
Inputs of units outside the harness are free, which can only add behaviour,
so a pass holds for the chip. Every register starts at zero, as in the
first round.

Two kinds of harness are used:

- ``read_reset.sv`` instantiates ``clock_reset`` once and ``tx_output``
  twice, the second copy taken from the patched RTL, and compares the TX
  pins and ``llr_ready``. The clocks are free inputs.
- ``cancel_pass.sv`` keeps the scheduler, the canceller behind its clock gate
  and ``spi_regs`` once, with CORE_CLK toggling at every step. It asserts the
  condition under which the mutated line gives the same next state as the
  design: for survivor 103 that the estimate is not below ``MAX_ESTIMATE`` at
  any edge of the register's gated clock, and for survivor 6 that a copy of
  the mutant's toggling register, read inverted, equals ``cancel_last`` at
  every finished cancellation. Since the mutant differs from the design only
  in that line, both then step through the same states. That last argument
  is not checked by the tool.

``read_reset`` holds ``test_mode`` at 0 as well as ``scan_en``, as the
Interface chapter gives for functional mode (Clocks, modes and resets). With
``test_mode`` free the induction fails on a state that only a switch of the
clock muxes reaches. The TXCLK_DIV mux then makes extra edges, and the two
release synchronizers of the datapath reset get out of step.

.. list-table::
   :header-rows: 1

   * - case
     - first round
     - second round
     - run time
   * - ``read_reset`` (survivor 10)
     - undecided after 900 s
     - PASS, ``successful proof by k-induction``
     - 2 s
   * - ``read_reset_shift`` (fault case, ``scan_en`` free)
     - FAIL in frame 13
     - FAIL, ``tx_a_valid``, ``tx_b_sob`` and ``tx_b_data`` differ at step 29
     - 6 s
   * - ``cancel_last`` (survivor 6)
     - undecided after 60 s
     - PASS, ``successful proof by k-induction``
     - 15 s
   * - ``max_estimate`` (survivor 103)
     - undecided after 900 s
     - PASS, ``successful proof by k-induction``
     - 11 s
   * - ``bank_read`` (survivor 28)
     - FAIL in frame 15 at the cut
     - no verdict, induction stopped
     - stopped after 19 min

The canceller invariants behind ``cancel_pass.sv`` are these. While a pass
reads, the elapsed count equals the read step. The estimate register holds 0
or 128. A cancellation tag in stages 1 to 4 belongs to the current pass, and
the final write-back is its last read, with the elapsed count at 255 plus its
stage and at 260 when the canceller reports it. The scheduler keeps
``cancel_run`` set while a read is in flight.

As a check that the ``cancel_last`` proof is not empty, the same harness was
run with the copy read without the inversion. Induction then fails at the
finish assertion (``DONE (UNKNOWN)``), as it must. Bounded searches over a
full pass (580 steps, about 290 core cycles) for that copy and for the
``MAX_ESTIMATE`` condition with ``scan_en`` free were stopped near step 130
after 15 minutes, so ``cancel_pass.sv`` has not been seen to produce a
counterexample.
The fault case ``make mutant-equiv-fault`` now requires the script's ``FAIL,
an output differs`` and fails on a pass or on no verdict.

``bank_read`` is still open. Its harness keeps ``sample_store``, the
canceller and the combiner twice, the second store taken from the patched
RTL, behind one scheduler and one ``clock_reset``. The scheduler takes the
outputs of the design's copies, which is sound because those outputs are
compared. Both stores read their words from the same free inputs. Besides the
outputs that leave the kept units and the bank write pins, the harness
asserts that the copies hold the same state, except bank 4's read enables,
its macro and bank output registers and the units' read data, which must
agree only while a stage carries a requested read.

Four induction runs each ended on a state that no reset reaches, and each
was answered with an invariant: the datapath reset is released no earlier
than the chip reset, the combiner's accumulator enables follow its stage 6
tag, the running flags and the scheduler's clock tail cover every read in
flight, and the combiner never reads while it waits for a bank. The next
run spent more than fifteen minutes in one induction step and was stopped, so
``make mutant-equiv`` still fails on this case. A bounded check of the same
harness from reset passed 37 steps (18 core cycles) with no difference. The first round's miter differed at frame 15 with the
scheduler cut out, where the clock enables of the canceller and the
combiner were free inputs. A unit could then stall between its read and
the read data and take the word of bank 4's extra read. Keeping the
scheduler removes that case, but this is reasoning, not a proof.

The mutants were not run on the bench from scratch copies, since no bench
test was added for any of them. The ``signoff`` mutant check was not run
again in this round.
