Release 1.2: red and blue swap in metal
=======================================

Release 1.2 adds the option bit ``swap_red_blue`` (specification, section Release 1.2: red and blue swap)
as a metal-only ECO on the routed database of release 1.1. The RTL, model and testbench change is the
patch ``eco/fdms_eco2.patch``. ``make eco2-gds`` applies both patches to a copy of the checkout under
``build/eco2``, synthesizes the copy, maps the change onto spare cells of release 1.1
(``flow/spare_plan.py``) and runs the metal-only stage (``flow/eco_metal.tcl``) on the routed database of
release 1.1, whose DEF is the file of runs 17 and 18 (SHA-256 107a69ff1a4a...).

The 18 cells of release 1.1
---------------------------

Sign-off's ``frozen`` check of release 1.1 counted 18 removed cells where the ECO stage found none but
fillers. We compared the component lists of the start and final DEFs of release 1.1 by name, master and
place: no cell but the 1,356 fillers is missing, and no cell moved or changed its master. The netlists that
the check writes for both (``frozen/start.v`` and ``frozen/final.v`` of run 18) differ in the pins of 162
start cells. In 144 an input moved to another net (scan and register data, gate inputs that the ECO
rewired, and SRAM mask pins that took new ties), and 18 are tie cells whose output is connected to nothing
in the final netlist:

- ``u_count_buffer.u_count.u_macro_9200`` to ``_9202`` (``sg13g2_tielo``) and ``_9207`` to ``_9212``
  (``sg13g2_tiehi``), at the count memory,
- ``u_lab_buffer.u_lab0.u_macro_9214``, ``u_lab1.u_macro_9217`` to ``_9219``, ``u_lab2.u_macro_9221``,
  ``_9222`` and ``_9408`` (``sg13g2_tiehi``), at the Lab memories,
- ``u_raw_buffer.u_raw0.u_macro_9225`` and ``_9409`` (``sg13g2_tiehi``), at a raw memory.

Each tied one bit-mask pin (``A_BM``) of an SRAM. The repair in the ECO's router session reported
``[INFO RSZ-9912] Tie cells held too many pins or too much wire: added 18``: it put a new tie beside each of
these pins (``u_count_buffer.u_count.u_macro_13553`` and so on, among the 854 added cells) and left the
old tie in place with no load. These are the only start cells left without any connection, and there are
exactly 18, so we take them to be the cells that the check counted as removed. They are still placed in
release 1.1, and in release 1.2. Release 1.2 runs no repair and adds no tie, and the stage fails
if a spare tie loses its last load.

The metal-only stage
--------------------

``flow/spare_plan.py`` reads the routed DEF of release 1.1 and writes the edit list and a report. It takes
the nine flops, 24 muxes, five buffers and one NAND of the plan, and moves one unused input in each of four
groups to the group's high tie, whose flop now takes a real reset. The stage fixes every cell, rewires the
pins, moves the three ``pclk`` spares into the ``pclk`` part of chain 0 and three unused ``clk`` spares
from chain 0 to chain 1, routes only the touched nets in the router's incremental session and checks that
the list of cells, masters, places and orientations is unchanged::

   ECO2 chains before balance: 1479 1473 1475 1475
   ECO2 chains: 1476 1476 1475 1475
   ECO2 pins rewired 175, nets touched 144, spares used 39
   ECO2 routed: overflow 0.0 edges 0 violations 0 setup 0.38471777343749997 hold 0.0222501220703125 tns 0.0
   ECO2 cells unchanged: 139995
   ECO2 touched paths: setup 2.548 hold 0.035

The detailed router fixed 5 violations of its first pass, and the global router inserted 7 jumpers to a
higher layer on 7 long new wires that broke antenna rules. The stage, the final report and the GDS take under two
minutes on eight threads.

The picture shows the touched nets' wires (Metal2 green, Metal3 orange, Metal4 purple, Metal5 cyan) and
the used spares (red squares) over the cells (grey) and the other spare groups (blue), 2,170 by 1,210 um
from the APB registers on the left to the output registers on the right (``make eco2-picture``).

.. image:: eco2_swap.png

Timing before and after
-----------------------

Slack of the touched endpoints in sign-off's reports (``timing/MODE/CORNER/sta.tsv``) of run 18 for release
1.1 and run 23 for release 1.2, ``func`` mode; ``capture`` gives the same figures and ``shift`` more slack.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup, slow, 1.1
     - Setup, slow, 1.2
     - Hold, fast, 1.1
     - Hold, fast, 1.2
   * - 20 output registers ``out_red``, ``out_blue``
     - +7.020 ns
     - +2.087 ns
     - +0.211 ns
     - +0.351 ns
   * - ``prdata[1]``
     - +5.365 ns
     - +4.809 ns
     - +0.329 ns
     - +0.324 ns
   * - nine new registers (data and reset pins)
     -
     - +2.384 ns
     -
     - +0.026 ns
   * - whole block
     - +0.556 ns
     - +0.554 ns
     - +0.012 ns
     - +0.016 ns

The worst new setup path is the select from ``result_swap`` through the chain of select buffers to
``out_blue[8]``. The least hold slack of the new registers, 26 ps, is ``stream_swap`` into
``delayed_swap``, the same pair of banks as release 1.1's least hold path.

Testbench and mutants
---------------------

The second patch carries the model, the case generator, the generated cases and the testbench as well as
the RTL. The testbench was written from the interface note, not from the RTL. Its new run ``+test=b2b
+swap`` streams six 96 by 8 frames back to back over the four combinations of the two bits, each set
committed mid-frame, and checks that the frame in flight keeps its bits through its flush rows. It also
covers ``rst_n`` resending the set, ``presetn`` alone (the registers read 0 and the core keeps the swap),
``presetn`` in each of 16 ``pclk`` cycles of a transfer that carries the bit, and a frame start one edge
before, at and one edge after the core loads the set. The load-edge test now switches between two sets
that differ in every field, so a frame that took the bit from one set and the rest from the other would
fail; with release 1.1's pairing, a swap loaded one cycle late had passed. ``+test=apb`` reads both bits
of ``OPTION`` and ``ACTIVE_OPTION``, commits each bit alone and reads both after ``presetn``. Each new check
was seen to fail on a broken copy of the RTL or model (swap left out or taken from the live bit, bits
crossed at commit, the staged bit lost, ``presetn`` clearing the bundle, the bit loaded one or two cycles
late or early). ``+test=workload +option=1`` and ``+option=2`` run the power workload with one bit set,
against expected data from the model.

Mutant runs with extra seeds on a copy with both patches (``--only mutants --seed N``), before and
after the new tests for survivors (caught of 30 drawn over all modules, and of 20 in control logic):

.. list-table::
   :header-rows: 1

   * - Seed
     - All, first
     - All, final
     - Control, first
     - Control, final
   * - 2
     - 27
     - 29
     - 18
     - 18
   * - 3
     - 28
     - 29
     - 16
     - 17
   * - 4
     - 28
     - 28
     - 17
     - 18
   * - 5
     - 27
     - 30
     - 17
     - 18
   * - 6
     - 28
     - 28
     - 16
     - 18
   * - 7
     - 27
     - 29
     - 19
     - 19
   * - default
     - 29
     - 29
     - 20
     - 20

New tests now catch the survivors of release 1.0's logic that the earlier seeds left: ``next_height[6]``
and the line number's bit 10 (tall sets cut after seven rows, then a 64 by 1030 frame, ``+test=errors``),
the ``input_frame_start`` term of ``row_accept`` (a frame start in the slot of the last row), a STATUS read
decode bit (reads and writes of every unlisted address one bit away from a register, ``+test=apb``), the
status slot counter (two events two cycles apart), the BIST port opening and closing edges and a
functional access after BIST entry (``+test=bist``), and both reset synchronizer bypasses in test mode
(``+test=reset_core``, ``+test=reset_apb``). One intermediate run showed a regression, an edge detector of
``short_frame`` that the old case caught only because it raised the flag an odd number of times; STATUS is
now read back as 0 after every clear.

Survivors that stay, with the reason that no port test reaches them:

- Equivalent: the median9 comparison of two equal samples (seed 6), the Lab multiplier's bit 8 (default
  draw), the line control's ``blanking_short`` term in IDLE (seed 2), and ``bist_men`` beside the SRAM
  select that already holds ``bist_en`` (seed 6). The proofs made later (``runs/mutant_proofs.rst``)
  confirm the first two only. The ``blanking_short`` proof ends with no answer, and the ``bist_men``
  mutant is not equivalent: with ``bist_en`` high and ``bist_men`` low it enables the SRAMs' BIST port,
  which a BIST write with ``bist_men`` low followed by a read would show. Both stay open findings, and the
  better test belongs to the next functional release, since the testbench is locked for release 1.3.
  In release 2.0's work both were closed: the ``blanking_short`` term is proved by induction and the bench
  catches the ``bist_men`` mutant at every level (run record of release 2.0).
- Lost resets of flops whose inputs are 0 while reset holds their sources, so the first edge of the
  four-cycle minimum reset clears them (SRAM request and window shift flops, seeds 2, 4 and 7), and
  synchronizer stages whose timing after a reset the specification leaves open (seeds 2, 6 and 7).
- SRAM capture and read-enable changes that reach a port only in frames across BIST, which the
  specification leaves undefined (seeds 3, 4 and 5), and status settle counts after ``presetn`` that change
  only an event at the release, which may be lost or kept (seeds 3, 4 and 5).

The ``errors`` run now takes about 104,000 cycles for its 1,030-row frame, which lengthens gate-level
simulation; all runs of the bench together still take under 10 s in sign-off's RTL simulation.

Sign-off
--------

Run 22 was the first partial sign-off of ``fdms_eco2`` on the stage's first layout, in the working copy
(``--only frozen,equiv,crossings,structure,slack,electrical,routing,antenna,goals``). Equivalence, the
frozen table with ``base_layers``, slack, the electrical limits, routing and antennas passed, with
``cells_added`` and ``cells_removed`` 0 and ``nets_rerouted`` 140. ``crossings`` failed: the held bundle's
entry named ``u_apb_regs.bundle_swap``, which the layout holds as ``spare_27_flop``::

   fail unlisted/func: 1 crossings with no [[crossing]] entry: spare_27_flop (pclk) to spare_21_flop (clk).

The configuration now names the spare flop. A review of the plan then found the scan chains 1,479, 1,473,
1,475 and 1,475 flops long, since all three ``pclk`` spares had joined chain 0 (design review, row 33), and
the stage gained its chain balance. Run 23 is the whole sign-off of the balanced layout (DEF SHA-256
7ca1fed2c676...) in the working copy: every check passed but ``record``, which had no row for
``fdms_eco2`` yet.

Run 24 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit f17e974 with an empty build
folder, in 80 minutes on eight threads. It rebuilt release 1.0 (DEF SHA-256 15056dfac453..., as in
runs 11 to 18) and release 1.1 (DEF 107a69ff1a4a..., as in runs 17 and 18) and signed both off, then built
the copy with both patches, ran the metal-only stage (DEF 7ca1fed2c676..., as in run 23) and signed it off
in the copy::

   SIGNOFF PASS fdms: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS fdms_eco1: 30 passed; not applicable: lock, levels, faults, record
   PASS  frozen       6 of 6 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  slack        63 of 63 items passed, 144 s
   PASS  drc          3 of 3 items passed, 578 s
   PASS  lvs          11 of 11 items passed, 549 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... setup_slack_ns=0.55441 hold_slack_ns=0.016369 ... eco_cells_added=0 eco_cells_removed=0 eco_nets_rerouted=149
   SIGNOFF PASS fdms_eco2: 30 passed; not applicable: lock, levels, faults, record

The own checks then passed on the database of release 1.2, and each failed on its bad input::

   clock gating: PASS, 91.4% of 5906 flops behind sg13g2_slgcp_1 (target at least 90%)
   reset x (netlist): PASS, 0 unknown or nonzero outputs in 400 core and 172 APB samples after reset, 11 register reads, ID 46444d53, simulator exit 0
   scan shift: PASS, 4 chains of 1476 to 1477 flops, 1485 bits or more shifted through each, 0 wrong
   utilization: PASS, 53.66% of the core (target 53% within 1 points)
   topmetal2: PASS, 0 TopMetal2 shapes in 2 layouts
   power workloads: PASS, idle 10.7% of full load, roi 56.8% of full load (at most 15% and 60%)
   manifest: 14 views in build/fdms/views/fdms_1.2_ab7f1da_eco1_d320a57_eco2_e1a21ba_manifest.txt
   read-back: PASS, 0 port checks show more than 0.050 ns more slack through the views than at sign-off

The own checks of releases 1.0 and 1.1 gave the figures of run 18. ``--record`` wrote the figures of
``fdms_eco2`` into the copy's ``runs/signoff.csv`` (those of ``fdms`` and ``fdms_eco1`` did not change),
which commit 91c82b0 holds.

An earlier start of run 24 with HOME unset failed ``lvs`` on release 1.0: the layout extractor that the
check runs crashed (``magic exited with -11``). With HOME set it passed, as above. CI runs with an empty
HOME but does not run ``lvs``.

Run 25 is ``signoff run signoff/fdms_eco2.toml --release -j 8`` on the database of run 24, in the same
clone after it took commit 91c82b0 (``make eco2-copy`` brought the record into the copy)::

   PASS  frozen       6 of 6 items passed, 133 s
   PASS  drc          3 of 3 items passed, 575 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fdms_eco2: 31 passed; not applicable: lock, levels, faults

Release 1.2 is commit 91c82b0. It differs from f17e974, from which run 24 built the databases, only in
``runs/signoff.csv``. The clone has no lock folder beside it, so ``lock`` was not applicable there;
``signoff lock`` passes in the working checkout.

Run 26 ran the kit's extra DRC rules once on the database of runs 23 and 24 (the same DEF), from the
copy (``signoff run signoff/fdms_eco2_extra_rules.toml --only drc -j 2``), in 71 minutes::

   PASS  drc          3 of 3 items passed, 4250 s

No marker was found; the macros' insides and the density rules were not checked, as for releases 1.0
and 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 18)
     - Release 1.2 (run 24)
   * - Worst setup slack (``func``, slow)
     - +0.556 ns
     - +0.554 ns
   * - Worst hold slack (fast, every mode)
     - +0.012 ns
     - +0.016 ns
   * - Cells placed
     - 36,039
     - 36,039, the same cells in the same places
   * - Synthesized cells of the copy
     - 26,338
     - 26,405
   * - Utilization
     - 53.66%
     - 53.66%
   * - Static IR drop
     - 0.30%
     - 0.30% (3.6 mV)
   * - Power, sign-off's workload run
     - 106.95 mW
     - 107.03 mW
   * - Scan chains
     - 1,476 and 1,477 flops
     - 1,476 and 1,477 flops
   * - Flops behind clock gates
     - 91.4% of 5,906
     - 91.4% of 5,906
   * - ``cells_added``, ``cells_removed``, ``nets_rerouted``
     - 854, 18, 1,149
     - 0, 0, 149 (goals 0, 0, 300)
   * - Wire length
     - 3,310,300 um
     - 3,353,820 um (43.5 mm more, mostly the wires to and from the far output muxes)

Power with an option set
------------------------

``make check-power`` of run 24 measured the full-load workload also with each option bit set alone
(``+test=workload +option=1`` and ``+option=2``, which commit the option with every set of the workload and
check every pixel against the model), on the routed netlist of release 1.2 at the typical corner:

.. code-block:: text

   Run               Cycles    Dump  Internal  Switching  Leakage    Cells    SRAM*   Total*
   workload           47015   47015    38.486     17.357   0.0105   55.853   51.602  107.454
   idle               20099   20099     4.419      1.569   0.0102    5.998    0.003    6.001
   roi                47015   47015    22.026      9.687   0.0106   31.723   13.769   45.492
   workload_bypass    47020   47020    38.483     17.356   0.0105   55.849   51.588  107.437
   workload_swap      47020   47020    38.482     17.355   0.0105   55.848   51.588  107.436

Neither bit changes the power by more than 0.02%. The bypass leaves the median computing, since its
operands are not held (plan, section Release 1.1), and the swap exchanges two output buses. The runs with
an option take five more cycles for the extra writes to ``OPTION``.
