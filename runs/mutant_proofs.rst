Mutant proofs of release 1.2
============================

The mutant runs of release 1.2 left four survivors that the run record of release 1.2 (section Testbench and
mutants) lists as equivalent. We compared each mutated module with the original module in the equivalence
checker, under the condition that its claim rests on and nothing looser. Two of them prove. The blanking
term is equivalent by the argument below, but the checker finds no answer. The ``bist_men`` mutant is not
equivalent.

How the proofs run
------------------

``make mutant-proofs`` builds the copy of release 1.2 with both patches (``make eco2-copy``) and then, for
each mutant:

- applies its patch from ``tests/cases/mutants/`` to a scratch copy of that RTL,
- synthesizes the mutated module with every register kept,
- proves the netlist against the mutated RTL, then against the original RTL.

Only two passes count as a proof, so synthesis cannot hide a difference between the two texts. Any other
answer, including no answer within the budget of 300 s, is reported as not proved. Each module is compared
with the parameters that the top gives it (``CUBE_ROOT_SEGMENTS`` = 128), and assertions are left out, as in
the sign-off mutant check. Each patch writes the printed change into the RTL text. The proof covers that
edit, which matches the operator bit that the mutant check changed.

Results
-------

Figures are from one run of ``make mutant-proofs`` with 4 threads. The time is the wall time of the
mutant's synthesis and both checker runs. The whole target took 326 s, the copy included.

.. list-table::
   :header-rows: 1

   * - Mutant (draw)
     - Patch
     - Module compared
     - Condition
     - Result
     - Time
   * - bit 8 of ``125 * x_minus_y`` stuck at 1 (default)
     - ``lab_product_bit8``
     - ``fdms_lab_convert``
     - none, registers paired from any state
     - proved
     - 14 s
   * - ``samples[77]`` stuck at 1 in ``second > third`` of ``row_high`` (seed 6)
     - ``median_equal_swap``
     - ``fdms_median9``
     - none, registers paired from any state
     - proved
     - 1 s
   * - ``current_state != IDLE`` stuck at 1 in ``blanking_short`` (seed 2)
     - ``blanking_short_idle``
     - ``fdms_line_timing``
     - states reached from ``rst_n``
     - not proved, no answer
     - 245 s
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

The netlist of every mutant, the bad input included, passed against its own RTL.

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

The original term is 0 in IDLE. The mutant's term in IDLE is the comparison alone, so it changes nothing
if this holds in every state reached after reset: whenever ``current_state`` is IDLE, ``since_start`` is at
least ``stream_width`` + 16. It holds for these reasons:

- Reset sets ``since_start`` to 0xFFFF and ``stream_width`` to 0.
- IDLE is entered only at the end of a flush. The last accepted row passed the blanking check, so
  ``period``, taken from ``since_start`` at that row, is at least ``stream_width`` + 16. ``since_start``
  restarts at 1 together with ``flush_timer`` and counts with it, so at the flush end, six periods later,
  it is at least ``period``.
- In IDLE, ``since_start`` and ``stream_width`` stand still until a frame accept leaves IDLE.

The condition is given to the checker as its reset mode: ``rst_n`` low at one ``clk`` edge, then any input.
The checker found no answer (exit code 2). Its search for a relation between the registers of the two
designs used up its share of the budget after 244 s. The invariant is an inequality between 16-bit
counters, and it is inductive only together with four facts of the FLUSH state: ``period`` is at least
``stream_width`` + 16, ``flush_timer`` lies between 1 and ``period``, ``since_start`` is at least
``flush_timer``, and ``since_start`` is at least ``period`` once ``flush_count`` is above 0. A hand run of the
same job with a budget of 600 s ended the same way after 392 s. With registers paired from any state the
checker gives no answer either. That is expected, because the two modules do differ in states that reset
never reaches.

The mutant stays an open finding. The checker takes constants on inputs but no assumption on register
state, so the invariant cannot be handed to it.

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
mutant at ``bist_dout``. This is an open finding. The mutant is a survivor that a test can catch, and the
record of release 1.2 is wrong to list it as equivalent.

Bad input
---------

Where bit 9 of the product is 0, forcing it to 1 adds 512, which carries into bit 10, so ``green_red``
changes by one. The checker found the designs different (exit code 1) at ``green_red[0]``, with a trace 12
cycles long. The target requires exit code 1, so a run that gives no answer fails it too.

Open items
----------

- ``make mutant-proofs`` exits with an error because two of the four do not prove: the blanking term (no
  answer) and ``bist_men`` (not equivalent).
- The blanking invariant needs a checker that takes an invariant or an assumption on register state.
- The ``bist_men`` survivor needs a test with ``bist_wen`` or ``bist_ren`` high while ``bist_men`` is low.
