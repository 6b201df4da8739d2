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
  the same word, while the last word of the line is still to be written. It returns the same word, its data
  arrive after the last column has been used, and the window's border selects never use the columns it
  shifts in, so no pixel changes. It does break the access schedule, which reads word 0 for the next line
  only from the line-end state. The bist run now checks that order (section below) and catches it.
- In the second run the mutant "bit 8 of ``125 * x_minus_y`` stuck at 1" in the horizontal Lab converter
  stayed undecided, where the first run had proved it. Bits 8 to 0 add at most 511 to the rounding constant
  512 and never carry into bit 10, and an exhaustive check of all 16,384 register values agrees. Whether it
  counts as a survivor depends on the proof's time limit, not on the tests.

The uncovered lines are the three guarded range checks of the Lab converter, which fire only on an overflow
that no input can cause.

Line-end reads
--------------

The Fukuyamite-DMS specification (section Memory words) issues the reads for the first pair of a line from
the line-end state in the blanking, so word 0 for the next line is read only after the line's last write.
The bench sees the SRAMs only through the ports, and BIST is the port that shows them (Fukuyamite-DMS
interface, section SRAM BIST): from the first edge at which ``bist_en`` is high, ``bist_dout`` gives the
picked SRAM's last read word, and BIST accesses start at the fourth edge.

The bist run now ends with a sweep of 56 frames of 64 x 6 pixels. In each frame ``bist_en`` rises one cycle
later than in the frame before, from 4 cycles before to 51 cycles after the last column of the last row
(the latency constant of 35 plus the minimum blanking of 16). For each SRAM the bench takes the last read
word, then reads words 0 and 31 through BIST. Wherever the last read word equals word 0, word 31 must
already hold what the last row wrote, which the last frame of the sweep gives. Every SRAM must also show
its read of word 0 somewhere in the sweep. The last row is row 5, deep enough that every word compared
holds rows of its own frame alone. On the frozen RTL each SRAM shows the order that the schedule asks for:
the last write, then the read of word 0, then the reads of the next line.

The mutant was applied by hand to a copy of the RTL outside the repository, and the twelve runs were
repeated on it. The bist run fails in the frame whose ``bist_en`` rose one cycle after the last column
(clk cycle 15,306), and the sweep is judged after its last frame::

   ERROR 1 at clk cycle 63902: raw0 read word 0 for the next line before writing word 31 of the last row (bist_en raised at cycle 1 from its last column)
   ERROR 2 at clk cycle 63902: raw1 read word 0 for the next line before writing word 31 of the last row (bist_en raised at cycle 1 from its last column)
   BENCH FAIL: 2 errors in run bist

The other eleven runs pass with the mutant. On the new bench the function checks
(``--only bench,mutants,coverage``) and the gate-level simulation of both netlists (``--only gatesim``)
were run again::

   PASS  coverage     3 of 3 items passed, 29 s
   PASS  bench        16 of 16 items passed, 29 s
   PASS  mutants      2 of 2 items passed, 106 s
   106,control,caught,test=bist,rtl/fdms_raw_buffer.sv:53: u_raw_buffer.request_last stuck at 1
   PASS  gatesim      24 of 24 items passed, 71 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Run 8
     - With the line-end sweep
   * - Mutants, all draw
     - 85%
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - Mutants, control draw
     - 70%
     - 19 of 20 (95%)
     - 20 of 20 (100%)
   * - Lines covered
     - 90%
     - 98.92%
     - 98.92%
   * - Branches covered
     - 90%
     - 98.63%
     - 98.63%
   * - Cycles of the bist run
     -
     - 9,988
     - 63,935
   * - Simulation time, twelve runs
     - 40 s
     - 5.0 s
     - 4.4 s

The two survivors of the full draw are the Lab converter's bit 8 and the candidate's bit 14, both
discussed above, which the proof left undecided within its time limit in both runs.

What stays unchecked:

- The other rules of the schedule, which only the SRAM pins show, are not checked by the bench: one read
  and one write of each word per line, in order, at most one read and one write in each pair of cycles,
  and no other access in the blanking. The bench may not reach inside the design, and sign-off rejects a
  bind into the SRAM models as well. A check of that kind, bound into both models, passed on the frozen RTL
  in all twelve runs and caught the mutant in ten of them, but it cannot stand in the bench.
- The sweep looks at one line end, at a width of 64. At widths 1023 and 1024 the look-ahead read of
  ``lab0`` to ``lab2``, ``count``, ``median0`` and ``median1`` past word 511 wraps to word 0, a few cycles
  before the line's last write, and word 0 is read again in the blanking (seen in a trace of the SRAM pins
  in the widths run). The specification neither names nor forbids a read past the last word, and this one
  returns the same word as the line-end read. At those widths the mutant looks the same as that read.

