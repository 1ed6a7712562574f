Early sign-off of the constraints
=================================

The first ``signoff run signoff/pamir.toml --early`` on the placed database
failed two checks:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
           fail reasons: 13 of 20 exceptions have no reason (a comment of three words or more
           right above or after it, or -comment): set_case_analysis at constraints/pamir_func.sdc:46, ...
   FAIL  sdc          21 of 23 items passed
           fail derate/func: u_pad_core_clk, u_pad_dclk, u_pad_dec_data_0 and 43 more:
           derated 5%, with a typical view only (at least 10% each way)

Each exception of a pair had been written under one shared comment. Every
case analysis, bound and hold exception now has a reason of its own. The pad
cells count as typical-only views, so both modes derate them by 10% each way
on top of the 5% on all cells and nets.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - after the fixes
   * - lock
     - pass
     - pass
   * - sdc
     - 21 of 23
     - 23 of 23
   * - constrained
     - 19 of 19
     - 19 of 19
   * - exceptions
     - 2 of 3
     - 3 of 3
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PARTIAL (the best an early run gives)

The early run notes 10,368 scan pins without a driver, which it allows before
stitching, and that ``rst_n`` is bounded by its ``set_max_delay`` alone. It
takes 32 s on this design.
