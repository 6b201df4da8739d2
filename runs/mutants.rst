Mutants and coverage
====================

The first sign-off run of the function checks on the passing testbench (``--only coverage,mutants``) met
both bars and left four survivors. Each got a better test or a written reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - First run
     - After the new tests
   * - Mutants, all draw
     - 85%
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - Mutants, control draw
     - 70%
     - 18 of 20 (90%)
     - 19 of 20 (95%)
   * - Lines covered
     - 90%
     - 99.18%
     - 99.18%
   * - Branches covered
     - 90%
     - 98.96%
     - 98.96%

Survivors and what followed:

- ``u_status_sync.event_pending[1]`` stuck at 0 loses a ``long_line`` event that meets the four-cycle rate
  limit of its toggle. The clear sweep of the apb run used rows of 200 cycles, so its events always met the
  same phase. The apb run now plays rows of 401 cycles, so the event walks through all four positions, and
  reads STATUS after each. The mutant fails on four of the eight rows.
- ``bist_en`` inverted at the test input of the BIST read register's gate makes ``bist_dout`` skip the first
  edge of a BIST session. The bist run now steps ``bist_sel`` through all eight SRAMs on the first edges of a
  session and expects each SRAM's last read word. The mutant fails at edge 1.
- Bit 14 of the vertical candidate's diagonal sum stuck at 0 cannot change an output: the sum lies between
  -8184 and 16368, and clearing bit 14 of a negative sum keeps it negative, so the clamp gives 0 either way.
  An exhaustive script over all 16.8 million reachable operand pairs found no difference, and the second run
  proved it equivalent.
- ``u_raw_buffer.request_last`` stuck at 1 adds a read of address 0 two cycles before the line-end read of
  the same word. It returns the same word, its data arrive after the last column has been used, and the
  window's border selects never use the columns it shifts in. It shows only when ``bist_en`` rises in the
  one or two cycles between the two reads, in a frame whose pixels the specification leaves undefined. It
  stays a survivor, and no test is written for it.
- In the second run the mutant "bit 8 of ``125 * x_minus_y`` stuck at 1" in the horizontal Lab converter
  stayed undecided, where the first run had proved it. Bits 8 to 0 add at most 511 to the rounding constant
  512 and never carry into bit 10, and an exhaustive check of all 16,384 register values agrees. Whether it
  counts as a survivor depends on the proof's time limit, not on the tests.

The uncovered lines are the three guarded range checks of the Lab converter, which fire only on an overflow
that no input can cause.
