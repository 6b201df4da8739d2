Runs
====

One row per run that reached a stage worth recording. Slack figures are at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainty, from the flow's own timer unless
the stage is sign-off. Area is standard-cell area without fill; utilization counts macros too.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Cells / area
     - Record
   * - 1
     - synthesis, three segment counts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 25,882 / 25,996 / 26,021 cells
     - segments.rst
   * - 2
     - global placement, scan stitched
     - 0.000 (worst +0.913)
     - 0.000
     - not judged
     - not run
     - not run
     - 29,995 instances, 51.3%
     - first_placement.rst
   * - 3
     - routed, layer reserves 0.65 and 0.5
     - not timed
     - not timed
     - not timed
     - 2,931
     - 0
     - 34,800 instances
     - first_full_pass.rst
   * - 4
     - routed, channel blockage, reserves 0.40 and 0.35
     - not timed
     - not timed
     - not timed
     - 6
     - 0
     - about 34,900 instances
     - first_full_pass.rst
   * - 5
     - whole sign-off, first layout (RTL before the BIST register)
     - -3.22 (shift, ``bist_en`` to ``bist_dout``)
     - not recorded
     - +0.020
     - 11
     - 0
     - 107.0 mW
     - first_full_pass.rst
   * - 6
     - whole sign-off, RTL 2db7703
     - +0.735 (worst setup)
     - 0.000
     - +0.011 (shift, fast)
     - 7
     - 0
     - 34,885 cells, 53.03%
     - first_full_pass.rst
   * - 7
     - ``make signoff`` from a clean build, frozen RTL ab7f1da, with ``--record``
     - +0.735 (worst setup)
     - 0.000
     - +0.011 (shift, fast)
     - 7
     - 0
     - 34,885 cells, 53.03%
     - first_full_pass.rst
   * - 8
     - whole sign-off on the database of run 7: SIGNOFF PASS
     - +0.735 (worst setup)
     - 0.000
     - +0.011 (shift, fast)
     - 7
     - 0
     - 34,885 cells, 53.03%
     - first_full_pass.rst
   * - 9
     - hand-off views of release 1.0 on the database of run 7, read back against run 8
     - as run 8
     - as run 8
     - as run 8
     - as run 8
     - as run 8
     - as run 8
     - handoff_views.rst
   * - 10
     - global route, floorplan variants on the frozen outline (a to l)
     - not timed
     - not timed
     - not timed
     - first route 10 to 1 edge; after repairs 7 to 0
     - not run
     - as run 7
     - closure.rst
   * - 11
     - routed, run 10 l with hold repair in every mode; ``--only slack,electrical,clocks,corners,parasitics``
     - +0.560 (func, slow)
     - 0.000
     - +0.052 (shift, fast)
     - 0 after repairs
     - 0
     - 35,185 cells
     - closure.rst
   * - 12
     - ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of cdaf35d: SIGNOFF PASS, own checks pass
     - +0.560 (func, slow)
     - 0.000
     - +0.052 (shift, fast)
     - 0 after repairs
     - 0
     - 35,185 cells, 53.29%
     - closure.rst
   * - 13
     - the kit's extra DRC rules (862 rules) on the layout of run 11
     - as run 12
     - as run 12
     - as run 12
     - as run 12
     - 0
     - as run 12
     - release_1_0.rst
   * - 14
     - ``make signoff`` in a clean clone of the release commit 4a810f7: SIGNOFF PASS, own checks pass
     - +0.560 (func, slow)
     - 0.000
     - +0.052 (shift, fast)
     - 0 after repairs
     - 0
     - 35,185 cells, 53.29%
     - release_1_0.rst
   * - 15
     - ``signoff run --release`` on the database of run 14: SIGNOFF PASS
     - +0.560 (func, slow)
     - 0.000
     - +0.052 (shift, fast)
     - as run 14
     - 0
     - as run 14
     - release_1_0.rst
   * - 16
     - ECO of release 1.1 on run 14's database, whole sign-off of ``fdms_eco1``: equiv and rtl fail on 11
       new registers (a reused net of the wrong function), frozen on an exception that matched nothing
     - +0.556 (func, slow)
     - 0.000
     - +0.009 (func, fast)
     - 0
     - 0
     - 36,039 cells, 53.66%
     - release_1_1.rst
   * - 17
     - ECO corrected, whole sign-off of ``fdms_eco1``: every check passes but record (no row yet)
     - +0.556 (func, slow)
     - 0.000
     - +0.012 (every mode, fast)
     - 0
     - 0
     - 36,039 cells, 53.66%
     - release_1_1.rst
   * - 18
     - ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 56ea91f: release 1.0 and the ECO rebuilt,
       SIGNOFF PASS at ``fdms`` and at ``fdms_eco1``, own checks pass on both and fail on their bad inputs
     - +0.560 (1.0), +0.556 (1.1)
     - 0.000
     - +0.052 (1.0), +0.012 (1.1)
     - 0
     - 0
     - 35,185 and 36,039 cells
     - release_1_1.rst
   * - 19
     - ``signoff run signoff/fdms_eco1.toml --release`` on the ECO's database of run 18
     - as run 18
     - 0.000
     - as run 18
     - as run 18
     - 0
     - as run 18
     - release_1_1.rst
   * - 20
     - ``signoff run signoff/fdms_eco1.toml --release`` on the database of run 18, with the ECO's goals
       recorded (commit 24752e7): SIGNOFF PASS
     - as run 18
     - 0.000
     - as run 18
     - as run 18
     - 0
     - as run 18
     - release_1_1.rst
   * - 21
     - the kit's extra DRC rules on the ECO's database of run 18
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - as run 18
     - release_1_1.rst
   * - 22
     - partial sign-off of ``fdms_eco2`` on the metal-only stage's first layout: equivalence, frozen with
       base layers, slack and routing pass; ``crossings`` fails on the spare flop's name
     - +0.554
     - 0.000
     - +0.016
     - 0
     - not run
     - 36,039 cells, none added
     - release_1_2.rst
   * - 23
     - whole sign-off of ``fdms_eco2`` on the layout with balanced chains (DEF 7ca1fed2c676), working copy:
       every check passes but ``record``
     - +0.554
     - 0.000
     - +0.016
     - 0
     - 0
     - 36,039 cells, none added
     - release_1_2.rst
   * - 24
     - ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of f17e974: releases 1.0, 1.1 and 1.2 rebuilt,
       SIGNOFF PASS at ``fdms``, ``fdms_eco1`` and ``fdms_eco2``, own checks pass on all three and fail on
       their bad inputs
     - +0.560, +0.556, +0.554
     - 0.000
     - +0.052, +0.012, +0.016
     - 0
     - 0
     - 35,185, 36,039 and 36,039 cells
     - release_1_2.rst
   * - 25
     - ``signoff run signoff/fdms_eco2.toml --release`` on the database of run 24 (commit 91c82b0)
     - as run 24
     - 0.000
     - as run 24
     - 0
     - 0
     - as run 24
     - release_1_2.rst
   * - 26
     - the kit's extra DRC rules on the database of runs 23 and 24
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - as run 24
     - release_1_2.rst
   * - 27
     - synthesis and placement of release 1.2's sources at 7.69 ns, period only
     - +0.18 (placed, ideal clocks)
     - 0.000
     - n/a
     - n/a
     - n/a
     - 26,350 synthesized, 30,662 placed
     - release_1_3.rst
   * - 28
     - speed grade to GDS, period only; sign-off ``slack``, ``electrical``, ``frozen``, ``clocks``
     - +0.333
     - 0.000
     - +0.026
     - n/a
     - n/a
     - not kept
     - release_1_3.rst
   * - 29
     - pins from release 1.2's DEF, hold margin 0.2 ns, BIST read register four cycles in the flow
     - +0.231
     - 0.000
     - +0.138
     - n/a
     - n/a
     - not kept
     - release_1_3.rst
   * - 30
     - spare groups in the full flow
     - +0.043
     - 0.000
     - +0.099
     - n/a
     - n/a
     - not kept
     - release_1_3.rst
   * - 31
     - scan input flops (DEF fa80a1ae4a15)
     - +0.179
     - 0.000
     - +0.121
     - 2 tracks on 2 edges after repair, all with free tracks
     - 0
     - 40,268 cells
     - release_1_3.rst
   * - 32
     - ``make grade-signoff`` on run 31's database: every check passes but ``rebuilt`` (no committed views); own checks through the power runs, then stopped
     - +0.179
     - 0.000
     - +0.121
     - as run 31
     - 0
     - 40,268 cells, 712,834 um2
     - release_1_3.rst
   * - 33
     - lockup latch after chain 0's scan input flop
     - +0.572
     - 0.000
     - +0.118
     - n/a
     - n/a
     - 40,363 cells
     - release_1_3.rst
   * - 34
     - hold repair margin 0.15 ns (DEF 881b3b30ab7f)
     - +0.663
     - 0.000
     - +0.096
     - n/a
     - n/a
     - 37,456 cells
     - release_1_3.rst
   * - 35
     - ``make grade-signoff SIGNOFF_ARGS=--record`` on the committed sources (commit eaf95f7), the same DEF
       as run 34: every check passes but ``rebuilt`` (no views committed), own checks pass, the views'
       read-back fails on ``bist_sel[1]`` in ``shift`` (58 ps optimistic)
     - +0.663
     - 0.000
     - +0.096
     - 1 track on 1 edge after repair, with free tracks
     - 0
     - 37,456 cells, 682,886 um2
     - release_1_3.rst
   * - 36
     - BIST read register's four cycles only from the memories; views and read-back (DEF 6bd16386d337)
     - +0.226
     - 0.000
     - +0.088
     - n/a
     - n/a
     - n/a
     - release_1_3.rst
   * - 37
     - ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of f5abb6e: releases 1.0 to 1.2 rebuilt and signed off with their own checks; grade rebuilt (DEF 6bd16386d337), SIGNOFF PASS at ``fdms_130``, own checks pass but utilization (54.05% against 53 within 1)
     - +0.560, +0.556, +0.554, +0.226
     - 0.000
     - +0.052, +0.012, +0.016, +0.088
     - 1 track on 1 edge after repair (grade)
     - 0
     - 37,714 cells, 685,780 um2 (grade)
     - release_1_3.rst
   * - 38
     - ``make grade-release`` in run 37: ``signoff run signoff/fdms_130.toml --release``, SIGNOFF PASS, 31 passed
     - as run 37
     - 0.000
     - as run 37
     - as run 37
     - 0
     - as run 37
     - release_1_3.rst
   * - 39
     - the kit's extra DRC rules on the grade's database of run 36 (same DEF as run 37)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - as run 37
     - release_1_3.rst
   * - 40
     - ``make grade-signoff grade-release`` in a clean clone of 9c175b7 (utilization against 53 within 2
       for the grade): SIGNOFF PASS at ``fdms_130`` (31 passed, record included), every own check passes
       and fails on its bad input, read-back passes, release run SIGNOFF PASS, 50 minutes
     - +0.226
     - 0.000
     - +0.088
     - as run 37
     - 0
     - as run 37
     - release_1_3.rst
   * - 41
     - power breakdown of release 1.3's routed database (DEF 6bd16386d337) with sign-off's extraction and
       activity: 123.356 mW by class, unit, SRAM pin group and read-data cone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 140,659 instances
     - release_1_4.rst
   * - 42
     - bench dumps of ``workload`` and ``idle`` on releases 1.2 and 1.3 with their SPEF: idle 5.94 and
       7.98 mW, full load 106.26 and 122.51 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_4.rst
   * - 43
     - release 1.4 first layout to global route: ring of 21 entries, write data on writes; stage
       estimate 109.01 mW
     - +0.21 (placement)
     - 0.000
     - n/a
     - none
     - n/a
     - 27,279 synthesized
     - release_1_4.rst
   * - 44
     - as 43 with the tree's skew bounded at 0.30 and 0.15 ns: 108.85 and 110.65 mW, more hold buffers; not
       kept
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - as run 43
     - release_1_4.rst
   * - 45
     - ring data in banks of three: stage estimate 107.05 mW at global route
     - +0.21 (placement)
     - 0.000
     - n/a
     - none
     - n/a
     - 27,833 synthesized
     - release_1_4.rst
   * - 46
     - whole sign-off of ``fdms_130lp`` with ``--record`` in the working copy (DEF 42c5a4106e4e): every check
       passes but ``rebuilt`` (views not yet committed); power 110.905 mW, IR 0.21%; own checks pass but the
       views' read-back (41 port checks over 50 ps optimistic at slow)
     - +0.424
     - 0.000
     - +0.069
     - none
     - 0
     - 27,825 / 39,399 cells
     - release_1_4.rst
   * - 48
     - the kit's extra DRC rules on the database of run 46 (``signoff/fdms_130lp_extra_rules.toml``,
       ``--only drc``), 27 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - as run 46
     - release_1_4.rst
   * - 49
     - scratch copy of run 46's sources with the BIST read registers moved beside their pins after global
       placement: BIST outputs read back within 0.037 ns, ``bist_en`` and ``bist_men`` setup in ``shift``
       still 0.078 and 0.068 ns optimistic; not in the patch
     - +0.300
     - 0.000
     - +0.091
     - none
     - n/a
     - as run 46
     - release_1_4.rst
   * - 47
     - ``make signoff`` in a clean clone of fb52017, 210 minutes: SIGNOFF PASS at ``fdms`` (30 passed),
       ``fdms_eco1``, ``fdms_eco2``, ``fdms_130`` and ``fdms_130lp`` (31 each), both release runs SIGNOFF PASS,
       DEFs 15056dfac453, 107a69ff1a4a, 7ca1fed2c676, 6bd16386d337 and 42c5a4106e4e; every own check passes
       but release 1.4's views' read-back (41 port checks) and its bad input, so the make ends with an error
     - as runs 37, 46
     - 0.000
     - as runs 37, 46
     - none
     - 0
     - as runs 37, 46
     - release_1_4.rst
   * - 50
     - read-back gap of run 46 traced to the router's extraction (median capacitance 6.3% above sign-off's
       with the same rules); release 1.4's views extracted by OpenROAD from the final DEF
       (``flow/extract.tcl``) read back within 0.043 ns at every mode and corner; bad input fails
     - as run 46
     - 0.000
     - as run 46
     - none
     - n/a
     - as run 46
     - release_1_4.rst
   * - 51
     - ``make signoff`` in a clean clone of 9b7fa29: SIGNOFF PASS at ``fdms`` and its checks and read-back
       pass, then release 1.1's views stop (``No rule to make target 'build/fdms/final.def'``): the views
       listed the final DEF as a prerequisite, which no rule makes; removed in 1a67e46
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_4.rst
   * - 52
     - ``make signoff`` in a clean clone of 1a67e46, 211 minutes, ends without error: SIGNOFF PASS at
       ``fdms`` (30 passed), ``fdms_eco1``, ``fdms_eco2``, ``fdms_130`` and ``fdms_130lp`` (31 each), both
       release runs SIGNOFF PASS, every own check and read-back passes and fails on its bad input; DEFs
       15056dfac453, 107a69ff1a4a, 7ca1fed2c676, 6bd16386d337 and 42c5a4106e4e
     - as runs 37, 46
     - 0.000
     - as runs 37, 46
     - none
     - 0
     - as runs 37, 46
     - release_1_4.rst
   * - 53
     - in the clone of run 51 brought to 1a67e46, at 4 threads: ``make lp-views`` (releases 1.1 to 1.4 built
       again, DEFs 6bd16386d337 and 42c5a4106e4e, views equal to the committed ones) and ``make
       lp-signoff``: SIGNOFF PASS ``fdms_130lp`` (31 passed), every own check passes and fails on its bad
       input, read-back PASS (largest +0.043 ns); own power at full load 110.986 mW, idle 6.736 mW
     - +0.424
     - 0.000
     - +0.069
     - none
     - 0
     - 27,825 / 39,399 cells
     - release_1_4.rst
   * - 54
     - release 2.0: synthesis of the derivative at 8.70 ns, then the whole flow in a first outline of
       3222.24 x 1611.12 um; routed at 53.30%, which fixed the outline at 3230.88 x 1615.32 um
     - -1.52 (synthesis, before repair)
     - n/a
     - n/a
     - none
     - 0
     - 27,845 cells, 0.500 mm2 synthesized; 40,320 / 0.722 mm2 routed
     - release_2_0.rst
   * - 55
     - release 2.0 in its outline: SRAM read branches split at the end of global placement, after a first
       try stopped on a bit that no capture register reads (FLW-0970); 462 branch buffers, 39 placement
       buffers taken out
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - 40,126 cells, 52.82%
     - release_2_0.rst
   * - 56
     - release 2.0: sign-off of slack and electrical rules on run 55: one read branch buffer (a buf_1) at
       322 fF against its 300 fF limit
     - +0.789
     - 0.000
     - +0.079
     - none
     - 0
     - 40,126 cells
     - release_2_0.rst
   * - 57
     - release 2.0 with repair keeping 10% of every capacitance limit (``CAP_MARGIN``): slack and
       electrical pass; then run 58, the layout groups of sign-off (drc, lvs, ir, antenna and the rest), all
       passed
     - +0.686
     - 0.000
     - +0.070
     - none
     - 0
     - 0.713 mm2 of cells
     - release_2_0.rst
   * - 59
     - release 2.0 at 5ce4f00: whole sign-off with ``--record`` in its copy, SIGNOFF PASS ``fdms_wide``
       (29 passed), power 114.18 mW
     - +0.686
     - 0.000
     - +0.070
     - none
     - 0
     - 27,837 synthesized, 0.713 mm2
     - release_2_0.rst
   * - 60
     - release 2.0: read paths timed on run 59's database show ``count``'s bits 5 and 6 behind an inverter
       pair that timing-driven placement had put in; the read branches are split before it, 464 captured
       bits with a branch buffer each, 16 read by BIST alone
     - +0.797 (slack and electrical only)
     - 0.000
     - +0.086
     - none
     - 0
     - 40,285 cells
     - release_2_0.rst
   * - 61
     - release 2.0 at 4e2eefc: whole sign-off with ``--record`` in its copy, SIGNOFF PASS ``fdms_wide``
       (29 passed), power 115.31 mW, IR 0.45%; count memory's worst read +1.270 ns
     - +0.797
     - 0.000
     - +0.086
     - none
     - 0
     - 27,837 / 40,285 cells, 52.86%
     - release_2_0.rst
   * - 62
     - release 2.0, own checks on run 61's database: every check passes and fails on its bad input but the
       power check, idle 15.7% of full load (7.355 of 46.907 mW); read-back PASS
     - +0.797
     - 0.000
     - +0.086
     - none
     - 0
     - 40,285 cells, 52.86%
     - release_2_0.rst
   * - 63
     - release 2.0, the tree balanced without the clock gates' insertion delay: sign-off slack and electrical
       pass, idle 11.1% of full load (5.028 of 45.423 mW)
     - +0.616
     - 0.000
     - +0.087
     - none
     - 0
     - 0.728 mm2 of cells
     - release_2_0.rst
   * - 64
     - ``make signoff`` in a clean clone of d6edbae, the six layouts and then three lanes of five threads,
       2 h 22 min: SIGNOFF PASS at all six levels and the three release runs, DEFs of releases 1.0 to 1.4
       as released and bed4e0f82d75 for 2.0; every own check passes but 2.0's idle power, so make ends
       with an error
     - +0.797 (2.0)
     - 0.000
     - +0.086 (2.0)
     - none
     - 0
     - 27,837 / 40,285 cells (2.0)
     - release_2_0.rst
   * - 65
     - release 2.0 at 3d6c201 (run 63's tree): whole sign-off with ``--record``, FAIL on port skew, 1.05 ns
       against 0.5 ns at the gated port registers; the patch went back to run 61's tree
     - +0.616
     - 0.000
     - +0.087
     - none
     - 0
     - 0.728 mm2 of cells
     - release_2_0.rst
   * - 66
     - release 2.0 at 7ab7cf8 (DEF bed4e0f82d75, views tagged 5813413): SIGNOFF PASS ``fdms_wide`` (30
       passed, rebuilt and record included); own checks pass but the idle power (15.7%); read-back PASS
     - +0.797
     - 0.000
     - +0.086
     - none
     - 0
     - 27,837 / 40,285 cells, 52.86%
     - release_2_0.rst
   * - 67
     - release 2.0: the kit's extra DRC rules on DEF bed4e0f82d75, 0 markers (2286 s)
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - 40,285 cells
     - release_2_0.rst
   * - 68
     - release 2.0, second attempt at the idle bound in a scratch copy: the balanced tree with sink clusters
       up to 150 um; idle 15.6% of full load (7.290 of 46.720 mW), not taken
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - n/a
     - release_2_0.rst
   * - 69
     - release 2.0, third attempt at the idle bound: the tree alone on run 61's placement with the
       builder's own buffer spacing (trunk before the gates 191 cells and 2.76 mW, against 506 and
       4.76 mW), then the patched flow in a scratch copy: timing and clocks pass, idle 11.9% of full load
     - +0.726
     - 0.000
     - +0.110
     - none
     - 0
     - n/a
     - release_2_0.rst
   * - 70
     - release 2.0 at c9f8fd3 (DEF ba8a05a9b018): SIGNOFF PASS ``fdms_wide`` (29 passed, record written);
       own checks pass, idle 11.9%, but the views' read-back (``in_frame_start`` hold, 58 ps optimistic)
     - +0.726
     - 0.000
     - +0.110
     - none
     - 0
     - 27,837 / 38,830 cells, 52.63%
     - release_2_0.rst
   * - 71
     - release 2.0, a buffer beside every port pin whose cells stand over 50 um away (136 ports), in a
       scratch copy: timing, clocks and electrical pass, read-back within 4 ps
     - +0.939
     - 0.000
     - +0.126
     - none
     - 0
     - n/a
     - release_2_0.rst
   * - 72
     - release 2.0 at cced937 (DEF 9eafa315a22e): SIGNOFF PASS ``fdms_wide`` (29 passed, record written);
       every own check passes, idle 11.9%, read-back within 4 ps
     - +0.939
     - 0.000
     - +0.126
     - none
     - 0
     - 27,837 / 39,173 cells, 52.71%
     - release_2_0.rst
   * - 73
     - power breakdown of release 2.0 (run 72's database) beside release 1.4's (DEF 42c5a4106e4e) by class,
       unit and SRAM pin group, and of 2.0's idle run: 112.981 against 110.906 mW, the rise all in the
       1024-word macros' clock energy; idle tree 2.71 mW
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - 39,173 cells
     - release_2_0.rst
   * - 74
     - ``make signoff`` in a clean clone of ad596f2 (2 h 10 min): SIGNOFF PASS at all six levels and the
       release runs of 1.3, 1.4 and 2.0, every own check and read-back passing, exit 0; DEF of 2.0
       9eafa315a22e
     - +0.939
     - 0.000
     - +0.126
     - none
     - 0
     - 27,837 / 39,173 cells, 52.71%
     - release_2_0.rst
   * - 75
     - release 2.0: the kit's extra DRC rules on DEF 9eafa315a22e, 0 markers (4658 s)
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - 39,173 cells
     - release_2_0.rst
   * - 76
     - release 2.1 routed trial in the 2889.60 x 1444.80 um outline (release 2.0's flow, 77 spare groups); sign-off fails the power goal alone (113.79 mW)
     - +0.678
     - 0.000
     - +0.098
     - 5 edges, one track each
     - 0
     - 27,837 / 38,560 cells, 694,030 um2, 65.76%
     - release_2_1.rst
   * - 77
     - release 2.1 area levers: synthesis for area (no change), downsizing after repair (-2,671 um2), hold margin 0.10 ns (-9,954 um2, hold +0.056 to +0.076 ns)
     - +0.606
     - 0.000
     - +0.076
     - up to 8 tracks
     - 0
     - 37,520 cells, 681,429 um2 (both levers)
     - release_2_1.rst
   * - 78
     - release 2.1 power attempts: seventeen layouts (clock spacing and trunk layers, density, island heights, timing weights, skew bounds, hold margin, route reserves); best with timing and electrical rules met 113.20 mW
     - +0.009 to +0.731
     - 0.000
     - +0.027 to +0.098
     - up to 14 tracks
     - 0
     - 113.20 to 114.93 mW
     - release_2_1.rst
   * - 79
     - release 2.1 at 26b454b, pins in release 2.0's order: sign-off with --record OPEN on the power goal alone (113.25 mW, 29 checks pass), own checks and read-back
     - +0.731
     - 0.000
     - +0.088
     - 7 edges, one track each
     - 0
     - 27,837 / 37,851 cells, 684,005 um2, 65.51%
     - release_2_1.rst
   * - 81
     - release 2.1: the kit's extra DRC rules on DEF dd1278278dfc, 0 markers (4098 s)
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - 37,851 cells
     - release_2_1.rst
   * - 80
     - ``make signoff`` in a clean clone of 373a4e8 (2 h 21 min): SIGNOFF PASS at the six released levels and
       the release runs of 1.3, 1.4 and 2.0, SIGNOFF OPEN release 2.1 on power alone, every own check and
       read-back passing at all seven levels; release 2.1's release run fails on the open power goal, so
       make ends with an error; DEF of 2.1 dd1278278dfc
     - +0.731
     - 0.000
     - +0.088
     - 7 edges, one track each
     - 0
     - 27,837 / 37,851 cells, 65.51%
     - release_2_1.rst

   * - 82
     - the seven released layouts built again on this machine (two chains side by side, 5 min 48 s and
       3 min 41 s): DEFs 15056dfac453, 107a69ff1a4a, 7ca1fed2c676, 6bd16386d337, 42c5a4106e4e,
       9eafa315a22e and dd1278278dfc, as released
     - as released
     - as released
     - as released
     - as released
     - 0
     - as released
     - release_1_5_2_2.rst
   * - 83
     - releases 1.5 and 2.2: the ``reset_apb`` test of the first ``CONFIG_STATE`` read after ``presetn``
       (8 failures on the unchanged RTL of both parts, none with the change), the reset-tie plan and the
       metal-only ECO on the routed databases of 1.4 and 2.1 (4 pins, 6 and 4 nets touched), sign-off of
       the trial layouts
     - +0.424 / +0.731
     - 0.000
     - +0.069 / +0.088
     - none
     - 0
     - 39,399 / 37,851 cells, no cell added or removed
     - release_1_5_2_2.rst
   * - 84
     - the floorplan and scan check on the routed layouts of releases 1.0 to 2.1: reading faults
       repaired, islands' strap clearance added, all seven pass and the bad input fails; early sign-off
       on the synthesized netlists of seven levels (2 min), release 2.0 placed with its checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 30,632 to 31,497 checks
     - release_1_5_2_2.rst
   * - 85
     - sign-off of releases 1.5 and 2.2 with ``--record`` on their committed views: SIGNOFF PASS
       ``fdms_130lp_eco3`` (30 checks), SIGNOFF OPEN ``fdms_wide_compact_eco3`` on release 2.1's power
       goal alone (29 checks); own checks and read-back; ``make mutant-proofs`` (exit 0)
     - +0.424 / +0.731
     - 0.000
     - +0.069 / +0.088
     - none
     - 0
     - 705,831 / 684,005 um2; 7 and 4 nets rerouted
     - release_1_5_2_2.rst
   * - 86
     - CI: ``.ci/run`` with an empty ``HOME`` in a clean clone of c2e3d28, beside two sign-off runs
       (23 min 50 s, exit 0)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_5_2_2.rst
   * - 87
     - ``make signoff`` of nine levels in a clean clone of fdef449 (3 h 17 min): SIGNOFF PASS at 1.0 to 1.5 and 2.0 and
       at the release runs of 1.3, 1.4, 2.0 and 1.5, SIGNOFF OPEN at 2.1 and 2.2 on power alone, every own
       check, floorplan check and read-back passing; release 1.1's level by hand beside the lanes, its lane
       stopped; DEFs as released, 8ceee0c55aa6 (1.5) and d7b17eb53801 (2.2)
     - +0.424 / +0.731
     - 0.000
     - +0.069 / +0.088
     - as released
     - 0
     - 39,399 / 37,851 cells
     - release_1_5_2_2.rst
   * - 88
     - CI: ``.ci/run`` with an empty ``HOME`` in a clean clone of 0882f23, beside ``make signoff`` (22 min
       30 s, exit 0)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_5_2_2.rst
