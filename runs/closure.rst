Closure of the island channels and of hold in every mode
========================================================

The layout of run 7 passed the whole sign-off, but its global routes kept a few tracks of overflow at the
island channels, and its worst hold slack, 11 ps in ``shift`` at the fast corner, was on a path that the
layout's hold repair never saw. Runs 10 to 12 remove both. The RTL is the frozen one (ab7f1da) throughout.

Global routing
--------------

The congestion map (``flow/congestion_map.py``) draws the upright route demand of the global routes and
names the registers and macros at both ends of each net that crosses an overflowing gcell edge, following the
net through unnamed logic. On the layout of run 7 every overflowing edge stood at a corner of ``lab2``, and
the nets there were of three kinds:

- the BIST bus. ``bist_din``, ``bist_mask``, the address and the enables reach all eight macros, and the
  BIST read data of all eight come together at the ``bist_dout`` register. Of the 282 nets that crossed the
  island row between ``lab2`` and ``count``, about 130 were BIST nets (56 ``bist_mask`` bits alone, since
  their pins sit below that channel);
- ``lab1``'s read data and the Lab window registers of the Lab buffer;
- the Lab window on its way to the homogeneity maps, which the placer had put in the upper band (519 of 532
  registers), while ``lab2`` faced its pins down into the lower band with ``lab1``.

That channel was 118.9 um between the macros and carried 262 crossing nets in the 100 um next to ``lab2``,
over 90% of its upright tracks on Metal2 and Metal4, the only layers that run upright there. The overflow
also sat in the gcell columns of the TopMetal1 straps: each strap drops a via stack to every Metal1 rail,
and at the strap's full width of 4 um the stack left 12 of 21 upright tracks of its gcell (capacity 12 and 8
in the congestion report, against 21 elsewhere). A strap ran 4 um from ``lab2``'s west keep-out.

Each idea was judged at global route (``make groute``, about 45 s), on the first full route of the stage and
on the routes left after the stage's repairs, which are those that detailed routing starts from.

.. list-table::
   :header-rows: 1

   * - Run 10
     - Change
     - First route: edges over (tracks)
     - After the repairs
   * - before
     - run 7 layout
     - 10 (10)
     - 7 (7)
   * - a
     - ``lab2`` turned to face up
     - 13 (13)
     - 3 (3)
   * - b
     - a, and a 15% blockage west of ``lab2``
     - 24 (26)
     - 9 (9)
   * - c
     - a, ``count`` centred in its column (channel 283 um), no blockage west of ``lab2``
     - 4 (4)
     - 1 (1)
   * - d
     - c, strap via stacks two cuts wide
     - 1 (1)
     - 1 (1)
   * - e
     - d, with the blockage west of ``lab2`` again
     - 6 (6)
     - 2 (2)
   * - f
     - d, without the blockage between the islands
     - 4 (4)
     - 3 (3)
   * - g
     - d, stacks one cut wide (no capacity gained over two)
     - 2 (2)
     - 0
   * - h
     - d, placement density 0.55 in place of 0.62
     - 1 (1)
     - 1 (1)
   * - i
     - d, straps moved by 13.7 um
     - 5 (5)
     - 2 (2)
   * - j
     - d, ``lab2`` 48 um east
     - 2 (2)
     - 0
   * - k
     - j, with the hold repair of every mode (below)
     - 2 (2)
     - 1 (1)
   * - l
     - k, islands placed between straps: ``lab2`` at x 962.88 um, ``count`` at 2013.12 um
     - 1 (1)
     - 0

Two more variants of j, lower reserves on Metal2 and Metal3 (0.35 and 0.30) and a pin-row keep-out that
runs 30 um past the islands' ends, each gave 1 (1) and 0 and were not taken. The placement density, the
one-cut stacks and the blockage west of ``lab2`` moved the overflow about without removing it, and were
dropped. Run l is the floorplan that the plan now fixes: ``lab2`` faces up, the islands stand 49.4 and
196.3 um east of their columns' west edges, every island edge and keep-out edge is at least 7.2 um from a
strap, the stacks are two cuts wide, and the 15% blockage between the islands stays.

In its first route one edge at ``lab2``'s south-west corner, half over the macro, is one track over; the
incremental routes after the stage's repairs end with none, and detailed routing starts from those.
Upright crossings of the island row (y = 660 um), by 100 um of x, from the same map:

.. list-table::
   :header-rows: 1

   * - x (um)
     - Run 7
     - Run l
   * - 800 to 900 (west of ``lab2``)
     - 184
     - 235
   * - 900 to 1000
     - 29
     - 160
   * - 1700 to 1800 (east end of ``lab2``)
     - 262
     - 137
   * - 1800 to 2000
     - 35 (``count`` from 1816.8)
     - 275
   * - 2200 to 2600 (east of ``count``)
     - 300
     - 143

.. image:: congestion_before.png

.. image:: congestion_after.png

Both pictures: red is the upright route demand, white the overflowing edges of the first route, grey the
macros and cells, blue the Lab buffer, purple the homogeneity maps and magenta the count buffer. Before,
the homogeneity maps sit above ``lab2`` with the Lab buffer's strips split between the bands; after,
``lab2``'s strip and the maps share the upper band.

Hold in every mode
------------------

Sign-off times ``func``, ``shift`` and ``capture``, and the layout's repairs read only the flow's own
constraints, which are the functional ones with ``scan_en`` and ``bist_en`` free. The worst ``shift``
paths at the fast corner were the held configuration bundle from ``pclk`` to ``clk``
(``u_apb_regs.bundle_height[10]`` to ``u_config_sync.next_height[10]``, +0.011 ns). The functional
constraints remove that hold check, since the two clocks are asynchronous there, but in ``shift`` one 40 ns
clock drives both domains and the check stands. The worst ``capture`` paths were those of ``func``:
``in_valid`` and ``in_frame_start`` into the line control (+0.062 ns), which the repair had reached, at
0.1 ns on estimated wires.

The repairs after the clock tree and after global routing now load all three modes with a scene at each
corner (``flow/test_modes.tcl``). The repairs of run l inserted 658 hold buffers after the clock tree and
298 after global routing, against 586 and 352 in run 7. Among the new endpoints are the macros' BIST pins,
into which ``shift`` times the BIST inputs against the 40 ns clock.

.. list-table::
   :header-rows: 1

   * - Worst hold slack (ns)
     - Run 7
     - Run 11
   * - ``func``, slow / typical / fast
     - +0.222 / +0.132 / +0.062
     - +0.234 / +0.136 / +0.066
   * - ``shift``, slow / typical / fast
     - +0.099 / +0.039 / +0.011
     - +0.181 / +0.103 / +0.052
   * - ``capture``, slow / typical / fast
     - +0.222 / +0.132 / +0.062
     - +0.234 / +0.136 / +0.066
   * - Worst setup slack, ``func`` slow
     - +0.735
     - +0.560

Run 11 is the full layout of run l with ``signoff run --only slack,electrical,clocks,corners,parasitics``.
The worst ``shift`` hold is now ``bist_din[39]`` into ``raw1``'s BIST data pin, and the worst ``func`` hold a
register pair in the horizontal Lab converter. The repair aims at 0.1 ns on estimated wires, and extraction
takes up to about 0.05 ns back at the fast corner. The worst setup path moved to ``scan_in[0]`` into the
first flop of chain 0 in the APB registers at the north edge, which the one-period bound of the crossing
from ``clk`` to ``pclk`` limits (+0.560 ns).

Clean sign-off
--------------

Run 12 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit cdaf35d with an empty build
folder: synthesis, the flow to GDS, the views, the whole sign-off, the project's own checks and their bad
inputs, the manifest and the read-back of the views, in about 33 minutes on eight threads. The routed DEF
is the same file as that of run 11 (SHA-256 15056dfac453...). ``--record`` wrote the figures below into
``runs/signoff.csv``, so the check ``record`` printed N/A in this run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  bench        16 of 16 items passed, 35 s
   PASS  crossings    13 of 13 items passed, 100 s
   PASS  slack        63 of 63 items passed, 219 s
   PASS  gatesim      24 of 24 items passed, 401 s
   PASS  clocks       24 of 24 items passed, 446 s
   PASS  routing      6 of 6 items passed, 460 s
   PASS  ir           2 of 2 items passed, 524 s
   PASS  mutants      2 of 2 items passed, 560 s
   PASS  lvs          11 of 11 items passed, 646 s
   PASS  drc          3 of 3 items passed, 670 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fdms: 30 passed; not applicable: frozen, levels, faults, record

The own checks in the same run::

   clock gating: PASS, 91.3% of 5813 flops behind sg13g2_slgcp_1 (target at least 90%)
   reset x (netlist): PASS, 0 unknown or nonzero outputs in 400 core and 172 APB samples after reset
   scan shift: PASS, 4 chains of 1453 to 1454 flops, 1462 bits or more shifted through each, 0 wrong
   utilization: PASS, 53.29% of the core (target 53% within 1 points)
   topmetal2: PASS, 0 TopMetal2 shapes in 2 layouts
   power workloads: PASS, idle 11.0% of full load, roi 56.8% of full load (at most 15% and 60%)
   read-back: PASS, 0 port checks show more than 0.050 ns more slack through the views than at sign-off

Each check failed on its bad input in the same run, the new ones included: the floorplan script on a grown
netlist (58.0% of the frozen core) and the power check under limits that its figures miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 12
   * - Worst setup slack (``func``, slow)
     - +0.735 ns
     - +0.560 ns
   * - Worst hold slack
     - +0.011 ns (``shift``, fast)
     - +0.052 ns (``shift``, fast)
   * - Global route overflow that detailed routing starts from
     - 7 edges, 7 tracks
     - none
   * - Detailed-route violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Cells placed, standard-cell area
     - 34,885, 651,431 um2
     - 35,185, 660,026 um2
   * - Utilization (own check)
     - 53.03%
     - 53.29%
   * - Static IR drop
     - 0.10% (1.25 mV)
     - 0.30% (3.6 mV)
   * - Power at full load, typical
     - 106.1 mW
     - 106.3 mW
   * - Wire length
     - 3.17 m
     - 3.26 m

The IR drop rose with the two-cut via stacks between the TopMetal1 straps and the rails, and stays a tenth
of the 3% limit. Not checked in this run: the kit's extra DRC rules (run 13) and the density rules, which
``make signoff`` leaves out.

Checks of the floorplan
-----------------------

The floorplan script's two new checks and the channel checks of ``flow/check_floorplan.tcl`` were each
seen to fail once on a bad input. With ``lab2`` at x 961.44 um a strap stood 6.56 um from its keep-out
edge and the script stopped (``floorplan: FAIL a TopMetal1 strap runs 6.56 um from lab2's corner at x
951.44``); a netlist grown by 20,000 gates filled 58.0% of the frozen core and the script stopped (this is
now a bad input of ``make check-bad-inputs``). On a copy of the placed DEF with ``count`` moved to x
1780.80 um the floorplan check failed with ``channel between the islands is 33.44 um``.
