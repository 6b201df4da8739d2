Mutant proofs of releases 1.2 and 2.0
=====================================

The mutant runs of release 1.2 left four survivors that the run record of release 1.2 (section Testbench and
mutants) lists as equivalent. Three of them are equivalent and proved. The equivalence checker compares two
of them with the original module under the condition that their claim rests on and nothing looser. The
blanking term of the line control rests on an invariant of the states reached from reset, which the
checker cannot take, so we prove it by induction on the invariant and a miter of the two modules. The
``bist_men`` mutant is not equivalent. It is a survivor for the testbench to catch, not a claim to prove,
so ``make mutant-proofs`` no longer runs it.

Release 2.0, the wide-line derivative, keeps release 1.2's line control with a 12-bit width. Its mutant
run (seed 2) leaves the same ``blanking_short`` survivor at line 124 of its ``rtl/fdms_line_timing.sv``,
and the target proves it the same way.

How the proofs run
------------------

``make mutant-proofs`` builds the copy of release 1.2 with both patches (``make eco2-copy``) and the
copy of release 2.0 with all five (``make wide-copy``). For the two mutants that the equivalence checker
takes, it then:

- applies the mutant's patch from ``tests/cases/mutants/`` to a scratch copy of that RTL,
- synthesizes the mutated module with every register kept,
- proves the netlist against the mutated RTL, then against the original RTL.

Only two passes count as a proof, so synthesis cannot hide a difference between the two texts. Any other
answer, including no answer within the budget of 300 s, is reported as not proved. Each module is compared
with the parameters that the top gives it (``CUBE_ROOT_SEGMENTS`` = 128), and assertions are left out, as in
the sign-off mutant check. Each patch writes the printed change into the RTL text. The proof covers that
edit, which matches the operator bit that the mutant check changed.

The blanking term is proved in two runs of the formal tool, both by k-induction with the z3 solver on
the RTL of release 1.2 (commands in ``tools/mutant_proofs.mk``):

- ``line_timing_invariants``: ``fdms_line_timing`` alone in a harness (``line_timing_harness.sv``), with
  the properties of ``line_timing_invariants.sv`` bound into it.
- ``blanking_short_idle``: a miter (``line_timing_miter.sv``) of the original module and the patched
  copy, renamed ``fdms_line_timing_mutant``. The same properties are bound into the original and proved
  in the same induction as the miter's own assertions, so nothing is assumed of the states.

Release 2.0's line control gets the same two runs, ``wide_line_timing_invariants`` and
``wide_blanking_short_idle``, on the RTL of its copy and with the same files (section Blanking term in
release 2.0).

The clock gate of ``stream_data`` is a library cell, which the proof reads in the testbench's behavioural
model (a latch open while ``clk`` is low). Its latch needs both clock phases, so the harness drives
``clk`` from a register that toggles at every solver step, and a clock cycle takes two steps. The
induction depth is 8 steps (4 cycles). That depth is also the length of the base case, which checks every
assertion in every step from reset. Each run has a time-out of 300 s and uses two solver processes, one
for the base case and one for the induction step. Only a pass of both counts as a proof. A time-out, an
error or a failed induction step is reported as not proved and listed at the end of the target, and a bad
input passes only with a trace from reset that breaks an assertion.

Results
-------

Figures are from one run of ``make mutant-proofs`` with 4 threads. The time of a checker proof is the wall
time of the mutant's synthesis and both checker runs, and that of an induction is the wall time of the
run with its elaboration. The whole target took 41 s, both copies included. The ``bist_men`` row is from
an earlier run of the target and is no longer run.

.. list-table::
   :header-rows: 1

   * - Mutant (draw)
     - Patch or job
     - Module compared
     - Condition
     - Result
     - Time
   * - bit 8 of ``125 * x_minus_y`` stuck at 1 (default)
     - ``lab_product_bit8``
     - ``fdms_lab_convert``
     - none, registers paired from any state
     - proved
     - 15 s
   * - ``samples[77]`` stuck at 1 in ``second > third`` of ``row_high`` (seed 6)
     - ``median_equal_swap``
     - ``fdms_median9``
     - none, registers paired from any state
     - proved
     - 1 s
   * - invariants of the blanking term
     - ``line_timing_invariants``
     - ``fdms_line_timing``
     - from ``rst_n``, inputs free
     - proved by induction
     - 0.5 s
   * - ``current_state != IDLE`` stuck at 1 in ``blanking_short`` (seed 2)
     - ``blanking_short_idle``
     - ``fdms_line_timing`` against the mutant, miter
     - from ``rst_n``, inputs free
     - proved by induction
     - 1.0 s
   * - invariants of the blanking term, release 2.0
     - ``wide_line_timing_invariants``
     - ``fdms_line_timing`` of release 2.0
     - from ``rst_n``, inputs free
     - proved by induction
     - 0.6 s
   * - ``current_state != IDLE`` stuck at 1 in ``blanking_short``, release 2.0 (seed 2)
     - ``wide_blanking_short_idle``
     - ``fdms_line_timing`` of release 2.0 against the mutant, miter
     - from ``rst_n``, inputs free
     - proved by induction
     - 1.0 s
   * - ``bist_men`` stuck at 1 in ``bist_en && bist_men`` (seed 6)
     - ``bist_men_stuck``
     - ``fdms``, SRAMs compared at their pins
     - none
     - not proved, differs
     - 47 s
   * - bad input: bit 9 of ``125 * x_minus_y`` stuck at 1
     - ``lab_product_bit9``
     - ``fdms_lab_convert``
     - none, registers paired from any state
     - differs, as required
     - 19 s
   * - bad input: ``since_start`` reset to 0
     - ``since_start_reset_zero``
     - ``fdms_line_timing``
     - from ``rst_n``, inputs free
     - fails at step 0, as required
     - 0.3 s
   * - bad input: the blanking term stuck as in seed 2, and ``MINIMUM_BLANKING`` dropped from the
       comparison
     - ``blanking_short_no_minimum``
     - ``fdms_line_timing`` against the mutant, miter
     - from ``rst_n``, inputs free
     - fails at step 4, as required
     - 0.6 s
   * - bad input: ``since_start`` reset to 0, release 2.0
     - ``wide_since_start_reset_zero``
     - ``fdms_line_timing`` of release 2.0
     - from ``rst_n``, inputs free
     - fails at step 0, as required
     - 0.6 s
   * - bad input: the blanking term stuck as in seed 2, and its limit summed in 12 bits, release 2.0
     - ``wide_blanking_short_narrow_sum``
     - ``fdms_line_timing`` of release 2.0 against the mutant, miter
     - from ``rst_n``, inputs free
     - fails at step 4, as required
     - 0.6 s

The netlist of every mutant that the checker took, the bad input included, passed against its own RTL.
The target's outcome before and after the induction of release 1.2:

.. list-table::
   :header-rows: 1

   * - Run of ``make mutant-proofs``
     - ``blanking_short_idle``
     - ``bist_men_stuck``
     - Exit
   * - before
     - no answer after 245 s
     - differs
     - error, two not proved
   * - after
     - proved by induction in 1.0 s
     - not run
     - 0, nothing listed

Lab converter product bit 8
---------------------------

``green_red_sum`` adds 512 to the product, which changes bit 9 and above only. Bits 8 to 0 can therefore
never carry into bit 10, and bits 23 to 10 of the sum, which give ``green_red`` and its range check, are the
same for every value of ``x_minus_y``. The claim needs no condition. The proof pairs every register one to
one from any state, so it also covers states that no input reaches.

Median comparison of equal samples
----------------------------------

``samples[77]`` is bit 0 of sample 7, the ``second`` operand of the row 2 call of ``highest``. Setting bit 0
of an even sample adds one, so ``second > third`` changes only where the two samples are equal, and both
arms then return the same value. The claim needs no condition. The patch changes the module, so the red
median carries the mutant as well as ``u_blue_median``, and the proof of the module covers both.

Blanking term in IDLE
---------------------

The original term is 0 whenever ``current_state`` is IDLE, that is in IDLE and in the FLUSH cycle that
ends the flush. The mutant's term there is the comparison alone, ``since_start < 16'(stream_width) +
16'(MINIMUM_BLANKING)``, so the mutant is equivalent if the comparison is 0 in every such cycle reached
from reset. The sum is taken in 16 bits as in the RTL. ``stream_width`` has 11 bits, so the limit is at
most 2063 and never wraps, and ``since_start`` and ``flush_timer`` saturate at 0xFFFF instead of wrapping.

The earlier run gave this argument to the equivalence checker as its reset mode, and the checker found no
relation between the two designs' registers within 300 s. We now state the invariant and the facts that
it rests on as assertions bound into ``fdms_line_timing``, all with the RTL's widths:

.. list-table::
   :header-rows: 1

   * - Property
     - Holds in
     - Statement
   * - ``state_known``
     - every state
     - ``state`` is never the unused code 3
   * - ``idle_past_blanking``
     - IDLE
     - ``since_start`` >= ``stream_width`` + 16
   * - ``flush_period_past_blanking``
     - FLUSH
     - ``period`` >= ``stream_width`` + 16
   * - ``flush_timer_in_period``
     - FLUSH
     - 1 <= ``flush_timer`` <= ``period``
   * - ``flush_since_timer``
     - FLUSH
     - ``since_start`` >= ``flush_timer``
   * - ``flush_since_period``
     - FLUSH
     - ``since_start`` >= ``period`` once ``flush_count`` is above 0
   * - ``flush_count_range``
     - FLUSH
     - ``flush_count`` <= 5
   * - ``blanking_term_redundant``
     - every cycle where ``current_state`` is IDLE
     - ``since_start`` >= ``stream_width`` + 16

They hold for these reasons:

- Reset sets ``since_start`` to 0xFFFF and ``stream_width`` to 0.
- FLUSH is entered only from RECEIVE, by the last row's accept. That row passed the blanking check, so
  ``period``, taken from ``since_start`` in that cycle, is at least the limit. ``since_start`` and
  ``flush_timer`` both restart at 1.
- In FLUSH both counters count together, and only ``flush_timer`` restarts at the end of each flush line.
  ``stream_width`` and ``period`` stand still, because a frame accept in FLUSH ends the flush.
- The flush ends where ``flush_timer`` equals ``period``. ``since_start`` is then at least ``period``, so
  at least the limit, and it only counts on into IDLE.
- In IDLE, ``since_start`` and ``stream_width`` stand still until a frame accept leaves IDLE.

The set is inductive, and the induction needs two of the FLUSH facts. Without
``flush_period_past_blanking`` or without ``flush_since_timer`` the induction step fails at the target's
depth, in the harness and in the miter. Any one of the other properties can be left out and both proofs
still pass. ``flush_since_timer`` at the end of the flush already gives ``since_start`` >= ``period``, and
``blanking_term_redundant`` covers IDLE as well. The earlier record named four FLUSH facts as needed. The
other properties are kept, since they are proved and describe the flush.

The miter asserts that the two modules' outputs are equal in every step, ``stream_first_ahead`` included,
and that their registers are equal one to one, the clock gate's latch included. The second assertion is
what makes the miter inductive, since the two modules differ in states that reset never reaches. Both
runs also pass with a depth of one step. A run of the miter with a depth of 40 steps (20 cycles) passed
in 93 s.

The proofs assume the following, and nothing else:

- ``rst_n`` is low in the first step and free after it, so resets in mid-traffic are covered.
- Every other input is free in every step, ``scan_en`` included. ``next_width`` and ``next_height`` take
  every value of their width, not only what the register file commits.
- ``input_data`` and ``stream_data``, which have no reset, start from the same value in both copies.
- The clock gate cell acts as the testbench's model of it.

Blanking term in release 2.0
----------------------------

Release 2.0 widens ``next_width``, ``stream_width`` and ``stream_column`` to 12 bits, and with them the
``closing`` comparison and the blanking limit. ``since_start``, ``period`` and ``flush_timer`` keep 16 bits,
and the rest of the line control is release 1.2's. The limit is now at most 4095 + 16 = 4111, which still
never wraps in 16 bits, so the argument for IDLE and the properties carry over as they are. The patch
``blanking_short_idle`` applies to the derivative's copy without change.

The harness and the miter take the width of ``next_width`` as the parameter ``WIDTH_BITS``, 11 by
default, and the target sets it to 12 for release 2.0. The invariants take the width of the bound
module's own ``stream_width``. The harness and the miter connect ``next_width`` by name only
(``.next_width``), and the elaboration rejects a type mismatch there. Run without the parameter, both
jobs of release 2.0 stop with that error, so a missed setting is listed as not proved, where a silent
extension would have covered widths below 2048 only. Release 1.2's four jobs are the same, byte for
byte, as before the parameter.

``next_width`` takes every 12-bit value in the proof, which is more than the register file commits (64 to
2048). As for release 1.2, the induction step fails at the target's depth without
``flush_period_past_blanking`` or without ``flush_since_timer``, in the harness and in the miter, and
passes without ``flush_timer_in_period``.

The derivative has two bad inputs of its own:

- ``since_start_reset_zero`` applies to its copy unchanged. The harness breaks ``idle_past_blanking`` and
  ``blanking_term_redundant`` at step 0.
- ``blanking_short_narrow_sum`` is the seed 2 mutant with the limit summed in 12 bits before it is
  extended (``{4'd0, stream_width + 12'(MINIMUM_BLANKING)}``). The sum wraps for widths of 4080 and above.
  The miter breaks ``outputs_equal`` at step 4. A frame is accepted with a width of 4080, and a frame start
  one cycle later is rejected for short blanking by the original and accepted by the mutant, whose limit
  is 0. The difference shows at ``stream_first_ahead``.

The second bad input differs only where bit 11 of the width reaches the proof. With ``next_width`` held
below 2048 by an added assumption, the same run found no trace in the base case and ended with a failed
induction step, which the target would list as a miss.

.. list-table::
   :header-rows: 1

   * - Run of ``make mutant-proofs``
     - Release 2.0's ``blanking_short``
     - Exit
   * - before
     - not run, survivor without a proof
     - 0, nothing listed
   * - after
     - invariants and miter proved by induction in 0.6 s and 1.0 s, both bad inputs fail
     - 0, nothing listed

SRAM BIST enable
----------------

The expression and the SRAM select sit in the top, and they meet in the ``bist_request`` of each SRAM
wrapper. The top, with the eight SRAMs as boxes compared at their pins, is therefore the smallest module of
the RTL that holds the whole path. The claim needs no condition, since the select already holds
``bist_en``. That is true of ``bist_en`` in ``bist_en && bist_men``. The mutant removes ``bist_men`` instead,
and ``bist_request`` becomes ``bist_en & bist_select & bist_open``.

The checker found the two designs different (exit code 1) at ``A_BIST_MEN`` of all eight SRAMs in one
cycle. With ``bist_en`` high, ``bist_men`` low, ``bist_sel`` 0 and the wrapper's ``bist_open`` high, the
original drives 0 and the mutant drives 1. ``bist_open`` rises at the third edge of a BIST session, so
this state is reached before the first BIST access.

In the SRAM's own model, an access with ``A_BIST_MEN`` high and neither write nor read enable does nothing.
The mutant would therefore be equivalent only if ``bist_wen`` and ``bist_ren`` never rose while
``bist_men`` is low. The interface note (section SRAM BIST) describes an access as ``bist_men`` with
``bist_wen`` or ``bist_ren``, but it sets no rule on ``bist_wen`` or ``bist_ren`` alone, so we assumed
nothing of the kind. A BIST write with ``bist_men`` low, followed by a read of the same word, shows the
mutant at ``bist_dout``. The mutant is a survivor that a test can catch, and the record of release 1.2 is
wrong to list it as equivalent. It is left to that test and is no longer part of ``make mutant-proofs``.

Bad inputs
----------

Where bit 9 of the product is 0, forcing it to 1 adds 512, which carries into bit 10, so ``green_red``
changes by one. The checker found the designs different (exit code 1) at ``green_red[0]``, with a trace 12
cycles long. The target requires exit code 1, so a run that gives no answer fails it too.

The two inductions have a bad input each, and the target requires a trace from reset that breaks an
assertion. A failed induction step or a time-out does not count.

- ``since_start_reset_zero`` resets ``since_start`` to 0. The harness breaks ``idle_past_blanking`` and
  ``blanking_term_redundant`` at step 0. This is also the state in which the seed 2 mutant would reject
  the first frame start.
- ``blanking_short_no_minimum`` is the seed 2 mutant with ``MINIMUM_BLANKING`` dropped from the
  comparison. The miter breaks ``outputs_equal`` at step 4. A frame is accepted with a width of 1, and a
  frame start one cycle later is rejected for short blanking by the original and accepted again by the
  mutant, which shows at ``stream_first_ahead``.

We first tried ``MINIMUM_BLANKING`` + 1 as the bad input. It differs only at a line start exactly
``stream_width`` + 16 cycles after the last accepted row start, at the earliest 17 cycles from reset,
which lies beyond the base case of 4 cycles. The target's
run ended as not decided (failed induction step), which the target reports as a miss, not as the
required failure. With a base case of 40 steps, z3 had reached step 30 when the 600 s time-out ended it.
A PDR engine found the trace at step 38 in 116 s. We kept the shorter bad input so that the target stays
within a minute.

Open items
----------

- The inductions of both releases cover the RTL with the testbench's model of the clock gate cell, not
  the cell or the netlist.
- No cover run shows the path from FLUSH into IDLE in the formal model of either release. It lies over
  100 cycles (200 steps) from reset, and a bounded search by hand had reached step 61 after 80 s when we
  stopped it. ``since_start_reset_zero`` shows only that the IDLE property is checked from reset.
- The ``bist_men`` survivor needs a test with ``bist_wen`` or ``bist_ren`` high while ``bist_men`` is low.
