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

Not covered by sign-off and left to the project's own checks: the scan shift, the four-state reset
simulation, clock-gating coverage, the power ratios and TopMetal2. Their results are in the README.
