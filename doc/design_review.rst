Design review
=============

The architecture was reviewed before any design work by passes that had only the requirements and the
plan. Each pass worked concrete cases through the plan and reported the faults it could show. A second
set of cases, found later by reading the plan, follows, and a third set (rows 17 to 19), found in the
layout, its sign-off and the mutant run after RTL freeze, is entered after them. Rows 20 to 31 come from
the review of the median bypass of release 1.1, which had the requirements and the change's plan
(specification, section Release 1.1: median bypass) and worked its cases before the patch was written.
Rows 37 to 45 come from the review of the 130 MHz speed grade, which had the requirements, the grade's
limits and the plan with its first placement and first layouts (runs 27 to 31). Rows 46 to 51 come from
the review of the power recovery of release 1.4, which had the requirements, the limits, the plan with
the breakdown (runs 41 to 45) and the patched RTL, and ran the old and new raw delay lines side by side on
random streams with gaps and a reset in mid-stream (no difference in 9,484 cycles; 912 with a ring of 20).
Rows 52 to 54 are faults of the wide-line derivative's work order, found before it was written, and
rows 55 to 59 come from the review of the derivative's plan (rows 60 and 61 were found later, in its layout and its views), which had the requirements, the architecture
plan, the derivative's limits and the specification's section Release 2.0, and worked widths 2048 and 2047
at the last word of a line, width commits between 1024 and 2048, BIST at address 1023 and across
``bist_en`` edges, the read path and flush timing at 2048, and idle power with the deeper memories.
Rows 62 to 66 are faults of the area-recovered derivative's plan and limits, found before the limits were
locked, and rows from 67 on come from the review of its specification section (Release 2.1) and its
first routed trial (run 76), which worked the narrower gaps at the macros' pin edges, the south edge's
pins, hold at the fast corner after downsizing, scan shift across the smaller die and an output ECO with
the kept spare multiplexers.
Rows 73 and 74 are faults found in released parts, and rows 75 to 78 come from the review of the change
of releases 1.5 and 2.2, which had the requirements, the specification's sections Resets and Releases 1.5
and 2.2, the interface and integration notes, both releases' RTL, the patch and the ECO plans, and
simulated ``presetn`` at 560 points of a transfer, power-on from an unknown state, both resets in four
orders, and a reset capture in test mode.
Every fix below is part of the specification.

The last column names the test or run that covers the case. A run of the testbench is written as
``+test=NAME``. Figures in the last column come from the routed database of the first full pass
(run 6 of the run table).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Width 64: clock-gate enables taken from the stage valid close before the raw window's two mirrored
       look-ahead columns, the first-pair reads and the last pair's write-back, so the last columns of every
       later row read stale words.
     - serious
     - Window banks are enabled over the valid columns stretched by their look-ahead at both ends. Each
       memory's gate follows that memory's own access schedule. First-pair reads are issued from the
       line-end state during blanking.
     - ``+test=widths`` and ``+test=b2b`` (bit-exact at widths 64 and 1024 at minimum blanking, clock gates
       modelled in the RTL, every column compared). Assertion in the memory wrappers: ``A_MEN`` high only
       with the clock gate open.
   * - 2
     - The input register bank cannot have an enable registered a cycle ahead of ``in_valid``, so pixel 0
       would be dropped.
     - moderate
     - The input bank (13 flops) stays ungated.
     - Column 0 is compared in every bit-exact run.
   * - 3
     - Width 65 or 1023: the last word holds one pixel, a write-back that waits for a complete pair never
       fires, and later rows read a stale word at the right edge.
     - serious
     - The last word of a line is written even when it holds one pixel. Odd widths are legal.
     - ``+test=widths`` (65 straight after reset, then 1023), also in the four-state simulation.
   * - 4
     - A shaded grey frame with one edge: most pixels tie, and the published rule averages both candidates
       on a tie, which one recomputed candidate cannot give.
     - serious
     - A tie selects the horizontal candidate, in the model and the RTL.
     - ``+test=shading`` (ties where H differs from V), and the model's unit test of the tie rule.
   * - 5
     - The published R/B step estimates green at neighbour sites with five taps, so the vertical candidate
       spans seven rows and needs one more line of latency.
     - moderate
     - Colour differences at neighbour sites use the two-tap directional green. Every candidate depends on
       the 5x5 window alone.
     - Model unit test: a change of any raw pixel outside the 5x5 window leaves both candidates unchanged,
       for all four phases.
   * - 6
     - Width 1024, blanking 16 and five flush lines: read one way, a legal next frame starts inside the
       fifth flush line, so back-to-back frames raise the flush error every frame.
     - moderate
     - Vertical blanking is counted in line starts. The next frame may start six line periods after the last
       row's line start. The drain of the last flush line overlaps the next frame's row 0.
     - ``+test=b2b``: no flag, bit-exact, output sideband exactly five line periods plus the constant after
       the input's.
   * - 7
     - In ``func``, ``bist_dout`` carries ``raw0`` read data through the mux, and no budget can be met from
       a 6.5 ns clock-to-output. No mode timed the BIST paths.
     - serious
     - ``bist_dout`` is gated by ``bist_en``. The ``shift`` constraints time the BIST paths with ``bist_en``
       left free.
     - Sign-off timing in every mode, and ``make review`` on the routed database, which reports the paths to
       ``bist_dout`` in each mode. ``bist_dout`` is now a register output, and the worst setup slack to it is
       +2.43 ns in ``func`` and ``capture`` and +18.08 ns in ``shift``, with hold +0.154 ns at the fast
       corner.
   * - 8
     - Software writes the width, a frame starts, then it writes the height: the frame runs with half of
       the new configuration.
     - serious
     - Staging registers and a commit bit. Only a committed set crosses, and the core takes the newest
       committed set at each frame start.
     - ``+test=apb`` (torn write: frame N+1 uses the old set, frame N+2 the new one).
   * - 9
     - ``bist_en`` rises with ``bist_men`` and ``bist_wen`` in the same cycle, or while the core is
       mid-line. The macro allows no access in the cycle before and after ``A_BIST_EN`` changes.
     - moderate
     - Each memory wrapper delays ``bist_en`` through two registers and holds both ports' enables low around
       each change. BIST is entered between frames.
     - Wrapper assertion on the enables around every ``A_BIST_EN`` edge, in ``+test=bist`` (entry and exit
       with the core mid-line).
   * - 10
     - Width 640 programmed, ``rst_n`` pulsed alone, frame start one cycle after release: the core runs the
       frame with reset defaults.
     - moderate
     - After a core reset the APB side sends the committed set again, and the core ignores frame starts
       until it holds a valid set (flag ``no_config``).
     - ``+test=reset_core`` (frame start in each of the first cycles after release: the programmed set or a
       flagged dropped frame, never the defaults).
   * - 11
     - The first floorplan stacked ``lab0`` on ``lab2`` and ``count`` on ``median1`` face to face across
       80 um channels. Two pin keep-outs leave no rows for 280 registers, and mid-edge pins are farther from
       the channel ends than the 0.064 pF limit of ``A_DOUT`` allows.
     - serious
     - ``lab2`` and ``count`` are islands at mid-height with their pins facing the lower band, which is
       about 330 um tall.
     - ``make review`` on the routed database: the mean distance from an ``A_DOUT`` pin to its capture
       register is 70 to 137 um per macro and at most 565 um, and the worst read-data net is 0.037 pF against
       the 0.064 pF limit. Sign-off's electrical check passes.
   * - 12
     - Slow corner: ``A_DIN`` hold is 0.99 to 1.05 ns and ``A_ADDR`` 0.85 ns. A launch register beside the
       pins gives about 0.35 ns, so about 550 input bits fail hold by 0.7 ns.
     - moderate
     - The macros' clock pins are clocked about 0.8 ns ahead of the registers around them. Delay cells in
       the pin strips cover the rest.
     - Hold at every corner in sign-off, and ``make review`` after the clock tree: the macro clocks lead their
       registers by 0.70 to 0.98 ns at the slow corner, and the worst hold into ``A_DIN`` and ``A_ADDR`` is
       +0.202 and +0.308 ns (slow), +0.133 and +0.187 ns (typical), +0.089 and +0.115 ns (fast).
   * - 13
     - Three macro columns need about 2570 um of core width, and 53% utilization of the first cell estimate
       gives 2546 um.
     - moderate
     - Utilization is measured on the routed database. The floorplan script fails when the columns do not
       fit, and then the arrangement changes, never the utilization.
     - Floorplan check in CI (``make check-floorplan``).

Cases found later
-----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 14
     - ``presetn`` falls while a committed set is crossing. A bundle cleared by the reset would be loaded by
       the request already in the core's synchronizer, or loaded with mixed bits at the reset edge, and the
       next frame runs with a set that nobody committed.
     - serious
     - ``presetn`` clears only the request and the APB registers. The held bundle has no reset and changes
       only while no transfer is in flight. The minimum ``presetn`` length covers a whole handshake.
     - ``+test=reset_apb`` (``presetn`` asserted in each cycle of a transfer: the next frame uses the
       complete old or the complete new set).
   * - 15
     - ``bist_en`` on the test input of every library clock gate opens them all during BIST, so registers
       whose load enable is their gate (the staging registers among them) load their D inputs every cycle,
       and the next frame runs with a configuration taken from ``pwdata``.
     - serious
     - Only the memory wrappers' gates and the BIST path registers take ``scan_en`` or ``bist_en``. Every
       other gate takes ``scan_en`` alone.
     - ``+test=bist`` (after BIST exit, without a new commit, the next frame is bit-exact with the set
       committed before BIST).
   * - 16
     - Frame heights of 1 and 2 mirror row -2 onto a row that does not exist, so old memory contents reach
       the output, and with one row no line period is measured for the flush lines.
     - moderate
     - The minimum height is 3. A commit with a smaller height (or a width outside 64 to 1024) is rejected,
       the previous set stays, and ``commit_rejected`` is set.
     - ``+test=apb`` (commits with heights 1 and 2, widths 63 and 1025).
   * - 17
     - Global routing overflowed at the island corners. About 260 nets (the BIST bus, which reaches every
       macro, lab1's read data and the Lab window to the homogeneity maps) crossed the island row through
       the 119 um channel between ``lab2`` and ``count``, over 90% of its upright tracks, and ``lab2``'s pins
       faced away from the homogeneity logic. TopMetal1 via stacks beside the corners took half the
       upright tracks of their gcells.
     - moderate
     - ``lab2`` faces up, the islands stand east of their columns' west edges (channels of 168, 266 and
       172 um), no strap comes within 7.2 um of an island's corner, and the strap via stacks are two cuts
       wide. The floorplan script holds these figures fixed.
     - Runs 10 and 12 of the run table (the routes that detailed routing starts from have no overflow).
       ``make check-floorplan`` holds the channel widths and the strap clearance on the placed design, and
       ``make check-routed-floorplan`` on every routed layout.
   * - 18
     - In ``shift`` one clock drives both domains, so the held configuration bundle from ``pclk`` to ``clk``
       has a hold check that the functional constraints remove. The layout repaired hold under the
       functional constraints alone, and the bundle reached sign-off with 11 ps.
     - moderate
     - The repairs after the clock tree and after global routing load all three modes, with a scene at
       each corner.
     - Sign-off's slack check in every mode and corner (run 12: worst hold in ``shift`` at the fast corner).
   * - 19
     - The raw buffer could issue an extra read of word 0 before the line-end read of the same word, an
       access that the schedule does not allow, and no test saw it (the mutant ``request_last`` stuck at 1
       survived).
     - minor
     - No design change. The testbench sweeps BIST entry across a line end and reads each SRAM's last
       word back, so that word 0 of the next line is read only after the line's last write.
     - ``+test=bist`` (the mutant now fails it). The per-line count of reads and writes at the SRAM pins is
       not checked, since the testbench reads only the block's ports.
   * - 20
     - New flops joined a neighbour's clock leaf. The median's middle gate has 12 leaves with room for 20
       more sinks under the fanout limit of 8, and the plan put 21 flops there, so one leaf would drive 9.
       Reset tie nets and scan enable leaves were also full.
     - serious
     - Each new register takes the nearest net of its clock, reset or scan enable tree that drives fewer
       than eight pins. A full clock tree gets a new leaf inverter from the level above, a full tie a new
       tie cell.
     - Sign-off's electrical check on the ECO's layout (``fdms_eco1``), and the ECO stage's own error
       when a tree has no net with room.
   * - 21
     - Stitching each new flop beside its neighbour gave chains of 1458, 1456, 1453 and 1475 flops, and
       both scan checks demand chains within one flop of each other.
     - serious
     - Each chain is given its final length first, the ``pclk`` registers go first into the one chain
       that holds ``pclk`` flops, and every other register enters the chain with room nearest to it. The
       stage fails if the chains end more than one flop apart.
     - ``make check-scan`` on the ECO's netlist and the chain lengths that the ECO stage prints.
   * - 22
     - Spare flops with their clock tied low sit on no chain, which both scan checks fail, and a flop
       with a dead clock cannot shift.
     - serious
     - The spare flop takes the clock and scan enable of the nearest gated register with room, its data
       tied low, and joins a chain like the new registers.
     - ``make check-scan`` and ``make check-clock-gating`` on the ECO's netlist.
   * - 23
     - Spare groups at the centres of 324 um tiles left nine tiles without a group; 2,011 cells were more
       than 250 um from a spare, the farthest 871 um.
     - moderate
     - Groups are placed by k-means over the placed cells, and the site script reports the distances.
     - ``flow/spare_sites.py`` on release 1.0's DEF: 64 groups, 97% of cells within 150 um.
   * - 24
     - The reach of 250 um for 0.1 ns ignored the drive of a ``_1`` cell, about 4.3 ps per fF at the slow
       corner, so 250 um cost about 0.4 ns.
     - moderate
     - The reach is 150 um (about 0.12 ns), and the count follows from it: 64 groups.
     - Specification, section Spare cells.
   * - 25
     - One low tie drove 13 inputs of a group, above the fanout limit, and the plan named tie cells that
       the kit does not have.
     - moderate
     - Two ``sg13g2_tielo`` and one ``sg13g2_tiehi`` a group, none driving more than eight inputs.
     - Sign-off's electrical check on the ECO's layout.
   * - 26
     - The new bundle bit crosses from ``pclk`` to ``clk`` and no crossing entry named it.
     - moderate
     - The ECO's configuration lists ``u_apb_regs.bundle_option`` with the held bundle.
     - Sign-off's crossings check on ``fdms_eco1``.
   * - 27
     - The median takes a line's last pixel eight cycles after the delay line's last column, not five;
       the three cycles of the output window were missing.
     - minor
     - Count corrected; seven cycles remain at the minimum blanking.
     - The RTL assertion on the line tag in ``+test=phases +bypass`` (overlap of the last flush row with
       the next frame).
   * - 28
     - The median path's slack of 1.34 ns did not reproduce; the timer gave 1.16 ns for red and 1.72 ns
       for blue on release 1.0's database.
     - minor
     - The plan quotes the reproduced figures.
     - Sign-off's slack check on ``fdms_eco1``.
   * - 29
     - An AND that clears ``pslverr`` for both new addresses would also clear it on a write to
       ``ACTIVE_OPTION``.
     - minor
     - The gate clears it for reads of both and for writes to 0x030 only.
     - ``+test=apb`` (write to ``ACTIVE_OPTION`` answers with ``pslverr``) and equivalence of the ECO.
   * - 30
     - Three fillers under each new cell undercounted: a scan flop covers at least five.
     - minor
     - Bounds recounted by cell width.
     - Sign-off's goals on ``fdms_eco1``.
   * - 31
     - The plan did not say in which modes and corners the ECO repairs hold, nor what the ``frozen``
       table keeps.
     - minor
     - The repair loads all three modes at slow and fast and aims at zero; the table keeps ports, pins,
       pin order, outline and placement.
     - Sign-off's slack check in every mode and its frozen check on ``fdms_eco1``.
   * - 32
     - Release 1.2's first patch held the RTL only. The testbench of release 1.1 writes all ones to
       ``OPTION`` and expects 0x1, so with the swap bit stored it reads 0x3, commits the swap and sees every
       later frame swapped against a model that does not swap.
     - serious
     - The second patch also carries the model, the case generator, generated cases and the testbench,
       which test the swap from the specification.
     - ``signoff run signoff/fdms_eco2.toml --only design,bench,coverage,mutants`` in CI (``make
       eco2-function``).
   * - 33
     - The three ``pclk`` spare flops joined the one chain with a ``pclk`` part and left another, so the
       chains were 1,479, 1,473, 1,475 and 1,475 flops long and the scan check failed on their spread.
     - moderate
     - The ECO stage moves unused ``clk`` spare flops between chains, by their scan data pins only, until the
       chains differ by one flop at most, and fails otherwise.
     - The stage's chain check and ``make check-scan`` on the 1.2 netlist.
   * - 34
     - The plan said that every new register sits on its bank's gated clock, but ``stream_swap`` moves to
       the ungated clock of ``stream_option``.
     - minor
     - The plan states it, and the share of gated flops (91.4%).
     - ``make check-clock-gating`` on the 1.2 netlist.
   * - 35
     - The plan said that free muxes and flops are left only 600 um or more from the output registers, but
       free flops remain 250 to 380 um away.
     - minor
     - The plan gives the spares left near the outputs by type.
     - ``flow/spare_plan.py`` report of spares used and left.
   * - 36
     - The plan described one buffer for each select cluster, but the buffers hang in a chain of up to
       three, and the stage's timing of touched paths left out the rewired chain links.
     - minor
     - The plan describes the chain and its longest path. The stage now times the chain links' pins too.
     - ``METAL timing`` lines of the stage's log; sign-off's slack check in shift mode.
   * - 37
     - At 7.69 ns the bound of 6 ``pclk`` + 2 ``clk`` cycles after a minimum ``rst_n`` pulse is 135.4 ns,
       past 16 ``clk`` periods (123.0 ns), so the promise that every frame start sampled 16 periods after the
       release is accepted no longer follows. The section's other figures in nanoseconds were those of 8.70 ns.
     - moderate
     - The grade's section gives its reset figures: frame starts accepted when sampled 18 ``clk`` periods
       (138.4 ns) or more after the release, minimum ``rst_n`` 30.76 ns, and 140 ns for software that must
       serve both parts.
     - ``+test=reset_core`` at 7.69 ns in the grade's sign-off: the sweep accepted from the 15th rising
       ``clk`` edge on, counting the first edge after the release as the first (run 32).
   * - 38
     - The plan did not say at which clock the grade's bench and power runs work; at 8.70 ns they would
       show release 1.2's ratios between the clocks and its power.
     - moderate
     - The patch sets the period of ``design.json``, which sign-off passes to every bench run, and the power
       runs take the same period.
     - Bench logs of run 32 (``clk 7.690 ns``); power 123.4 mW against 107.5 mW of release 1.2.
   * - 39
     - The check on cells that drive nothing could fail on ties that a repair replaces (release 1.1 left 18)
       or on dummy loads of the clock tree.
     - moderate
     - The check stays, with no exemption. The grade's repairs split ties that hold too many pins (18 and
       284 added) and leave each old tie a load, and the check found no cell of either kind.
     - ``make check-unloaded-outputs`` on the grade: 0 cells (run 32).
   * - 40
     - With the scan input flop on ``clk``, chain 0 passes from ``clk`` to ``pclk`` with no lockup latch,
       against the rule of the Test section.
     - minor
     - A second lockup latch follows chain 0's input flop, open while ``clk`` is low; the Test section
       names both.
     - ``make check-scan`` and the chain description of the grade's views (run 37).
   * - 41
     - The memory wrappers' clock gates sit on the SRAM branch and lead their enable registers by about
       1.4 ns, not the 0.5 ns that the plan gave for every gate.
     - minor
     - The plan gives both figures; the enables' slack of over 5 ns covers them.
     - Sign-off's slack check, every mode (run 37).
   * - 42
     - The 0.8 ns lead of the SRAM branch is about 0.56 ns under the 5% derates, so the delay cells on the
       write side need up to 0.45 ns, not 0.25 ns.
     - minor
     - The grade's section gives the figures with derates.
     - Sign-off's hold check at the slow and fast corners (run 37).
   * - 43
     - The flow's constraints gave "up to 8 ns of setup" at the BIST pins as the reason for their four
       cycles; the Liberty gives under 1 ns, and the reason is the bus across the die.
     - minor
     - The comment gives the real reason. The new ``bist_read_data`` exception is written as a setup and
       hold pair.
     - Flow constraints; sign-off times the BIST paths in ``shift`` (run 37).
   * - 44
     - The crossing bound was "one period of the destination clock" in the plan and one core period in the
       constraints.
     - minor
     - The plan says one core period in both directions.
     - Sign-off's ``exceptions`` and ``crossings`` checks (run 37).
   * - 45
     - Extraction took 0.062 and 0.074 ns of the hold repair's margin, not "up to about 0.05 ns".
     - minor
     - The plan quotes about 0.08 ns and the grade's margin of 0.15 ns.
     - Hold at the fast corner: +0.088 ns (run 37).
   * - 46
     - The idle bound is a share of full load, which the release lowers on purpose. At about 54 mW of
       full-load cells, release 1.3's idle of 8.06 mW is 15.0%, and the RTL alone saves only about 0.1 mW
       of idle.
     - moderate
     - The plan derives the idle budget, and ``make check-power`` bounds release 1.4's idle cells at
       8.06 mW as well as at 15%, with a bad input that misses it.
     - ``make check-power`` on the 1.4 build: idle 6.78 mW, 12.6% (run 46).
   * - 47
     - The new gate enables (ring entries, valid chain, write data) are decoded in the cycle of use, where
       the plan asks for enables that leave a register; the plan also gave scan enable as every new gate's
       test enable.
     - minor
     - The plan states the exception and its timing, and the write data gates' test enable.
     - Placement +1.35 ns in the raw delay line (run 45); sign-off setup +0.424 ns (run 46).
   * - 48
     - Release 1.3's power was quoted as 123.4 mW (run 32's figure) and the breakdown as matching
       sign-off "to the microwatt", against run 37's 123.29 mW.
     - minor
     - The plan quotes run 37 and names the sign-off run whose extraction and activity the breakdown used.
     - Run 41.
   * - 49
     - The plan gave release 1.3's tree cells 178 um apart and a latency of 1.63 to 2.61 ns, and called
       its spread useful skew; the log gives 258 um and 1.77 to 2.65 ns, and the spread is the gates' and
       the SRAMs' lead.
     - minor
     - Figures from 1.3's tree log; the spread described as gate and SRAM lead.
     - Run 44.
   * - 50
     - The plan declined the BIST read isolation gate for a path "timed at the core rate"; sign-off times
       it in shift only, and the gate would also unload the count memory's read data.
     - minor
     - Declined on power alone; the shared buffer on the count memory's read stays open with the gate or
       a buffer of its own as the fix.
     - Worst setup path of run 46 (count memory read, buf_2 at 195 fF).
   * - 51
     - Utilization against 54.05% within one point allows 55.05%, where 1.3's bound allowed 55.00%.
     - minor
     - Stated in the plan and the README; the release measures 54.65%.
     - ``make check-utilization`` (run 46).
   * - 52
     - BIST writes and reads only addresses 512 to 1023 with distinct data. With ``A_BIST_ADDR[9]`` tied low
       (the base part's 9-bit gating kept), a write to 512+k lands in word k and the read of 512+k returns
       it, so the test passes; a bit stuck high or wired to bit 8 passes too.
     - serious
     - The derivative's BIST run writes all 1024 words of every SRAM with data derived from the address, so
       that words a and a^512 differ, and then reads all 1024 back.
     - ``+test=bist`` of release 2.0, which fails on a copy with the top address bit tied low at one macro.
   * - 53
     - The ``blanking_short`` mutant drops ``current_state != IDLE``. A test of 15 against 16 blanking cycles
       runs inside a frame, where that term is 1 anyway, so the mutant survives; it is equivalent if
       ``since_start`` is at least the width plus 16 in IDLE in every reachable state, so no test can catch it.
     - serious
     - A decided proof: the IDLE invariant and its FLUSH facts proved by induction, then the equivalence under
       them. ``bist_men``, once caught by a test, leaves the proof list.
     - ``make mutant-proofs`` (mutant proof record).
   * - 54
     - A new bench run added to the ``case (test_name)`` dispatch in main: release 1.2's locked patch deletes
       those lines word for word, so its hunk is rejected, and releases 1.2 to 2.0 stop building.
     - serious
     - New tests are reached without editing any line that a locked hunk touches or uses as context, and
       ``make`` applies the released patches with no fuzz allowed.
     - Every copy target (``patch --fuzz=0``) in CI and in ``make signoff``.
   * - 55
     - At 2048 pixels a line the base part's workloads (40 rows) take 93,025 cycles, over the 50,000 that
       the power runs allow; 19 rows is the most that fits.
     - moderate
     - The specification gives the derivative's workloads: full load 2048 x 18, region of interest 1024 x 18
       at the full-load line period of 2064 cycles.
     - The workload, idle and region-of-interest runs of release 2.0 (47,749, 20,099 and 47,751 cycles,
       run 61) and ``make check-power`` of release 2.0, which fails a run of 50,000 cycles or more.
   * - 56
     - Telling the parts apart by reading ``MAX_WIDTH`` raises ``pslverr`` on every base part, which a bridge
       may turn into a bus fault on exactly the parts it probes for.
     - moderate
     - Identification by writing 0x800 to ``WIDTH`` and reading it back (0x800 on release 2.0, 0 on the base
       part); ``MAX_WIDTH`` gives the limit once the part is known.
     - ``+test=apb`` and ``+test=reset_apb`` of release 2.0: ``MAX_WIDTH`` reads 2048 at reset and after writes,
       which answer ``pslverr``; ``+test=reset_core`` at every level reads 0x800 back from ``WIDTH`` (0x800 on
       release 2.0, 0 on releases 1.0 to 1.4).
   * - 57
     - "A staged value above 2048 is rejected on both" is false on the base part: 3000 stages 952 there, and
       ``COMMIT`` accepts it.
     - moderate
     - The specification states each part's stored field and gives the 3000 case with its outcome on each.
     - ``+test=apb`` of release 2.0 rejects ``COMMIT`` of 63, 2049 and 4095 and accepts 2048;
       ``+test=reset_core`` at every level writes 3000, which stages and commits 952 on releases 1.0 to 1.4
       and is rejected on release 2.0 (run 64).
   * - 58
     - The interface note still described only the base part (``bist_addr`` of 9 bits, ``WIDTH`` to 1024, no
       ``MAX_WIDTH``), so a bench written from it would leave widths over 1024 and the upper half of every
       SRAM untested.
     - moderate
     - The interface note has a section on the derivative.
     - The derivative's bench runs (widths, b2b, apb, bist of release 2.0).
   * - 59
     - The section on units that change pointed to a missing section, listed the line control's 16-bit
       counters as widening (they hold 65,535 cycles and need not change), and left out the active width's
       comparisons, the raw buffer's address slice and the schedule's addresses.
     - moderate
     - The RTL freeze section of the derivative lists each register that widens and each unit that changes
       only in width, and the 16-bit counters stay.
     - The derivative's RTL freeze (specification, section Release 2.0) and its bench at widths 2048 and 2047.
   * - 60
     - Idle standard-cell power of the derivative's first layouts: 7.36 mW, 15.7% of full load, over the 15%
       bound. The tree builder balanced each clock gate's branch, with its insertion delay, against the
       registers without a gate, and across the wider die padded the free-running branches into long
       chains that toggle at idle (4.65 mW).
     - serious
     - The builder could not keep the base part's 160 um buffer spacing across the 3.2 mm die (CTS-0945)
       and reached the east end through chains of single-load repeaters, whose latency every free-running
       branch near the west ``clk`` pin was padded to. The derivative lets the builder space its own
       buffers: the tree is 0.9 ns shorter, its part before the gates has 191 cells where it had 506, and
       the gates' insertion delay stays in the balance, so the port registers keep their skew. Two earlier
       attempts, a tree without the gates' insertion delay (port skew 1.05 ns over a 0.5 ns limit, run 65)
       and wider sink clusters (15.6%, run 68), were not taken.
     - ``make check-power`` of release 2.0: idle 11.9% of full load (runs 69 and 72); sign-off's port skew
       0.13 ns (run 72).
   * - 61
     - Timing-driven placement pulled port buffers towards the registers that they feed, 88 of them more
       than 200 um from their pins and the pixel inputs' 1.6 mm, so the port nets were long unbuffered
       wires. A top sees such a pin as one lumped load: the timing views read ``in_frame_start``'s hold at
       the slow corner 58 ps more optimistic than sign-off, over the read-back's 50 ps.
     - moderate
     - The derivative's tree step puts a buffer beside the pin of every port whose cells stand more than
       50 um from it (136 ports), as it did for ports that meet logic.
     - ``make views-read-back`` of release 2.0: within 4 ps of sign-off (runs 71 and 72); it failed on the
       layout without these buffers (run 70).
   * - 62
     - The area-recovered derivative's limits first asked for 670,000 um2 of standard cells, 5% under
       release 2.0. Release 1.0 added about as much tree, repair, hold and port buffer area in a 3.45 mm2
       die as release 2.0 did in 5.22 mm2, so the smaller die predicts about 699,000 um2, and no trial of
       area mapping or downsizing supported the rest.
     - serious
     - ``cell_area_um2`` at most release 2.0's 705,292 um2, and the release reports what each area lever
       recovers.
     - Sign-off's goal ``cell_area_um2`` of ``fdms_wide_compact`` (684,005 um2, run 79) and the area by class beside
       release 2.0's (runs 76, 77 and 79).
   * - 63
     - The first outline, 2890 x 1445 um, is 4,176,050 um2, over its own bound, and 65% from a first
       placement would put the routed figure 2 to 3 points higher, outside one point.
     - moderate
     - The outline is 2889.60 x 1444.80 um (core 2869.44 x 1422.12 um), with utilization fixed from a
       routed trial.
     - The routed trial at 65.8% (run 76); ``make check-utilization`` of release 2.1 against 65.8% within
       one point (65.51%, run 79).
   * - 64
     - The plan asked for 50 ps of hold at the fast corner, but the limits had no hold goal, so a layout at
       +0.012 ns (release 1.1's figure) would pass while the job trims hold buffers.
     - moderate
     - A goal on ``hold_slack_ns`` of at least 0.05 ns.
     - Sign-off's goal ``hold_slack_ns`` of ``fdms_wide_compact`` (run 79).
   * - 65
     - The lock compares the checkout, and the derivative's bench exists only in the copy after the fifth
       patch. A sixth patch that lightens ``tests/cases/workload.cfg`` in the copy, or the bench entries
       of design.json, lowers ``power_mw`` and still signs off.
     - serious
     - A scope check on the sixth patch rejects changes to ``rtl/``, ``model/``, ``tb/``, ``tests/cases/``,
       design.json's bench and file entries and the released patches.
     - ``make compact-scope`` in CI, and ``make compact-scope-bad-input``, which sees the check fail on a
       patch of each kind (seven bad inputs) and pass on a patch of the flow alone.
   * - 66
     - Scaling every spare group with the area leaves three output-side groups (15 multiplexers) for 20 red
       and blue output bits, so an output ECO like release 1.2's swap again reaches multiplexers far away
       through buffer chains.
     - moderate
     - The four output-side groups stay, and only the 96 general groups scale (77).
     - The spare count of release 2.1 (77 general groups and 4 at the outputs, run 79) and ``make check-spares``.
   * - 67
     - The first layout of release 2.1 left the pin order to the pin placer within each group's range, so
       no edge kept release 2.0's order (11 of 33 RGB outputs in sequence, ``bist_dout[54]`` between
       ``bist_mask[42]`` and ``bist_mask[43]``). The 33 RGB outputs were packed into 13 um at one track,
       and eight output pins stood 62 to 75 um from their port buffers.
     - serious
     - The patch's pin step places each group in the order of release 2.0's routed DEF within its new
       range, at its relative spacing where that fits and one track at least, and sign-off holds ports
       and pin order to that DEF (``[frozen]``).
     - Sign-off's ``frozen`` check of release 2.1 (run 79); the spread pins also took 0.44 mW off full
       load.
   * - 68
     - The specification said that global routing left no overflow. The trial left 8 tracks and the
       first layout 14, under the island row at ``lab2``'s corners and ``count``'s south-east corner, and
       the Lab buffer's and the homogeneity maps' nets routed 4 and 5% longer than their bounding boxes
       against under 3% in release 2.0.
     - moderate
     - The specification states the overflow and where it lies. Detailed routing ends without a
       violation, and the router reports free tracks on those edges.
     - Sign-off's ``routing`` check of release 2.1, 0 violations (run 79).
   * - 69
     - The specification gave every band 166 um of rows. Where two pin rows face each other, in the upper
       band of the Lab column and in the band under ``count``, 146 um remain, and these are the densest
       bands (53% and 59% cell area). It also named the interpolation among ``count``'s neighbours, where
       the direction select, the median and the count buffer stand.
     - moderate
     - The specification gives both depths and the units in each band.
     - Sign-off's capacitance check at the macro outputs and the read slacks of release 2.1 (run 79).
   * - 70
     - The specification said that the strap rule fixes the islands' offsets. Both islands flush with their
       columns also clear the straps (16 and 10 um), and ``lab2``'s offset narrows the mouth of the channel
       between the islands, where the overflow of row 68 lies.
     - moderate
     - The specification gives the reason for the offsets, release 2.0's wider gaps beside the islands,
       and lists ``lab2`` flush with its column as untried.
     - The floorplan check's strap clearance of the islands' edges (``flow/check_floorplan.tcl``), on
       release 2.0's placed design in CI and on the routed layouts of releases 2.0 to 2.2 in ``make
       signoff``; the untried place is listed in the specification.
   * - 71
     - Full-load power of 113.69 mW over the 113.0 mW bound was said to be listed as open, but no pending
       row held it.
     - moderate
     - ``signoff/pending`` holds the row with the release's figure and the attempts.
     - Sign-off of release 2.1 ends OPEN on that row alone (run 79).
   * - 72
     - Figures of the section were wrong or missing: the read slacks, the downsizing counts of the
       committed flow, "site grid" for the routing grid, the spare flops in the area lever, and the
       release's own figures.
     - moderate
     - Corrected from the release's layout and sign-off.
     - The specification, section Release 2.1, and the run record (runs 76 to 79).
   * - 73
     - After ``presetn`` alone, with the core holding its set, a read of ``CONFIG_STATE`` that completes at
       the fourth or fifth ``pclk`` edge after the release returned 0x0, and 0x8 from the sixth on: the
       synchronizers of ``core_ready`` and of the acknowledge took ``presetn`` and refilled from 0.
     - moderate
     - Neither synchronizer takes ``presetn`` (releases 1.5 and 2.2, a metal-only ECO on 1.4 and 2.1).
     - ``+test=reset_apb``: the first read after ``presetn`` at eight ``clk`` phases fails eight times on
       1.4 and 2.1 and passes on 1.5 and 2.2 (runs 83 and 85).
   * - 74
     - The floorplan and scan check ran only on release 1.0's placement, so no level after it was held to
       its keep-outs, orientations, pin sides and chains, and row 70 named a strap check that did not
       exist. Run on the routed layouts, the check failed every release on its own reading of a routed
       design.
     - moderate
     - The check reads routed layouts (the plan's core, clocks through delay cells, inverter pairs, a
       lockup latch at each change of clock) and holds the islands' strap clearance; it runs on every
       level's routed layout in ``make signoff``, and CI places release 2.0 and runs the early sign-off
       on every level.
     - ``make check-routed-floorplan`` at all nine levels and its bad input (runs 84 and 87); ``make
       wide-ci-flow`` and ``make early-netlists`` in CI (run 86).
   * - 75
     - A reset capture in test mode (``test_mode`` high, ``presetn`` pulsed without a ``pclk`` edge) leaves
       the four registers at 1 after a shift of ones, where releases 1.4 and 2.1 clear them, so patterns of
       those parts predict the wrong value. The integration notes called the parts drop-in.
     - moderate
     - The specification and the integration notes say that the netlist differs at four reset pins, that
       the registers have no reset in test mode, and that test patterns must be generated or simulated
       again.
     - The specification, section Releases 1.5 and 2.2, and the integration notes, section Releases 1.5
       and 2.2.
   * - 76
     - The specification gave a running ``pclk`` during ``presetn`` as the reason for no unknown read at
       power-on, and said both resets last four ``pclk`` cycles together, which the 34.8 ns minimum of
       ``rst_n`` does not give. With ``test_mode`` high and ``pclk`` stopped, the first read is
       ``0x0000000X``.
     - minor
     - The reason is the release synchronizer's two ``pclk`` edges, which also load both stages; in test
       mode the registers need two ``pclk`` edges or a chain load before the first read.
     - The specification, section Releases 1.5 and 2.2.
   * - 77
     - The interface note gave ``CONFIG_STATE`` a reset value of 0 and a read after ``presetn`` on "cleared
       registers", and did not say which releases read 0x8 in the first access.
     - minor
     - The reset value reads "0, bits 1 and 3 follow the core", and a section of the interface note gives
       both behaviours by release.
     - The interface note, sections Registers, Where requests meet, and Releases 1.5 and 2.2.
   * - 78
     - The specification said the core keeps its handshake state through ``presetn``, but its
       acknowledge falls once it sees the cleared request; and with ``rst_n`` released after ``presetn``
       the first read is 0x2, not 0x0, which the integration notes did not list.
     - minor
     - Both are stated.
     - The specification and the integration notes, sections Releases 1.5 and 2.2.
