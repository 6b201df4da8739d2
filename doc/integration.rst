Fukuyamite-DMS integration notes
================================

Fukuyamite-DMS is placed on the chip once, as the flat hard block ``fdms``. It takes raw pixels from the
defect-correction block at its west edge and sends RGB pixels east to the color matrix, so the chip places
it with its west edge facing the pixel source. The block has signal pins on Metal2 and Metal3, supply pins
on TopMetal1 and no shape on TopMetal2, which belongs to the chip. Ports, registers and the pixel protocol
are in the interface note (Fukuyamite-DMS interface), and the function and timing rules in the
specification (Fukuyamite-DMS specification).

These notes cover release 1.0 of RTL commit ab7f1da and release 1.1, which adds the median bypass as an ECO
on release 1.0's routed database (section Release 1.1). The outline is frozen with the RTL and will not
move.
Pin positions, timing and power figures come from run 12 in the run table, a ``make signoff`` in a clean
clone that rebuilt the routed database and signed it off, and each figure below names the run that gave
it, so that it can be renewed after a later layout.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - Die (block outline)
     - 0, 0
     - 2611.68, 1319.22
     - 2611.68 x 1319.22 (3,445,380 um2)
   * - Core (rows and macros)
     - 10.08, 11.34
     - 2601.60, 1307.88
     - 2591.52 x 1296.54

The outline comes from 53% utilization at a 2:1 aspect (specification, section Floorplan). The routed
database fills 53.29% of the core (run 12).

Pins
----

Every signal pin is a 0.20 x 0.72 um shape on the die edge, with its long side across the edge. The
floorplan fixes each group to a stretch of its edge, and the layout tool placed the pins inside it at the
track pitch (0.48 um on Metal2). The exact pin shapes are in the LEF view.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Stretch fixed by the floorplan (um)
     - Pins placed at (um, run 12)
   * - West
     - Metal3
     - ``clk``, ``rst_n``, ``in_data[9:0]``, ``in_valid``, ``in_line_start``, ``in_frame_start``
     - 15
     - y 232.68 to 1086.36
     - y 476.70 (``clk``), 233.10 to 1054.20
   * - East
     - Metal3
     - ``out_red[9:0]``, ``out_green[9:0]``, ``out_blue[9:0]``, ``out_valid``, ``out_line_start``,
       ``out_frame_start``
     - 33
     - y 232.68 to 1086.36
     - y 260.40 to 390.60
   * - North
     - Metal2
     - ``pclk``, ``presetn``, ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``,
       ``prdata[31:0]``, ``pready``, ``pslverr``
     - 83
     - x 804.56 to 903.44
     - x 804.96 to 903.36
   * - South, west channel
     - Metal2
     - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``, ``bist_en``, ``bist_sel[2:0]``,
       ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr[8:0]``, ``bist_din[63:0]``
     - 90
     - x 804.56 to 903.44
     - x 804.96 to 903.36
   * - South, east channel
     - Metal2
     - ``bist_mask[63:0]``, ``bist_dout[63:0]``
     - 128
     - x 1707.92 to 1806.80
     - x 1708.32 to 1769.28

The north and south groups sit where the channels between the macro columns reach the edge, because nothing
crosses a macro below Metal5. The 128 pins of the south-east group take 61 um at the track pitch, so the
chip must reach them on Metal2 at that pitch.

Supply pins and the chip's straps
---------------------------------

The block's supply pins are its vertical TopMetal1 straps, which run over the full height of the core.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width (um)
     - Centres, x (um)
     - Extent, y (um)
   * - ``VDD``
     - 28
     - 4.0
     - 78.48 + 91.2 k, k = 0 to 27
     - 11.12 to 1308.10
   * - ``VSS``
     - 29
     - 4.0
     - 32.88 + 91.2 k, k = 0 to 28
     - 11.12 to 1308.10

The straps in the two channels between the macro columns reach down to y 10.71 um (``VSS``) or up to
1308.51 um (``VDD``). The macros' ``VDDARRAY!`` is on ``VDD``.

The chip feeds the block from TopMetal2 straps that run east to west across these pins, with a TopVia2
array at every crossing with a pin of the same net. The static IR drop of the block was measured with
sources at exactly these crossings, 370 in all (196 on ``VDD``, 174 on ``VSS``):

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal2 strap centres, y in block coordinates (um)
     - Pitch (um)
   * - ``VDD``
     - 60.71 + 200 k, k = 0 to 6
     - 200
   * - ``VSS``
     - 160.71 + 200 k, k = 0 to 5
     - 200

- The pitch of each net's straps must not exceed 200 um over the block. The specification derives 285 um
  as the largest pitch at which a 10 um strap fed from both die edges keeps its own drop within half of the
  3% budget, where the block draws twice its mean current density. We measured at 200 um.
- The 3% limit is shared between the levels, since their drops add. The chip's straps up to the crossings
  have 1.5% (18 mV at 1.2 V), and the block's grid below them the other 1.5%. The block's grid dropped
  0.30% (3.6 mV) from the crossings in sign-off (run 12).
- Every TopMetal2 line wider than 5 um must keep 5 um from a line that runs beside it for over 50 um (the
  kit's TM2.bR), power straps and rings included. Straps of 10 um with ``VDD`` and ``VSS`` 100 um apart
  keep 90 um. Chip routing on TopMetal2 over the block must keep the same 5 um from the straps.

Keep-outs
---------

- The LEF view obstructs the whole outline on Metal1 to TopMetal1, so the chip routes nothing over the block
  on those layers.
- TopMetal2 over the block is free for the chip's supply straps and its own routing, within the spacing rule
  above. The block draws nothing on TopMetal2 (run 12, TopMetal2 check).
- We set no halo outside the outline. The rows and macros stay 10.08 um inside the east and west edges and
  11.34 um inside the north and south edges, and that margin holds only the pins, their wires and the ends
  of the supply straps.
- The keep-outs around the macros (30 um along each pin row, 10 um on the other edges) lie inside the core
  and ask nothing of the chip.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``capture``
     - ``shift``
     - Uncertainty, setup and hold (ns)
   * - ``clk``
     - west, Metal3
     - 8.70 ns
     - 8.70 ns
     - 40 ns
     - 0.26, 0.05
   * - ``pclk``
     - north, Metal2
     - 20 ns
     - 20 ns
     - 40 ns
     - 0.6, 0.05

``clk`` and ``pclk`` are asynchronous in ``func`` and ``capture``. In ``shift`` the tester must drive both
ports from one source, in phase at the block's pins, because the constraints time the two clocks together
and the chains and the configuration bundle cross between them. The ``pclk`` tree is delayed at its root
towards the ``clk`` tree's mean arrival. At sign-off the mean arrivals at the registers are 2.779 ns
(``clk``) and 2.605 ns (``pclk``) at the slow corner, and 1.147 and 1.117 ns at the fast corner (run 12).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_en``
     - Use
   * - ``func``
     - 0
     - 0
     - 0
     - normal operation
   * - ``capture``
     - 1
     - 0
     - 0
     - scan capture at the core rate
   * - ``shift``
     - 1
     - free
     - free
     - scan shift and SRAM BIST at 25 MHz

The Liberty views carry the clock insertion delay from each clock pin to the register clock pins. At the
smallest input slew of their tables, over rising and falling edges, they give (run 12):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, min and max (ns)
     - Typical, min and max (ns)
     - Fast, min and max (ns)
   * - ``clk``
     - 1.832, 3.047
     - 1.131, 1.862
     - 0.756, 1.217
   * - ``pclk``
     - 2.570, 2.696
     - 1.619, 1.692
     - 1.104, 1.136

The spread for ``clk`` includes the SRAM clock pins, which are clocked about 0.8 ns ahead of the
registers around them for the SRAM input hold (specification, section SRAM read and hold budgets).

Resets and the first frame
--------------------------

Both resets assert asynchronously and release through a two-flop synchronizer in their own domain, which
``test_mode`` bypasses.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - After the release
   * - ``rst_n``
     - 4 ``clk`` cycles (34.8 ns)
     - line control, pipeline, outputs and the core's copy of the configuration
     - the APB side sends its committed set again
   * - ``presetn``
     - 4 ``pclk`` cycles (80 ns)
     - APB registers, committed set, ``STATUS`` and the transfer request
     - ``pready`` stays low for three ``pclk`` cycles, and the core keeps running with its set

After ``rst_n`` alone, with a committed set on the APB side, every frame start sampled 16 ``clk`` periods
(139.2 ns) or more after the release is accepted. With ``test_mode`` low, frame starts sampled at the
first two rising ``clk`` edges after the release are ignored without a flag, and later ones are dropped
with ``no_config`` until the set has arrived. In silicon the synchronizer may take one edge more.

After both resets, software writes ``WIDTH``, ``HEIGHT`` and ``PHASE``, writes ``CTRL.COMMIT`` and polls
``CONFIG_STATE`` until ``core_ready`` is 1 and ``transfer_busy`` and ``transfer_pending`` are 0. The next
frame start is accepted.

Port budgets
------------

Every port delay counts from the mean clock arrival at the block's registers of that clock, not from the
clock pin, and sign-off checks the skew of the port registers against that mean (run 12). The mode SDC
views carry the mean as ``-reference_pin`` on the register whose arrival lies nearest to it. The budgets
assume a ``sg13g2_buf_4`` driving every input and a load of 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay, max and min (ns)
     - Output delay, max and min (ns)
   * - Pixel input (``in_*``)
     - west
     - ``clk``
     - 3.5, 0
     -
   * - RGB output (``out_*``)
     - east
     - ``clk``
     -
     - 4.3, 0
   * - APB inputs (``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``)
     - north
     - ``pclk``
     - 10, 0
     -
   * - APB outputs (``prdata``, ``pready``, ``pslverr``)
     - north
     - ``pclk``
     -
     - 10, 0
   * - Scan and BIST (``test_mode``, ``scan_*``, ``bist_*``)
     - south
     - ``clk``
     - 4.35 in ``func`` and ``capture`` and 20 in ``shift``, min 0
     - 4.35 in ``func`` and ``capture`` and 20 in ``shift``, min 0

``rst_n`` and ``presetn`` are bounded at 8.70 ns from the port to every register, and their hold is not
checked, because they reach the registers through the synchronizers or, in test mode, straight from the
tester.

Scan
----

Full scan uses four chains of ``sg13g2_sdfrbpq`` flops. Each chain ends on a scan output flop that loads
the chain's last bit while ``scan_en`` is high and loads 0 otherwise, so ``scan_out`` is low outside shift.
The order of every cell is in the scan chain view.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Shift length (flops, output flop included)
     - Lockup latches
     - Clocks
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,454
     - 1, from ``pclk`` flops to ``clk`` flops (``scan_lockup_0``, open while ``pclk`` is low)
     - ``pclk``, then ``clk``
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,453
     - none
     - ``clk``
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,453
     - none
     - ``clk``
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,453
     - none
     - ``clk``

- Shift runs with ``test_mode`` and ``scan_en`` high and both clocks at 40 ns from one source. ``scan_en``
  opens every clock gate. The tester holds ``rst_n`` and ``presetn`` high through shift.
- ``scan_en`` is timed only in ``shift``, as an input of ``clk`` with 20 ns of the 40 ns period. It must
  change no earlier than a rising edge of ``clk`` and settle 20 ns before the next rising edge of either
  clock, and that includes the first capture edge after shift.
- Capture runs with ``test_mode`` high and ``scan_en`` low, at the core rate.
- ``scan_out`` follows its chain one ``clk`` edge after the chain's last flop, and falls at the first
  ``clk`` edge after ``scan_en`` falls.

The scan shift check shifted through every chain with no wrong bit (run 12).

SRAM BIST
---------

BIST is timed only in ``shift``, with ``test_mode`` high and ``clk`` at 40 ns, and is entered between
frames. The SRAM picked by each ``bist_sel`` value is listed in the interface note.

#. Raise ``bist_en``. The wrappers switch every SRAM to its BIST port over the next three rising edges of
   ``clk``.
#. From the fourth rising edge with ``bist_en`` high, each edge accepts one access of the macro's own
   single-port protocol on the SRAM that ``bist_sel`` picks: ``bist_men`` with ``bist_wen`` or ``bist_ren``,
   ``bist_addr``, ``bist_din`` and ``bist_mask`` (1 writes the bit). These inputs reach the macro without
   a register.
#. A word read at one rising edge appears on ``bist_dout`` after the next rising edge.
#. Lower ``bist_en``. ``bist_dout`` reads 0 from the next cycle, and the next frame that starts after
   ``bist_en`` has fallen is correct without a new commit. A frame that runs while ``bist_en`` is high
   has undefined pixels.

Latency
-------

Output pixel (y, x) is sampled downstream at the ``clk`` edge ``T(y+5) + x + C``, where ``T(r)`` is the
edge at which input pixel (r, 0) was sampled and C is 35 cycles for every width. The sync generator
downstream therefore delays line start and frame start by five line periods plus 35 cycles. For the five
flush lines after a frame, the block times its own line starts at the period ``P = T(H-1) - T(H-2)`` of the
frame's last two rows.

Hand-off views
--------------

Every file name carries the tag ``fdms_1.0_ab7f1da`` (release and RTL commit), and every text view repeats
it in its header. The GDS carries it as its library name. The manifest lists each view with its size and
SHA-256.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - How it is made
     - What it leaves out
   * - ``fdms_1.0_ab7f1da.gds``
     - all
     - the routed database merged with the kit's cell and SRAM layouts, with the tag as library name
     - metal fill (filler and decap cells are in)
   * - ``fdms_1.0_ab7f1da.lef``
     - all
     - abstract of the routed database: pins with their antenna figures, the TopMetal1 supply pins, and an
       obstruction over the whole outline on Metal1 to TopMetal1
     - the shapes under the obstruction
   * - ``fdms_1.0_ab7f1da_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C, SRAMs at -55 C)
     - each corner in a session of its own, from the routed database and the ``func`` constraints without
       driving cells, with propagated clocks. The slow and fast views read copies of the SPEF with the
       capacitance scaled by 1.12 and 0.88, as sign-off reads the kit's single set of extraction rules
     - ``shift`` and ``capture`` (scan and BIST ports have no arcs), power, and the bounds of
       ``set_max_delay -ignore_clock_latency`` on ``rst_n``, ``presetn`` and ``scan_in[0]``
   * - ``fdms_1.0_ab7f1da.v``
     - all
     - the routed netlist with the scan chains, clock tree and repair buffers
     - filler, decap and antenna cells, and supply connections
   * - ``fdms_1.0_ab7f1da.spef``
     - nominal RC
     - one extraction of the routed database with the kit's single set of extraction rules and the
       technology LEF's via resistances
     - corner RC (sign-off scales the capacitance by 1.12 and 0.88 for its slow and fast corners)
   * - ``fdms_1.0_ab7f1da_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - one mode each
     - each mode's constraints read in a session of its own on the routed database with the SPEF and written
       out with propagated clocks, port budgets against a reference register
     - a form for the Liberty views, since each budget names a register pin of the netlist
   * - ``fdms_1.0_ab7f1da_scan_chains.txt``
     - ``shift``
     - the four chains traced from the scan nets of the routed database: ports, length, clocks, every cell
       in shift order and the lockup latch
     -
   * - ``fdms_1.0_ab7f1da_power.rpt``
     - typical, three workloads
     - ``make check-power`` on the routed database with the testbench's activity (section Power)
     - see section Power
   * - ``fdms_1.0_ab7f1da_manifest.txt``
     -
     - lists every view above with its kind, corner or mode, size and SHA-256
     -

The LEF, Liberty, SDC and scan chain views are also kept in the repository's ``views/`` folder, and sign-off
holds them equal to the ones built from the routed database.

Power
-----

The figures come from ``make check-power`` in run 12 on its routed database (``final.def``, SHA-256
beginning 15056dfac453daed, with the hand-off SPEF), at the typical corner with
the activity of the testbench's runs on the routed netlist. Standard cells are the sequential,
combinational and clock tree groups. The SRAM and total columns are estimates, because the SRAM Liberty
holds one scalar energy per pin transition and one leakage figure per macro, with no dependence on slew,
load or data. The kit has such a file at each of the three corners, so the model is abstract but not
typical-only. The report ``fdms_1.0_ab7f1da_power.rpt`` holds the same figures. Cycles are the
testbench's own count in each run, and each activity file spans the same number of ``clk`` periods.

.. list-table::
   :header-rows: 1

   * - Workload
     - Cycles
     - Cells, internal (mW)
     - Cells, switching (mW)
     - Cells, leakage (mW)
     - Cells, total (mW)
     - SRAMs, estimate (mW)
     - Total, estimate (mW)
   * - Full load (``workload``)
     - 47,015
     - 37.765
     - 16.601
     - 0.010
     - 54.377
     - 51.528
     - 105.905
   * - Idle, clocks running (``idle``)
     - 20,099
     - 4.407
     - 1.557
     - 0.010
     - 5.974
     - 0.003
     - 5.977
   * - Region of interest, 512-pixel lines at the full-load line period (``roi``)
     - 47,015
     - 21.626
     - 9.274
     - 0.010
     - 30.911
     - 13.728
     - 44.639

.. list-table::
   :header-rows: 1

   * - Ratio of standard-cell power
     - Measured
     - Specification
   * - Idle to full load
     - 11.0%
     - at most 15%
   * - Region of interest to full load
     - 56.8%
     - at most 60%

At full load the block draws about 88 mA from each rail at 1.2 V. The power analysis gives no activity to
the SRAM read data outputs and the buffers and register inputs that they drive (2,266 of 126,110 pins),
although the activity files hold their toggles. Their switching and the internal power of those cells are
in no column, at full load and in the region of interest. The idle run reads no SRAM.

Release 1.1
-----------

Release 1.1 is release 1.0 with the option bit ``MEDIAN_BYPASS``, built as an ECO on the routed database of
release 1.0 (run record of release 1.1). Its views carry the tag ``fdms_1.1_ab7f1da_eco1_d320a57``: the RTL
commit of release 1.0 and the commit of the patch ``eco/fdms_eco1.patch``. Every text view names both in its
header, and the LEF's ``rtl_commit`` property reads ``ab7f1da with patch eco1 of commit d320a57``.

What the chip sees change:

- Two registers, ``OPTION`` (0x030, staged, read and write) and ``ACTIVE_OPTION`` (0x034, committed, read
  only), both with the bit in bit 0 and reset 0 (interface note, section Registers). With the bit clear
  the block behaves as release 1.0. Software writes ``OPTION`` with the other staged registers before
  ``COMMIT``, and the bit takes effect at the next frame start, like width, height and phase.
- Nothing at the pins. Ports, pin shapes, pin order, outline and the places of every cell of release 1.0
  are unchanged, which sign-off's ``frozen`` check holds against release 1.0's DEF. The LEF of release
  1.1 equals release 1.0's but for its header, its properties and the antenna areas of ``pslverr``, whose
  net inside the block was rerouted.
- Port timing changes by the figures of the views (section Port budgets still holds): worst setup slack
  +0.556 ns and worst hold slack +0.012 ns inside the block (run 17 of the run table), the latter on a
  new path from the line control's option bit to the raw delay line's tag.
- Timing views of ``shift`` at the slow and fast corners (``_shift_slow.lib`` and ``_shift_fast.lib``,
  libraries ``fdms_shift_slow`` and ``fdms_shift_fast``), which time ``scan_in``, ``scan_out`` and the BIST
  ports. ``capture`` still has no view of its own.
- The scan chains are 1,476, 1,476, 1,475 and 1,475 flops long, plus the output flop of each, so the tester
  shifts 23 to 24 cycles more; the chain description in the views lists them.

Spare cells
~~~~~~~~~~~

The ECO placed 64 spare groups for later metal-only changes, at k-means sites over the standard cells (97%
of the cells of release 1.0 have a group within 150 um). Each group, named ``spare_NN_*``, holds a
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_1``, two
``sg13g2_tielo`` and a ``sg13g2_tiehi``, which tie every gate input low, and an ``sg13g2_sdfrbpq_1`` flop
whose data is tied low, whose reset is tied high, and whose clock and scan enable come from the nearest
gated register's nets. The spare flops are in the scan chains, so a metal-only change that uses one
keeps its clock and chain and rewires only its data and output. Gate outputs drive nothing. The spare cells
are ``dont_touch`` in the layout.

Power of release 1.1
~~~~~~~~~~~~~~~~~~~~

``make check-power`` on the database of run 17, at the typical corner with the bit clear. The analysis now
annotates the SRAM read data and the cells that they drive (run record of release 1.1), which adds about
0.7 mW of cell power to release 1.0's figures as well.

.. list-table::
   :header-rows: 1

   * - Workload
     - Cells (mW)
     - SRAMs, estimate (mW)
     - Total, estimate (mW)
     - Share of full-load cell power
   * - Full load
     - 55.770
     - 51.602
     - 107.372
     -
   * - Idle
     - 5.989
     - 0.003
     - 5.992
     - 10.7% (at most 15%)
   * - Region of interest
     - 31.673
     - 13.769
     - 45.442
     - 56.8% (at most 60%)

In bypass the median's operands keep loading with each pixel. No workload with the bit set was measured.

Release 1.2
-----------

Release 1.2 is release 1.1 with the option bit ``SWAP_RED_BLUE``, built in metal only on the routed
database of release 1.1 from the spare cells that release 1.1 placed (run record of release 1.2). Its views
carry the tag ``fdms_1.2_ab7f1da_eco1_d320a57_eco2_e1a21ba``: the RTL commit of release 1.0 and the commits
of both patches, which every text view names in its header and the LEF in its ``rtl_commit`` property.

What the chip sees change:

- Bit 1 of ``OPTION`` (0x030, staged) and of ``ACTIVE_OPTION`` (0x034, committed), reset 0. With the bit
  set in a frame's set, ``out_red`` and ``out_blue`` exchange for every pixel of that frame, with or without
  the bypass. A write to ``OPTION`` sets both bits from ``pwdata[1:0]``, so software that wrote only bit 0
  in release 1.1 must write bit 1 as 0. With the bit clear the block behaves as release 1.1.
- Nothing else at the pins. The base layers are those of release 1.1 (the same cells in the same places,
  fillers included), and ports, pin shapes, pin order and outline are unchanged, which sign-off's
  ``frozen`` check holds against release 1.1's DEF. The LEF of release 1.2 equals release 1.1's but for
  its header and properties, antenna areas included.
- Port timing changes by the figures of the views: worst setup slack +0.554 ns and worst hold slack
  +0.016 ns inside the block (run 24 of the run table). The new paths end at registers inside the block,
  so no port budget moves.
- The scan chains are again 1,476, 1,476, 1,475 and 1,475 flops long, plus the output flop of each, but
  their order changed: three spare flops moved into the ``pclk`` part of chain 0 and three others between
  chains 0 and 1. The chain description in the views lists the new order.

Spare cells of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The change used 39 spare cells: 9 flops, 24 muxes, 5 buffers and 1 NAND. Left for later changes are 55
flops, 40 muxes, 59 buffers, 63 NANDs, 64 NORs and 64 inverters (``flow/spare_report.py`` on the routed
DEF). The groups near the output registers have no mux left; the nearest free mux is about 1,250 um from
them. Four unused NORs have one input on their group's high tie instead of the low one, so that the tie
keeps a load; their function as spares is unchanged.

Power of release 1.2
~~~~~~~~~~~~~~~~~~~~

``make check-power`` on the database of release 1.2, at the typical corner (run 24).

.. list-table::
   :header-rows: 1

   * - Workload
     - Cells (mW)
     - SRAMs, estimate (mW)
     - Total, estimate (mW)
     - Share of full-load cell power
   * - Full load, option bits clear
     - 55.853
     - 51.602
     - 107.454
     -
   * - Full load, ``MEDIAN_BYPASS`` set
     - 55.849
     - 51.588
     - 107.437
     - 100.0%
   * - Full load, ``SWAP_RED_BLUE`` set
     - 55.848
     - 51.588
     - 107.436
     - 100.0%
   * - Idle
     - 5.998
     - 0.003
     - 6.001
     - 10.7% (at most 15%)
   * - Region of interest
     - 31.723
     - 13.769
     - 45.492
     - 56.8% (at most 60%)

The bypass saves no power, because the median's operands keep loading in bypass (section Release 1.1),
and the swap only exchanges two output buses.

Release 1.3
-----------

Release 1.3 is a speed grade of release 1.2: the same function, option bits, pins, pin order, outline,
memories and modes, laid out again from synthesis with ``clk`` at 7.69 ns (130 MHz) in ``func`` and
``capture`` (run record of release 1.3). Its views carry the tag
``fdms_1.3_ab7f1da_eco1_d320a57_eco2_e1a21ba_130_d00986f``: the RTL commit of release 1.0 and the commits
of the three patches. The RTL is that of release 1.2.

What the chip sees change:

- ``clk`` runs at up to 130 MHz in ``func`` and ``capture``. The shift clock, ``pclk``, the uncertainties
  and every port budget in nanoseconds are unchanged, so the top's constraints change by the period, by
  the scan and BIST budget of half the period (3.845 ns) in ``func`` and ``capture``, and by the bound of
  one core period on the resets and crossings (7.69 ns).
- The pins and the outline are those of release 1.2, which sign-off's ``frozen`` check holds against
  release 1.2's routed DEF. The LEF has the same pins, shapes and obstructions; the cells under the
  obstruction are new.
- The scan chains are 1,480, 1,480, 1,480 and 1,479 flops long. Each now starts with a scan input flop on
  ``clk`` beside its ``scan_in`` pin, so the tester's patterns shift one bit more, and chain 0 has a second
  lockup latch after that flop. The chain description in the views lists the new order.
- Reset recovery is counted in cycles, so a frame start after a minimum ``rst_n`` pulse is accepted when
  sampled 18 ``clk`` periods (138.4 ns) or more after the release, where release 1.2 accepts it after 16
  (139.2 ns). Software that serves both parts waits 140 ns (specification, section Release 1.3: 130 MHz
  speed grade).
- The timing views change as below (the views of run 36, first entry of each table, which is the smallest
  input slew and load). A top that times the block through them clocks its neighbouring registers at the block's mean
  register arrival, as for every release (section Port budgets): 2.642 ns for ``clk`` and 2.581 ns for
  ``pclk`` at the slow corner, 1.170 and 1.090 ns at the fast corner (run 37).

.. list-table::
   :header-rows: 1

   * - Arc
     - Release 1.2, slow
     - Release 1.3, slow
     - Release 1.2, fast
     - Release 1.3, fast
   * - ``clk`` minimum period
     - 8.087 ns
     - 7.454 ns
     - 3.352 ns
     - 3.042 ns
   * - ``clk`` tree, min and max
     - 1.889, 3.048 ns
     - 1.767, 2.863 ns
     - 0.778, 1.218 ns
     - 0.801, 1.227 ns
   * - ``in_data[0]`` setup, hold
     - -1.529, 1.933 ns
     - -1.443, 1.840 ns
     - -0.630, 0.797 ns
     - -0.657, 0.828 ns
   * - ``clk`` to ``out_red[0]``
     - 3.318 ns
     - 3.704 ns
     - 1.367 ns
     - 1.549 ns
   * - ``pclk`` to ``prdata[0]``
     - 3.138 ns
     - 3.093 ns
     - 1.330 ns
     - 1.291 ns

The output registers' clock-to-output grew by 0.39 ns at the slow corner. Against the mean arrival it is
about 1.1 ns, within the 3.13 ns that the 4.3 ns budget leaves at 7.69 ns after the uncertainty.

What a chip integrator changes: the ``clk`` period and the derived bounds in the top's constraints, the
scan pattern length, the reset-to-frame delay in software where it is shorter than 140 ns, and the power
budget below.

Spare cells of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade has 68 spare groups, 624 cells: 64 groups as in release 1.1's plan and four beside the RGB
output registers with five muxes each. All are unused: 68 NANDs, 68 NORs, 68 inverters, 84 muxes,
68 buffers and 64 flops. Each RGB output register has an unused mux within 40 um, and 20 muxes lie within
300 um of them (``flow/spare_report.py``, run 36). The 18 ties of release 1.1 that drive nothing are gone, and ``make checks`` fails on any cell but
a spare that drives nothing.

Power of release 1.3
~~~~~~~~~~~~~~~~~~~~

``make check-power`` on the database of release 1.3, at the typical corner, with the testbench's ``clk``
at 7.69 ns (run 37).

.. list-table::
   :header-rows: 1

   * - Workload
     - Cells (mW)
     - SRAMs, estimate (mW)
     - Total, estimate (mW)
     - Share of full-load cell power
   * - Full load, option bits clear
     - 65.415
     - 58.346
     - 123.761
     -
   * - Full load, ``MEDIAN_BYPASS`` set
     - 65.412
     - 58.329
     - 123.742
     - 100.0%
   * - Full load, ``SWAP_RED_BLUE`` set
     - 65.410
     - 58.329
     - 123.739
     - 100.0%
   * - Idle
     - 8.057
     - 0.003
     - 8.060
     - 12.3% (at most 15%)
   * - Region of interest
     - 37.635
     - 15.564
     - 53.198
     - 57.5% (at most 60%)

Full load rises by 15% with a clock 13% faster. Idle cell power rises by 34% (8.06 against 6.00 mW), to
12.3% of full load from 10.7%; the runs do not break that difference down by cell. Sign-off's own power check gives 123.3 mW and its static
drop 0.37% (4.4 mV) against the limit of 3%.

Release 1.4
-----------

Release 1.4 is release 1.3 with its full-load power cut from 123.3 to 110.9 mW by sign-off's power check
(runs 37 and 46): the same function, option bits, pins, pin order, outline, memories, modes, latency and
clock. It is laid out again from synthesis with a fourth patch, which changes the raw delay line and the
SRAM wrappers' write data banks (plan, section Release 1.4). Its views carry the tag
``fdms_1.4_ab7f1da_eco1_d320a57_eco2_e1a21ba_130_d00986f_130lp_5863be3``.

What the chip sees change:

- No pin moves. Sign-off's ``frozen`` check holds ports, pins, pin order and outline against release
  1.3's routed DEF, and the LEF has the same pins, shapes and obstructions.
- The scan chains are 1,482 to 1,483 flops long (1,479 to 1,480 in 1.3), since the raw delay line's ring
  adds pointers and an output bank. The chain description in the views lists the new order.
- Power falls at full load and at idle (table below).
- The timing views change as below (first entry of each table). The mean register arrival, which a top
  uses for the block's neighbours, is 2.805 ns for ``clk`` and 2.570 ns for ``pclk`` at the slow corner,
  1.183 and 1.103 ns at the fast corner (run 46).
- Release 1.4's views take their parasitics from OpenROAD's extraction of the final DEF, which is
  sign-off's; those of release 1.3 and earlier from the router's, which read about 6% more capacitance
  (run 50). Part of each change below is that difference: on release 1.4's own layout the router's
  extraction gave ``clk`` to ``out_red[0]`` 3.971 ns at slow and a minimum period of 7.341 ns.

.. list-table::
   :header-rows: 1

   * - Arc
     - Release 1.3, slow
     - Release 1.4, slow
     - Release 1.3, fast
     - Release 1.4, fast
   * - ``clk`` minimum period
     - 7.454 ns
     - 7.268 ns
     - 3.042 ns
     - 2.997 ns
   * - ``clk`` tree, min and max
     - 1.767, 2.863 ns
     - 1.862, 2.990 ns
     - 0.801, 1.227 ns
     - 0.793, 1.213 ns
   * - ``in_data[0]`` setup, hold
     - -1.443, 1.840 ns
     - -1.499, 1.908 ns
     - -0.657, 0.828 ns
     - -0.657, 0.830 ns
   * - ``clk`` to ``out_red[0]``
     - 3.704 ns
     - 3.936 ns
     - 1.549 ns
     - 1.628 ns
   * - ``pclk`` to ``prdata[0]``
     - 3.093 ns
     - 3.113 ns
     - 1.291 ns
     - 1.317 ns

The output registers' clock-to-output grew by 0.23 ns at the slow corner; against the mean arrival it is
about 1.13 ns, within the 3.13 ns that the 4.3 ns budget leaves at 7.69 ns after the uncertainty. The
views read back against sign-off's port checks within 0.043 ns at every mode and corner (run 50).

What a chip integrator changes: the power budget and the scan pattern length. The constraints are those
of release 1.3.

Power of release 1.4
~~~~~~~~~~~~~~~~~~~~

``make check-power`` on the database of release 1.4, at the typical corner, with the testbench's ``clk``
at 7.69 ns, on the parasitics of the views (OpenROAD's extraction, equal to sign-off's), run 53.

.. list-table::
   :header-rows: 1

   * - Workload
     - Cells (mW)
     - SRAMs, estimate (mW)
     - Total, estimate (mW)
     - Share of full-load cell power
   * - Full load, option bits clear
     - 53.398
     - 57.587
     - 110.986
     -
   * - Full load, ``MEDIAN_BYPASS`` set
     - 53.397
     - 57.570
     - 110.967
     - 100.0%
   * - Full load, ``SWAP_RED_BLUE`` set
     - 53.394
     - 57.570
     - 110.964
     - 100.0%
   * - Idle
     - 6.736
     - 0.003
     - 6.739
     - 12.6% (at most 15%, and at most 8.06 mW)
   * - Region of interest
     - 30.836
     - 15.151
     - 45.987
     - 57.7% (at most 60%)

Against release 1.3, full-load cell power falls by 18% (65.42 to 53.40 mW) and the SRAMs' by 1.3% (their
write data pins), and idle by 16% (8.06 to 6.74 mW). Release 1.3's figures rest on the router's
extraction, which reads about 6% more wire capacitance (run 50); on release 1.4's layout that extraction
gave cells 53.687 mW at full load and 6.775 mW at idle (run 46). Sign-off's own power check gives 110.9 mW
against the goal of 115 mW, and its static drop is 0.21% (2.5 mV).

Release 2.0: wide-line derivative
---------------------------------

Release 2.0 is a part of its own for sensors of up to 2048 pixels a line: release 1.4's function at
8.70 ns with lines of 64 to 2048 pixels and 1024-word memories (plan, section Release 2.0). It is not a
drop-in for releases 1.0 to 1.4. Its views carry the tag
``fdms_2.0_ab7f1da_eco1_d320a57_eco2_e1a21ba_130_d00986f_130lp_5863be3_wide_cced937``.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 3230.88 x 1615.32 um (5,218,905 um2) with the core from (10.08, 11.34) to (3220.80, 1603.98).
The pins keep the base part's edges: pixels in on the west edge and out on the east edge (377.80 to
1237.14 um up each edge), APB on the north edge between 804.56 and 1213.04 um, scan and BIST inputs on
the south edge in the same range, and ``bist_mask`` and ``bist_dout`` on the south edge between 2017.52 and
2426.00 um. Every port of the base part keeps its name and width but ``bist_addr``, which gains bit 9, a
Metal2 pin on the south edge at x 1208.64 um. The supply pins are TopMetal1 straps as in the base part, 35
for each rail at the same pitch of 91.2 um; TopMetal2 stays free for the chip.

Registers and identification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register map is the base part's with ``WIDTH`` and ``ACTIVE_WIDTH`` at bits 11:0 and a read-only
``MAX_WIDTH`` at 0x038 that reads 2048 (interface note, section Wide-line derivative). ``ID`` keeps
0x46444D53 on every part. Software that serves both parts tells them apart by writing 0x800 to ``WIDTH``
and reading it back (0x800 here, 0 on releases 1.0 to 1.4), which raises no bus error on either, and then
writes its width again before ``COMMIT``. A read of 0x038 on a base part answers ``pslverr``.

Reset and the first frame
~~~~~~~~~~~~~~~~~~~~~~~~~

The reset figures are those of releases 1.0 to 1.2 at 8.70 ns: after a minimum ``rst_n`` pulse of four
``clk`` cycles, every frame start sampled 16 ``clk`` periods (139.2 ns) or more after the release is
accepted. The testbench sweeps 46 ``pclk`` phases against ``clk`` and finds the first accepted frame start
at the 12th to 14th rising ``clk`` edge, counting the first edge after the release as the first, inside
that bound (``+test=reset_core``). Software that starts the sensor right after a core reset allows
140 ns, as for every release.

Timing views
~~~~~~~~~~~~

The views take their parasitics from OpenROAD's extraction of the final DEF, as release 1.4's do. Against
release 1.4 (first entry of each table):

.. list-table::
   :header-rows: 1

   * - Arc
     - Release 1.4, slow
     - Release 2.0, slow
     - Release 1.4, fast
     - Release 2.0, fast
   * - ``clk`` minimum period
     - 7.268 ns
     - 7.763 ns
     - 2.997 ns
     - 3.243 ns
   * - ``clk`` tree, min and max
     - 1.862, 2.990 ns
     - 1.121, 2.144 ns
     - 0.793, 1.213 ns
     - 0.512, 0.961 ns
   * - ``in_data[0]`` setup, hold
     - -1.499, 1.908 ns
     - -1.063, 1.391 ns
     - -0.657, 0.830 ns
     - -0.489, 0.627 ns
   * - ``clk`` to ``out_red[0]``
     - 3.936 ns
     - 2.778 ns
     - 1.628 ns
     - 1.210 ns
   * - ``pclk`` to ``prdata[0]``
     - 3.113 ns
     - 2.583 ns
     - 1.317 ns
     - 1.069 ns

The release 2.0 columns are the rising arcs of the views tagged cced937. The minimum period follows the
slower memories: 7.763 ns at the slow corner, against the part's 8.70 ns. The ``clk`` tree is about
0.85 ns shorter than release 1.4's at the slow corner, since the derivative's tree builder spaces its own
buffers (plan, section Wide-line clock tree and port buffers), which moves the input and output arcs by
about as much; the APB tree's root delay follows the core tree's mean, so ``prdata`` comes earlier too.
Every port's first or last cell stands beside its pin, so a top that drives these pins sees short port
nets; the views read back within 4 ps of sign-off (run 72). The mode constraints are those of releases
1.0 to 1.2 at 8.70 ns; ``bist_addr[*]`` takes in the new bit.

Power of release 2.0
~~~~~~~~~~~~~~~~~~~~

``make check-power`` on the database of release 2.0, at the typical corner, with the testbench's ``clk``
at 8.70 ns and the views' parasitics (OpenROAD's extraction, as sign-off's), run 72. The full load is one
2048 x 18 frame at the minimum blanking, and the region of interest 1024-pixel lines at the full load's
line period of 2064 cycles (specification, section Release 2.0).

.. list-table::
   :header-rows: 1

   * - Workload
     - Cells (mW)
     - SRAMs, estimate (mW)
     - Total, estimate (mW)
     - Share of full-load cell power
   * - Full load, option bits clear
     - 44.595
     - 68.372
     - 112.967
     -
   * - Full load, ``MEDIAN_BYPASS`` set
     - 44.593
     - 68.347
     - 112.940
     - 100.0%
   * - Full load, ``SWAP_RED_BLUE`` set
     - 44.590
     - 68.347
     - 112.936
     - 100.0%
   * - Idle
     - 5.321
     - 0.006
     - 5.327
     - 11.9% (at most 15%)
   * - Region of interest
     - 25.193
     - 17.619
     - 42.812
     - 56.5% (at most 60%)

Against release 1.4 (110.99 mW at 7.69 ns), the SRAMs draw 68.4 mW where 1.4's drew 57.6 mW: the
1024-word macros take about a third more energy per access, at 0.88 times the clock. The cells draw
44.6 mW against 53.4 mW, the clock ratio, the same logic and a shorter clock tree. Sign-off's own power
figure at full load is 113.0 mW (run 72); the breakdown by unit, cell class and SRAM pin group beside
release 1.4's is in the run record of release 2.0 (run 73). In the idle run's breakdown (run 73), 2.71 mW
of 5.26 mW is the ``clk`` tree before the clock gates (191 cells that reach the 97 gates and the 449
registers without a gate), 2.35 mW those registers and 0.17 mW the gates' own clock pins. The derivative's first layouts idled at 7.36 mW,
15.7%, over the bound, until the tree builder was left to space its own buffers (plan, section Wide-line
clock tree and port buffers). The static drop is 0.21% (2.5 mV).

Release 2.1: area-recovered derivative
--------------------------------------

Release 2.1 is release 2.0 in an outline 20% smaller (plan, section Release 2.1): the same function,
registers, reset figures, port budgets and pin order, so software and a top that serve release 2.0 serve
it unchanged but for the outline and the pin places. Its views carry the tag
``fdms_2.1_ab7f1da_eco1_d320a57_eco2_e1a21ba_130_d00986f_130lp_5863be3_wide_cced937_wide_compact_26b454b``.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 2889.60 x 1444.80 um (4,174,894 um2, against release 2.0's 3230.88 x 1615.32 um), with the
core from (10.08, 11.34) to (2879.52, 1433.46). Every pin keeps its edge, its layer and its place in the
order along that edge; only the ranges shrink:

.. list-table::
   :header-rows: 1

   * - Edge and group
     - Release 2.0 pins (um)
     - Release 2.1 pins (um)
     - Example, release 2.0 and 2.1
   * - west, clock, reset and pixel input (15, Metal3)
     - 378.00 to 1206.66
     - 378.42 to 1065.96
     - ``clk`` at y 601.86 and 564.06
   * - east, RGB output (33, Metal3)
     - 414.96 to 507.78
     - 675.78 to 768.60
     - ``out_red[0]`` at y 457.80 and 718.62
   * - north, APB (83, Metal2)
     - 804.96 to 1212.96
     - 804.96 to 1041.60
     - ``pclk`` at x 1157.76 and 1011.84
   * - south, scan and BIST inputs (91, Metal2)
     - 838.56 to 1212.96
     - 804.96 to 1041.60
     - ``scan_in[0]`` at x 1116.48 and 980.64
   * - south, ``bist_mask`` and ``bist_dout`` (128, Metal2)
     - 2017.92 to 2078.88
     - 1935.36 to 1996.32
     - ``bist_mask[0]`` at x 2048.64 and 1966.08

The east and west pins stand 0.36 um inside the die edge as before, at x 2889.24 um on the east edge.
The supply pins are TopMetal1 straps at release 2.0's pitch of 45.6 um from the core's west edge, and
TopMetal2 stays free for the chip.

Timing views
~~~~~~~~~~~~

The views take their parasitics from OpenROAD's extraction of the final DEF, as release 2.0's do:

.. list-table::
   :header-rows: 1

   * - Arc
     - Release 2.0, slow
     - Release 2.1, slow
     - Release 2.0, fast
     - Release 2.1, fast
   * - ``clk`` minimum period
     - 7.763 ns
     - 7.969 ns
     - 3.243 ns
     - 3.245 ns
   * - ``clk`` tree, min and max
     - 1.121, 2.144 ns
     - 0.835, 2.283 ns
     - 0.512, 0.961 ns
     - 0.369, 0.970 ns
   * - ``in_data[0]`` setup, hold
     - -1.063, 1.391 ns
     - -0.822, 1.139 ns
     - -0.489, 0.627 ns
     - -0.406, 0.536 ns
   * - ``clk`` to ``out_red[0]``
     - 2.778 ns
     - 2.470 ns
     - 1.210 ns
     - 1.072 ns
   * - ``pclk`` to ``prdata[0]``
     - 2.583 ns
     - 2.270 ns
     - 1.069 ns
     - 0.943 ns

The columns are the rising arcs. The tree's spread is wider than release 2.0's, 0.83 to 2.28 ns at the
slow corner: the memories' clock lead and the builder's balance of the clock gates give the earliest
pins, and the port registers keep a port skew of 0.41 ns against the 0.5 ns limit (run 79). The minimum
period is 7.97 ns at the slow corner against the part's 8.70 ns. The mode constraints are release 2.0's.

Power of release 2.1
~~~~~~~~~~~~~~~~~~~~

``make check-power`` on the database of release 2.1, at the typical corner, with the testbench's ``clk``
at 8.70 ns and the views' parasitics (OpenROAD's extraction, as sign-off's), run 79. The workloads are
release 2.0's.

.. list-table::
   :header-rows: 1

   * - Workload
     - Cells (mW)
     - SRAMs, estimate (mW)
     - Total, estimate (mW)
     - Share of full-load cell power
   * - Full load, option bits clear
     - 44.865
     - 68.374
     - 113.239
     -
   * - Full load, ``MEDIAN_BYPASS`` set
     - 44.864
     - 68.351
     - 113.214
     - 100.0%
   * - Full load, ``SWAP_RED_BLUE`` set
     - 44.859
     - 68.351
     - 113.210
     - 100.0%
   * - Idle
     - 5.039
     - 0.006
     - 5.045
     - 11.2% (at most 15%)
   * - Region of interest
     - 25.190
     - 17.619
     - 42.810
     - 56.1% (at most 60%)

Against release 2.0, the SRAMs draw the same and the cells 0.27 mW more at full load (44.87 against
44.60 mW) and 0.28 mW less at idle. Sign-off's own figure at full load is 113.25 mW against the limit of
113.0 mW, which release 2.1 does not meet (plan, section Release 2.1, Power); the breakdown beside
release 2.0's is in the run record of release 2.1 (run 79). The static drop is 0.31% (3.7 mV).

Releases 1.5 and 2.2
--------------------

Release 1.5 is release 1.4, and release 2.2 is release 2.1, with the APB side's synchronizers of the
core's acknowledge and ``core_ready`` taken off ``presetn`` (plan, section Releases 1.5 and 2.2). Each is
a metal-only ECO on the routed database of its part: four reset pins move to spare high ties, and no cell
is added, removed, resized or moved. They are drop-in parts for releases 1.4 and 2.1 in function, pins and timing, but not for their test
patterns (below). Their views carry
the tags ``fdms_1.5_ab7f1da_eco1_d320a57_eco2_e1a21ba_130_d00986f_130lp_5863be3_eco3_c6dc953`` and
``fdms_2.2_ab7f1da_eco1_d320a57_eco2_e1a21ba_130_d00986f_130lp_5863be3_wide_cced937_wide_compact_26b454b_eco3_c6dc953``.

What software sees change:

- After ``presetn`` alone, every access reads the core's state in ``CONFIG_STATE``: 0x8 while the core
  holds its set, from the first access after the release. Releases 1.0 to 1.4, 2.0 and 2.1 read 0x0 in an
  access that completes at the fourth or fifth ``pclk`` edge after the release, and the core's state from
  the sixth edge on. Software that serves the older parts reads ``CONFIG_STATE`` twice after ``presetn``,
  or waits two ``pclk`` cycles more before the first read.
- After both resets with ``rst_n`` released after ``presetn``, the first access reads 0x2 while the core
  still holds its acknowledge, where the older parts read 0x0 (interface note, section Releases 1.5 and
  2.2).
- Nothing else: registers, reset figures, port budgets, modes, pins and outline are those of releases 1.4
  and 2.1.

What the chip sees change:

- The LEF and the scan chain description equal those of releases 1.4 and 2.1. The netlist differs at
  four ``RESET_B`` pins, which now take spare high ties. The four registers keep their places in the
  chains and in test mode have no reset: a capture that pulses ``presetn`` leaves them as they were, where
  1.4 and 2.1 clear them. The chip's test patterns must be generated again on the new netlists, or those
  of 1.4 and 2.1 simulated again on them before use. In test mode the four registers also need two
  ``pclk`` edges while ``presetn`` is asserted, or a chain load, before the first APB read.
- The Liberty views differ from those of 1.4 and 2.1 in the fifth decimal place, where the router moved
  wires beside the four new ones. Sign-off's slack, hold and power figures equal those of the parts:
  +0.424 and +0.069 ns and 110.9 mW for release 1.5, +0.731 and +0.088 ns and 113.25 mW for release 2.2
  (run 85).
- ``presetn`` no longer has recovery and removal checks at the four registers.

Open items and known limits
---------------------------

- Releases 1.0 to 1.4, 2.0 and 2.1 read ``CONFIG_STATE`` as 0x0 in the first access after ``presetn``
  alone (section Releases 1.5 and 2.2). Releases 1.5 and 2.2 do not.
- Release 2.2 draws release 2.1's 113.25 mW at full load and keeps its open power goal.
- Release 2.1 draws 113.25 mW at full load by sign-off's figure, over its limit of 113.0 mW, and its
  sign-off ends OPEN on that goal. Its worst setup path is in the median (+0.731 ns), its SRAM reads keep
  +1.08 to +1.39 ns, its worst hold is +0.088 ns at the fast corner and its port skew 0.41 ns (run 79).

- Release 2.0's worst setup path is in the median (+0.939 ns at 8.70 ns), its SRAM reads have +1.13 to
  +1.26 ns, and its worst hold is +0.126 ns at the fast corner (run 72).
- Release 1.3 has +0.226 ns of setup at 7.69 ns, on the count memory's read, and +0.088 ns of hold at the
  fast corner (run 37). Its utilization is 54.05% in the outline of release 1.2.
- The views of releases 1.0 to 1.3 carry the router's extraction, about 6% more wire capacitance than
  sign-off's (measured on release 1.4's layout, run 50); their read-backs pass within 50 ps, and they
  are not written again. Release 1.4's views carry sign-off's extraction.
- Release 1.4 has +0.424 ns of setup, again on the count memory's read through a buffer shared with the
  BIST branch, and +0.069 ns of hold at the fast corner (run 46). Its utilization is 54.65%.
- After a minimum ``rst_n`` pulse, release 1.3 may drop with ``no_config`` a frame start sampled less than
  18 ``clk`` periods after the release, and release 1.2 one sampled less than 16.
- The first full global route of the routing stage ends one track over on one gcell edge at ``lab2``'s
  south-west corner. The incremental routes after the stage's repairs have no overflow, and detailed
  routing ends with no violation (run 12).
- The worst hold slack is 52 ps, in ``shift`` at the fast corner, and 66 ps in ``func`` and ``capture``
  (run 12). A chip that times the block flat may find hold a few picoseconds worse.
- The SPEF has nominal capacitance. The slow and fast Liberty views scale it by 1.12 and 0.88, as sign-off
  does, but no extraction of their own corner lies behind them.
- The Liberty views of release 1.0 model ``func`` only; release 1.1 adds ``shift`` at slow and fast.
  Chip timing in ``capture`` needs the netlist, the SPEF and the mode's SDC.
- The SRAM and total power figures are estimates. The figures of release 1.0 in section Power leave the
  SRAM read data cone without activity; those of release 1.1, and release 1.0 measured again, include it.
- The worst hold slack of release 1.1 is 12 ps, on a path that the ECO added; its repair aims at zero so
  as not to pad paths of release 1.0. Release 1.2 has 16 ps there, and 26 ps on its own new path from
  ``stream_swap`` to ``delayed_swap``, which no repair may pad in a metal-only change.
- The static IR drop was measured only with sources at the crossings given above, so it stands for the
  chip's straps at those places and that pitch.
- Two mutants survive the testbench, both shown equivalent to the design by exhaustive scripts. The
  testbench checks the SRAMs' line-end reads through BIST, not the count of reads and writes at the SRAM
  pins.
- Clock-gating coverage is 91.3% against the specification's 90%. 506 flops run on the free clock, 130 of
  them in the line control.
- The block carries no metal fill, and the kit's density rules were not run on it. Fill and density are
  left to the chip.
