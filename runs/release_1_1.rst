Release 1.1: median bypass ECO
==============================

Release 1.1 adds the option bit ``median_bypass`` (specification, section Release 1.1: median bypass) as a
functional ECO on the routed database of release 1.0. The RTL, model and testbench change is the patch
``eco/fdms_eco1.patch``. ``make eco-gds`` applies it to a copy of the checkout under ``build/eco1``,
synthesizes the copy with the same synthesis script, and runs the ECO stage (``flow/eco.tcl``) on the
routed database of release 1.0, whose DEF is the file of runs 11, 12 and 14 (SHA-256 15056dfac453...).
The views carry the tag ``fdms_1.1_ab7f1da_eco1_d320a57``: the RTL commit of release 1.0 and the commit of
the patch.

The ECO stage
-------------

The patched RTL synthesizes to 26,338 cells with 29 registers that the start lacks, the 29 of the plan.
``flow/eco_netlist.py`` copies their fan-in cones from that netlist into the database and stops a cone at
registers, ports and macro pins of the start, and at any start net whose structure is the same (buffers,
drive strengths and the order of symmetric inputs set aside). The last run copied 173 cells and reused 43
start nets. The script's own edits then add 23 gates at the inputs of changed registers (20 result muxes
of the median, the OR into ``prdata[0]``, the AND into ``pslverr`` and the OR into the staging gate's
enable) and 11 gates of address and read decode.

The new registers took their clock, reset and scan enable from nets with room in the trees of their
neighbours; nine buffers, inverters and ties were added where a tree was full. The chains went from 1453,
1452, 1452 and 1452 flops to 1476, 1476, 1475 and 1475 (29 new registers and 64 spare flops). The 64 spare
groups sit at k-means sites over the placed cells (``flow/spare_sites.py``: median distance 65 um, 95% of
cells within 136 um). The router's session placed the 821 new cells among the locked start cells, where
fillers gave way, and routed and extracted the changed nets; its repair added 15 buffers on 14 nets that
were over the fanout limit (``u_median.middle_option`` now drives the 20 muxes, and the operand registers
feed the new adders). The stage put 101,029 of the 102,385 start fillers back under their names; 1,356
gave way, and 636 new fillers close the gaps. No other start cell is missing, which the stage checks.

.. code-block:: text

   ECO chain 0 now 1476 flops
   ECO new cells 821 new nets 501 touched nets 706
   ECO placed and routed: overflow 0.0 edges 0 violations 0 setup 0.5115908203124999 hold 0.017101287841796875 tns 0.0
   [INFO RCX-0911] Round 1 kept: setup slack 0.512, total 0.000, hold slack 0.017, pins at or over limits 0.
   ECO start fillers restored 101029, gave way 1356
   ECO start cells kept 138505 removed 1356 (not fillers: 0)

The picture shows 300 um around the median's new registers: new cells red, spare groups blue, start cells
grey (``make eco-picture``).

.. image:: eco1_median.png

The whole stage, from the patched netlist to the GDS, took about one and a half minutes on eight threads;
the views of release 1.1 another half minute.

Sign-off of the ECO
-------------------

Run 16 was the first whole sign-off of ``fdms_eco1`` on the ECO's layout, in the patched copy. Equivalence
and the RTL check failed on 11 of the 5,846 registers::

   FAIL  equiv        5 of 6 items passed, 446 s
         fail registers: 11 of 5846 registers' next states differ from the synthesised netlist:
         u_line_timing.stream_option, u_median.middle_blue_bypass[0], ...

A random simulation of the cones of both netlists (64 vectors over free registers and ports) found the
first differing net: the copy of an inverter in the blue adder had been joined to the register that fed
the inverter. In ``flow/eco_netlist.py`` the loop over a gate's inputs reused the name of the net whose
signature was asked for, so the function returned the signature of the gate's last input. With the loop
variable renamed, the cones stop only at start nets of the same function (reused nets went from 26 to 43,
copied cells from 191 to 173). The same run also failed ``frozen``, because the table's exception for
start fillers matched nothing (the check does not count fillers), and ``rebuilt``, since no views of 1.1
were committed yet.

Run 17 repeated the sign-off on the corrected layout. Every check passed but ``record``, which had no row
for ``fdms_eco1`` yet::

   PASS  equiv        6 of 6 items passed, 84 s
   PASS  frozen       5 of 5 items passed, 136 s
   PASS  slack        63 of 63 items passed, 122 s
   PASS  rtl          7 of 7 items passed, 445 s
   PASS  mutants      2 of 2 items passed, 472 s
   PASS  drc          3 of 3 items passed, 598 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL fdms_eco1 (not signed off): 30 passed; failed: record; not applicable: lock, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 12)
     - Release 1.1 (run 17)
   * - Worst setup slack (``func``, slow)
     - +0.560 ns
     - +0.556 ns
   * - Worst hold slack (fast)
     - +0.052 ns (``shift``)
     - +0.012 ns (every mode)
   * - Cells placed (sign-off's ``placed_cells``)
     - 35,185
     - 36,039 (854 added)
   * - Utilization
     - 53.29%
     - 53.66%
   * - Static IR drop
     - 0.30%
     - 0.30% (3.6 mV)
   * - Power, sign-off's workload run
     - 106.3 mW (run 14)
     - 106.95 mW
   * - Scan chains
     - 1,453 and 1,454 flops
     - 1,476 and 1,477 flops
   * - Flops behind clock gates
     - 91.3% of 5,813
     - 91.4% of 5,906
   * - ``cells_added``, ``cells_removed``, ``nets_rerouted``
     -
     - 854, 18, 1,149 (goals 2,200, 2,000, 2,500)

The worst hold path of release 1.1 is new: ``u_line_timing.stream_option`` into ``u_raw_delay.out_option``
at the fast corner, +0.012 ns. The repair aims at zero, so that it does not pad start paths; with a margin
of 0.02 ns it padded 109 endpoints of release 1.0 with 88 buffers in an earlier trial. The frozen check's
``cells_removed`` of 18 is sign-off's own count; by name, no start cell but the 1,356 fillers is missing
from the layout, and the 18 tie cells named after the count memory's macro that the session added are
among the 854 added cells. We did not find which 18 cells the check counts here; the run record of release
1.2 (section The 18 cells of release 1.1) names them: ties that the router's repair left without a load.

Release runs
------------

Run 18 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 56ea91f with an empty build
folder, in 47 minutes on eight threads. It rebuilt release 1.0 (the DEF is again the file of runs 11, 12
and 14, SHA-256 15056dfac453...), signed it off, ran the own checks, the manifest and the read-back, then
built the patched copy, ran the ECO stage (its DEF, SHA-256 107a69ff1a4a..., equals that of run 17) and
signed it off in the copy::

   SIGNOFF PASS fdms: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS fdms_eco1: 30 passed; not applicable: lock, levels, faults, record

   clock gating: PASS, 91.4% of 5906 flops behind sg13g2_slgcp_1 (target at least 90%)
   reset x (netlist): PASS, 0 unknown or nonzero outputs in 400 core and 172 APB samples after reset, 11 register reads, ID 46444d53, simulator exit 0
   scan shift: PASS, 4 chains of 1476 to 1477 flops, 1485 bits or more shifted through each, 0 wrong
   utilization: PASS, 53.66% of the core (target 53% within 1 points)
   topmetal2: PASS, 0 TopMetal2 shapes in 2 layouts
   manifest: 14 views in build/fdms/views/fdms_1.1_ab7f1da_eco1_d320a57_manifest.txt
   read-back: PASS, 0 port checks show more than 0.050 ns more slack through the views than at sign-off

The own checks of release 1.0 gave the figures of run 14 (power: idle 10.8%, region of interest 56.8%, now
with the SRAM read data annotated), and every own check of both releases failed on its bad input. The
clone has no lock folder beside it, so ``lock`` was not applicable there; ``signoff lock`` passes in the
working checkout.
``--record`` wrote the figures of both configurations into ``runs/signoff.csv``, which commit 97a7853
holds; that commit and 56ea91f differ only in documents and that file.

Run 19 is ``signoff run signoff/fdms_eco1.toml --release -j 8`` on the ECO's database of run 18, in the
same clone after it took commit 97a7853 (``make eco-copy`` brought the new file into the copy)::

   PASS  frozen       5 of 5 items passed, 196 s
   PASS  drc          3 of 3 items passed, 728 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fdms_eco1: 31 passed; not applicable: lock, levels, faults

The record then held none of the frozen check's figures, so the ECO's goals were renamed to take them
under figures of their own (``eco_cells_added``, ``eco_cells_removed``, ``eco_nets_rerouted``), and
``signoff run signoff/fdms_eco1.toml --only frozen,goals,placement --record`` on the same database wrote
them into ``runs/signoff.csv`` (commit 24752e7; the goals item failed there only because such a run
measures no testbench figure). Run 20 repeated the release run on that commit::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fdms_eco1: 31 passed; not applicable: lock, levels, faults

Release 1.1 is commit 24752e7. It differs from 56ea91f, from which run 18 built the databases, only in
documents, ``runs/signoff.csv``, the goals' names in ``signoff/fdms_eco1.toml`` and the configuration of
the extra DRC rules.

Run 21 ran the kit's extra DRC rules once on the ECO's database of run 18, from the patched copy
(``signoff run signoff/fdms_eco1_extra_rules.toml --only drc -j 4``), in 33 minutes::

   PASS  drc          3 of 3 items passed, 1953 s
           note: density was not checked

No marker was found; the macros' insides and the density rules were not checked, as for release 1.0.

Power on both databases
-----------------------

The power analysis gave no activity to the SRAM read data outputs and the cells that they drive (2,266
of 126,110 pins in release 1.0). The activity file held their toggles and the reader annotated the pins,
but the analysis spreads activity only from ports and from cells whose Liberty has an ``ff`` or ``latch``
group, and the SRAM Liberty describes its read port with ``memory()`` alone. ``checks/power_workloads.py``
now gives the analysis a copy of each SRAM Liberty with a register behind the read data outputs (same
power tables and arcs), and fails when an SRAM output takes no activity from the file. All pins now take
their activity from the file or the clocks.

.. list-table::
   :header-rows: 1

   * - Workload, typical corner
     - Release 1.0, old analysis (run 12)
     - Release 1.0, read data annotated
     - Release 1.1 (run 17 database)
   * - Full load, cells / SRAM estimate / total (mW)
     - 54.38 / 51.53 / 105.9
     - 55.07 / 51.60 / 106.7
     - 55.77 / 51.60 / 107.4
   * - Idle, share of full-load cell power (target at most 15%)
     - 11.0%
     - 10.8%
     - 10.7%
   * - Region of interest (target at most 60%)
     - 56.8%
     - 56.8%
     - 56.8%
   * - Pins without activity
     - 2,266
     - 0
     - 0

The power targets are measured with the bypass clear, as the specification states; in bypass the median's
operands keep loading.

Views
-----

The views of release 1.1 add Liberty of the ``shift`` mode at the slow and fast corners
(``_shift_slow.lib``, ``_shift_fast.lib``, libraries ``fdms_shift_slow`` and ``fdms_shift_fast``), so a top
can time ``scan_in``, ``scan_out`` and the BIST ports. Their read-back in the timer on the views of run 17
compared 482 port checks of ``shift`` at slow and 483 at fast with sign-off, none more than 0.05 ns
optimistic (worst +0.048 ns and +0.015 ns); the 149 ``shift`` checks at the typical corner, which has no
shift view, are read through the functional Liberty and listed. A slow shift view with halved arcs fails
the comparison with 316 optimistic checks (``make check-bad-inputs``).
