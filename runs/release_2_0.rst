Release 2.0: wide-line derivative
=================================

Release 2.0 is the function of release 1.4 for lines of 64 to 2048 pixels, with the eight line buffers
on 1024-word macros, at 8.70 ns, laid out from synthesis in an outline of its own (specification, section
Release 2.0). ``make wide-gds`` applies the four released patches and then ``eco/fdms_wide.patch`` to a
copy under ``build/fdms_wide`` and runs the whole flow there. The layout runs below used four or seven
threads; the same sources gave the same DEF at both counts.

Trial synthesis and the outline (run 54)
----------------------------------------

The derivative's RTL was synthesized at 8.70 ns with release 1.4's script and the 1024-word Liberty.

==========================  ================  ================
Figure                      Release 1.4 RTL   Derivative
==========================  ================  ================
cells, macros included      27,751            27,845
registers                   5,857             5,881
standard-cell area          0.498 mm2         0.500 mm2
slack before repair         -1.10 ns          -1.52 ns
==========================  ================  ================

Both columns are from this run's settings (8.70 ns, the slow corner). The worst paths before repair are
in the median, the homogeneity maps and the candidates, which did not change; synthesis met the clock by
its own layout estimate with 5 ps to spare, as for release 1.4. The SRAM read with ideal clocks and no
macro clock lead fell from +1.45 to +0.55 ns, the 0.86 ns of the slower macros.

The netlist was then placed and routed in a first outline of 3222.24 x 1611.12 um, sized for 0.70 mm2 of
routed cells. It routed with 40,320 cells and 0.722 mm2 (53.30% of that core), which fixed the outline at
3230.88 x 1615.32 um (5,218,905 um2, limit 5,290,000) for 53% (specification, section Wide-line
floorplan). The floorplan script's allowance for tree, repair, hold and spare cells became 23% of the
scan netlist, from this run, where release 1.0's 15% would have placed the estimate at 52.0%.

SRAM read branches (run 55)
---------------------------

The branch of each read bit to the BIST mux gets a buffer of its own at the pin, and the pin's net is
kept from repair until detailed routing (``flow/global_place_end.tcl``). The first try, in the clock
tree's hook, stopped on ``count``'s bit 16, which no capture register reads (FLW-0970). With such bits
left alone it ran, but 42 bits had no capture register on the pin's net: timing-driven placement had
already put one buffer behind 39 pins, 31 of them ``count``'s, for both loads, which was release 1.4's
fault again. The step moved to the end of global placement, where it first takes those placement buffers
out. It then gave

::

   [INFO FLW-0972] read branch: 39 placement buffers behind SRAM outputs taken out.
   [INFO FLW-0971] read branch: 462 SRAM output bits drive their BIST branch through a buffer of their own,
     18 bits that no capture register reads are left to the BIST mux alone.

On the routed DEF, 462 pins drive a capture register and one buffer, and 18 drive a buffer alone (the raw
words' spare bits and ``count``'s unused ones).

Trial sign-off of timing and electrical rules (runs 56 and 57)
--------------------------------------------------------------

``signoff run signoff/fdms_wide.toml --only slack,electrical`` on the trial layout in the final outline:

::

   PASS  slack        63 of 63 items passed, 118 s
   FAIL  electrical   25 of 28 items passed, 118 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst read_branch_buffer10529/X 322.3 fF (at most 300)
   figures: period_ns=8.7 setup_slack_ns=0.78903 hold_slack_ns=0.078973

Repair had sized that read branch buffer of ``raw1`` to a buf_1 for the 300 fF limit on its estimated
wires, and the extraction read 7% more. Repair now keeps 10% of every capacitance limit in hand
(``CAP_MARGIN`` in ``flow/config.mk``). Run 57, the same netlist laid out again:

::

   PASS  slack        63 of 63 items passed, 113 s
   PASS  electrical   28 of 28 items passed, 113 s
   figures: period_ns=8.7 setup_slack_ns=0.68617 hold_slack_ns=0.069776

Layout groups of sign-off (run 58)
----------------------------------

The groups that judge the layout alone, on run 57's database (``--only size,equiv,rtl,structure,crossings,
placement,macros,grid,routing,antenna,ir,drc,lvs,corners,parasitics,clocks,sdc,constrained,exceptions,
goals,faults``, 8 threads), passed, ``drc`` and ``lvs`` included (773 s); ``goals`` could not judge the
bench's figures in that run, since the bench was left out.

First whole sign-off (run 59)
-----------------------------

The patch of commit 5ce4f00, views and all, was signed off in its copy with ``--record``::

   figures: bench_cycles=47749 bench_latency_constant_cycles=35 bench_pixels_per_cycle=1 synth_cells=27837
     die_area_um2=5.2189e+06 core_area_um2=5.1095e+06 cell_area_um2=7.1298e+05 power_mw=114.18
     period_ns=8.7 setup_slack_ns=0.68617 hold_slack_ns=0.069776
   SIGNOFF PASS fdms_wide: 29 passed; not applicable: lock, frozen, levels, faults, record

Read branches of the count memory (run 60)
------------------------------------------

The read paths of that database, timed as sign-off times them (its database, SPEF and ``func`` at the
slow corner), showed that the fix had missed ``count``: ``A_DOUT[6]`` drove one buffer, which drove both
the capture register and the BIST branch (0.163 pF), the fault of release 1.4 again. Timing-driven
placement had put an inverter pair behind ``count``'s bits 5 and 6 before the step ran, and the step
counted them among the bits that only BIST reads (18 where 16 are). The step now runs in the hook after
the first global placement, before timing-driven placement, and keeps the pins' nets from every later
repair::

   [INFO FLW-0972] read branch: 0 placement buffers behind SRAM outputs taken out.
   [INFO FLW-0971] read branch: 464 SRAM output bits drive their BIST branch through a buffer of their own,
     16 bits that no capture register reads are left to the BIST mux alone.

On the routed DEF every one of the 464 captured bits drives its capture register and one buffer, and the
16 others (four spare bits of each raw word and eight unused bits of the count word) drive a buffer alone.
``signoff --only slack,electrical`` on the new database: setup +0.797 ns, hold +0.086 ns, both groups
passed.

The capture register's net before and after, on each release's sign-off database and SPEF, timed in
``func`` at the slow corner as sign-off times it (worst path out of the count memory)::

   release 1.4, 7.69 ns (DEF 42c5a4106e4e)
     1    0.012    0.082    6.763    8.908 ^ u_count_buffer.u_count.u_macro/A_DOUT[12] (RM_IHPSG13_1P_512x32_c2_bm_bist)
     2    0.195    0.624    0.520    9.428 ^ rebuffer7860/X (sg13g2_buf_2)
                   0.625    0.013    9.441 ^ u_count_buffer.u_count.read_data[12]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                           -0.500    9.865   library setup time
                                     0.424   slack (MET)

   release 2.0, 8.70 ns (run 61)
     2    0.022    0.090    7.702    9.873 ^ u_count_buffer.u_count.u_macro/A_DOUT[3] (RM_IHPSG13_1P_1024x32_c2_bm_bist)
                   0.068    0.001    9.874 ^ u_count_buffer.u_count.read_data[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                           -0.321   11.144   library setup time
                                     1.270   slack (MET)

==========================================  ======================  ======================
Capture register of the count memory        Release 1.4             Release 2.0
==========================================  ======================  ======================
net into D                                  a buf_2's output        the macro pin's own
loads on that net                           D and the BIST branch   D and the branch buffer
capacitance                                 195 fF                  22 fF
edge at D                                   0.625 ns                0.068 ns
library setup time                          0.500 ns                0.321 ns
slack                                       +0.424 ns at 7.69 ns    +1.270 ns at 8.70 ns
==========================================  ======================  ======================

The other memories' worst reads in run 61 are +1.155 ns (``lab2``), +1.244 ns (``raw0``) and +1.235 ns
(``median1``), each through a 17 to 22 fF net of two loads. The macro's clock-to-output rose by 0.94 ns
(6.763 to 7.702 ns), the plan's 0.86 ns plus the derate, and the faster edge and smaller setup give back
0.18 ns of it. The worst setup path of the derivative is now in the median (``lowest_high`` to
``u_median.red[1]``, +0.797 ns in ``func`` and ``capture``); the worst hold is +0.086 ns at the fast corner,
from the median buffer's window into ``u_median1``'s write data launch register.

Testbench
---------

The testbench is no longer locked. Two sets of checks were added to main's bench, each in a block of its
own that no locked hunk touches or uses as context, so the four released patches still apply with no
fuzz and every level runs them:

- In the ``bist`` run, for each SRAM, a write with ``bist_men`` low and a read of the word at the other
  half with ``bist_men`` low, then a read with ``bist_men`` high: the word and ``bist_dout`` keep their
  values. The mutant that holds ``bist_men`` high (release 1.2, seed 6) is now caught by ``test=bist``.
- In the ``reset_core`` run, a sweep of the ``pclk`` phase against ``clk``: with ``pclk`` set to a period
  that repeats with ``clk`` (20.010 ns at 8.70 ns, 19.994 ns at 7.69 ns) and its grid moved between passes,
  each phase's first accepted frame start after a minimum ``rst_n`` pulse is found and held to the
  specification's count, 2 + ceil(6 pclk / clk) cycles (16 at 8.70 ns, 18 at 7.69 ns).

===========  ======  ========================================  ===========  ========================
Levels       Phases  First accepted cycle (phases)             Worst        Specification
===========  ======  ========================================  ===========  ========================
1.0 to 1.2   46      11 (8), 12 (20), 13 (18)                  13           16
1.3, 1.4     52      12 (16), 13 (20), 14 (16)                 14           18
2.0          46      11 (8), 12 (20), 13 (18)                  13           16
===========  ======  ========================================  ===========  ========================

Each new check failed once on a bad input: ``bist_men`` tied high in the top (16 errors, two for each
SRAM), the known word written with an empty mask, one more ``pclk`` stage behind the acknowledge
synchronizer (``frame start 16 cycles after rst_n released 1.552 ns before pclk: dropped``, where the old
one-phase check passed), a sweep that does not move the phase, a status event that never reaches
``STATUS``, and a ``clk`` period with no repeating ``pclk`` period. The twelve runs took 4.3 to 7.7 s in all
at levels 1.0 to 1.4 (4.1 to 7.6 s before).

The derivative's bench, written from the specification by another engineer than the RTL's, changes the
bench where the derivative needs it (``MAX_WIDTH``, the 12-bit ``WIDTH``, the 10-bit ``bist_addr``, the
configuration words' width bit 11) and its cases:

============================================  ==========================================================
Item                                          Run
============================================  ==========================================================
widths 2048, 2047, 1025, 65, 64 at minimum    ``widths``: segment 1 commits 1024, 2048, 1024, 2047, 1025
blanking, width changes 1024 to 2048 and      after the released frames of 65, 64, 1023 and 1024
back by ``COMMIT``
back-to-back frames at 2048                   ``b2b +swap``: three 2048 x 3 frames, sideband checked row by row
``MEDIAN_BYPASS`` and ``SWAP_RED_BLUE`` at     ``phases +bypass`` and ``b2b +swap``: 2048 x 3 frames with each
2048                                          bit alone
every word of every SRAM                      ``bist``: all 1024 words written with address-derived data
                                              (words a and a^512 differ), then all read back
``MAX_WIDTH``, ``WIDTH`` bits 11:0, limits     ``apb``, ``reset_apb``: 2048 committed, 63, 2049 and 4095 rejected
full load, idle, region of interest           ``workload`` 2048 x 18 (47,749 cycles), ``idle`` (20,099),
                                              ``roi`` 1024 x 18 at 2064 cycles a line (47,751)
============================================  ==========================================================

The derivative's bench failed on each bad input: ``A_BIST_ADDR[9]`` tied low at the count macro (``BIST
count: 512 of 1024 words wrong``), word address bit 9 tied low at ``raw0``, ``lab2``, ``count`` or
``median1`` (``widths`` fails at the 2048 frame), a width field cut to 11 bits, and ``MAX_WIDTH`` read
wrong or writable. A BIST test of the upper half alone passed with the top address bit tied low, which is
review row 52's case. A column counter cut to 11 bits passes every run: the line stream's column never
exceeds 2047, so its bit 11 is never set.

Coverage and mutants (runs 59 and 61): lines 98.98%, branches 98.73%; mutants 30 of 30 and 20 of 20
with the default draw. Seed 2 was drawn again on the merged bench, with the same result as below; seeds 3
and 4 were drawn only on the derivative's bench before main's new checks joined it:

====  ======  ========  ====================================================================================
Seed  All     Control   Survivors and what was done
====  ======  ========  ====================================================================================
2     29/30   19/20     request synchronizer's first stage without reset: a frame accepted one cycle earlier
                        after a long ``rst_n``, inside the specification's bound, no test; ``blanking_short``
                        term: proved equivalent by induction in the derivative's line control
3     30/30   18/20     an extra read of written data at ``median1``: caught after a new line-end check at
                        BIST entry; the capture bank loading every cycle (power only) and a shorter settle
                        count after ``presetn`` (events kept that the specification allows to be lost)
4     29/30   18/20     no reset on two memory request registers (settled at the first edge in reset), the
                        event toggles' reset (absorbed by the settling cycles)
====  ======  ========  ====================================================================================

Mutant proofs
-------------

``make mutant-proofs`` now proves the ``blanking_short`` survivor of release 1.2 by k-induction: the IDLE
invariant (``since_start`` at least the width plus 16) and the FLUSH facts that it rests on, proved from
``rst_n``, and a miter of the original and the mutated line control under them (mutant proof record). It
dropped ``bist_men_stuck``, which the bench now catches. The same two inductions, with the width as a
parameter, prove the derivative's survivor in its 12-bit line control, with a bad input of its own (the
blanking limit summed in 12 bits). The target ends with exit 0 and no listed failure in about 41 s; every
induction's bad input fails as required (mutant proof record).

Own checks and the idle miss (run 62)
-------------------------------------

``make -k checks check-bad-inputs`` and ``make manifest views-read-back`` in the copy, on run 61's
database: clock gating 91.6% of 5,985 flops, reset X clean in RTL and netlist, four chains of 1,496 to
1,497 flops shifted with no wrong bit, utilization 52.86%, no TopMetal2 shape, read-back PASS, and every
bad input failing as it must. The power check missed:

::

   Run               Cycles    Dump  Internal  Switching  Leakage    Cells    SRAM*   Total*
   workload           47749   47749    31.776     15.121   0.0110   46.907   68.372  115.279
   idle               20099   20099     5.562      1.782   0.0107    7.355    0.006    7.361
   roi                47751   47751    18.878      8.480   0.0110   27.368   17.619   44.987
   idle to workload                     15.7%    at most 15%  missed
   roi to workload                      58.3%    at most 60%  met

Release 1.2 idled at 5.94 mW at the same clock in the base outline. The idle run was dumped again and read
by ``flow/power_breakdown.tcl`` (quick, on sign-off's database, SPEF and the dump): 4.65 mW of the 7.29 mW
is the free-running part of the ``clk`` tree, 337 tree cells and 169 leaf cells on the root's nets, and
2.36 mW the clock pins of the 500 registers that have no gate. The builder balances each gate's branch,
with its insertion delay, against the registers without a gate, and across the derivative's die it
padded those registers' branches into chains of up to 30 levels, which toggle at idle.

The tree without the gates' insertion delay (run 63)
----------------------------------------------------

The same sources with the tree built by ``clock_tree_synthesis -no_insertion_delay`` (``CTS_ARGS`` in
``flow/config.mk``), measured as ``make check-power`` measures, with the final workload cases:

==============================  ====================  ====================
Figure                          Tree balanced across  Tree without the
                                the gates (run 61)    gates' delay (run 63)
==============================  ====================  ====================
tree latency (CTS-0901)         1.94 to 3.05 ns       1.99 to 3.69 ns
setup slack, sign-off           +0.797 ns             +0.616 ns
hold slack, sign-off (fast)     +0.086 ns             +0.087 ns
idle cells                      7.355 mW              5.028 mW
  of which clock network        4.92 mW               2.63 mW
full load cells                 46.907 mW             45.423 mW
idle to full load               15.7%                 11.1%
full load, total (estimate)     115.28 mW             113.80 mW
==============================  ====================  ====================

The gated registers now reach their clock later than the free-running ones, which cost 0.18 ns of setup
on the worst path and no hold in the partial run. The patch took this tree (commit 3d6c201) and the views
were written again from it, but the whole sign-off of that database (run 65, ``--record`` in the copy)
failed on the port registers' skew, which the partial run had not judged::

   FAIL  clocks       19 of 24 items passed, 454 s
           fail port_skew/func/slow_1p08V_125C/clk: 1.0545 ns (at most 0.5), bist_read_data[15]$_DFF_PP0_/CLK at 4.015, mean 2.961; 88 of 119 port registers over
           fail port_skew/shift/slow_1p08V_125C/clk: 1.5779 ns (at most 1.2), u_homogeneity.blue_yellow[34]$_DFF_P_/CLK at 4.539, mean 2.961; 246 of 5811 port registers over
   SIGNOFF FAIL fdms_wide (not signed off): 28 passed; failed: clocks

The registers at the ports sit behind gates (``bist_read_data``, the output and input banks), and without
the gates' delay in the balance they reach their clock up to 1.05 ns after the mean, where the port
budgets allow 0.5 ns. The patch went back to the balanced tree (commit 5813413, DEF bed4e0f82d75, the
database of run 61), and the idle miss stands in ``signoff/pending``. A fix must keep the port registers'
branches balanced while it stops padding the free-running ones, for example by moving the port
registers' gates up the tree after it is built, as ``flow/clock_skew.tcl`` does for the SRAM gates; that
is not yet tried.

Run 66 is the whole sign-off and the own checks of that final database in its copy, with the views
tagged 5813413.

Clean make signoff of six levels (run 64)
-----------------------------------------

``make signoff`` with ``HOME`` set, in a clean clone of d6edbae (the patch of run 61's layout), 2 h 22 min
wall time: the six layouts one after the other, then the three lanes of five threads. Two earlier starts
were stopped before their lanes when the patch and the bench changed (commits 4e2eefc and d6edbae).

::

   build/signoff_lane_1.log:SIGNOFF PASS fdms_130lp: 31 passed; not applicable: lock, levels, faults
   build/signoff_lane_1.log:SIGNOFF PASS fdms_130lp: 31 passed; not applicable: lock, levels, faults
   build/signoff_lane_1.log:SIGNOFF PASS fdms: 30 passed; not applicable: lock, frozen, levels, faults
   build/signoff_lane_2.log:SIGNOFF PASS fdms_130: 31 passed; not applicable: lock, levels, faults
   build/signoff_lane_2.log:SIGNOFF PASS fdms_130: 31 passed; not applicable: lock, levels, faults
   build/signoff_lane_2.log:SIGNOFF PASS fdms_eco1: 31 passed; not applicable: lock, levels, faults
   build/signoff_lane_3.log:SIGNOFF PASS fdms_wide: 30 passed; not applicable: lock, frozen, levels, faults
   build/signoff_lane_3.log:make[3]: *** [Makefile:1065: check-power] Error 1
   build/signoff_lane_3.log:SIGNOFF PASS fdms_wide: 30 passed; not applicable: lock, frozen, levels, faults
   build/signoff_lane_3.log:SIGNOFF PASS fdms_eco2: 31 passed; not applicable: lock, levels, faults
   EXIT 2

Every level's sign-off and release run passed, and every own check and read-back passed and failed on
its bad input, but for release 2.0's power check, whose idle miss makes the target end with an error.
The DEFs were those of the releases: 15056dfac453 (1.0), 107a69ff1a4a (1.1), 7ca1fed2c676 (1.2),
6bd16386d337 (1.3), 42c5a4106e4e (1.4) and bed4e0f82d75 (2.0).

Final sign-off of release 2.0 (runs 66 and 67)
----------------------------------------------

After the tree of run 63 was taken back, the views were written again with the patch's commit 5813413 in
their tag, from the same DEF bed4e0f82d75. ``signoff run signoff/fdms_wide.toml`` and the own checks in the
copy (run 66)::

   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  clocks       24 of 24 items passed, 506 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fdms_wide: 30 passed; not applicable: lock, frozen, levels, faults
   power workloads: FAIL, idle 15.7% of full load, roi 58.3% of full load (at most 15% and 60%)
   read-back: PASS, 0 port checks show more than 0.050 ns more slack through the views than at sign-off

Every other own check passed and failed on its bad input, as in run 62. The kit's extra DRC rules on the
same database (``signoff run signoff/fdms_wide_extra_rules.toml --only drc``, run 67): ``PASS drc 3 of 3
items passed, 2286 s``, no marker; the memories are black boxes there and density was not checked.

CI (``.ci/run`` with an empty ``HOME`` in fresh clones) passed on f0ed9f3 in 12 min 40 s and on df22182 in
12 min 10 s; it now runs the derivative's scope check, its bad input and its function groups.

Leaf clusters of the free-running registers (run 68)
----------------------------------------------------

The idle breakdown of run 62 counted 169 leaf buffers on the root's nets for about 500 registers without
a gate, three to a buffer where clusters may hold eight. A second attempt at the idle bound let the tree
builder gather wider clusters (``CTS_CLUSTER_DIAMETER = 150`` um, the balanced tree otherwise unchanged) in
a scratch copy, measured as ``make check-power`` measures:

==============================  ====================  ====================
Figure                          Run 61's tree         Clusters up to 150 um
==============================  ====================  ====================
tree latency (CTS-0901)         1.94 to 3.05 ns       1.78 to 2.87 ns
idle cells                      7.355 mW              7.290 mW
  of which clock network        4.92 mW               4.89 mW
full load cells                 46.907 mW             46.720 mW
idle to full load               15.7%                 15.6%
==============================  ====================  ====================

Wider clusters hardly change the free-running network, so its cost is in the padded branches above the
leaves, not in the leaves. The patch was not changed.

The tree builder's own buffer spacing (run 69)
----------------------------------------------

The tree's log of run 61 warned ``CTS-0945: -distance_between_buffers is not kept ... Cells stand up to 459
um apart``, and its depth ran from 15 to 27 cells. A scratch script built the tree alone on run 61's
placed database, once with the flow's settings and once without the forced spacing of 160 um
(``CTS_BUF_DISTANCE``), and counted the part of ``clk``'s tree that no clock gate stops, which is what
toggles at idle. Power of that part is at the typical corner with placement parasitics and every tree
net at the clock's rate:

==============================  ====================  ====================
Figure                          Spacing of 160 um     Builder's own spacing
==============================  ====================  ====================
clock buffers (CTS-0018)        1,898                 1,363
latency (CTS-0901, slow)        1.94 to 3.05 ns       1.20 to 2.11 ns
tree wire                       200,238 um            197,036 um
cells before any gate           506                   191
  of which drive one load       274                   47
depth of the 449 free flops     21 to 24, mean 21.9   mean 11.5
power of those cells            4.76 mW               2.76 mW
==============================  ====================  ====================

With the spacing forced, the trunk from the ``clk`` pin on the west edge (y 601.76 um) to the gates at the
east end ran through chains of single-load repeaters, and every free-running register near the pin was
delayed through 21 or more cells to meet the latency that those chains set. The builder's own spacing
reaches the east end in fewer, larger steps, so the whole tree is 0.9 ns shorter and the free-running
branches need less padding; the gates' insertion delay is still in the balance. ``-clone_clock_gates``
changed nothing (the same tree, no gate copied).

The patch dropped ``CTS_BUF_DISTANCE`` for the derivative (commit c9f8fd3) and the flow ran again in a
scratch copy of the patched sources (same DEF, ba8a05a9b018, as ``make wide-gds`` later gave).
``signoff run signoff/fdms_wide.toml --only timing,clocks`` on it::

   PASS  slack        63 of 63 items passed, 89 s
   PASS  clocks       24 of 24 items passed, 204 s
   figures: period_ns=8.7 setup_slack_ns=0.72633 hold_slack_ns=0.11009 timed_endpoints=47442 ...
   SIGNOFF PARTIAL fdms_wide (not signed off): 8 passed

and the power of the ``idle`` and ``workload`` benches, measured as ``make check-power`` measures them on
the trial's own views and parasitics: idle 5.315 mW (cells 5.309), full load 112.922 mW (cells 44.550),
11.9% of full load. The SRAM memories' clocks lead their registers by 0.743 to 0.855 ns after the gate
moves (FLW-0933), and ``pclk`` needs two delay cells at its root where it needed five.

Sign-off of that tree, and the views' read-back (run 70)
--------------------------------------------------------

``make wide-committed-views`` and ``make wide-signoff SIGNOFF_ARGS=--record`` at c9f8fd3 (views tagged
c9f8fd3, DEF ba8a05a9b018)::

   PASS  clocks       24 of 24 items passed, 364 s
   PASS  power        4 of 4 items passed, 497 s
   figures: ... power_mw=112.95 period_ns=8.7 setup_slack_ns=0.72633 hold_slack_ns=0.11009 ...
   SIGNOFF PASS fdms_wide: 29 passed; not applicable: lock, frozen, levels, faults, record
   power workloads: PASS, idle 11.9% of full load, roi 56.5% of full load (at most 15% and 60%)
   read-back: FAIL, 3 port checks show more than 0.050 ns more slack through the views than at sign-off

The port skew was 0.131 ns and the tree's mean latency 2.059 ns (2.96 ns before). The three read-back
misses are one port, ``in_frame_start``, whose hold at the slow corner read +0.677 ns through the views
against +0.619 ns at sign-off in each mode (its setup read 0.067 ns less, which is on the safe side).
The read-back's bad input failed as well, since it must fail in the shift mode's slow view alone. The
port's net ran 1,656 um from its pin at (0, 378) to its placement buffer at (825, 1211), 0.223 pF of wire:
sign-off drives that wire as a resistive line and the top of the read-back drives the view's pin as one
lumped load, which delays the driver more. A count of every port net on the same database found 97 whose
cells stood more than 100 um from the pin and 88 more than 200 um: ``scan_out[3]`` 2,357 um,
``out_frame_start`` 1,957, the three pixel controls 1,612 to 1,656, and ``bist_dout`` bits up to 1,497. The
same count on release 1.4's sign-off database (DEF 42c5a4106e4e) found 96 ports over 200 um, the farthest
``out_frame_start`` at 1,216 um; release 1.4's read-back passes within 50 ps, and it is not laid out again.
The own checks but the read-back passed and failed on their bad inputs.

Port buffers beside their pins (run 71)
---------------------------------------

The derivative's tree step (``flow/cts_repair.tcl`` in the patch) now puts a buffer beside the pin of every
port whose cells stand more than 50 um from it, as it did for ports that meet logic (FLW-0936: 136 ports).
In the scratch copy, ``signoff run signoff/fdms_wide.toml --only timing,clocks,electrical`` passed (setup
+0.939 ns, hold +0.126 ns) and the read-back came within 4 ps of sign-off::

   func     slow    fdms_slow               333       0          27  +0.004
   shift    slow    fdms_shift_slow         484       0         170  +0.004
   read-back: PASS, 0 port checks show more than 0.050 ns more slack through the views than at sign-off

The patch took the change at cced937.

Final sign-off and own checks (run 72)
--------------------------------------

``make wide-committed-views`` (views tagged cced937, DEF 9eafa315a22e, the DEF of run 71's scratch copy)
and ``make wide-signoff SIGNOFF_ARGS=--record``::

   PASS  clocks       24 of 24 items passed, 373 s
   PASS  power        4 of 4 items passed, 580 s
   PASS  drc          3 of 3 items passed, 810 s
   PASS  lvs          11 of 11 items passed, 821 s
   figures: ... cell_area_um2=7.0529e+05 wire_length_um=3.7937e+06 power_mw=112.98 period_ns=8.7
     setup_slack_ns=0.93886 hold_slack_ns=0.12608 timed_endpoints=47442 ...
   SIGNOFF PASS fdms_wide: 29 passed; not applicable: lock, frozen, levels, faults, record
   clock gating: PASS, 91.6% of 5985 flops behind sg13g2_slgcp_1 (target at least 90%)
   scan shift: PASS, 4 chains of 1496 to 1497 flops, 1505 bits or more shifted through each, 0 wrong
   utilization: PASS, 52.71% of the core (target 53% within 1 points)
   power workloads: PASS, idle 11.9% of full load, roi 56.5% of full load (at most 15% and 60%)
   read-back: PASS, 0 port checks show more than 0.050 ns more slack through the views than at sign-off

Every bad input failed as it must. The worst setup path is in the median (``red_window[46]`` to
``middle_middle[1]``, +0.939 ns, ``func`` and ``capture``); the SRAM reads have +1.127 (``median0``) to
+1.257 ns (``lab1``), the count memory's +1.191 ns (``report_checks -through`` each macro's ``A_DOUT`` on
sign-off's database and SPEF); the worst hold is +0.126 ns at the fast corner, ``u_median_buffer``'s
``centre_left[17]`` into the median's ``blue_window[39]``, in every mode. The port skew is 0.138 ns, the
tree's mean latency 2.071 ns and its skew 0.277 ns. The power of the own check, in mW::

   Run               Cycles    Dump  Internal  Switching  Leakage    Cells    SRAM*   Total*
   workload           47749   47749    29.951     14.633   0.0110   44.595   68.372  112.967
   idle               20099   20099     3.854      1.456   0.0107    5.321    0.006    5.327
   roi                47751   47751    17.110      8.073   0.0110   25.193   17.619   42.812
   workload_bypass    47756   47756    29.950     14.633   0.0110   44.593   68.347  112.940
   workload_swap      47756   47756    29.948     14.631   0.0110   44.590   68.347  112.936

Against run 61's database: setup +0.797 to +0.939 ns, hold +0.086 to +0.126 ns, cells at full load 46.91
to 44.60 mW, idle 7.36 to 5.32 mW, placed cells 40,285 to 39,173, static drop 0.45% to 0.21%.

Power breakdown beside release 1.4 (run 73)
-------------------------------------------

``flow/power_breakdown.tcl`` on run 72's sign-off database (its SPEF and activity) and, for release 1.4,
on run 46's DEF 42c5a4106e4e with the extraction and activity of that level's last sign-off in the working
copy (110.905 mW, against run 46's 110.906 mW); tables by ``flow/power_breakdown.py``, full load, in mW.
Release 1.4 runs at 7.69 ns and release 2.0 at 8.70 ns, a clock ratio of 0.884:

==================  ===============  ===============  ===========================
class               1.4 cells / mW   2.0 cells / mW   1.4 x 0.884, for comparison
==================  ===============  ===============  ===========================
clock tree          2148 / 11.829    1400 / 9.033     10.457
clock gate          101 / 0.521      101 / 0.448      0.461
flop clock pin      5931 / 18.370    5987 / 16.387    16.239
flop                5931 / 12.947    5987 / 10.741    11.445
hold buffer         2073 / 0.394     1762 / 0.290     0.348
repair/port buffer  6372 / 2.020     6222 / 1.296     1.786
SRAM                8 / 57.676       8 / 68.471       50.986
logic               20949 / 7.146    21603 / 6.312    6.317
total               110.906          112.981          98.041
==================  ===============  ===============  ===========================

==============  ====================  ====================
SRAM pin group  1.4 toggles/s, mW     2.0 toggles/s, mW
==============  ====================  ====================
clock           4.08e+09, 56.468      3.63e+09, 67.499
address         2.40e+09, 0.018       2.14e+09, 0.018
data_in         6.91e+09, 1.103       5.49e+09, 0.888
masks_enables   2.04e+09, 0.006       1.82e+09, 0.017
read_data       6.85e+09, 0.071       5.37e+09, 0.061
==============  ====================  ====================

==================  =====================  =====================
unit                1.4 (tree / total)     2.0 (tree / total)
==================  =====================  =====================
u_lab_buffer        1.471 / 29.916         1.052 / 33.107
u_median_buffer     1.169 / 20.832         0.921 / 22.864
u_raw_buffer        0.492 / 17.521         0.344 / 19.987
u_count_buffer      0.279 / 5.447          0.204 / 6.024
u_homogeneity       0.937 / 4.898          0.768 / 4.216
shared              3.496 / 4.018          2.787 / 3.219
u_raw_delay         0.503 / 2.876          0.371 / 2.336
==================  =====================  =====================

The difference: the memories' clock pins toggle in proportion to the clock (3.63 against 4.08e9 a second,
the clock ratio, so at the same duty), and each toggle costs 18.6 pJ on the 1024-word macros against
13.8 pJ on the 512-word ones, 1.34 times, which is the whole rise of the total. Flop clock pins, flops and logic follow the clock
ratio within 1.4 mW, the flops' data a little under it. The clock tree is 1.42 mW under the ratio with a die
twice as wide, 748 fewer cells, since the builder spaces its own buffers; the shared root part is 2.79
against 3.50 mW. Repair and port buffers draw 0.49 mW under the ratio, with 150 fewer cells.

The ``idle`` run's quick breakdown on the same database (bench dump on the views' netlist, sign-off's
SPEF): clock tree 2.710 mW, 2.181 mW of it in the shared root part (3.138 mW in run 62), clock gates
0.169 mW, the 449 free-running flops and their clock pins 2.354 mW, 5.260 mW in all against 7.295 mW in
run 62's breakdown.

Clean make signoff of six levels (run 74)
-----------------------------------------

``make signoff`` with ``HOME`` set, in a clean clone of ad596f2 (the patch, views and record of run 72; later
commits change documents only), 2 h 10 min wall time (``real 129m41s``): the six layouts one after the
other, then three lanes of five threads. It ended with exit 0::

   SIGNOFF PASS fdms_130lp: 31 passed; not applicable: lock, levels, faults      (lp-signoff)
   SIGNOFF PASS fdms_130lp: 31 passed; not applicable: lock, levels, faults      (lp-release)
   SIGNOFF PASS fdms: 30 passed; not applicable: lock, frozen, levels, faults    (base-signoff)
   SIGNOFF PASS fdms_130: 31 passed; not applicable: lock, levels, faults        (grade-signoff)
   SIGNOFF PASS fdms_130: 31 passed; not applicable: lock, levels, faults        (grade-release)
   SIGNOFF PASS fdms_eco1: 31 passed; not applicable: lock, levels, faults       (eco-signoff)
   SIGNOFF PASS fdms_wide: 30 passed; not applicable: lock, frozen, levels, faults   (wide-signoff)
   SIGNOFF PASS fdms_wide: 30 passed; not applicable: lock, frozen, levels, faults   (wide-release)
   SIGNOFF PASS fdms_eco2: 31 passed; not applicable: lock, levels, faults       (eco2-signoff)

The DEFs are 15056dfac453, 107a69ff1a4a, 7ca1fed2c676, 6bd16386d337, 42c5a4106e4e (releases 1.0 to 1.4, as
released) and 9eafa315a22e (release 2.0, as in run 72). Every own check passed at every level and every
bad input failed as it must; the power checks read idle 10.8, 10.7, 10.7, 12.3, 12.6 and 11.9% of full
load, and every views' read-back passed.

The kit's extra DRC rules (run 75)
----------------------------------

``signoff run signoff/fdms_wide_extra_rules.toml --only drc`` in the copy, on DEF 9eafa315a22e:
``PASS drc 3 of 3 items passed, 4658 s``, no marker; the memories are black boxes there and density was
not checked.
