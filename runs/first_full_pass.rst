First full pass
===============

The flow took the full RTL from synthesis through the clock tree, routing, fill and the GDS merge in about
2.5 minutes on eight threads, and the whole sign-off ran on the result (``signoff run signoff/fdms.toml``,
all groups, the three modes at the slow, typical and fast corners), in 13 to 15 minutes.

Routing
-------

The first routes overflowed in global routing in the channel between the two island macros (``lab2`` and
``count``), where the placer had packed the homogeneity and direction logic to a cell density of 0.38 with
the wires of both bands crossing it. Lower layer reserves halved the overflow, and a partial placement
blockage of 15% over that channel took it to a few tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Reserves Metal2, Metal3
     - Channel blockage
     - Overflow (tracks)
     - Detailed-route violations
   * - 3
     - 0.65, 0.5
     - none
     - 2,931
     - 0
   * - 3, second route
     - 0.45, 0.35
     - none
     - 1,372
     - 0
   * - 4
     - 0.40, 0.35
     - 15%
     - 6
     - 0

The last routes keep 4 to 11 tracks of overflow on a few edges at the island channels, which the global
router reports as edges that still have free tracks, and detailed routing ends with no violation. This is
not zero overflow, and a smaller Metal4 reserve made it worse (15 tracks).

Shift-mode ports
----------------

The first timing sign-off failed the ``shift`` mode by -9.45 ns because twelve ports had no buffer, and by
-8.94 ns after the port buffers and a pclk root delay that matches clk's mean arrival (without that delay,
shift-mode hold on the configuration crossing failed by 1.55 ns). The rest was two combinational paths from
port to port, each with 20 ns in and 20 ns out of the 40 ns shift period: ``bist_sel`` and ``bist_en`` through
the BIST read mux and gate to ``bist_dout``, and ``scan_en`` through the scan output gate to ``scan_out``.
No layout can meet them, so the RTL now registers ``bist_dout`` (the register loads zero in the cycle after
BIST ends), and each scan chain ends on an output flop whose input is ``scan_en`` AND the last element.

::

   run 5   output_setup/shift/slow   -3.22 ns   bist_en to bist_dout[36], 64 endpoints
   run 6   output_setup/shift/slow   passes

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6
   * - Worst setup slack (all modes and corners)
     - -3.22 ns
     - +0.735 ns (``func``, slow)
   * - Worst hold slack
     - +0.020 ns
     - +0.011 ns (``shift``, fast)
   * - Utilization
     - 53.0%
     - 53.03%
   * - Power, full load, typical
     - 107.0 mW
     - 106.1 mW
   * - Static IR drop
     - 0.093%
     - 0.10%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - Sign-off verdict
     - FAIL (timing, and gatesim and rtl on an RTL that had moved on)
     - FAIL on ``record`` alone (no row in runs/signoff.csv yet)

Run 7 rebuilt everything from a clean build folder of the frozen RTL with ``make signoff`` and recorded
the figures in ``runs/signoff.csv``; its verdict failed only because the pending row of the record was still
listed. With that row removed, a whole run of ``signoff run signoff/fdms.toml`` on the same database gave::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  bench        16 of 16 items passed, 65 s
   PASS  crossings    13 of 13 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  antenna      1 of 1 items passed, 120 s
   PASS  placement    3 of 3 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  parasitics   3 of 3 items passed, 183 s
   PASS  electrical   28 of 28 items passed, 184 s
   PASS  corners      15 of 15 items passed, 186 s
   PASS  slack        63 of 63 items passed, 187 s
   PASS  grid         7 of 7 items passed, 205 s
   PASS  power        4 of 4 items passed, 408 s
   PASS  constrained  26 of 26 items passed, 432 s
   PASS  clocks       24 of 24 items passed, 433 s
   PASS  exceptions   3 of 3 items passed, 437 s
   PASS  sdc          30 of 30 items passed, 450 s
   PASS  routing      6 of 6 items passed, 470 s
   PASS  macros       11 of 11 items passed, 471 s
   PASS  rtl          7 of 7 items passed, 495 s
   PASS  gatesim      24 of 24 items passed, 657 s
   PASS  lvs          11 of 11 items passed, 668 s
   PASS  drc          3 of 3 items passed, 698 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  mutants      2 of 2 items passed, 753 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s

   SIGNOFF PASS fdms: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed on the same routed views in run 7::

   clock gating: PASS, 91.3% of 5813 flops behind sg13g2_slgcp_1 (target at least 90%)
   reset x (RTL): PASS, 0 unknown or nonzero outputs in 400 core and 172 APB samples after reset
   reset x (netlist): PASS, 0 unknown or nonzero outputs in 400 core and 172 APB samples after reset
   scan shift: PASS, 4 chains of 1453 to 1454 flops, 1462 bits or more shifted through each, 0 wrong
   utilization: PASS, 53.03% of the core (target 53% within 1 points)
   topmetal2: PASS, 0 TopMetal2 shapes in 2 layouts
   power workloads: PASS, idle 12.2% of full load (at most 15%), region of interest 57.5% (at most 60%)

Each check also failed on its bad input in the same run (clock gating 77.1%, reset 731 unknown outputs,
scan chain cut and scan enable held, utilization 69%, three TopMetal2 shapes).

Not covered by sign-off and left to the project's own checks: the scan shift, the four-state reset
simulation, clock-gating coverage, the power ratios and TopMetal2. Their results are in the README.
