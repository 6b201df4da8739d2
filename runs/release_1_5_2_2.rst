Releases 1.5 and 2.2: the core's levels after ``presetn``
==========================================================

After ``presetn`` alone, releases 1.0 to 1.4, 2.0 and 2.1 read ``CONFIG_STATE`` as 0x0 in an access
that completes at the fourth or fifth ``pclk`` edge after the release, the first that the bus allows,
while the core still held its set, and 0x8 from the sixth edge on. The register file's synchronizers of
``core_ready`` and of the configuration acknowledge took ``presetn`` and refilled from 0 only after the
release. Releases 1.5 and 2.2 give both
synchronizers no APB reset (specification, section Releases 1.5 and 2.2), as a metal-only ECO on the
routed databases of releases 1.4 and 2.1. The same runs also put the floorplan and scan check on every
level's routed layout and extend CI.

Layouts on this machine (run 82)
--------------------------------

The routed layouts of the seven released levels were built again from the checkout (``make lp-gds`` at
eight threads and ``make compact-gds`` at six, side by side: 5 min 48 s and 3 min 41 s). Every DEF came out
as released: 15056dfac453, 107a69ff1a4a, 7ca1fed2c676, 6bd16386d337, 42c5a4106e4e, 9eafa315a22e and
dd1278278dfc. With the metal-only stage's log labels changed from ECO2 to METAL, releases 1.1 and 1.2
were built again and kept their DEFs.

The test and the change (run 83)
--------------------------------

The test in ``reset_apb`` commits a set, asserts ``presetn`` alone for four ``pclk`` cycles at eight
phases of ``clk``, and reads ``CONFIG_STATE`` as the first access, which completes at the fourth ``pclk``
edge after the release, and again right after. On the RTL of releases 1.4 and 2.1 it fails at all eight
phases::

   ERROR 1 at clk cycle 2039: first CONFIG_STATE read after presetn released 0.93 ns after clk, 15.02 ns
     before pclk: 0x00000000 at pclk edge 4, pslverr 0, expected 0x00000008 at edge 4
   first CONFIG_STATE read after presetn, by eighth of the clk period at the release: 0 0 0 0 0 0 0 0
   BENCH FAIL: 8 errors in run reset_apb

With the synchronizers' resets tied inactive, both parts print ``8 8 8 8 8 8 8 8`` and all twelve runs
pass. The test adds 6 us of simulated time to ``reset_apb``.

The ECO plan found the same four registers in both parts and moved their reset pins to spare high ties
between 88 and 159 um away::

   tie u_apb_regs.u_acknowledge_sync.stage1$_DFF_PP0_ RESET_B: from net10218 to spare_25_high (96 um)
   tie u_apb_regs.u_acknowledge_sync.stage2$_DFF_PP0_ RESET_B: from net10207 to spare_27_high (112 um)
   tie u_apb_regs.u_ready_sync.stage1$_DFF_PP0_ RESET_B: from net10218 to spare_18_high (127 um)
   tie u_apb_regs.u_ready_sync.stage2$_DFF_PP0_ RESET_B: from net8120 to spare_27_high (131 um)
   resets tied 4, spare ties used 3, faults 0
   METAL pins rewired 4, nets touched 6, spares used 0
   METAL routed: overflow 0.0 edges 0 violations 0 setup 0.46016186523437497 hold 0.1062659912109375 tns 0.0
   METAL cells unchanged: 142612

Release 2.2 used ``spare_31`` three times and ``spare_26`` once and touched 4 nets. The router's own
timing after the edits read -0.012 ns of setup on release 2.2, which sign-off did not confirm (+0.731 ns,
as release 2.1). On release 1.4's own netlist the plan finds nothing to tie and fails, as it must.

The trial layouts' sign-off, before their views were committed, passed every check but ``rebuilt`` (no
views yet), ``record`` (no row yet) and, at release 2.2, the power goal that release 2.1 misses.

The floorplan check on routed layouts (run 84)
----------------------------------------------

The floorplan and scan check had run only on release 1.0's placement in CI. Run on the routed DEFs of
all seven releases it first stopped on a wire-shape call, and then failed every release on the way it
read a routed layout, not on the layout:

- the rows of releases 2.0 and 2.1 end 0.84 um below the core's top edge, so the three top memories lay
  "outside the core" that the DEF's rows describe;
- delay cells on the ``pclk`` branch hid the clock of 174 registers, and hold delay cells counted as
  registers without a chain;
- release 2.0's chain 3 reaches ``scan_out[3]`` through two inverters;
- from release 1.3 on, chain 0 passes from ``clk`` to ``pclk`` and back, each time through a lockup
  latch, where the check allowed one change only.

The check now takes the core from the plan, traces clocks and synchronizer inputs through buffers and
delay cells, follows inverter pairs, and wants a lockup latch right before each change of clock. It also
measures the strap clearance of the islands' edges, which the design review's row 70 named. All seven
routed releases pass:

=====================  ===========  ======  =========  ===================================
Release                Utilization  Straps  Checks     Chain 0 clock changes
=====================  ===========  ======  =========  ===================================
1.0                    53.3%        57      30,632     lockup pclk-clk
1.1, 1.2               53.7%        57      31,097     lockup pclk-clk
1.3                    54.1%        57      31,163     lockup clk-pclk lockup pclk-clk
1.4                    54.7%        57      31,213     lockup clk-pclk lockup pclk-clk
2.0                    52.7%        70      31,497     lockup clk-pclk lockup pclk-clk
2.1                    65.5%        63      31,402     lockup clk-pclk lockup pclk-clk
=====================  ===========  ======  =========  ===================================

The bad input, one memory flipped and ``lab2``'s west edge moved onto a strap, fails with both faults.
With the strap bound raised from 7.2 to 30 um, release 1.0 fails on eight island edges (8.00 to
19.92 um). The early sign-off on the synthesized netlists of the seven levels that CI does not place took
2 min in all, each SIGNOFF PARTIAL with ``sdc``, ``constrained`` and ``exceptions`` passing, and release
2.0's placement in CI passed the floorplan check (41,695 checks), its bad input, equivalence and the early
sign-off.

Sign-off of releases 1.5 and 2.2 (run 85)
-----------------------------------------

With the patches final (commit c6dc953) and the views committed, each level's whole sign-off ran with
``--record`` in its working copy (eight and six threads), followed by the own checks and the views'
read-back (``make lp-eco3-signoff``, ``make compact-eco3-signoff``)::

   SIGNOFF PASS fdms_130lp_eco3: 30 passed; not applicable: lock, levels, faults, record
   SIGNOFF OPEN fdms_wide_compact_eco3 (not signed off): 29 passed; open: goals; not applicable: lock, levels, faults, record

=========================  ======================  ======================  ======================  ======================
Figure                     Release 1.4 (run 87)    Release 1.5             Release 2.1 (run 87)    Release 2.2
=========================  ======================  ======================  ======================  ======================
setup (slow)               +0.424 ns               +0.424 ns               +0.731 ns               +0.731 ns
hold (fast)                +0.069 ns               +0.069 ns               +0.088 ns               +0.088 ns
power at full load         110.905 mW              110.906 mW              113.254 mW              113.254 mW
standard-cell area         705,831 um2             705,831 um2             684,005 um2             684,005 um2
wire length                3,497,323 um            3,497,768 um            3,583,485 um            3,583,762 um
timed endpoints            47,070                  47,058                  47,366                  47,354
static drop                0.21%                   0.21%                   0.31%                   0.31%
port skew                  0.221 ns                0.221 ns                0.409 ns                0.409 ns
cells added, removed       n/a                     0, 0                    n/a                     0, 0
nets rerouted              n/a                     7 (bound 40)            n/a                     4 (bound 40)
mutants                    30 of 30, 20 of 20      29 of 30, 20 of 20      30 of 30, 20 of 20      30 of 30, 20 of 20
=========================  ======================  ======================  ======================  ======================

The four registers' recovery and removal checks leave the timed endpoints (12, four registers in three
modes), and the tie wires add 445 and 277 um of wire. The synthesized netlist of the changed RTL, which
equivalence and the RTL check compare the layout with, has 28,074 cells at release 1.5 against 27,825
(27,947 against 27,837 at 2.2): synthesis builds the datapath afresh on any change, and the same count
came back at four and eight threads. The layout keeps
its part's cells. At release 1.5 the mutant draw's survivor is bit 8 of ``125 * x_minus_y`` stuck at 1 in
the CIELAB converter, whose equivalence proof reached its frame limit in this run; ``make mutant-proofs``
proves the same mutant equivalent (``lab_product_bit8``, 14 s, exit 0 for the whole target).

CI (runs 86 and 88)
-------------------

``.ci/run`` in a clean clone of c2e3d28, with only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set
and an empty ``HOME``, ended with exit 0 in 23 min 50 s, while the two sign-off runs of run 85 shared the
machine. Besides the earlier targets it placed release 2.0 and ran its floorplan check (41,695 checks,
0 failed), the bad input, equivalence (EQUIVALENT) and the early sign-off, the early sign-off on the
synthesized netlists of 1.1 to 1.5, 2.1 and 2.2 (each SIGNOFF PARTIAL, 3 passed), the third ECO's scope
check with its two bad inputs, and both new levels' function checks. Later commits change documents, run
records, pictures and ``runs/signoff.csv``, which CI does not read, and the picture targets of the
Makefile. Run 88 repeated CI in a clean clone of 0882f23, which has those targets, beside ``make
signoff`` (run 87): exit 0 in 22 min 30 s.

make signoff of nine levels (run 87)
------------------------------------

``make signoff`` in a clean clone of fdef449, with ``HOME`` set, built the nine layouts from the checkout,
ran the four lanes and ended with the release runs of 2.1 and 2.2, in 3 h 17 min (exit 2). Every DEF came out as before: 15056dfac453, 107a69ff1a4a,
7ca1fed2c676, 6bd16386d337, 42c5a4106e4e, 9eafa315a22e and dd1278278dfc as released, 8ceee0c55aa6 for
release 1.5 and d7b17eb53801 for release 2.2, both equal to the working copies' of run 85. Lane 3, with
releases 2.0, 1.2 and 1.1, would have ended about an hour after the others, since each level's own power
check took about an hour under this load, so release 1.1's ``make eco-signoff`` ran by hand beside the
lanes in the same clone (three threads, 49 min, exit 0), and lane 3 was stopped as it started the same
target again, which emptied that level's sign-off folder (its report had been kept). That lane therefore
ends with an error. Four lanes of three levels need a fifth lane or fewer power runs to end together.

==========================  ====================  ==============  ===========  ====================
Level                       Sign-off              Floorplan       Read-back    Release run
==========================  ====================  ==============  ===========  ====================
fdms (1.0)                  PASS, 30 checks       30,632, 0 fail  PASS         n/a
fdms_eco1 (1.1)             PASS, 31 (by hand)    31,097, 0 fail  PASS         n/a
fdms_eco2 (1.2)             PASS, 31              31,097, 0 fail  PASS         n/a
fdms_130 (1.3)              PASS, 31              31,163, 0 fail  PASS         PASS
fdms_130lp (1.4)            PASS, 31              31,213, 0 fail  PASS         PASS
fdms_130lp_eco3 (1.5)       PASS, 31              31,213, 0 fail  PASS         PASS
fdms_wide (2.0)             PASS, 30              31,497, 0 fail  PASS         PASS
fdms_wide_compact (2.1)     OPEN, 30 (power)      31,402, 0 fail  PASS         FAIL (power)
fdms_wide_compact_eco3      OPEN, 30 (power)      31,402, 0 fail  PASS         FAIL (power)
==========================  ====================  ==============  ===========  ====================

The release runs of 2.1 and 2.2 end in SIGNOFF FAIL on the power goal alone (30 checks passed each),
since a release run allows no open row::

   signoff_release_2_1.log:SIGNOFF FAIL fdms_wide_compact (not signed off): 30 passed; failed: goals; ...
   signoff_release_2_2.log:SIGNOFF FAIL fdms_wide_compact_eco3 (not signed off): 30 passed; failed: goals; ...

Every own check passed at every level and failed on its bad input, the floorplan check's flipped memory
and strap included, and ``make eco3-plan-bad-input`` failed as it must. In this run release 1.5's mutant
draw caught 30 of 30, since the equivalence proof of bit 8 of ``125 * x_minus_y`` finished this time.

The own power check reads release 1.5's SRAMs at 14.27 mW in the region-of-interest run against 15.15 mW
for release 1.4 (full load 57.50 against 57.59 mW), with the cells equal to 0.003 mW, in runs 85 and 87
alike; release 2.2 against 2.1 reads 17.89 against 17.62 mW. The 1.5 netlist run with release 1.4's
testbench reads 45.990 mW in that run, 1.4's figure, so the difference comes from the testbench with the
new test, not from the layout. Sign-off's power is equal (110.906 and 110.905 mW).
