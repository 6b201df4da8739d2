Fukuyamite-DMS specification
============================

Fukuyamite-DMS is the Bayer demosaic engine of a machine-vision camera processor. It takes one 10-bit raw
pixel per cycle of the 115 MHz core clock and returns one 3x10-bit RGB pixel per cycle, exactly five line
periods plus a fixed constant later. It follows the adaptive homogeneity-directed method: two directional
candidates (horizontal and vertical) are interpolated, converted to CIELAB, compared for homogeneity in a
four-neighbour ball, and the more homogeneous one is chosen per pixel and smoothed by a 3x3 median of the
colour differences. The block is hardened flat on IHP SG13G2 with eight single-port SRAMs. Ports and
registers are given in the interface note (Fukuyamite-DMS interface), and the faults found in this plan,
with their fixes, in the design review.

The Python model in ``model/fdms_model.py`` is the reference. It defines every coefficient and table in the
same integer form as below, and the RTL is bit-exact against it.

Function
--------

Arithmetic conventions
~~~~~~~~~~~~~~~~~~~~~~

- Every fixed-point step rounds half up and saturates. Division by ``2^k`` with rounding is written
  ``(v + 2^(k-1)) >> k`` with an arithmetic (floor) shift.
- ``clamp10`` limits to 0..1023, ``clamp_u8`` to 0..255 and ``clamp_s8`` to -128..127.

Bayer phase and colour classes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``PHASE`` gives the colour of pixel (row 0, column 0).

.. list-table::
   :header-rows: 1

   * - PHASE
     - Pattern
     - Red site (row, column) parity
   * - 0
     - RGGB
     - (0, 0)
   * - 1
     - GRBG
     - (0, 1)
   * - 2
     - GBRG
     - (1, 0)
   * - 3
     - BGGR
     - (1, 1)

Blue sits on the opposite parity in both coordinates. A green site on a red row is class GR (red to its left
and right, blue above and below), and a green site on a blue row is class GB. Red and blue sites are classes
R and B.

Borders
~~~~~~~

Every window, in every stage, mirrors without repeating the edge: row -1 reads row 1, row -2 reads row 2,
row H reads row H-2 and row H+1 reads row H-3, and columns likewise with W. A mirror keeps the Bayer colour of
every site, so the class rules hold at the borders. Widths run from 64 to 1024 and heights from 3 to 4095,
so one reflection always lands inside the frame. The line period may be at most 65,535 cycles, because
the line control measures it in a 16-bit counter for the flush lines.

Directional candidates
~~~~~~~~~~~~~~~~~~~~~~

The horizontal candidate at a centre uses the 5x5 raw window ``w[i][j]`` (row offset i, column offset j,
both -2 to 2). For class R:

- ``G = clamp10((2*(w[0][-1] + w[0][1]) + 2*w[0][0] - w[0][-2] - w[0][2] + 2) >> 2)``
- ``R = w[0][0]``
- ``S = sum over di, dj in {-1, 1} of (2*w[di][dj] - w[di][0] - w[di][2*dj])``
- ``B = clamp10(G + ((S + 4) >> 3))``

Class B is the same with red and blue exchanged. For class GR:

- ``G = w[0][0]``
- ``R = clamp10(G + ((SR + 2) >> 2))`` with ``SR = sum over dj in {-1, 1} of (2*w[0][dj] - w[0][0] - w[0][2*dj])``
- ``B = clamp10(G + ((SB + 2) >> 2))`` with ``SB = sum over di in {-1, 1} of (2*w[di][0] - w[di][-1] - w[di][1])``

Class GB is class GR with the red and blue results exchanged. Green at a red or blue centre is the five-tap
directional estimate. The colour differences at the neighbouring red and blue sites use the two-tap
directional green average, without a Laplacian term, because the published five-tap rule there would need
seven rows and one more line of latency. Every tap lies inside the 5x5 window.

The vertical candidate is the horizontal rule applied to the transposed window, with classes GR and GB
exchanged (R and B stay). One filter design therefore serves both directions and the output interpolation.

CIELAB conversion
~~~~~~~~~~~~~~~~~

Each candidate has its own converter. The matrix is the sRGB (D65) matrix with each row scaled to sum to one,
so a white input gives 1.0 on every axis, and quantized to 12 fractional bits:

.. list-table::
   :header-rows: 1

   * - Axis
     - Red
     - Green
     - Blue
   * - X
     - 1777
     - 1541
     - 778
   * - Y
     - 871
     - 2929
     - 296
   * - Z
     - 73
     - 448
     - 3575

``t = (cR*R + cG*G + cB*B + 512) >> 10`` gives 0 to 4092 on each axis.

The CIELAB function ``f`` comes from a table of ``S = CUBE_ROOT_SEGMENTS`` uniform segments with linear
interpolation. ``S`` is 32, 64 or 128 (a power of two, so the segment index is a bit field), and is 128 in this
design. The trial synthesis gave 25,882, 25,996 and 26,021 cells at 32, 64 and 128 segments, so the
choice hardly moves the size, and 128 gives the most accurate cube root (run record on the segment
count). With ``SW = 4096 / S``:

- ``T[0] = 565``, which is ``4096 * 4/29`` rounded, the linear part of ``f`` at zero.
- ``T[k]`` for k = 1 to S is the cube root of ``2^36 * k / S`` rounded half up, computed exactly in integers
  (``c = floor(cbrt(N))``, then ``c + 1`` if ``8*N >= (2c+1)^3``). ``T[S] = 4096``.
- ``F = T[k] + (((T[k+1] - T[k]) * frac + SW/2) >> log2(SW))`` with ``k = t >> log2(SW)`` and
  ``frac = t mod SW``.

Each converter holds three copies of the table (X, Y and Z). The 8-bit outputs are:

- ``L = clamp_u8((1183*FY - 668467 + 8192) >> 14)``, which is ``(116 f(Y) - 16) * 255/100``
- ``a = clamp_s8((125*(FX - FY) + 512) >> 10)``, which is ``500 (f(X) - f(Y))``
- ``b = clamp_s8((25*(FY - FZ) + 256) >> 9)``, which is ``200 (f(Y) - f(Z))``

An exhaustive run of all 2^30 inputs at 32, 64 and 128 segments gives L from 0 to 255, a from -86 to 98 and
b from -108 to 95, so these clamps never act. The RTL takes the bits directly and asserts the ranges.

Homogeneity and direction
~~~~~~~~~~~~~~~~~~~~~~~~~

For each candidate d and each of the four neighbours n (left, right, up, down, mirrored):

- ``dL_d(n) = |L_d(centre) - L_d(n)|``
- ``dC_d(n) = (a_d(centre) - a_d(n))^2 + (b_d(centre) - b_d(n))^2``

The adaptive bounds take the smaller of the two directions' worst neighbour differences along their own
direction:

- ``epsL = min(max(dL_H(left), dL_H(right)), max(dL_V(up), dL_V(down)))``
- ``epsC = min(max(dC_H(left), dC_H(right)), max(dC_V(up), dC_V(down)))``

``count_d`` is the number of neighbours with ``dL_d(n) <= epsL`` and ``dC_d(n) <= epsC`` (0 to 4). The
direction select sums each candidate's counts over the mirrored 3x3 around the pixel (0 to 36) and selects
vertical only when its sum is larger. A tie selects horizontal, because only one candidate is recomputed and
the published average of both is not available.

Output interpolation and median
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The selected candidate is recomputed from the raw window with the rules above, so it equals the horizontal or
vertical candidate exactly. From it, ``dR = R - G`` and ``dB = B - G`` (11-bit signed) are formed, and the
output is ``R' = clamp10(G + median(dR))``, ``G' = G`` and ``B' = clamp10(G + median(dB))``, with the medians
over the mirrored 3x3.

From release 1.1 the configuration holds one option bit, ``median_bypass``. With it set, the median is left
out and the output is the centre pixel's own interpolation: ``R' = clamp10(G + dR)``, ``G' = G`` and
``B' = clamp10(G + dB)``. Since ``dR`` and ``dB`` are exact differences of values in 0..1023, the clamps never
act and the result equals the selected candidate's R, G and B. Inspection jobs use it to see the colour
differences before smoothing. The bit resets to 0, which is the behaviour of release 1.0, and it changes
neither the latency nor the throughput nor the sideband.

Pipeline
--------

Every stage advances in every cycle, so no stage stalls and the latency is fixed. A frame of H rows is
followed by five flush lines, generated inside the block, so the last rows leave the pipeline. Each line,
input or flush, is a line event ``r`` (0 to H+4), and every stage runs for W consecutive cycles of every line
event. Results for rows outside the frame are discarded at the output.

.. list-table::
   :header-rows: 1

   * - Stage
     - Centre row at line event r
     - Memory rows read
     - Memory rows written
   * - Raw line buffer (``raw0``, ``raw1``)
     - r (input)
     - r-1 to r-6
     - r to r-5
   * - Candidates and converters
     - r-2
     -
     -
   * - Lab line buffer (``lab0`` to ``lab2``)
     - r-2 (input)
     - r-3, r-4
     - r-2, r-3
   * - Homogeneity
     - r-3
     -
     -
   * - Count line buffer (``count``)
     - r-3 (input)
     - r-4, r-5
     - r-3, r-4
   * - Direction select and output interpolation
     - r-4
     -
     -
   * - Median line buffer (``median0``, ``median1``)
     - r-4 (input)
     - r-5, r-6
     - r-4, r-5
   * - Median and output
     - r-5
     -
     -

Output row y therefore leaves while line event y+5 runs.

Memory words
~~~~~~~~~~~~

Every word holds a horizontal pixel pair, so one read and one write of a memory serve two pixels. Reads and
writes alternate, and each memory sees at most one read and one write in each pair of cycles. Each buffer is
a vertical shift register: a word is read ahead of the pair that needs it, and the same word is written back
one row further down with the newest row in the top slot. The reads for the first pair of a line are issued
from the line-end state in the blanking, and the last word of a line is written even when an odd width leaves
it one pixel. At widths of 1023 and 1024 the look-ahead read after word 511 of the Lab,
count and median buffers wraps to word 0 a few cycles before the line's last write, and word 0 is read again
in the blanking. This was seen in a trace of the SRAM pins in ``+test=widths``, which is bit-exact at
both widths, so the early read reaches no output.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Word contents
     - Bits used
   * - ``raw0``
     - 512x64
     - rows r-1, r-2, r-3 of a pair, 10 bits a pixel
     - 60
   * - ``raw1``
     - 512x64
     - rows r-4, r-5, r-6 of a pair
     - 60
   * - ``lab0`` to ``lab2``
     - 3 x 512x64
     - two Lab rows of a pair, L, a and b for both candidates (2 x 2 x 2 x 24 bits)
     - 192 of 192
   * - ``count``
     - 512x32
     - two count rows of a pair, 3 bits for each candidate
     - 24
   * - ``median0``, ``median1``
     - 512x64 each
     - one row of a pair each: G (10), R-G (11), B-G (11)
     - 64

A line of 1024 pixels needs 512 words, which sets the depth of every macro.

Latency constant
~~~~~~~~~~~~~~~~

Output pixel (y, x) is sampled downstream at clock edge ``T(y+5) + x + C``, where ``T(r)`` is the edge at which
pixel (r, 0) was sampled at the input. For the flush lines ``T(r) = T(H-1) + (r - H + 1) * P``, where
``P = T(H-1) - T(H-2)`` is the measured line period of the frame's last two rows.

C is 35 cycles, for every width. It is the sum of the stages along the main path:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Input register (line control)
     - 1
   * - Raw buffer alignment
     - 1
   * - Raw window, two columns of look-ahead and a register
     - 3
   * - Directional candidates
     - 2
   * - CIELAB converters
     - 6
   * - Lab buffer, one column of look-ahead
     - 3
   * - Homogeneity
     - 4
   * - Count buffer, one column of look-ahead
     - 3
   * - Direction select
     - 2
   * - Output interpolation
     - 2
   * - Median buffer, one column of look-ahead
     - 3
   * - Median
     - 3
   * - Output register and the downstream sample
     - 2
   * - Total
     - 35

The plan budgeted 40 cycles against the limit of 48, so 13 cycles remain for later changes.

The delay line that carries the raw column stream (rows r-6 to r-2, 50 bits) from the candidate stage to the
output interpolation is 20 cycles deep, which is the sum of the stages between the two windows (candidates,
converters, Lab buffer, homogeneity, count buffer and direction select).

Line control
------------

- A pixel counts only with ``in_valid``. A line starts with ``in_valid`` and ``in_line_start``. A frame starts
  with a pixel that carries all three of ``in_valid``, ``in_line_start`` and ``in_frame_start``;
  ``in_frame_start`` without ``in_line_start`` is ignored.
- A line carries exactly W pixels in consecutive cycles. The line period is at least W + 16 cycles (minimum
  horizontal blanking of 16).
- The frame's width, height, phase and option bit are latched at its frame start from the newest committed
  set that the core holds, and they stay with the frame's line events to the output, so a commit during a
  frame never changes the frame in flight.
- After row H-1, five flush lines follow at the measured period P. The next frame may start at
  ``T(H-1) + 6P`` at the earliest. The drain of the last flush line overlaps the next frame's row 0, which only
  writes the raw line buffer.
- At 1024 x 1024 with the minimum blanking a frame takes 1029 line periods of 1040 cycles, which is 9.3 ms
  at 115 MHz and allows 107 frames per second, above the 90 that the sensor needs.

Error cases
~~~~~~~~~~~

Each case sets a sticky flag in ``STATUS``. The line timing keeps to the block's own counters, so a malformed
input never shifts a later frame. Where one line start meets several rules, the blanking rule is applied
first.

.. list-table::
   :header-rows: 1

   * - Flag
     - Case
     - Action
   * - ``short_line``
     - a cycle without ``in_valid`` among columns 1 to W-1 of an accepted row
     - that column reads raw value 0, and the line keeps its timing
   * - ``long_line``
     - ``in_valid`` without ``in_line_start`` after column W-1 of an accepted row
     - the pixel is ignored
   * - ``short_frame``
     - a frame start after fewer than H rows
     - the old frame is abandoned (its rows still in the pipeline never reach the output) and the new frame
       starts at row 0
   * - ``extra_row``
     - a line start, not a frame start, during the flush
     - the line is ignored
   * - ``flush_overrun``
     - a frame start earlier than ``T(H-1) + 6P``
     - the new frame is dropped whole, and the flush completes
   * - ``short_blanking``
     - a line start earlier than W + 16 cycles after the previous accepted line start of the frame
     - the line is ignored whole
   * - ``no_config``
     - a frame start while the core holds no valid configuration
     - the frame is dropped whole
   * - ``commit_rejected``
     - ``COMMIT`` with a staged width outside 64 to 1024 or a height below 3
     - the committed set is unchanged

Further rules that the model fixes:

- Lines and pixels outside an accepted frame are ignored without a flag. A frame dropped for ``no_config`` or
  ``flush_overrun`` stays dropped until the next frame start, and its lines and pixels raise nothing.
- The flush lasts from row H-1's line start to ``T(H-1) + 6P - 1``. A frame start at exactly 6P is
  accepted, and a line start between 5P and 6P is still an extra row.
- The blanking rule is checked during the receive and flush phases against the last accepted line start
  (``T(H-1)`` during the flush). A frame start in the flush that comes less than W + 16 cycles after
  ``T(H-1)`` is therefore ``short_blanking``, and that frame's later lines raise ``extra_row``.
- A line start that is ignored for ``short_blanking`` and falls inside the current row does not stop that
  row, which keeps sampling ``in_data`` wherever ``in_valid`` is high. The ignored line's later pixels raise
  no ``long_line``.
- The window for ``long_line`` opens after column W-1 of an accepted row and closes at the next line start
  or when the flush ends.
  A pixel with ``in_frame_start`` but without ``in_line_start`` counts as an ordinary pixel.
- The flush period P is ``T(H-1) - T(H-2)``, even when earlier rows had other periods.
- In a short frame of R rows, output rows 0 to R-6 appear in full. The tail of row R-6 is still sent after
  the new frame start, because C is larger than the minimum blanking.

Configuration and status
------------------------

The APB register file lives in the ``pclk`` domain. Width, height, phase and, from release 1.1, the option
bit ``median_bypass`` are written to staging registers and take effect together when software writes
``COMMIT``, which checks the staged values and copies them into the committed set. The option bit has no
illegal value, so it never causes ``commit_rejected``. The committed set is copied into a held bundle while no transfer is in flight,
and a four-phase request and acknowledge handshake, synchronized in both directions, moves it to the core.
The core keeps it as its next set and latches the newest next set at each accepted frame start, so a frame
never runs with half of a new configuration. A commit during a transfer is sent when the transfer ends.

Status events cross from ``clk`` to ``pclk`` as toggles through two-flop synchronizers and set sticky bits
that software clears by writing one.

Resets
------

Both resets assert asynchronously and release through a two-flop synchronizer in their own domain.
``test_mode`` bypasses both synchronizers so that the ports drive the resets directly.

- ``rst_n`` alone clears the core: line control, pipeline, outputs and the core's set, which becomes invalid.
  The APB side sees ``core_ready`` fall and sends its committed set again. Frame starts before the set arrives
  are dropped with ``no_config``. The core acknowledge is held high during the reset and falls three
  ``clk`` cycles after the release, once the request is seen low, so a transfer in flight is abandoned
  without a load. From the release of an ``rst_n`` pulse of the minimum length, the core holds a valid set
  again after at most 6 ``pclk`` + 2 ``clk`` cycles (137.4 ns), so every frame start sampled 16 ``clk``
  periods (139.2 ns) or more after the release is accepted. For pulses longer than 42.6 ns the bound is
  3 ``pclk`` + 8 ``clk`` cycles (129.6 ns).
- ``presetn`` alone clears the APB registers, the committed set, ``STATUS`` and the transfer request. The held
  bundle has no reset and changes only while no transfer is in flight, so a reset at any point of a transfer
  leaves the core with the complete old or the complete new set. The core keeps running with its set.
  No transfer starts in the first three ``pclk`` cycles after the release. Events raised while ``presetn``
  is asserted, or in those three cycles, may be lost.
- Neither reset alone sets a status flag. The clk-side event toggles are never reset by ``rst_n`` (they
  take ``presetn`` through a synchronizer of their own), but an event whose input is sampled at either of
  the last two ``clk`` edges before ``rst_n`` asserts may be lost. The pclk side samples the synchronized
  toggles for three cycles after ``presetn`` releases before it detects edges. Each toggle changes at most
  once every four ``clk`` cycles and events in between are collected, so every level lasts longer than a
  ``pclk`` period and a burst is never lost. An event is returned by every read of ``STATUS`` whose access
  phase starts 5 ``clk`` + 4 ``pclk`` cycles or more after the ``clk`` edge that samples its input.
- Gated register banks that have a reset keep their clock gates open while the reset is asserted, so a
  reset that arrives without a clock edge still clears them.
- No port accepts a transfer while the logic behind it is in reset. Pixel inputs are ignored while the core
  reset is asserted, and ``pready`` is low while the APB reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 4 ``clk`` cycles (34.8 ns)
     - reaches every flop through the asynchronous clear and spans the reset synchronizer's two stages; both
       handshakes work on levels, so nothing needs a longer pulse
   * - ``presetn``
     - 4 ``pclk`` cycles (80 ns)
     - covers at least 9 ``clk`` cycles, so a transfer in flight completes or is dropped before the release

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - ``capture``
     - Uncertainty, setup and hold
   * - ``clk``
     - 8.70 ns
     - 40 ns
     - 8.70 ns
     - 0.26 ns, 0.05 ns
   * - ``pclk``
     - 20 ns
     - 40 ns
     - 20 ns
     - 0.6 ns, 0.05 ns

``clk`` and ``pclk`` are asynchronous in ``func`` and ``capture``. In ``shift`` the tester drives both from
one source, and the constraints time them together. Timing is closed at the slow corner (1.08 V, 125 C) with
5% on-chip variation, and hold also at the fast corner.

- Case analysis: ``func`` holds ``test_mode``, ``scan_en`` and ``bist_en`` low. ``capture`` holds
  ``test_mode`` high and ``scan_en`` and ``bist_en`` low. ``shift`` holds ``test_mode`` high and leaves
  ``scan_en`` and ``bist_en`` free, so it times the scan and BIST paths.
- Port budgets count from the mean clock arrival at the registers: 3.5 ns at the pixel input and 4.3 ns at
  the RGB output against ``clk``, 10 ns at the APB against ``pclk``, and half the period of the clock for scan
  and BIST ports (20 ns in ``shift``).
- The crossings keep a bound of one core period in both directions (``set_max_delay -ignore_clock_latency``
  with the hold check removed), as every one of them is a synchronizer or a bundle qualified by one.
- The layout's timing repairs, after the clock tree and after global routing, load all three modes, each
  with a scene at the slow and the fast corner, and aim at 0.1 ns of hold slack in every one. Some hold
  paths exist in one mode only. In ``shift`` the crossings are timed as one clock, so the held configuration
  bundle from ``pclk`` to ``clk`` has a hold check there and nowhere else, and the BIST inputs are timed
  into the macros' BIST pins. The repair reads estimated wires, and extraction takes up to about 0.08 ns
  of that margin back at the fast corner (0.062 and 0.074 ns in runs 28 and 29). The speed grade keeps
  0.15 ns (section Release 1.3: 130 MHz speed grade).

Test
----

- Full scan uses four balanced chains of ``sg13g2_sdfrbpq`` flops. Flops are swapped after the floorplan and
  stitched by placement after the first global placement. A chain that passes from ``pclk`` flops to ``clk``
  flops does so once, through a lockup latch. In the speed grade each chain starts with a scan input flop
  on ``clk``, and chain 0 passes from it to the ``pclk`` flops through a second latch (section Release 1.3:
  130 MHz speed grade). No chain ends on a synchronizer's first stage. ``scan_out`` is
  ``scan_en`` AND the chain's last flop, so it is low outside shift.
- Every clock gate is a library ``sg13g2_slgcp_1``. Its test input takes ``scan_en``. Only the memory wrappers'
  gates and the BIST path registers take ``scan_en`` or ``bist_en``, because a gate opened by ``bist_en``
  elsewhere would let registers such as the staging registers load their inputs during BIST.
- SRAM BIST runs on the test clock at the shift rate. ``bist_en`` switches every macro to its BIST port after
  two registers in each wrapper, and the wrapper holds both ports' enables low in the cycle before and after
  ``A_BIST_EN`` changes. ``bist_sel`` picks the macro that is accessed and returned on ``bist_dout``. The BIST
  inputs and ``bist_dout`` are gated by ``bist_en`` at the boundary. BIST is entered between frames, and a
  frame during which ``bist_en`` is high has undefined pixels.

Power
-----

- Every pipeline register bank is behind a library clock gate, so at least 90% of the flops are gated. The
  input bank (13 flops) stays ungated because its enable would have to be known a cycle before ``in_valid``.
- Each gate's enable leaves a register in its own region one cycle ahead. No enable is decoded from
  ``in_valid`` and the line counters in the same cycle.
- The operand registers of both converters and of the median are gated by their stage valid, so they hold
  while no pixel is valid. The gate replaces an isolation stage and adds no latency.
- A memory's ``A_MEN`` is high only in its access cycles, and its clock gate opens only around them.
- The three workloads are full load (1024-pixel lines), idle with the clocks running, and a 512-pixel region
  of interest at the full-load line period, each under 50,000 cycles at the typical corner on the routed
  database. Idle standard-cell power must be at most 15% of full load, and the region of interest at most
  60%.

Floorplan
---------

The die is a rectangle twice as wide as tall. Pixels enter on the west edge and leave on the east edge,
because the camera pipeline crosses the die in that order, and the memories are arranged in three
columns that follow the data flow: the raw buffer in the west, the Lab buffer in the centre, and the
count and median buffers in the east. The figures below were derived once, at RTL freeze, and
``flow/floorplan.py`` holds them fixed: the outline, the macro places and orientations, the channel
widths and the supply strap pattern. It finds the macros by master and instance name, writes the pin
sides and keep-outs, and fails when the synthesized netlist, with the allowances below, no longer fills
the frozen core at 53% within one point. The outline never moves with a netlist.

Outline
~~~~~~~

Utilization is standard cells (scan, clock tree and repair buffers included, fill excluded) plus macros,
over the core, and the specification fixes it at 53%. The first synthesis gives the standard-cell area,
and two stated allowances cover what the layout adds.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm2)
   * - Synthesized cells of the frozen RTL
     - 0.481
   * - Scan swap, 14.5 um2 more per flop, lockup latches and scan output flops
     - 0.084
   * - Clock tree, port, repair and hold buffers, 15% of the scan netlist
     - 0.085
   * - Standard cells, estimate
     - 0.650
   * - Six 512x64 macros (784.48 x 191.34 um) and one 512x32 macro
     - 1.130
   * - Core at 53%
     - 3.360

At a 2:1 aspect, and on the row and site grid, the core is 2591.52 x 1296.54 um (3,360,009 um2) and the
die, with a margin of 10.08 um on the sides and 11.34 um at top and bottom, is 2611.68 x 1319.22 um
(3,445,380 um2). On the routed database the cells (651,431 um2 with scan, tree, repair and hold buffers,
fill and decap excluded) and the macros fill 53.03% of this core (run 6 of the run table), so the estimate
holds and the outline is frozen with the RTL.

Macros
~~~~~~

- Each 512x64 macro is 784.48 x 191.34 um with its pins in one row along a long edge, and it blocks
  Metal1 to Metal4. Three columns need 3 x 784.48 um plus two channels of at least 100 um, which is
  2553.44 um of the 2591.52 um core. The channels come out at 118.9 um and carry the APB, scan and BIST
  nets from north to south, since nothing can cross a macro below Metal5.
- ``raw0``, ``lab0`` and ``median0`` sit on the north core edge in orientation R0, and ``raw1``, ``lab1``
  and ``median1`` on the south edge in MX, so every pin row faces into the core.
- ``lab2`` and ``count`` are islands at mid-height (y = 573.72 um). They split the centre and east
  columns into an upper and a lower band of about 300 um each. ``lab2`` is in MX, with its pins facing up
  into the upper band, where ``lab0``'s pins and the homogeneity maps are, so two of the three Lab
  memories serve the maps without crossing the island row. ``count`` is in R0 and faces down to the
  direction select and the interpolation in the lower band.
- Every pin row has a keep-out of 30 um, which holds the strip of launch and capture registers. Other
  edges have 10 um.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower left corner (um)
     - Orientation
     - Pins face
   * - ``raw0``, ``lab0``, ``median0``
     - (10.08, 1116.36), (913.44, 1116.36), (1816.80, 1116.36)
     - R0
     - down
   * - ``raw1``, ``lab1``, ``median1``
     - (10.08, 11.34), (913.44, 11.34), (1816.80, 11.34)
     - MX
     - up
   * - ``lab2``
     - (962.88, 573.72)
     - MX
     - up
   * - ``count``
     - (2013.12, 573.72)
     - R0
     - down

Island row
~~~~~~~~~~

Every net between the upper and the lower band crosses the island row in one of three channels: west
of ``lab2`` (open into the raw column, which has no island), between the islands, and east of
``count``. Only Metal2 and Metal4 run upright there, and nothing crosses a macro below Metal5. The
crossing nets are the BIST bus (``bist_din``, ``bist_mask``, the address and enables, all of which reach
every macro), the BIST read data on their way to the ``bist_dout`` register, the read data of the Lab
memory in the other band, and the Lab window to the homogeneity maps.

- The islands stand east of their columns' west edges: ``lab2`` by 49.4 um and ``count`` by 196.3 um.
  The channel west of ``lab2`` is then 168.3 um between macros, the channel between the islands
  265.8 um, and the channel east of ``count`` 171.8 um. With ``count`` against its column's west edge
  the channel between the islands was 118.9 um and carried about 260 crossing nets, over 90% of its
  upright tracks (run 10 of the run table).
- The channel between the islands has a partial placement blockage of 15%, so that the logic of the
  bands does not settle in it.
- The TopMetal1 straps alternate VDD and VSS every 45.6 um, and each drops a via stack to every Metal1
  rail. The islands' edges and keep-out edges stand at least 7.2 um (one gcell) from any strap, and the
  stacks are two cuts wide, since a stack beside an island's corner took the Metal2 and Metal4 tracks on
  which the crossing nets turn into the bands. The floorplan script fails if a strap comes closer.

SRAM read and hold budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The read is the binding path. At the slow corner the macro's clock-to-output is 6.42 to 6.73 ns over the
Liberty table, or about 6.78 ns with the 5% derate. The period of 8.70 ns less 0.26 ns of uncertainty
leaves about 1.5 ns for the wire to the capture register and its setup, so every ``A_DOUT`` bit goes
straight into a capture register in the pin strip with no logic before it. The first placement met this
path with +0.91 ns with ideal clocks (run 2).

The macro's input hold at the slow corner is up to 1.05 ns on ``A_DIN`` and ``A_BM`` and 0.85 ns on
``A_ADDR``. A launch register in the strip changes its output about 0.35 ns after the clock, so the
macros' clock pins are clocked about 0.8 ns ahead of the registers around them, on a shorter branch of
the clock tree. That covers most of the hold requirement, leaves 0.25 ns or less for delay cells in the
strips, and gives the read path the same 0.8 ns back.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``clk``, ``rst_n``, ``in_data``, ``in_valid``, ``in_line_start``, ``in_frame_start``
   * - East
     - ``out_red``, ``out_green``, ``out_blue``, ``out_valid``, ``out_line_start``, ``out_frame_start``
   * - North, over the west channel
     - ``pclk``, ``presetn`` and the APB
   * - South, under the west channel
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, the BIST controls, ``bist_addr``, ``bist_din``
   * - South, under the east channel
     - ``bist_mask``, ``bist_dout``

Power grid and routing
~~~~~~~~~~~~~~~~~~~~~~

- Signals route on Metal1 to Metal5. TopMetal2 belongs to the chip and is never drawn in the block.
- The standard cells take Metal1 rails, joined by via stacks two cuts wide to vertical TopMetal1 straps
  (4.0 um wide at a 91.2 um pitch, the first 22.8 um from the core's west edge), which are the block's
  supply pins.
- Over each macro a grid of horizontal Metal5 straps (1.8 um at a 16.0 um pitch) crosses the macro's
  vertical Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and joins the TopMetal1 straps above.
  ``VDDARRAY!`` is on ``VDD``.
- Static IR drop is at most 3% per rail, fed where the chip's TopMetal2 straps would cross the block's
  TopMetal1 pins.

The feed pitch follows from the chip's straps. We take them as 10 um TopMetal2 lines running east to west,
fed from both die edges. At full load the block draws about 106 mW at 1.2 V, or 88 mA a rail. One strap
across the 2,604 um die is 3.78 ohm (0.0145 ohm a square). With a pitch p a strap carries
88 mA x p / 1,319 um, and its worst drop is that current times 3.78 ohm / 8. Holding that drop to half of
the 3% budget (18 mV) where the block draws twice its mean current density gives p at most 285 um. We use
200 um: 0.53% in the strap at mean density, 10% of TopMetal2, and VDD and VSS straps 100 um apart, which
keeps the 5 um spacing rule for wide, long TopMetal2 lines. ``flow/power_sources.py`` writes the 370 feed
points into the sign-off configuration.

RTL freeze
----------

The RTL is frozen at commit ab7f1da, after the first full pass: the whole sign-off of its layout passed
every check but the run record, the testbench passes all twelve runs, line coverage is 99.2% and branch
coverage 99.0%. The outline above (die 2611.68 x 1319.22 um, 3,445,380 um2) is frozen with it. From here
on an RTL change needs a reason from a report, a review or a failing test.

Release 1.1: median bypass
--------------------------

Release 1.1 adds the option bit ``median_bypass`` (section Output interpolation and median) as a functional
ECO on the routed database of release 1.0. The RTL of release 1.0 and the scripts that build its database
stay as they are. The change to the RTL, the model and the testbench is a patch in ``eco/``, which make
applies to a copy of the project under ``build/`` and synthesizes there with the same synthesis script. An
ECO stage then edits the routed database of release 1.0 until it matches that netlist, and equivalence
compares the two.

Registers
~~~~~~~~~

The bit follows the path of the Bayer phase from the APB registers to the line control, and then the path
of the line tags to the median. Every new register is a scan flop behind the clock gate of the bank that
it joins.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock and gate
     - Reset
     - Loads
   * - ``u_apb_regs.write_option``
     - ``pclk``, ungated like the other write decodes
     - 0
     - a write to ``OPTION`` in the cycle after the setup phase
   * - ``u_apb_regs.staging_option``
     - ``pclk``, staging gate, whose enable also takes ``write_option``
     - 0
     - ``pwdata[0]`` on a write to ``OPTION``
   * - ``u_apb_regs.committed_option``
     - ``pclk``, committed gate
     - 0
     - the staged bit at an accepted ``COMMIT``
   * - ``u_apb_regs.bundle_option``
     - ``pclk``, bundle gate
     - none
     - the committed bit when a transfer starts
   * - ``u_config_sync.next_option``
     - ``clk``, next-set gate
     - 0
     - the bundle bit at the load
   * - ``u_line_timing.stream_option``
     - ``clk``, ungated like ``stream_phase``
     - 0
     - the next set's bit at an accepted frame start
   * - ``u_raw_delay.out_option``
     - ``clk``, tag gate of the raw delay line
     - none
     - the frame's bit as a tag of each line event
   * - ``u_median.operand_option``
     - ``clk``, operand gate
     - none
     - the line tag, with every pixel into the median
   * - ``u_median.middle_option``, ``u_median.middle_red_bypass``, ``u_median.middle_blue_bypass``
     - ``clk``, middle gate
     - none
     - the bit, and ``clamp10(G + dR)`` and ``clamp10(G + dB)`` of the centre pixel (10 bits each)

That is 29 flops. The bundle bit is held data of the existing bundle and crosses under the same
handshake. The held bundle has no reset, so ``presetn`` during a transfer leaves the core with the whole
old or the whole new set, option included.

The line tag reaches the median from the raw delay line, not through the tags of the median line buffer.
Those tags sit in the schedule module that the Lab and count buffers share, and a new tag there would give
both of them registers with a constant input, which synthesis keeps. The delay line loads the tag of line
event r one cycle before its first delayed column, and the tag of event r+1 no earlier than one line period
later, at least W + 15 cycles on. The median takes the last pixel of event r eight cycles after the delay
line's last column (three cycles of the output window, two of the output interpolation and three of the
median buffer), so the tag is steady for every pixel of its line with seven cycles to spare. An assertion
in the RTL checks that the tag never changes in a cycle in which the median takes a pixel.

Select and timing
~~~~~~~~~~~~~~~~~

The median's result bank takes ``red = middle_option ? middle_red_bypass : clamp10(middle_green +
median(dR))``, and blue likewise. The bypass values are formed in the middle stage from the operand bank
(centre ``dR``, ``dB`` and ``G``), so the select is one two-input mux in front of the 20 result registers and
adds no stage. Its select and one data input leave registers of the middle stage. The median path into the
result registers has about 1.2 ns of setup slack at the slow corner in release 1.0 (1.16 ns for red and
1.72 ns for blue, from the open timer on the release's DEF with the ``func`` constraints and the slow
corner's derates), against about 0.2 ns for the mux. The new paths from the operand bank are an 11-bit
addition and a clamp, well under one period.

The median's operands are not held in bypass. The operand bank keeps loading with every valid pixel,
because the centre differences that the bypass passes on are in the same bank, and holding the other
eight would need a second gate whose enable combines the option with the stage valid, on the late enable
path that the specification's power rules keep short. With no valid pixel the operands hold as before.
The median network therefore toggles in bypass, and the power targets stand with the bit clear.

Registers and interface
~~~~~~~~~~~~~~~~~~~~~~~

``OPTION`` (0x030) holds the staged bit and ``ACTIVE_OPTION`` (0x034) the committed one, both in bit 0
(interface note, section Registers). The addresses 0x028 and 0x02C stay unlisted. A read of either new
register and a write to ``OPTION`` answer without ``pslverr``; a write to ``ACTIVE_OPTION`` is ignored with
``pslverr``.

ECO stage
~~~~~~~~~

The stage reads the routed database of release 1.0 and the netlist of the patched copy.

- New registers, the 29 above, are created under their names in the new netlist, as scan flops. Their
  fan-in cones are copied from the new netlist down to registers, ports and clock gates that the database
  already holds, which are found by name. A new flop takes the clock net, reset net and scan enable net
  of a neighbouring flop of the same bank, and is stitched into that flop's scan chain right after it.
- Registers of release 1.0 whose function changes get a gate at their input, and no start cell loses its
  function or is removed. The 20 result registers of the median get a mux. ``prdata[0]`` gets an OR with
  the read of the two new registers, and ``pslverr`` an AND that clears it for reads of 0x030 and 0x034
  and for writes to 0x030, but not for a write to ``ACTIVE_OPTION``. The staging gate's enable gets an OR
  with ``write_option``.
- A new register takes its clock, reset and scan enable from the buffer and inverter trees that drive
  those pins of a start register of the same bank, on the nearest net of the tree that drives fewer than
  eight pins, the library's fanout limit, clocks included. Where every net of a clock tree is full, a new
  leaf inverter hangs from the level above, as the tree's own leaves do. A register without a reset takes
  a tie cell with room, or a new one.
- The registers enter the scan chains ahead of the nearest register of their own clock in a chain that
  has room. Each chain is first given its final length, so the four chains end within one flop of each
  other. The ``pclk`` registers sit in one chain only and go there first.
- The new cells are placed in free sites near their connections, with every start cell locked. Fillers in
  the way are the only start cells removed.
- The touched nets are routed incrementally, setup and hold are repaired on the touched paths, the rows
  are filled again, and the stage writes the database, DEF, GDS and views. The repair works on extracted
  wires with all three modes loaded, each at the slow and the fast corner, and aims at zero, so that it
  pads no start path that meets hold with little to spare.
- The stage takes every filler out while it places and routes. Each start filler comes back under its own
  name where no new cell stands, and new fillers close the gaps. The stage fails if any other start cell
  is gone.

Spare cells
~~~~~~~~~~~

The stage also places spare cell groups for later metal-only changes, since the base layers change in
this release anyway. Each group holds ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``,
``sg13g2_mux2_1``, ``sg13g2_buf_1`` and an ``sg13g2_sdfrbpq_1`` scan flop. Two ``sg13g2_tielo`` cells and an
``sg13g2_tiehi`` tie every gate input low and the flop's reset high, with no tie driving more than eight
inputs. The flop's data is tied low, and it takes the clock and scan enable of the nearest gated register
whose clock net has room, and a place in a scan chain like the new registers. A later change then only
rewires its data and output, and every flop of the block stays clocked and on a chain, as the scan checks
demand. That is nine cells a group.

The count follows from the distance that a metal-only change can bridge. A ``_1`` cell at the slow corner
adds about 4.3 ps for each fF of load, and Metal2 and Metal3 carry about 0.18 fF a micron, so 150 um of
wire (x plus y) costs about 0.12 ns, which most paths can take (the least setup slack is 0.56 ns).
Groups are placed by k-means over the placed standard cells (``flow/spare_sites.py``), which puts them in
proportion to the logic. With 32 groups 82% of the cells have a group within 150 um, with 48 groups 94%,
and with 64 groups 97% (median 65 um, 95% within 136 um, the farthest cell at
353 um; release 1.0's DEF). We take 64 groups, 576 cells (1.6% of the 35,185 cells of release 1.0, about
0.2 point of utilization). The groups join no logic. Sign-off's structure check does not flag their tied
inputs or unread outputs (run 17 of the run table), so the ECO's configuration lists none of them.

ECO targets
~~~~~~~~~~~

The figures of the ``frozen`` check are bounded from this plan before the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - at most 2,200
     - 29 flops, about 230 gates of copied cones and inserted logic, up to 20 buffers and ties for the
       attachments, up to 60 repair buffers, 576 spare cells, and new fillers in the gaps around the new
       cells (up to 1,200)
   * - ``cells_removed``
     - at most 2,000
     - fillers only, about three under each new cell of the function and five under each spare group
   * - ``nets_rerouted``
     - at most 2,500
     - about 520 new nets, about 200 nets of release 1.0 whose pins change (register inputs, chain links,
       clock, reset and scan enable leaves, sources of new loads), and up to about 1,800 nets (5% of the
       block's 36,000) that the detailed router may rip up around them

Release 1.2: red and blue swap
------------------------------

Release 1.2 adds the option bit ``swap_red_blue`` (interface note, section Registers) as a metal-only ECO on
the routed database of release 1.1. The base layers stay exactly as they are: the same cells in the same
places, fillers included. The new registers and gates are spare cells that release 1.1 placed, and only
wires and vias on Metal1 to Metal5 change. The RTL, model and testbench change is a second patch in
``eco/``, applied after the first to a copy under ``build/``. That copy's synthesized netlist is what
equivalence compares the 1.2 layout with.

Registers
~~~~~~~~~

The bit follows ``median_bypass`` from the APB registers to the median, one register beside each of its
registers, and then one stage further, to the output registers. Each new register is a spare flop. It
takes its clock from the tree of the release 1.1 register that it sits beside, so it shares that bank's
clock gate (``stream_swap`` is ungated like ``stream_option``), and its reset from the same reset tree where
the RTL has a reset.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock tree of
     - Reset
     - Loads
   * - ``staging_swap``
     - ``u_apb_regs.staging_option``
     - 0
     - ``pwdata[1]`` on a write to ``OPTION``, through a spare mux on ``write_option``
   * - ``committed_swap``
     - ``u_apb_regs.committed_option``
     - 0
     - the staged bit at an accepted ``COMMIT``
   * - ``bundle_swap``
     - ``u_apb_regs.bundle_option``
     - none
     - the committed bit when a transfer starts
   * - ``next_swap``
     - ``u_config_sync.next_option``
     - 0
     - the bundle bit at the load
   * - ``stream_swap``
     - ``u_line_timing.stream_option``
     - 0
     - the next set's bit at an accepted frame start, through a spare mux on the frame-accept net of
       release 1.1
   * - ``delayed_swap``
     - ``u_raw_delay.out_option``
     - none
     - the frame's bit as a tag of each line event
   * - ``operand_swap``, ``middle_swap``
     - ``u_median.operand_option``, ``u_median.middle_option``
     - none
     - the line tag with each pixel
   * - ``result_swap``
     - the median's result bank
     - none
     - the tag of the pixel in the result registers

That is nine flops. The line tag is steady for every pixel of its line for the reason given for release
1.1, and the RTL asserts it for the new tag too. ``result_swap`` loads with the result bank, so the output
registers see the tag of the very pixel that they take.

Select and timing
~~~~~~~~~~~~~~~~~

The output registers take ``out_red = clearing ? 0 : (swap ? blue : red)``, and blue likewise. In the
layout the mux sits behind the existing AND with ``~clearing``: each output register's data pin moves from
its AND gate to a spare mux whose inputs are the red and the blue AND gate of the same bit. The median's
result registers already carry the bypass mux and have about 1.2 ns of setup slack at the slow corner, while
the paths from the result bank to the output registers have over 7 ns. The output port budget is not
touched, because the registers still drive the ports.

Each group has one mux, and only four groups lie within 300 um of the output registers, so the 20 muxes
take the nearest 20 free muxes, between 43 and 1,220 um away (x plus y). The two muxes of one bit take
groups next to each other, so that each colour's wire goes to one place. The longest nets are then about
1.35 mm, an estimated 250 fF at 0.18 fF a micron, under the 300 fF limit of the ``_1`` drivers, and a path
from a result register through its AND gate, a 1.3 mm wire, the mux and the wire back is estimated at about
4 ns against 8.7. The select leaves ``result_swap`` and reaches the 20 muxes through four spare buffers, one
for each cluster of nearby muxes, with no net above eight loads. ``result_swap`` drives the buffer of the
nearest cluster, and each further buffer hangs on the driven buffer whose wire it lengthens least, so the
buffers form a chain of up to three (``spare_62_buf``, ``spare_55_buf``, ``spare_40_buf``, with
``spare_49_buf`` on ``spare_62_buf``). The select path from ``result_swap`` through three buffers and a far
mux to ``out_blue[8]`` is then the longest new path, estimated at about 6 ns.

The tag's 1.3 mm hop from ``delayed_swap`` near the raw delay line to ``operand_swap`` at the median gets a
spare buffer half way. ``prdata[1]`` takes the staged or the committed bit for 0x030 and 0x034 through a
spare mux selected by ``paddr[2]``, a spare NAND of the read-phase and address decodes of release 1.1, and a
spare mux in front of its data pin. Release 1.1 reads 0 in bit 1 of those addresses, so the mux replaces a
constant and the other addresses keep their value.

Spare cell map
~~~~~~~~~~~~~~

The map comes from ``flow/spare_plan.py`` on the routed DEF of release 1.1, which the ECO stage runs again
on the database that it edits. Distances are from the spare to the driver of the clock or reset net that it
takes. The delay is 4.3 ps for each fF that the cell drives, the figure used for release 1.1's spares.

.. include:: release_1_2_spares.rst

Of the inventory of 64 groups the change uses 9 flops, 24 muxes, 5 buffers and one NAND, and leaves 55
flops, 40 muxes, 59 buffers, 63 NANDs, 64 NORs and 64 inverters. The groups near the output registers lose
their muxes, so a later change there has the nearest free mux about 1,250 um away, while free flops remain
in groups 61, 58 and 57, 250 to 380 um away, beside NAND, NOR and inverter cells.

Cases
~~~~~

- A spare flop was clocked from the nearest gated register whose clock net had room, so its enable is
  not the new register's. Each used flop moves its clock pin to the nearest net of the right bank's clock
  tree that drives fewer than eight pins, up to 245 um from the leaf's driver (``staging_swap``).
- A spare flop's reset is tied high and its data tied low. Both pins move to real nets where the RTL has
  a reset. A tie cell must keep a load, since sign-off counts a tie without one as a removed cell: where a
  flop's reset leaves its high tie, one input of the group's unused NOR moves to that tie (four groups).
- No diode can be added. A long new wire that breaks an antenna rule gets a jumper to a higher layer from
  the router, which is a change in metal only, and the antenna check runs on the result.
- No repair may add, resize or move a cell, and the router's session may add no tie cell. The stage runs
  no repair, fixes every cell for the session, and compares the list of cells, masters, places and
  orientations before and after. Any difference fails it. Release 1.1's sign-off counted 18 cells as
  removed where its ECO stage removed none but fillers: the router's repair had replaced 18 tie cells at the
  SRAMs' mask pins by new ones and left the old ties without a load (run record of release 1.2).
- Scan. The six ``clk`` flops keep their places in the chains, since their neighbours run on ``clk`` too. The
  three ``pclk`` flops leave their ``clk`` chains, whose neighbours join, and each enters the chain right
  after the release 1.1 register that it sits beside, in the ``pclk`` part ahead of the lockup latch. Only
  one chain has a ``pclk`` part, so that chain grows by three and another shrinks by three. The stage then
  moves unused ``clk`` spare flops from the longest chain to the shortest, each after the nearest ``clk``
  register there, until the chains again differ by one flop at most, and fails otherwise. A chain that
  carries a functional spare shifts through it like any scan flop, since the mux at its data pin is on
  ``D``, not on ``SCD``. The stage times the rewired chain links with the other touched pins.
- Clock gating. Each new register is on its bank's gated clock but ``stream_swap``, which moves from a gated
  clock to the ungated one of ``stream_option``. The share of gated flops falls by one flop, from 5,398 to
  5,397 of 5,906 (91.4%), against the target of 90%.

ECO targets
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 0
     - a metal-only change
   * - ``cells_removed``
     - 0
     - a metal-only change; every tie keeps a load
   * - ``nets_rerouted``
     - at most 300
     - 30 new nets and about 115 nets of release 1.1 whose pins change (register inputs, clock and reset
       leaves, chain links, sources of new loads), about 145 in all, and as many again that the detailed
       router may rip up around the new wires (release 1.1 rerouted 1.6 nets for each touched one)

Release 1.3: 130 MHz speed grade
--------------------------------

Release 1.3 is a faster part for a 100 frames/s camera. At a 7.69 ns core clock (130 MHz) the sensor's
blanking leaves 1024x1024 at about 101 frames/s. The function, both option bits, the pins and their
order, the outline, the memories, the modes, the latency constant of 35 cycles and the port budgets in
nanoseconds are those of release 1.2. Only ``clk`` in ``func`` and ``capture`` changes, from 8.70 to
7.69 ns; ``pclk``, the shift clock and the uncertainties stay. The grade is laid out again from
synthesis in a copy that carries the patches of releases 1.1 and 1.2 and a third, ``eco/fdms_130.patch``,
which holds the period and the flow settings that speed needs. The bench and its cases are those of
release 1.2, and the patch may not touch them (``make grade-scope``). The patch sets the core period of
``design.json`` to 7.69 ns, which sign-off passes to every bench run, and the power workloads take the
same period, so the grade's bench, its reset and crossing cases and its power figures all run at
130 MHz.

Every port budget stays in nanoseconds, so the core logic pays for the whole cut of 1.01 ns:

.. list-table::
   :header-rows: 1

   * - Path
     - At 8.70 ns
     - At 7.69 ns
   * - RGB output, 4.3 ns outside: clock-to-output and wire to the east edge
     - 4.40 ns
     - 3.39 ns
   * - Pixel input, 3.5 ns outside: wire from the west edge and setup
     - 5.20 ns
     - 4.19 ns
   * - Scan and BIST ports in ``func`` and ``capture``, half the period outside
     - 4.35 ns
     - 3.845 ns
   * - Crossings, one core period (``set_max_delay``)
     - 8.70 ns
     - 7.69 ns
   * - SRAM read, about 6.78 ns clock-to-output with derate, less 0.26 ns uncertainty
     - 1.66 ns
     - 0.65 ns

Each figure is less the port's own uncertainty of 0.26 ns where a register captures it. The SRAM read
also has the lead of the macro clock over its capture registers (section SRAM read and hold budgets),
0.8 ns nominal but about 0.56 ns once the 5% derates make the macro branch late and the register branch
early. The read then has about 1.2 ns for the wire and the capture flop's setup. The same 0.24 ns comes
off the lead on the write side, so a launch register in a strip needs up to about 0.4 ns of delay cells
at the slow corner with the grade's 0.15 ns hold margin, where release 1.0 planned 0.25 ns.

Reset recovery is counted in cycles of two clocks, so its figures in nanoseconds move with ``clk``:

.. list-table::
   :header-rows: 1

   * - Figure (section Resets)
     - At 8.70 ns
     - At 7.69 ns
   * - Minimum ``rst_n``, 4 ``clk`` cycles
     - 34.8 ns
     - 30.76 ns
   * - Valid set after a minimum pulse, 6 ``pclk`` + 2 ``clk``
     - 137.4 ns
     - 135.4 ns
   * - Frame start accepted when sampled at least this long after the release
     - 16 ``clk`` periods (139.2 ns)
     - 18 ``clk`` periods (138.4 ns)
   * - Long pulse, 3 ``pclk`` - 2 ``clk`` or more: valid set after 3 ``pclk`` + 8 ``clk``
     - 42.6 ns, 129.6 ns
     - 44.6 ns, 121.5 ns
   * - ``presetn`` of 4 ``pclk`` cycles covers
     - 9 ``clk`` cycles
     - 10 ``clk`` cycles

A frame start sampled at least 16 but less than 18 ``clk`` periods after the release of a minimum
``rst_n`` pulse may be dropped with ``no_config`` in the grade, where release 1.2 accepts it. Software
that starts the sensor right after a core reset must allow 140 ns, which holds for both parts.

First placement at 7.69 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's sources, with nothing changed but the period, were synthesized at 7.69 ns and taken
through placement with scan flops, clock gates, 5% OCV and the uncertainties in (run 27 of the run table,
``runs/release_1_3.rst``). Synthesis reported -1.49 ns with ideal clocks and fan-out wires before any
repair, and met the clock by its own layout estimate. After placement and its repairs no endpoint missed
at the slow corner with ideal clocks. The classes below come from ``flow/timing_classes.py``, which sorts
each setup endpoint by its worst path.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack (ns)
     - Decision
   * - SRAM clock-to-output
     - 464
     - +0.19
     - placement and clock tree: the capture registers stay in the pin strips, and the macro clock keeps
       its 0.8 ns lead, which ideal clocks do not show
   * - Median
     - 684
     - +0.70
     - none needed
   * - Homogeneity counts
     - 1,337
     - +0.76
     - none needed
   * - Lab matrix
     - 732
     - +1.11
     - none needed
   * - Candidates and interpolation
     - 636
     - +1.23
     - none needed
   * - Cube-root table and interpolation
     - 456
     - +1.31
     - none needed
   * - Output ports
     - 135
     - +2.00
     - pins stay; the output registers sit at the east edge
   * - Input ports
     - 78
     - +2.26
     - a scan input flop beside each ``scan_in`` pin (below)
   * - Reset recovery
     - 764
     - +2.66
     - none needed
   * - Crossings and the ``clk``-to-``pclk`` bound
     - 41
     - +3.38
     - a scan input flop beside each ``scan_in`` pin (below)
   * - Clock-gate enables
     - 92
     - +5.37
     - none needed with ideal clocks; after the tree the gate's clock leads its registers (below)
   * - SRAM address and data
     - 568
     - +6.15
     - none needed

No class needs RTL restructuring, so the RTL is that of release 1.2, no stage is added and the latency
constant stays 35 cycles. Synthesis keeps its script and reads the period from the constraints. The
memories, the grid and the macro places stay where they are, since no class that they bound misses.

Closure
~~~~~~~

The first full layout met 7.69 ns at sign-off with +0.33 ns of setup and +0.026 ns of hold (run 28),
which left three things to settle.

- Pins. The placer moved 202 pins within their regions. The grade now takes every pin's layer, place
  and size from release 1.2's routed DEF (``PIN_DEF``), so pins and pin order stay exactly.
- Hold. The least hold slack was 26 ps at the fast corner in ``shift``, on ``bist_mask`` into the Lab
  memory's ``A_BM`` pins, and 37 ps in ``func`` on ``in_frame_start``. We aim at 50 ps or more at the fast
  corner in every mode. A repair margin of 0.2 ns in place of 0.1 ns gave +0.138 ns at sign-off (run 29)
  and about +0.12 ns in later layouts, but took about 4,900 hold buffers, 11% of the cells. A margin of
  0.15 ns gave +0.096 ns with about 2,000 (run 34), and the grade keeps that.
- Scan input. The path from ``scan_in[0]`` to the first flop of chain 0 is the one that bound release 1.0.
  Its budget in ``func`` and ``capture`` is 7.69 ns less the port's 3.845 ns and the mean clock arrival
  (about 2.85 ns at the slow corner), under 1 ns for a wire from the south edge to the APB registers at
  the north edge, the hold delay that ``shift`` needs on it, and the flop's 0.33 ns scan setup. With the
  spare groups in, it fell to +0.043 ns (run 30). Each scan input now enters a scan flop of its own beside
  its pin, clocked by ``clk`` ahead of any gate like the scan output flops, which adds one flop to each
  chain. The long wire then starts from a register and falls under the one-period crossing bound with the
  clock latency ignored. Chain 0 then passes from ``clk`` to ``pclk`` after its input flop, and from
  ``pclk`` to ``clk`` after the APB flops. Each change goes through a lockup latch beside the flop that
  follows it, open while the launching clock is low, so chain 0 has two latches and the others none.
  The latch after the input flop takes the long wire in a whole core period in ``func`` and ``capture``,
  and holds the data past the ``pclk`` edge in ``shift``.

The flow's constraints also give the SRAM read paths into the BIST read register ``bist_read_data`` four
core periods, as they already do for the BIST pins and ``bist_dout``. The register loads only with
``bist_en`` high, which every mode at the core rate holds low, and sign-off times it in ``shift`` at 40 ns.
Before that, the repairs after the clock tree spent effort on 64 endpoints that missed by about 1.3 ns in
the flow's own timing and that no sign-off mode times at 7.69 ns. The paths from ``bist_sel`` and
``bist_en`` into the register keep one core period. With four on every path into it (run 35) the select
grew by about 5 ns, and the Liberty views then read back 58 ps more slack than sign-off on ``bist_sel[1]``
in ``shift``, over the read-back's tolerance of 50 ps.

With all of this, the grade met 7.69 ns at sign-off with +0.226 ns of setup and +0.088 ns of hold at the
fast corner in every mode (run 36). The worst setup path is the count memory's read: ``A_DOUT`` reaches
the capture flop through a ``buf_2`` that also drives the long branch to the BIST read mux, 237 fF with a
0.76 ns slew, which costs the flop 0.52 ns of setup. A buffer of its own for the BIST branch at the pin
would give about 0.5 ns back; the grade leaves that to a later revision.

The outline is release 1.2's, so the rule of 53% within one point that fixed it at RTL freeze does not size
the grade. Its hold buffers, spare groups and scan input flops bring it to 54.05% (run 37), and
``make checks`` reports it against 53% within two points.

No useful skew is added beyond the SRAM branch of release 1.0, whose 0.8 ns lead is checked by the flow
at the slow corner. A clock gate sits at the root of its branch, so after the tree its clock pin leads
its registers by the branch's insertion delay, up to about 0.5 ns. The memory wrappers' gates sit on the
SRAM branch, so they lead by the macro lead, the gate's own delay (0.29 to 0.36 ns) and the derates, about
1.4 ns. The enables' slack of over 5 ns with ideal clocks covers both. Power rises with the clock, to about 121 mW at full load from 107.5 mW, and the
static drop with it, from 0.30% to about 0.35% against the limit of 3%. Run 35 measured 123.8 mW and
0.34%.

Spare cells
~~~~~~~~~~~

The grade carries the 64 spare groups of release 1.1's plan (section Spare cells), with the same cells
and ties. ``flow/spare_sites.py`` finds their sites by k-means over the first global placement, the
flop of each group takes the clock of the nearest gated core register, and the stitch puts it in a chain.
Release 1.2 found no spare mux within 1,250 um of the RGB output registers once its select had used the
four groups near them. Four more groups therefore stand beside those registers after global placement,
spread over their height, each with five muxes, a NAND2, a NOR2, an inverter and a buffer, and no flop.
Every gate is tied low, no tie drives more than eight inputs, and the repairs may neither size nor remove
them. ``make checks`` on the grade fails if any cell but a spare has an output that drives nothing, such
as a tie that a repair replaced (release 1.1 left 18) or a dummy load of the clock tree.

Release 1.4: power recovery of the 130 MHz grade
------------------------------------------------

The camera's 100 frames/s model allows the block 115 mW at full load at 130 MHz, and release 1.3 draws
123.29 mW by sign-off's power check (run 37). Release 1.4 is release 1.3 with that power recovered. The
function, both option bits, the pins and their order, the outline, the memories, the modes, the latency
constant of 35 cycles, the port budgets in nanoseconds and the core clock of 7.69 ns stay. It is laid out
again from synthesis in a copy that carries the three released patches and a fourth,
``eco/fdms_130lp.patch``, which holds only what the power calls for. The bench, its cases and the model
stay as released, and ``make lp-scope`` fails a patch that touches them.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``flow/power_breakdown.tcl`` reads a database with its parasitics and an activity, writes every
instance's power and the instance graph, and finds each SRAM pin group's share and each flop's clock-pin
share as the drop in power when those pins stop toggling. ``flow/power_breakdown.py`` groups the result
by cell class and by unit. A cell without a hierarchical name belongs to the unit whose registers its
outputs reach. Run 41 read release 1.3's routed database (DEF 6bd16386d337) with the extraction and
activity of a later sign-off run of that DEF, whose power figure was 123.356 mW against run 37's
123.288 mW. The breakdown adds up to that run's 123.356 mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - mW
     - Share
   * - SRAMs
     - 8
     - 58.45
     - 47.4%
   * - flop clock pins
     - 5,921 flops
     - 23.83
     - 19.3%
   * - flops, the rest (data pins, outputs)
     -
     - 15.86
     - 12.9%
   * - clock tree buffers
     - 2,236
     - 15.48
     - 12.6%
   * - logic
     - 19,789
     - 6.71
     - 5.4%
   * - repair and port buffers
     - 5,613
     - 1.73
     - 1.4%
   * - hold buffers
     - 1,980
     - 0.79
     - 0.6%
   * - clock gates
     - 92
     - 0.51
     - 0.4%
   * - spare cells
     - 356
     - 0.00
     - 0.0%

Of the SRAMs' 58.45 mW, 56.47 mW is the clock pin's state-dependent energy, that is the accesses
themselves, 1.89 mW the write data pins and under 0.1 mW the address, mask, enable and read data pins.
The macro clock is already gated to access cycles, and the line buffers make one access per pixel (a
read and a write per pixel pair), which the memories' word width fixes. The units that spend most
besides the SRAMs are the raw delay line (11.34 mW, of it 5.24 mW flop clock pins, 3.61 mW flops and
2.13 mW tree), the Lab and median buffers' banks and windows (7.96 and 5.83 mW) and the root of the clock
tree, which feeds every gate and ungated register (3.80 mW).

The raw delay line is a shift register of 22 stages of 52 bits. Every stage loads behind every valid
column, so at full load its 1,144 flops are clocked at nearly every edge to move each column by one
place.

Each SRAM's read data drives its capture bank and the branch to the BIST read multiplexer. The cells
that lead only to the BIST read register draw 0.45 mW in all, and the buffers shared by both 0.06 mW,
so the branch is a timing matter, not a power one.

Idle power from 1.2 to 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 42 dumped the bench's full-load and idle runs on the routed netlists of releases 1.2 (8.70 ns) and
1.3 (7.69 ns) and read them with each release's extracted parasitics (the views' SPEF). Idle cell power rose from 5.94 to
7.98 mW (+34%), and full load from 106.3 to 122.5 mW (+15%):

.. list-table::
   :header-rows: 1

   * - Idle, mW
     - 1.2
     - 1.3
     - Change
   * - clock tree buffers
     - 3.39
     - 5.09
     - +50%
   * - flops
     - 2.38
     - 2.70
     - +13%
   * - clock gates
     - 0.16
     - 0.18
     - +13%

The flops and gates that toggle at idle are the same in both releases (the line timing, status, APB and
buffer control registers), so they rise with the clock alone (8.70/7.69 = 1.13). The buffers that still
toggle at idle are the ungated part of the tree. In 1.2 these were 543 cells, in 1.3 694, with twice as
many buf_1 (278 against 139), buf_2 (137 against 51) and three times as many buf_16 (39 against 12).
Their internal power rose 73%. Release 1.3's tree was built anew at 7.69 ns and reaches the registers
later for the gates' own branches (CTS-0901: latency 1.77 to 2.65 ns), where 1.2 keeps release 1.0's
tree. The builder balances each gate's branch against the free-running registers and puts the gates
about 1.1 ns ahead of their last registers (CTS-0927), and the SRAM gates lead by a further 0.8 ns
(``flow/clock_skew.tcl``), so the free-running part reaches far and deep. We did not find why the 1.3
build chose more and smaller buffers for it than 1.0 did. Full load rose less because the SRAMs and the
gated flops, which are most of it, only follow the clock.

Levers
~~~~~~

Each lever is judged with ``make stage-power`` at global route: the bench's full load on that stage's
netlist, with wires estimated from placement. On release 1.3's routed database that estimate gives
119.4 mW, the same activity with the extracted parasitics 122.5 mW, and sign-off 123.36 mW (123.29 mW
in run 37), so the estimate reads about 3.2% low, mostly in the clock tree (14.5 against 15.5 mW) and the
repair buffers.

.. list-table::
   :header-rows: 1

   * - Lever
     - At stake
     - Cost
     - Decision
   * - Raw delay line as a ring: the columns wait in 21 entries, of which only the one written is
       clocked, behind an output bank that loads as the last stage did
     - 11.3 mW in the unit
     - a 21-to-1 multiplexer of 50 bits before the output bank, about 1,000 cells; one cycle for its
       path; registers change, so the bench is the evidence
     - taken
   * - Ring entries in banks of three, each bank's data held at zero unless the write pointer is in it
     - the entries' data pins, about 2.3 mW of the ring's flops at first global route
     - 350 AND gates
     - taken
   * - SRAM write data bank loaded only on writes
     - 1.9 mW of write data pins and the bank's clock on read cycles
     - one clock gate per memory
     - taken
   * - Clock tree cluster size above 8
     - leaf buffers
     - breaks the library's fanout limit of 8, which sign-off's electrical check holds
     - not possible
   * - Clock tree buffer distance of 160 um
     - root wire
     - the builder already reports cells up to 258 um apart in 1.3 and 256 um in 1.4 (CTS-0945)
     - kept
   * - Bounded skew (``-max_skew`` 0.30 and 0.15 ns)
     - the latency spread of about 0.9 ns and its buffers
     - the spread is the gates' lead and the SRAM lead, not skew on purpose (CTS-0911 reports none), and
       the SRAM lead of 0.8 ns is restored afterwards; more hold buffers (1,882 and 1,866 against 1,745)
     - tried, not kept (run 44)
   * - Clock gates placed by their flops
     - gated branch wire
     - the placer already puts each gate among its registers, and most gated branches toggle at full load
     - none
   * - Isolation gate on each SRAM's BIST read branch
     - at most 0.45 mW
     - 480 gates; sign-off holds ``bist_en`` low at the core rate and times the gate in ``shift`` only,
       the flow's own constraints at one core period, as for ``bist_sel`` now
     - not taken for power. The same gate, or a buffer of its own for the branch, would take the branch's
       load off the count memory's read data, which sets the worst setup path; that stays open
   * - Hold margin 0.15 to 0.10 ns
     - part of 0.79 mW
     - hold at the fast corner falls toward the 50 ps floor
     - not taken
   * - Smaller cells where paths have slack
     - part of 6.7 mW of logic
     - under 1 mW at best, since logic is 5% of the power
     - not taken
   * - SRAM pins that toggle on cycles without access
     - address, masks and enables under 0.03 mW; write data 1.9 mW
     - covered by the write data bank above
     - taken through the write data bank
   * - Gating idle units between lines and frames
     - idle power, 8.0 mW, of which the ungated tree is 5.1 mW
     - only the raw delay line's valid chain is new here; it now stops while the line is empty
     - taken for that chain

RTL changes
~~~~~~~~~~~

- ``fdms_raw_delay``: the 22 stages become a ring of 21 entries and an output bank. A column that
  enters in cycle t is written into the entry at the write pointer and moves into the output bank at
  the edge that ends cycle t + 21, so it leaves in cycle t + 22 as before, and the output bank holds the
  last column between valid ones as the last stage did. At most 21 columns are between the input and
  the output bank, so 21 entries suffice; with 20 the bench fails. The first and last flags travel as
  valid-qualified bits in the valid chain, whose clock stops while the chain is empty. Called for by
  the unit's 11.3 mW in run 41.
- ``fdms_sram_512x64`` and ``fdms_sram_512x32``: the write data bank has a clock gate of its own,
  enabled by a write request. Called for by the SRAM data pins' 1.9 mW in run 41.

Registers change in both units, so the evidence is the locked bench, bit-exact against the model at
7.69 ns, and no equivalence proof against release 1.3's units applies. No stage is added and the
latency constant stays 35 cycles. The new clock gates are the library's ``sg13g2_slgcp_1`` behind the
project's wrapper. The ring's gates take scan enable as test enable, and the write data gates take the
wrapper's test enable (scan enable or BIST active), as its other gates do.

The power section above asks for every gate enable to leave a register one cycle ahead. The new enables
do not: each entry's enable decodes ``in_valid`` with the write pointer, the valid chain's enable is the
OR of its bits and ``in_valid``, and the write data gate's enable is ``request & write``. Each is one or
two levels of logic from registers and the column valid, which itself leaves a register in the window
stage. The flow times them as every enable (setup to the gate's latch), they had +1.35 ns at placement
(run 45) and sign-off met setup with +0.424 ns overall (run 46), so we take them as an exception to that
rule rather than add a cycle of decode registers.

Idle budget
~~~~~~~~~~~

Idle is bounded twice: at 15% of full-load standard-cell power and at release 1.3's 8.06 mW. With full
load cut to about 54 mW of cells, 15% allows about 8.1 mW, so the two bounds are nearly the same, and
release 1.3's own idle would sit at the limit. The ring takes the valid chain off the free-running tree
(22 flops, about 0.1 mW) and adds 9 gates on it, so the RTL alone leaves idle near 8 mW. What holds it is
``make check-power``, which now fails a release 1.4 build that idles above 8.06 mW, so any lever that
rebuilds the tree is measured against idle as well. The region of interest follows idle, since it is
about half idle and half active columns, and stays under 60% while idle stays under about 17%.

Layout
~~~~~~

The flow settings are release 1.3's. Outline, pins and pin order are release 1.3's, taken from its
routed DEF, and the spare groups and output-side spare multiplexers are placed as in 1.3. Utilization
is reported against release 1.3's 54.05% within one point, which allows up to 55.05% where release 1.3's
bound of 53% within two allowed 55.00%.

The timing views of release 1.4 first read back up to 69 ps more optimistic than sign-off at the slow
corner on the BIST ports (run 46), over the read-back's 50 ps. The cause was the views' extraction, not
their modelling (run 50): the router's extractor reads a median 6.3% more capacitance than OpenROAD's
with the same rules on the same layout, and sign-off extracts with OpenROAD. The views' arcs carry the
longer clock latency and wire delay, so the long paths from the BIST read registers to their pins, and
from ``bist_en`` and ``bist_men`` to the far memories, showed the gap. From release 1.4 on, the views'
parasitics come from OpenROAD's extraction of the final DEF (``flow/extract.tcl``), whose SPEF equals
sign-off's; the views then read back within 43 ps at every mode and corner, and the BIST read registers
stay where the placer put them. Releases 1.0 to 1.3 keep the views that they were released with.

Release 2.0: wide-line derivative
---------------------------------

The camera line gains a sensor of 2048 pixels a line, 2048 x 1536 at 30 frames/s. That is the pixel rate
of 1024 x 1024 at 90 frames/s, so the core clock stays at 8.70 ns and one pixel per cycle. Release 2.0,
the level ``fdms_wide``, is the function of release 1.4 for lines of 64 to 2048 pixels, with the eight
line-buffer memories twice as deep. It is built in a copy that carries the four released patches and a
fifth, ``eco/fdms_wide.patch``, and is laid out from synthesis in an outline of its own. Releases 1.0 to 1.4
stay as they are.

What changes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 to 1.4
     - Release 2.0
   * - Line width W
     - 64 to 1024, odd values included
     - 64 to 2048, odd values included
   * - ``raw0``, ``raw1``, ``lab0`` to ``lab2``, ``median0``, ``median1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, 784.48 x 336.46 um
   * - ``count``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``, 416.64 x 191.34 um
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``, 416.64 x 336.46 um
   * - Word address and ``bist_addr``
     - 9 bits, ``bist_addr[8:0]``
     - 10 bits, ``bist_addr[9:0]``
   * - ``WIDTH`` and ``ACTIVE_WIDTH``
     - bits 10:0
     - bits 11:0
   * - ``MAX_WIDTH`` at 0x038
     - unlisted: reads 0 and answers with ``pslverr``
     - read only, reads 2048 (0x800)
   * - Core clock
     - 8.70 ns (7.69 ns in releases 1.3 and 1.4)
     - 8.70 ns
   * - SRAM read clock-to-output, slow corner
     - 6.42 ns (512x64), 6.38 ns (512x32)
     - 7.27 ns (1024x64), 7.25 ns (1024x32)

Everything else is that of release 1.4: heights, phases, both option bits, the blanking rules, the error
flags and their handling, the reset behaviour and the latency constant of 35 cycles for every width. Each
memory keeps its word contents, the pair-per-word packing, the alternation of reads and writes and the
row bookkeeping. Only the word addresses and the column counters grow by a bit. Every other port keeps its
name and width.

What software sees
~~~~~~~~~~~~~~~~~~

- A width of 1024 or less is programmed the same way on both parts. The staged field is bits 10:0 on the
  base part and bits 11:0 here; higher bits of ``pwdata`` are ignored on both. ``COMMIT`` accepts a staged
  field of 64 to 1024 on the base part and 64 to 2048 here. A written value therefore can act differently
  on the two parts: 3000 (0xBB8) stages 952 on the base part, which ``COMMIT`` accepts, and stages 3000
  here, which ``COMMIT`` rejects with ``commit_rejected``.
- Software tells the parts apart without a bus error by writing 0x800 to ``WIDTH`` and reading it back:
  the derivative returns 0x800 and the base part 0, since it keeps bits 10:0 only. A staging write has no
  effect before ``COMMIT``, so software then writes its width again. ``MAX_WIDTH`` at 0x038 reads 2048 on the
  derivative and gives the limit once the part is known; releases 1.0 to 1.4 answer that address with 0
  and ``pslverr``. A write to ``MAX_WIDTH`` is ignored and answers with ``pslverr``, as for every read-only
  register. ``ID`` keeps its value 0x46444D53.
- At W = 2048 with the minimum blanking a frame of 1536 rows takes 1541 line periods of 2064 cycles,
  which is 27.7 ms at 115 MHz and allows 36 frames per second, above the sensor's 30.
- The reset figures are those of releases 1.0 to 1.2 at 8.70 ns (section Resets): after a minimum ``rst_n``
  pulse every frame start sampled 16 ``clk`` periods (139.2 ns) or more after the release is accepted, at
  every ``pclk`` phase.

BIST
~~~~

``bist_addr[9:0]`` reaches every word of every memory. The bench writes all 1024 words of each memory with
data derived from the address, such that words a and a^512 differ, and then reads all 1024 back. A test
that writes and reads only one half passes with the top address bit tied low at the macro, since both
halves then land on the same words.

Workloads
~~~~~~~~~

The power workloads keep each run under 50,000 cycles. At the full-load line period of 2048 + 16 = 2064
cycles that allows 18 rows and the five flush lines:

- full load: one frame of 2048 x 18 at the minimum blanking,
- region of interest: one frame of 1024 x 18 at the same line period of 2064 cycles,
- idle: clocks running between frames, as for the base part.

Wide-line RTL freeze
~~~~~~~~~~~~~~~~~~~~

The derivative's RTL adds 24 flops to release 1.4's 5,857. Synthesis at 8.70 ns gives 27,845 cells and
0.500 mm2 of standard cells, against 27,751 cells and 0.498 mm2 for release 1.4's sources with the same
settings. The units change as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``fdms_apb_regs``
     - Function: ``WIDTH`` stores bits 11:0 and ``COMMIT`` accepts 64 to 2048, ``ACTIVE_WIDTH`` and the held
       bundle are 12 bits, ``MAX_WIDTH`` reads 0x800
   * - ``fdms_config_sync``
     - Width only: the next set's width, 12 bits
   * - ``fdms_line_timing``
     - Width only: ``next_width``, ``stream_width`` and ``stream_column`` are 12 bits, and so are the comparisons
       that use the width (``closing``, the blanking threshold)
   * - ``fdms_raw_buffer``
     - Width only: column, width and the pair comparisons (read-ahead, last pair) are 12 bits, the word
       address is ``in_column[10:1]``
   * - ``fdms_buffer_schedule``
     - Width only: read, write and macro addresses are 10 bits
   * - ``fdms_lab_buffer``, ``fdms_count_buffer``, ``fdms_median_buffer``
     - Width only: 10-bit addresses and ``bist_addr``, and the new wrappers
   * - ``fdms_sram_1024x64``, ``fdms_sram_1024x32``
     - New files, release 1.4's wrappers for the 1024-word macros with 10-bit addresses: the same BIST enable
       delay, write data bank, capture bank and pin ties
   * - ``fdms``
     - Width only: ``bist_addr[9:0]``, its gating by ``bist_en`` on all 10 bits, 12-bit width and column nets

The line stream's column runs to 2047 at most, so bit 11 of ``stream_column`` is never set; the counter was
widened with the width that it is compared with, and a mutant of that bit is equivalent. At widths 2047 and
2048 the one read past a line's last pair wraps to word 0 after word 1023, as it wraps after word 511 at
1023 and 1024 in the base part.

Every other unit is release 1.4's. The line control's ``since_start``, ``period`` and ``flush_timer`` stay at 16
bits, which hold line periods up to 65,535 cycles, and ``stream_line`` stays at 13 bits. The raw delay
ring depends on its depth, not on the width, so the latency constant stays 35 cycles. No equivalence proof
against release 1.4 covers a unit whose registers widen. The bench covers each of them at widths 2048 and
2047, and with BIST at every word from 0 to 1023.

Wide-line floorplan
~~~~~~~~~~~~~~~~~~~

The trial synthesis above was placed and routed in a first outline of 3222.24 x 1611.12 um, sized for
0.70 mm2 of routed cells. It routed with 40,320 cells and 0.722 mm2, 53.3% of that core. The scan netlist
(0.585 mm2 with the scan flops) grew by 23% in layout, where release 1.0 grew by 15%: the derivative keeps
release 1.3's hold margin, spare groups and scan input flops, and adds a buffer on every SRAM read branch.
The floorplan script's allowance is 23% for the derivative. The outline that follows is

- cells 0.722 mm2 and macros 1.988 mm2 at 53% give a core of 5.113 mm2,
- at a 2:1 aspect with release 1.0's margins (10.08 um at the sides, 11.34 um at top and bottom) the die is
  3230.88 x 1615.32 um, 5,218,905 um2, under the limits' 5,290,000 um2,
- the core runs from (10.08, 11.34) to (3220.80, 1603.98).

.. list-table::
   :header-rows: 1

   * - Macro
     - Place (um)
     - Orientation, pins
   * - ``raw0``, ``lab0``, ``median0``
     - x 10.08, 1223.04, 2436.00; y 1267.14
     - R0, pins down into the upper band
   * - ``raw1``, ``lab1``, ``median1``
     - x 10.08, 1223.04, 2436.00; y 11.34
     - MX, pins up into the lower band
   * - ``lab2``
     - 1281.60, 639.24
     - MX, pins up into the upper band
   * - ``count``
     - 2608.32, 639.24
     - R0, pins down into the lower band

The columns stand flush with the core's west and east edges, which leaves gaps of 428.48 um between them
where the base part had 118.88 um. The islands stand at mid-height, with 291.44 um of core between each
macro row and the island row. Less the 30 um keep-out along each pin row and 10 um along other edges,
the upper band has 251 um of rows under ``lab0`` and beside ``lab2``'s pins, and the lower band 231 um. As
in the base part, each island's corners stand at least one gcell (7.2 um) from the TopMetal1 straps, which
fixes ``lab2`` 58.56 um east of its column and ``count`` 172.32 um east of the median column's west edge.

- The west gap, between the raw and Lab columns, holds the raw delay line, the candidates and the two
  Lab converters (mean x of their cells 811, 650 to 750 and 1040 to 1090 um in the trial), with the raw
  buffer's logic west of it, beside its macros. The APB registers sit at its north end, under their pins
  (804.56 to 1213.04 um on the north edge), and the scan and BIST inputs enter at its south end (same
  range on the south edge), from where the BIST bus runs to every macro.
- The upper band of the Lab column holds the homogeneity maps (mean x 1928 um), between ``lab0``'s and
  ``lab2``'s pins. The lower band of the median column holds the direction select, the interpolation and
  the median (2600 to 2750 um), beside ``count``'s and ``median1``'s pins, and the output stage sits at the
  east edge. The east gap, between the Lab and median columns, carries ``bist_mask`` and ``bist_dout`` on
  the south edge (2017.52 to 2426.00 um).
- The channel between the islands (2076.08 to 2598.32 um) is held to 15% density, as in the base part, for
  the nets that cross the island row.
- Pixels enter on the west edge and leave on the east edge, both between 377.80 and 1237.14 um, inside the
  two bands and the island row.

Every SRAM read bit goes straight into a capture register beside the pins. A bit that the BIST mux also
reads drives that register and one buffer of its own, which is placed at the pin and drives the branch to
the BIST mux; the pin's net is kept from later repairs until detailed routing. The trial placement gives
these pin-to-capture-register distances:

.. list-table::
   :header-rows: 1

   * - Macro
     - Captured bits
     - Mean (um)
     - Largest (um)
     - Read by BIST only
   * - ``raw0``
     - 60
     - 40.6
     - 56.7
     - 4
   * - ``raw1``
     - 60
     - 35.3
     - 42.9
     - 4
   * - ``lab0``
     - 64
     - 39.7
     - 51.2
     - 0
   * - ``lab1``
     - 64
     - 36.7
     - 46.0
     - 0
   * - ``lab2``
     - 64
     - 41.3
     - 60.9
     - 0
   * - ``count``
     - 22
     - 40.1
     - 52.7
     - 10
   * - ``median0``
     - 64
     - 41.0
     - 56.8
     - 0
   * - ``median1``
     - 64
     - 36.9
     - 51.6
     - 0

The read budget at the slow corner is 8.70 - 0.26 - 7.27 x 1.05 + 0.56 = 1.37 ns for the wire and the
capture register's setup, where 0.56 ns is the macro clock's lead of 0.8 ns after the 5% derates. On
release 1.4's basis (the derated clock-to-output of the 512-word macro, 6.78 ns) the same figure is
1.32 ns at 8.70 ns against 1.21 ns in release 1.4 at 7.69 ns.

Wide-line clock tree and port buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base part's tree settings (clusters of eight, buffers at most 160 um apart) gave the derivative's
first layouts a ``clk`` tree of 1.94 to 3.05 ns at the slow corner, 27 cells deep, whose part before the
clock gates idled at 4.7 mW, and the idle power missed its bound (design review, row 60). The ``clk`` pin
stands on the west edge, 3.2 mm from the east column's gates. The tree builder could not keep the 160 um
spacing across that width (CTS-0945) and reached the east end through chains of single-load repeaters;
every free-running register near the pin was then delayed through 21 or more cells to the latency that
those chains set. The derivative therefore lets the builder space its own buffers (no
``CTS_BUF_DISTANCE``): the tree is 1.20 to 2.11 ns, the part before the gates has 191 cells where it had
506, and the gates' insertion delay stays in the balance, so the port registers keep their skew.

Timing-driven placement pulls a port's buffer towards the register that it feeds, and across the wide
die 88 port buffers stood more than 200 um from their pins, the pixel inputs' 1.6 mm. A top then
drives a long unbuffered wire that the timing views can only show as one lumped load. The derivative's
tree step puts a buffer beside the pin of every port whose cells stand more than 50 um from it, as it
already did for ports that meet logic.

Release 2.1: area-recovered derivative
--------------------------------------

Release 2.0 spends 5.22 mm2 of die on 2.69 mm2 of cells and macros, because 53% utilization fixed its
outline. Release 2.1, the level ``fdms_wide_compact``, is the same product in a 2:1 outline 20% smaller:
release 2.0's RTL, function, clocks, modes, port budgets, pin sides and pin order, laid out again from
synthesis. It is built in a copy that carries the five released patches and a sixth,
``eco/fdms_wide_compact.patch``, which changes the floorplan, the pin placement, the flow settings and the
floorplan check only. The RTL, the model, the testbench and its cases are release 2.0's, and
``make compact-scope`` rejects a sixth patch that touches them, design.json's bench and file entries or a
released patch. Releases 1.0 to 2.0 stay as they are.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
   * - Die
     - 3230.88 x 1615.32 um, 5,218,905 um2
     - 2889.60 x 1444.80 um, 4,174,894 um2 (limit 4,175,000)
   * - Core
     - (10.08, 11.34) to (3220.80, 1603.98)
     - (10.08, 11.34) to (2879.52, 1433.46); 376 rows, 2869.44 x 1421.28 um
   * - Utilization, cells and macros over the core
     - 52.71%
     - 65.8% in the routed trial (run 76), held within one point
   * - Column gaps, bands
     - 428.48 um, 291.44 um
     - 257.60 and 258.08 um, 206.18 um
   * - Standard-cell area
     - 705,292 um2
     - at most 705,292 um2
   * - Power at full load
     - 112.98 mW
     - at most 113.0 mW (open, see Power)
   * - Hold, sign-off
     - +0.126 ns (fast)
     - at least +0.05 ns

Outline
~~~~~~~

The die is the largest 2:1 rectangle on the routing grid (track pitches of 0.48 um across and 0.42 um up)
whose area stays within the limit: 6020 x 3440 steps, 2889.60 x 1444.80 um. The next step, 2892.96 x
1446.48 um, would be 4,184,600 um2. The core keeps release 1.0's margins (10.08 um at the sides, 11.34 um
at top and bottom) and holds 376 rows of 3.78 um. Cells and macros are those of release 2.0, so the
question was whether 0.70 mm2 of cells route in the 2.09 mm2 that the macros leave. The routed trial
(run 76) put 38,560 cells and 0.694 mm2 of standard cells in that core, 65.8% with the macros, and
detailed routing ended without a violation. Global routing left overflow on 5 to 8 gcell edges (one
track each, where the router reports free tracks), under the island row at ``lab2``'s corners and
``count``'s south-east corner. The floorplan script's estimate (synthesized and scan area plus 23%)
gives 66.4%, and the outline is fixed at 66% within one point.

Macros, gaps and bands
~~~~~~~~~~~~~~~~~~~~~~

The arrangement is release 2.0's: three columns, each with a macro at the top edge (pins down) and one
at the bottom edge (pins up), and ``lab2`` and ``count`` as islands at mid-height.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place (um)
     - Orientation, pins
   * - ``raw0``, ``lab0``, ``median0``
     - x 10.08, 1052.16, 2094.72; y 1096.62
     - R0, pins down into the upper band
   * - ``raw1``, ``lab1``, ``median1``
     - x 10.08, 1052.16, 2094.72; y 11.34
     - MX, pins up into the lower band
   * - ``lab2``
     - 1099.68, 553.98
     - MX, pins up into the upper band
   * - ``count``
     - 2241.12, 553.98
     - R0, pins down into the lower band

- The columns stand flush with the core's west and east edges. The middle column sits on the grid
  nearest the centre, which leaves gaps of 257.60 um (west) and 258.08 um (east).
- The islands stand at mid-height, with 206.18 um of core between each macro row and the island row.
  Where a pin row faces an edge across a band, 166 um of rows stand between the keep-outs. Where two pin
  rows face each other, 146 um remain: in the upper band of the Lab column (``lab2``'s and ``lab0``'s
  pins, 128 capture registers) and in the lower band under ``count`` (``count``'s and ``median1``'s pins,
  with the direction select, the median and the count buffer's logic). These are the densest bands.
- As in release 2.0, the islands stand east of their columns' west edges, which widens the gaps beside
  them for the BIST bus and the Lab buffer's crossing nets: ``lab2`` by 47.52 um and ``count`` by
  146.40 um. Both places keep each island corner more than one gcell (7.2 um) from the TopMetal1 straps,
  which the floorplan script checks. The channel between the islands runs from 1894.16 to 2231.12 um and
  is held to 15% density. ``lab2`` flush with its column would widen that channel to 384 um; it was not
  tried.
- Keep-outs (30 um along a pin row, 10 um elsewhere), the grid (TopMetal1 straps every 45.6 um, Metal5
  straps over the macros) and the routing layers (Metal2 to Metal5) are release 2.0's.

Pins
~~~~

Every port keeps its edge, its layer and its order along the edge from release 2.0. The patch's pin step
reads release 2.0's routed DEF and places each group in that order within its new range. A group keeps
its relative spacing where it fits and is pressed together where it does not, with at least one track
between pins. Sign-off holds the ports and the pin order to release 2.0's DEF (``[frozen]``).

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Pins
     - Release 2.0 (um)
     - Release 2.1 (um)
   * - clock, reset and pixel input
     - west
     - 15
     - 377.80 to 1237.14
     - 377.80 to 1066.62
   * - RGB output
     - east
     - 33
     - 377.80 to 1237.14
     - 377.80 to 1066.62
   * - APB
     - north, west gap
     - 83
     - 804.56 to 1213.04
     - 804.56 to 1042.16
   * - scan, BIST control, ``bist_addr``, ``bist_din``
     - south, west gap
     - 91
     - 804.56 to 1213.04
     - 804.56 to 1042.16
   * - ``bist_mask``, ``bist_dout``
     - south, east gap
     - 128
     - 2017.52 to 2426.00
     - 1846.64 to 2084.72

The densest group is ``bist_mask`` and ``bist_dout``, 128 pins in 238 um. The first layout let the pin
placer order each group (design review, row 67), which packed the RGB outputs into 13 um at one track.

Read capture
~~~~~~~~~~~~

Each SRAM read bit still goes straight into a capture register beside the pins, and a bit that the BIST
mux also reads drives one buffer of its own at the pin. The release's placement gives these
pin-to-capture-register distances beside those of release 2.0's placement, and the routed read paths
keep the slacks at the slow corner in the functional mode:

.. list-table::
   :header-rows: 1

   * - Macro
     - Captured bits
     - Release 2.0 mean, largest (um)
     - Release 2.1 mean, largest (um)
     - Read slack, release 2.0 and 2.1 (ns)
   * - ``raw0``
     - 60
     - 39.4, 45.5
     - 40.4, 56.6
     - 1.183, 1.106
   * - ``raw1``
     - 60
     - 35.9, 44.3
     - 38.5, 74.2
     - 1.198, 1.272
   * - ``lab0``
     - 64
     - 39.7, 47.6
     - 41.6, 56.6
     - 1.178, 1.093
   * - ``lab1``
     - 64
     - 37.8, 53.1
     - 39.6, 52.9
     - 1.257, 1.385
   * - ``lab2``
     - 64
     - 41.5, 58.9
     - 42.2, 58.3
     - 1.168, 1.078
   * - ``count``
     - 24
     - 44.8, 70.3
     - 51.0, 89.2
     - 1.191, 1.170
   * - ``median0``
     - 64
     - 41.6, 57.1
     - 45.0, 61.2
     - 1.127, 1.080
   * - ``median1``
     - 64
     - 37.4, 52.5
     - 40.3, 57.6
     - 1.166, 1.190

The count memory's register row is the one that moves most. Its pins face down into the 146 um band
under the island, which it shares with ``median1``'s pin row, and its farthest capture register stands
89 um away, yet its read keeps +1.17 ns. The reads of ``lab0``, ``lab2`` and ``median0`` lose 85, 90
and 47 ps against release 2.0, since their capture rows stand a few um farther out. Every read keeps
+1.07 ns or more, out of the 1.37 ns that the wire and the capture register's setup may take (section
Wide-line floorplan).

Where the area goes
~~~~~~~~~~~~~~~~~~~

Synthesis gives the same netlist as for release 2.0 (0.500 mm2), and the layout adds the scan flops, the
tree, repair, hold, port and read-branch buffers, spares and ties. In the smaller outline repair needs
fewer buffers, since wires are shorter. Each lever was judged on the routed trial's placement and global
route before it went into the flow (run 77):

.. list-table::
   :header-rows: 1

   * - Lever
     - Standard-cell area
     - Taken
   * - Smaller outline alone (the trial against release 2.0)
     - 705,292 to 694,030 um2: repair buffers -11,800, spare groups -1,300 (and 19 spare flops, -1,300),
       hold buffers +2,300, tree +1,100
     - yes
   * - Area mapping in synthesis (an area goal, the highest effort, a 10.5 ns or 105 ns clock)
     - within 0.1% of the 0.500 mm2 netlist; synthesis keeps its balanced build
     - no
   * - Downsizing under positive slack after repair (``repair_timing -recover_power 100``)
     - -2,700 um2 on the trial (989 cells down, 331 up; setup after the tree +0.41 to +0.27 ns)
     - yes
   * - Hold margin 0.12 ns in place of 0.15 ns
     - hold buffers 1,952 to 1,211 in the release (19,677 to 13,325 um2); 0.10 ns gave 922 but 56 to
       76 ps at sign-off
     - yes

In the release the downsizing step sized 1,107 cells down and 313 up. The general spare groups scale
with the outline, 96 x 4.17 / 5.22 = 77 groups, and the four groups of spare multiplexers stay beside the
RGB output registers, since their number follows the 20 red and blue output bits.

Power
~~~~~

The trial read 113.79 mW at full load against release 2.0's 112.98 mW, and the release reads
113.25 mW, over the bound of 113.0 mW. The SRAMs draw release 2.0's 68.47 mW, so the whole difference is
in the standard cells, although the wires are 5% shorter. The breakdown of the release against release
2.0's (run 79) shows where:

- The clock tree draws the same in all (9.01 against 9.03 mW). Its shared root part draws 0.49 mW less
  across the smaller die, and the branches inside the units 0.47 mW more, most in the Lab buffer and the
  homogeneity maps, since the shorter branches leave less natural delay against the clock gates'
  insertion delay and the builder pads them with repeaters. In the trial, with the pins packed, the tree
  above its leaves had 509 cells against 442 and drew 0.45 mW more (run 76).
- Flops' outputs and logic draw 0.39 mW more, most in the Lab buffer and the homogeneity maps, whose
  registers fill the 146 um upper band of the Lab column. There Metal2 and Metal3 carry as much wire as
  before at a higher density, and the nets route longer than their bounding boxes (design review,
  row 68), so their capacitance grows while the wires on Metal4 and Metal5 get shorter.

Placing the pins in release 2.0's order spread the RGB outputs and the BIST pins along their ranges, and
took 0.44 mW off the first layout's 113.69 mW. Seventeen other attempts each recovered less than the rest
of the miss with timing and the electrical rules met (run 78). The power bound is therefore listed as
open.

Releases 1.5 and 2.2: APB side's view of the core after ``presetn``
--------------------------------------------------------------------

The APB register file brings two levels of the core into the ``pclk`` domain, the configuration
acknowledge and ``core_ready``, each through a two-flop synchronizer. Both levels belong to the core, and
``presetn`` alone changes neither at once: the core keeps its set, and its acknowledge falls only once it
has seen the cleared request. So the synchronizers take no APB reset. Every access that completes after
the three ``pclk`` cycles of leaving reset then reads the core's state in ``CONFIG_STATE`` (interface note,
section Registers), and ``transfer_busy`` shows an acknowledge that the core still holds. The rule that no
transfer starts in the first three cycles after the release stays.

The APB side leaves reset only after its release synchronizer has seen two ``pclk`` edges, and those
edges also load the core's levels into both stages, so no read after power-on returns an unknown value,
whether or not ``pclk`` ran while ``presetn`` was asserted. In test mode ``test_mode`` bypasses the release
synchronizer: the four registers then need two ``pclk`` edges, or a chain load, before the first read.

Release 1.5 (level ``fdms_130lp_eco3``) carries the change into release 1.4, and release 2.2 (level
``fdms_wide_compact_eco3``) into release 2.1. Each is a metal-only ECO on the routed database of its part,
built in a copy that carries the part's patches and one more, ``eco/fdms_130lp_eco3.patch`` or
``eco/fdms_wide_compact_eco3.patch``. That patch changes the RTL of the register file and adds the test
of the first access after ``presetn`` to the testbench's ``reset_apb`` run, and nothing else
(``make eco3-scope``). The copy's synthesized netlist is what equivalence compares the layout with.

ECO stage
~~~~~~~~~

Synthesis of the changed RTL ties the four registers' ``RESET_B`` pins to a high tie. ``flow/reset_tie_plan.py``
pairs the registers of that netlist with those of the routed DEF by source name and lists every register
whose reset pin the netlist ties high while the layout drives it from a reset net. It moves each such pin to
the high tie of the nearest spare group with a free load, and fails if the netlist needs a reset net that
the layout lacks, or if it finds nothing to tie. The metal-only stage of release 1.2
(``flow/eco_metal.tcl``) then rewires the pins, routes the touched nets and checks that every touched net
keeps a load and at most eight, that every tie keeps a load, and that no cell is added, removed, resized or
moved.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.5: spare tie, distance
     - Release 2.2: spare tie, distance
   * - ``u_apb_regs.u_acknowledge_sync.stage1``
     - ``spare_25``, 96 um
     - ``spare_31``, 88 um
   * - ``u_apb_regs.u_acknowledge_sync.stage2``
     - ``spare_27``, 112 um
     - ``spare_31``, 113 um
   * - ``u_apb_regs.u_ready_sync.stage1``
     - ``spare_18``, 127 um
     - ``spare_31``, 98 um
   * - ``u_apb_regs.u_ready_sync.stage2``
     - ``spare_27``, 131 um
     - ``spare_26``, 159 um

The reset tree's leaves that lose these pins keep their other registers, so no buffer is left without a
load. A tied reset pin starts no timed path: the four registers lose their recovery and removal checks, and
the reset leaves drive one to three loads fewer. The registers keep their places in the scan chains. In
test mode the tester drives ``presetn`` directly, and the four registers are then set only through the
chains, as every register without a reset is. A capture that pulses ``presetn`` leaves them as they were,
where releases 1.4 and 2.1 clear them, so test patterns of those parts must be generated or simulated
again on the new netlists, and the four tied reset pins carry no testable fault.

ECO targets
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 0
     - a metal-only change
   * - ``cells_removed``
     - 0
     - a metal-only change; every tie keeps a load
   * - ``nets_rerouted``
     - at most 40
     - at most eight touched nets (four reset leaves and four ties), and up to four times as many that the
       detailed router may rip up around the new wires
