Release 2.1: area-recovered derivative
======================================

Release 2.1 is release 2.0 laid out again in a 2:1 outline 20% smaller, with release 2.0's RTL, bench,
clocks, port budgets, pin sides and pin order (specification, section Release 2.1). ``make compact-gds``
applies the five released patches and then ``eco/fdms_wide_compact.patch`` to a copy under
``build/fdms_wide_compact`` and runs the whole flow there. The trials below ran in scratch copies at four
to eight threads; the release is built at make's default of eight, and a trial repeated at seven and eight
threads gave the same figures.

Routed trial in the bounded outline (run 76)
--------------------------------------------

Release 2.0's flow, unchanged but for the outline, the macro places, the pin ranges, 77 general spare
groups and the floorplan check's 66%, in the largest 2:1 die on the routing grid under the limit
(2889.60 x 1444.80 um). Synthesis gave release 2.0's netlist (27,837 cells, 0.500 mm2). The floorplan
script's estimate was 66.4%. Global routing ended with overflow on 5 gcell edges, one track each, where
the router still reports free tracks::

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.

Detailed routing ended with an empty violation report. Sign-off of the trial (``--out build/signoff_trial``):
27 checks passed, and ``goals`` failed on power alone (``rebuilt`` and ``record`` had no views and no row
yet)::

   figures: ... die_area_um2=4.1749e+06 core_area_um2=4.0783e+06 cell_area_um2=6.9403e+05
     wire_length_um=3.5944e+06 power_mw=113.79 period_ns=8.7 setup_slack_ns=0.67796 hold_slack_ns=0.097627

=========================  ======================  ======================
Figure                     Release 2.0 (run 72)    Trial (run 76)
=========================  ======================  ======================
die                        5,218,905 um2           4,174,894 um2
utilization                52.71%                  65.76%
placed cells               39,173                  38,560
standard-cell area         705,292 um2             694,030 um2
wire length                3,794 mm                3,594 mm
vias                       305,872                 310,284
wire capacitance, slow     639.8 pF                653.5 pF
setup, hold (slow, fast)   +0.939, +0.126 ns       +0.678, +0.098 ns
power at full load         112.98 mW               113.79 mW
static drop                0.21%                   0.27%
port skew                  0.139 ns                0.259 ns
=========================  ======================  ======================

The routed 65.8% fixed the outline and the utilization check's target (specification, section Release
2.1). By class (``flow/area_breakdown.py``), the smaller die took 11,800 um2 of repair buffers and
1,300 um2 of spare cells off release 2.0's area, and added 2,300 um2 of hold buffers and 1,100 um2 of
clock tree.

Area levers (run 77)
--------------------

Each lever was tried on the trial's netlist and placement and judged after the tree and global route,
then routed for its area:

- Synthesis with an area goal, with the highest effort, and against a 10.5 ns or a 105 ns clock: the
  area goal and the higher effort each rated their own build worse and kept the balanced one (FLOW-047,
  0.0% and 0.3%), and the two clocks gave 499,676 and 500,420 um2 against 499,913 um2. The netlist is
  mostly registers and fixed datapath, so there is nothing to map for area. Not taken.
- Downsizing after repair (``repair_timing -recover_power 100`` at the end of the tree step): 989 cells
  down and 331 up, setup after the tree +0.41 to +0.27 ns, and 2,671 um2 less once routed (repair
  buffers -1,865, hold buffers -459). Taken.
- Hold margin: 0.10 ns in place of 0.15 ns halved the hold buffers (1,918 to 922, -9,954 um2), but
  sign-off's hold fell to +0.056 to +0.076 ns in the runs that followed, against the 0.05 ns goal. The
  release keeps 0.12 ns (1,211 hold buffers, +0.088 ns).

Power (run 78)
--------------

The trial drew 0.81 mW more than release 2.0 at full load. Sign-off's instance table (power check's
``instances.tsv``), grouped by class:

==================  ==================  ==================
class               2.0 cells / mW      trial cells / mW
==================  ==================  ==================
scan flop           5987 / 27.128       5968 / 27.278
clock tree          1400 / 9.033        1457 / 9.432
hold buffer         1762 / 0.290        1952 / 0.349
repair buffer       5931 / 1.280        5241 / 1.362
logic               21000 / 5.855       20992 / 5.967
SRAM                8 / 68.471          8 / 68.472
total               112.980             113.791
==================  ==================  ==================

The leaf drivers of the tree draw the same (5.41 and 5.35 mW). Above them the trial has 509 cells
against 442 and 4.08 against 3.63 mW, and 185 of those nets drive one cell where 102 did: the builder
pads the shorter branches to balance the clock gates' insertion delay. The clock tree's wire is the
same 197 mm in both. The rest is wire capacitance: 13.7 pF more at the slow corner on 200 mm less wire,
since the saving is on Metal4 and Metal5 and Metal2 and Metal3 carry as much wire at a higher density.

Each attempt below changed the flow of the unmarked row above it (marked +) and ran through ``--only
power,slack``, with ``electrical`` or ``clocks`` where the note names a miss:

===================================================  ========  ========  =======  =================
attempt                                              power mW  setup ns  hold ns  note
===================================================  ========  ========  =======  =================
trial                                                113.79    +0.678    +0.098
downsizing and hold margin 0.10 ns                   113.62    +0.606    +0.076
+ double spacing on every clock net                  113.49    +0.448    +0.056
+ placement density 0.55                             113.60    +0.647    +0.064
+ clock trunks on Metal4 and Metal5                  113.57    +0.632    +0.059
+ clock trunks, the tree's skew bound to 0 ns        114.93    +0.392    +0.080
+ clock trunks, the tree's skew bound to 0.4 ns      114.89    -0.118    +0.078
first release layout (hold margin 0.12 ns), 59611b9  113.69    +0.500    +0.073
+ a tree without the gates' insertion delay          113.60    +0.515    +0.043   port skew 0.67 ns
+ placement without timing weights                   113.37    +0.222    +0.045
pins in release 2.0's order, 26b454b                 113.25    +0.731    +0.088   the release
+ placement without timing weights                   112.94    +0.009    +0.066   A_DOUT 298 fF
+ the same and clock trunks on Metal4 and Metal5     112.92    +0.061    +0.063   A_DOUT over
+ clock trunks, timing weights on 3% of endpoints    113.51    +0.316    +0.098   A_DOUT over
+ a timing weight cap of 2 and clock trunks          113.20    +0.416    +0.052
+ hold 0.10 ns, clock trunks, double clock spacing   113.23    +0.492    +0.027
+ global route reserves 0.55 and 0.50 (Metal2, 3)    113.31    +0.480    +0.079
+ hold 0.10 ns and clock trunks                      113.25    +0.466    +0.063
+ no timing weights, capture registers at the pins   114.30    +0.093    +0.078   A_DOUT over
+ islands 10 um apart in height, dense bands 156 um  113.42    +0.392    +0.079
===================================================  ========  ========  =======  =================

- Spreading the pins (design review, row 67) took 0.44 mW off.
- Placement without timing weights saves 0.3 mW, since wires get shorter, but the capture registers
  then drift from the SRAM pins: 211 ``A_DOUT`` pins carry up to 298 fF against their 64 fF limit, and
  moving the registers to the pins after placement cost 1 mW elsewhere. Timing weights on fewer
  endpoints did not keep them either.
- A bound on the tree's skew gave a later tree with more padding. A tree without the gates' insertion
  delay saved 0.09 mW and put 25 port registers over the 0.5 ns port skew limit.
- Moving ``lab2`` down and ``count`` up by 10 um, so that both bands where two pin rows face each other
  keep 156 um, gave 113.42 mW.
- The remaining settings each moved power by 0.06 mW or less, within the spread between layouts.

Full-load power therefore stays open in ``signoff/pending`` at the release's 113.25 mW.

Review and the pin order
------------------------

The review of the specification section and the first routed layout (design review, rows 67 to 72)
found that the pin placer had chosen each group's order within its range: no edge kept release 2.0's
order, and the 33 RGB outputs were packed into 13 um at one track. The patch's pin step now reads release
2.0's routed DEF and places each group in that order within its new range, and sign-off's ``frozen``
check holds ports and pin order to that DEF::

   PASS  frozen       2 of 2 items passed

With the pins spread again, full load fell from 113.69 to 113.25 mW and setup rose from +0.500 to
+0.731 ns.

Release sign-off (run 79)
-------------------------

``signoff run signoff/fdms_wide_compact.toml -j 8 --record`` in the copy, on the DEF that ``make
compact-gds`` builds at 26b454b (sha256 dd1278278dfc)::

   PASS  rebuilt      10 of 10 items passed
   PASS  frozen       2 of 2 items passed
   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   ...
   figures: ... die_area_um2=4.1749e+06 core_area_um2=4.0783e+06 cell_area_um2=6.8401e+05
     wire_length_um=3.5835e+06 power_mw=113.25 period_ns=8.7 setup_slack_ns=0.73114 hold_slack_ns=0.087718
   SIGNOFF OPEN fdms_wide_compact (not signed off): 29 passed; open: goals; not applicable: lock, levels, faults, record

=========================  ======================  ======================
Figure                     Release 2.0 (run 72)    Release 2.1 (run 79)
=========================  ======================  ======================
die                        5,218,905 um2           4,174,894 um2
utilization                52.71%                  65.51%
placed cells               39,173                  37,851
standard-cell area         705,292 um2             684,005 um2
wire length                3,794 mm                3,583 mm
setup (slow)               +0.939 ns               +0.731 ns
hold (fast)                +0.126 ns               +0.088 ns
SRAM reads (slow)          +1.127 to +1.257 ns     +1.078 to +1.385 ns
power at full load         112.98 mW               113.25 mW
static drop                0.21%                   0.31%
port skew                  0.139 ns                0.409 ns
clock gating               91.6% of 5,985          91.5% of 5,966
scan chains                1,496 and 1,497         1,491 and 1,492
spare cells                612 in 96 + 4 groups    498 in 77 + 4 groups
=========================  ======================  ======================

Standard-cell area by class (``flow/area_breakdown.py``, ``make area-breakdown``):

==================  =========  =======  =========  =======  ==========
class               2.0 cells  2.0 um2  2.1 cells  2.1 um2  change um2
==================  =========  =======  =========  =======  ==========
scan flop           5987       380433   5968       379121   -1312     
clock gate          101        3115     101        3115     +0        
clock tree          1400       18761    1438       18489    -272      
hold buffer         1762       17335    1211       13325    -4010     
port buffer         430        3614     450        3536     -78       
read branch buffer  464        3823     464        3567     -256      
repair buffer       5931       60247    5298       46405    -13842    
spare               816        7004     664        5728     -1276     
tie and antenna     1282       9304     1280       9290     -15       
logic               21000      201656   20977      201429   -227      
total               39173      705292   37851      684005   -21287    
==================  =========  =======  =========  =======  ==========

Worst paths at the slow corner (setup) and the fast corner (hold), every mode, from sign-off's reports:

================  ==========================================================  ===============================================================
check             release 2.0                                                 release 2.1
================  ==========================================================  ===============================================================
setup, func       +0.939 ``u_median.red_window[46]`` to ``u_red_median``      +0.731 ``u_red_median.middle_middle[1]`` to ``u_median.red[5]``
setup, shift      +1.905 ``rst_n`` to ``u_median0.read_pending``              +1.290 ``rst_n`` to the median buffer's ``valid_delay[1]``
hold, every mode  +0.126 ``centre_left[17]`` to ``u_median.blue_window[39]``  +0.088 ``up_left[1]`` to ``u_red_median.middle_middle[2]``
================  ==========================================================  ===============================================================

Power breakdown beside release 2.0's (run 73): ``flow/power_breakdown.tcl`` on run 79's sign-off
database with its typical SPEF, activity and SRAM Liberty copies, tables by ``flow/power_breakdown.py``,
full load, in mW. It gives sign-off's 113.254 mW:

==================  ==============  ==============  ==========
class               2.0 cells / mW  2.1 cells / mW  change, mW
==================  ==============  ==============  ==========
clock tree          1400 / 9.033    1438 / 9.010    -0.023
clock gate          101 / 0.448     101 / 0.452     +0.005
flop clock pin      5987 / 16.387   5968 / 16.295   -0.092
flop                5987 / 10.741   5968 / 10.984   +0.242
hold buffer         1762 / 0.290    1211 / 0.281    -0.009
repair/port buffer  6222 / 1.296    5586 / 1.299    +0.003
SRAM                8 / 68.471      8 / 68.474      +0.002
logic               21603 / 6.312   21603 / 6.457   +0.145
total               112.981         113.254         +0.273
==================  ==============  ==============  ==========

==================  ==================  ==================
unit                2.0 (tree / total)  2.1 (tree / total)
==================  ==================  ==================
u_lab_buffer        1.052 / 33.107      1.309 / 33.457
u_median_buffer     0.921 / 22.864      0.971 / 22.955
u_raw_buffer        0.344 / 19.987      0.309 / 19.938
u_count_buffer      0.204 / 6.024       0.214 / 6.049
u_homogeneity       0.768 / 4.216       0.902 / 4.440
shared              2.787 / 3.219       2.301 / 2.727
u_median            0.477 / 2.918       0.531 / 3.007
u_raw_delay         0.371 / 2.336       0.325 / 2.293
u_candidate_window  0.359 / 2.297       0.298 / 2.222
==================  ==================  ==================

==============  =======  =======
SRAM pin group  2.0, mW  2.1, mW
==============  =======  =======
clock           67.499   67.499
address         0.018    0.018
data_in         0.888    0.888
masks_enables   0.017    0.017
read_data       0.061    0.063
==============  =======  =======

The SRAMs draw the same, pin group by pin group, and so does the clock tree as a whole: its shared root
part is 0.49 mW less across the smaller die, and the branches inside the units 0.47 mW more, most in the
Lab buffer (+0.26 mW) and the homogeneity maps (+0.13 mW), whose branches the builder pads to balance the
clock gates. The rise of 0.27 mW is in the flops' outputs (+0.24 mW, switching 2.47 to 2.71 mW) and the
logic (+0.15 mW, switching 4.32 to 4.47 mW), again most in the Lab buffer and the homogeneity maps, whose
registers fill the 146 um upper band of the Lab column and whose nets there route 4 to 5% longer than
their bounding boxes (design review, row 68). The flops' clock pins draw 0.09 mW less, with 19 fewer
spare flops.

SRAM reads at the slow corner, worst bit of each macro (sign-off's database and slow SPEF, the functional
constraints, OpenSTA): ``raw0`` 1.183 and 1.106 ns, ``raw1`` 1.198 and 1.272, ``lab0`` 1.178 and 1.093,
``lab1`` 1.257 and 1.385, ``lab2`` 1.168 and 1.078, ``count`` 1.191 and 1.170, ``median0`` 1.127 and
1.080, ``median1`` 1.166 and 1.190 (release 2.0 first).

Own checks in the copy (``make checks check-bad-inputs``): clock gating 91.5% of 5,966 flops; four-state
reset clean on RTL and netlist; four chains of 1,491 and 1,492 flops shifted with no wrong bit;
utilization 65.51% against 65.8% within one point; 0 TopMetal2 shapes; 0 cells that drive nothing but
spares; 498 spare cells; power at full load 113.239 mW (cells 44.865, SRAMs 68.374, estimate), idle
11.2% and region of interest 56.1% of full-load cell power, 113.214 and 113.210 mW with either option
bit. Every check failed on its bad input. The views' read-back (``make manifest views-read-back``) passed,
with no port check more than 3 ps more optimistic through the views than at sign-off at any mode and
corner::

   read-back: PASS, 0 port checks show more than 0.050 ns more slack through the views than at sign-off

The kit's extra DRC rules (run 81)
----------------------------------

``signoff run signoff/fdms_wide_compact_extra_rules.toml --only drc -j 1`` in the copy, on DEF
dd1278278dfc: ``PASS drc 3 of 3 items passed, 4098 s``, no marker; the memories are black boxes there and
density was not checked.

Clean make signoff of seven levels (run 80)
-------------------------------------------

``make signoff`` with ``HOME`` set, in a clean clone of 373a4e8 (the patch, views and record of run 79;
later commits change documents only), 2 h 21 min wall time (``real 141m13s``): the seven layouts one
after the other in 12 minutes, then four lanes of four, four, four and three threads, then release 2.1's
release run. A first start, on the same commit, was stopped after its layouts: the disk had filled with
scratch layouts of runs 77 and 78 and the lanes' power dumps, and the power checks of releases 1.3 and 1.4
failed with ``No space left on device``. The scratch copies were removed and the run started again::

   build/signoff_lane_1.log:SIGNOFF PASS fdms_130lp: 31 passed; not applicable: lock, levels, faults
   build/signoff_lane_1.log:SIGNOFF PASS fdms: 30 passed; not applicable: lock, frozen, levels, faults
   build/signoff_lane_2.log:SIGNOFF PASS fdms_130: 31 passed; not applicable: lock, levels, faults
   build/signoff_lane_3.log:SIGNOFF PASS fdms_wide: 30 passed; not applicable: lock, frozen, levels, faults
   build/signoff_lane_3.log:SIGNOFF PASS fdms_eco2: 31 passed; not applicable: lock, levels, faults
   build/signoff_lane_4.log:SIGNOFF OPEN fdms_wide_compact (not signed off): 30 passed; open: goals; not applicable: lock, levels, faults
   build/signoff_lane_4.log:SIGNOFF PASS fdms_eco1: 31 passed; not applicable: lock, levels, faults
   build/signoff_release_2_1.log:SIGNOFF FAIL fdms_wide_compact (not signed off): 30 passed; failed: goals; not applicable: lock, levels, faults
   make: *** [Makefile:534: signoff] Error 1

The release runs of 1.3, 1.4 and 2.0 passed (31, 31 and 30 checks). The DEFs were 15056dfac453,
107a69ff1a4a, 7ca1fed2c676, 6bd16386d337, 42c5a4106e4e and 9eafa315a22e as released, and dd1278278dfc for
2.1, the DEF of run 79. Every own check passed at all seven levels and failed on its bad input, every
views' read-back passed (its bad input failing with 315 to 318 optimistic port checks at shift, slow), and
release 2.1's power check read idle 11.2% and region of interest 56.1% of full load again. The make ends
with an error only because release 2.1's release run allows no open row, and its power goal is open.

