First placement
===============

The first run of the flow took the full RTL through synthesis (25,996 cells at 64 segments), the
floorplan, scan swap, global placement with scan stitching into four chains, and detailed placement,
at the 8.70 ns period from the start.

Outline
-------

The floorplan script sizes the core from the synthesized cell area plus two stated allowances: the scan
swap (14.5 um2 more per flop, plus four lockup latches, 0.084 mm2) and 15% of the scan netlist for the
clock tree, port, repair and hold buffers. That gives 0.645 mm2 of cells and 1.130 mm2 of macros, so at
53% the core is 2584.32 x 1296.54 um and the die 2604.48 x 1319.22 um. The three macro columns need
2553.44 um of core width, so they fit, with column gaps of 115.4 um and bands of 311.0 and 311.3 um
beside the two islands.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Instances placed
     - 29,995
   * - Utilization (cells and macros over core)
     - 51.3%
   * - Worst setup slack, clk
     - +0.913 ns (median0 ``A_DOUT[21]`` to its capture register)
   * - Worst setup slack, pclk
     - +6.6 ns
   * - Crossings (bounded by ``set_max_delay``)
     - +3.9 ns
   * - Equivalence, placed netlist against the RTL
     - equivalent
   * - Sign-off ``--early`` on the placed DEF
     - lock, sdc, constrained and exceptions pass

The worst paths by unit, from ``flow/timing_triage.py``::

   group  unit              reported  worst ns  failing
   clk    u_median_buffer       1409     0.913        0
   clk    u_lab_buffer          2000     0.922        0
   clk    u_raw_buffer           754     0.949        0
   clk    u_median               637     1.226        0
   clk    u_count_buffer         374     1.314        0
   clk    u_homogeneity          920     1.519        0

The worst path is a memory read: the macro's clock-to-output at the slow corner takes 6.78 ns including
the derate, and one buffer that also feeds the BIST multiplexer sits before the capture register. The
capture registers lie 71 to 160 um from their ``A_DOUT`` pins on average and at most 510 um, and no
macro output breaks its capacitance limit.

Decision: no RTL change for timing, and the outline stands until the routed utilization is known.

Not run at this stage: clock tree, hold, routing, IR drop, DRC and LVS. Utilization is below the 53%
target because the tree, hold and repair buffers are not in yet.
