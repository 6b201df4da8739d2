Fukuyamite-DMS interface
========================

This note gives what is seen at the ports and registers of ``fdms``, fully enough to verify the block from.
The function, the arithmetic and the error rules are in the specification (Fukuyamite-DMS specification,
sections Function, Line control and Resets).

Ports
-----

All pixel ports are synchronous to ``clk`` and all APB ports to ``pclk``. Inputs are sampled at the rising
edge and outputs change after it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous assert
   * - ``in_data``
     - in
     - 10
     - west
     - raw pixel
   * - ``in_valid``
     - in
     - 1
     - west
     - pixel present
   * - ``in_line_start``
     - in
     - 1
     - west
     - first pixel of a line, counts only with ``in_valid``
   * - ``in_frame_start``
     - in
     - 1
     - west
     - first pixel of a frame, counts only with ``in_valid`` and ``in_line_start``
   * - ``out_red``, ``out_green``, ``out_blue``
     - out
     - 10 each
     - east
     - RGB pixel; holds the last pixel while ``out_valid`` is low (0 after ``rst_n``)
   * - ``out_valid``
     - out
     - 1
     - east
     - pixel present
   * - ``out_line_start``
     - out
     - 1
     - east
     - high with column 0 of every output row and low otherwise
   * - ``out_frame_start``
     - out
     - 1
     - east
     - high with pixel (0, 0) of every output frame and low otherwise
   * - ``pclk``
     - in
     - 1
     - north
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - north
     - APB reset, active low, asynchronous assert
   * - ``paddr``
     - in
     - 12
     - north
     - byte address; an unaligned address counts as unlisted
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - north
     - APB control
   * - ``pwdata``
     - in
     - 32
     - north
     - write data
   * - ``prdata``
     - out
     - 32
     - north
     - read data, valid with ``pready`` in a read access phase, 0 otherwise
   * - ``pready``
     - out
     - 1
     - north
     - 1 in every access phase, 0 while ``presetn`` is asserted and for three ``pclk`` cycles after its release (two in the reset synchronizer and one to register the first access phase)
   * - ``pslverr``
     - out
     - 1
     - north
     - error response, only in an access phase with ``pready``
   * - ``test_mode``
     - in
     - 1
     - south
     - test mode; bypasses both reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable; opens every clock gate
   * - ``scan_in``
     - in
     - 4
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - south
     - scan chain outputs, low while ``scan_en`` is low
   * - ``bist_en``
     - in
     - 1
     - south
     - switches every SRAM to its BIST port
   * - ``bist_sel``
     - in
     - 3
     - south
     - SRAM picked for access and read-back (table below)
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - south
     - memory, write and read enables of the picked SRAM
   * - ``bist_addr``
     - in
     - 9
     - south
     - word address
   * - ``bist_din``
     - in
     - 64
     - south
     - write data
   * - ``bist_mask``
     - in
     - 64
     - south
     - bit write mask, 1 writes the bit
   * - ``bist_dout``
     - out
     - 64
     - south
     - registered read data of the picked SRAM, 0 from one cycle after ``bist_en`` falls

Pixel stream
------------

A frame starts with a cycle in which ``in_valid``, ``in_line_start`` and ``in_frame_start`` are all high.
Each row is W pixels in consecutive cycles starting with ``in_line_start``. The line period is at least W + 16
cycles. After the last row of a frame the next frame may start six line periods after that row's start.

If pixel (r, 0) is sampled at clock edge ``T(r)``, output pixel (y, x) is driven so that it is sampled at edge
``T(y+5) + x + C`` with ``out_valid`` high, where C = 35. For the last five output rows of a frame the block
generates the line starts itself, one measured line period apart (specification, section Latency constant).
Output rows are exactly W pixels in consecutive cycles.

Registers
---------

Registers are 32 bits wide, at word addresses. Unused bits read 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x46444D53
     - block identifier
   * - 0x004
     - ``CTRL``
     - W
     - 0
     - bit 0 ``COMMIT``: writing 1 commits the staged set; the register reads 0
   * - 0x008
     - ``WIDTH``
     - RW
     - 1024
     - bits 10:0 staged line width, 64 to 1024
   * - 0x00C
     - ``HEIGHT``
     - RW
     - 1024
     - bits 11:0 staged frame height, 3 to 4095
   * - 0x010
     - ``PHASE``
     - RW
     - 0
     - bits 1:0 staged Bayer phase (0 RGGB, 1 GRBG, 2 GBRG, 3 BGGR)
   * - 0x014
     - ``STATUS``
     - RW1C
     - 0
     - sticky flags, table below; writing 1 clears a bit
   * - 0x018
     - ``CONFIG_STATE``
     - RO
     - 0, bits 1 and 3 follow the core
     - bit 0 ``committed_valid``, bit 1 ``transfer_busy``, bit 2 ``transfer_pending``, bit 3 ``core_ready``
   * - 0x01C
     - ``ACTIVE_WIDTH``
     - RO
     - 0
     - committed width
   * - 0x020
     - ``ACTIVE_HEIGHT``
     - RO
     - 0
     - committed height
   * - 0x024
     - ``ACTIVE_PHASE``
     - RO
     - 0
     - committed phase
   * - 0x030
     - ``OPTION``
     - RW
     - 0
     - bit 0 ``MEDIAN_BYPASS``: staged option, 1 leaves out the median (from release 1.1);
       bit 1 ``SWAP_RED_BLUE``: staged option, 1 exchanges red and blue (from release 1.2)
   * - 0x034
     - ``ACTIVE_OPTION``
     - RO
     - 0
     - bit 0 committed ``MEDIAN_BYPASS`` (from release 1.1), bit 1 committed ``SWAP_RED_BLUE`` (from
       release 1.2)

Staging registers keep every written bit of their field, legal or not; only ``COMMIT`` checks the values.
Neither option bit has an illegal value. A write to ``OPTION`` sets both bits from ``pwdata[1:0]``. After
``presetn`` alone, ``ACTIVE_*`` read 0 and ``CONFIG_STATE`` reads 0x8 while the core still holds its set,
which keeps its option bits too (releases 1.5 and 2.2; section Releases 1.5 and 2.2 gives the others). In release 1.0, 0x030 and 0x034 are unlisted addresses. In release 1.1, bit
1 of both reads 0 and is not stored.

With ``MEDIAN_BYPASS`` set in a frame's set, every output pixel of that frame is the centre pixel's
direction-selected interpolation without the median (specification, section Output interpolation and
median). Timing, latency and the sideband do not change.

With ``SWAP_RED_BLUE`` set in a frame's set, ``out_red`` and ``out_blue`` of every output pixel of that
frame exchange, after the median or its bypass, for either value of ``MEDIAN_BYPASS``. ``out_green``, the
sideband, the latency constant and the throughput do not change.

Any other address reads 0, ignores a write, and answers with ``pslverr``. A write to a read-only register is
ignored and answers with ``pslverr``.

.. list-table::
   :header-rows: 1

   * - STATUS bit
     - Flag
   * - 0
     - ``short_line``
   * - 1
     - ``long_line``
   * - 2
     - ``short_frame``
   * - 3
     - ``extra_row``
   * - 4
     - ``flush_overrun``
   * - 5
     - ``short_blanking``
   * - 6
     - ``no_config``
   * - 7
     - ``commit_rejected``

``CONFIG_STATE`` bits:

- ``committed_valid``: a set has been committed since ``presetn``.
- ``transfer_busy``: a set is crossing to the core, or the core still holds its acknowledge high, as it
  does during ``rst_n`` and until it has seen the request low after the release (specification, section
  Resets). It can therefore read 1 after ``presetn`` with no set committed.
- ``transfer_pending``: a newer committed set waits for the transfer to end.
- ``core_ready``: the core holds a valid set (synchronized from ``clk``).

Configuration sequence
~~~~~~~~~~~~~~~~~~~~~~

1. Write ``WIDTH``, ``HEIGHT``, ``PHASE`` and ``OPTION`` in any order.
2. Write 1 to ``CTRL.COMMIT``. A valid set is copied to the committed set and ``ACTIVE_*`` at once. An invalid
   one changes nothing else and sets ``commit_rejected`` at the ``pclk`` edge that ends its access phase, so
   the next access reads it.
3. Poll ``CONFIG_STATE`` until ``transfer_busy`` and ``transfer_pending`` are 0 and ``core_ready`` is 1. The
   next frame start after that uses the new set.

With no transfer in flight, the transfer request rises at the first rising ``pclk`` edge after the one that
ends the ``COMMIT``'s access phase (the edge at which ``pready`` is sampled high), and the core loads the
set at the third rising ``clk`` edge after that (two in the request synchronizer and one in the load
register). A frame start sampled before the load's edge uses the old set, one sampled at the load's own
edge may use either set (section Where requests meet), and one sampled at any later edge uses the new set.
In silicon the synchronizer may take one ``clk`` edge more, so software waits for ``core_ready`` as in
step 3.

``core_ready`` shows the core's state up to three ``pclk`` cycles late (one more in silicon). A set that
waits for a transfer in flight reaches the core at an edge that the ports do not fix, so a frame start
before step 3 reports that set at the core may use the older or the newer set, whole.

SRAM BIST
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``bist_sel``
     - SRAM
     - Data bits
   * - 0
     - ``raw0``
     - 63:0
   * - 1
     - ``raw1``
     - 63:0
   * - 2
     - ``lab0``
     - 63:0
   * - 3
     - ``lab1``
     - 63:0
   * - 4
     - ``lab2``
     - 63:0
   * - 5
     - ``count``
     - 31:0 (``bist_dout[63:32]`` reads 0)
   * - 6
     - ``median0``
     - 63:0
   * - 7
     - ``median1``
     - 63:0

BIST accesses follow the macro's own single-port protocol on the clock ``clk``. The BIST inputs reach the
macro's BIST port without a register, and the read data pass through one output register, so the word read
at one rising edge appears on ``bist_dout`` after the next. An access is accepted at the fourth and every
later rising edge of ``clk`` at which ``bist_en`` is high; the three edges before give the wrappers time to
switch the macros to their BIST ports. From the first rising edge at which ``bist_en`` is high,
``bist_dout`` follows the SRAM that ``bist_sel`` picks, and each SRAM keeps its last read word while
nothing accesses it. ``bist_dout`` falls to 0 one cycle after ``bist_en`` falls.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB write to ``WIDTH``, ``HEIGHT``, ``PHASE`` or ``OPTION`` while a transfer is in flight
     - The staging register takes the value. The set in flight is unchanged. The value reaches the core only
       with a later ``COMMIT``.
   * - ``COMMIT`` while a transfer is in flight
     - The committed set and ``ACTIVE_*`` take the staged set at once. ``transfer_pending`` is set, and this
       set is sent when the transfer ends. A second commit before then replaces the waiting set.
   * - A status event and a write of 1 to its ``STATUS`` bit in the same ``pclk`` cycle
     - The bit stays set.
   * - A frame start during the flush lines of the previous frame
     - ``flush_overrun`` is set, the new frame is dropped whole and the flush completes.
   * - A frame start while the frame still receives rows
     - ``short_frame`` is set. The old frame is abandoned and the new one starts.
   * - A frame start in the same cycle as a transfer completes at the core
     - The order is free: the frame uses either the old or the new set, always whole.
   * - A frame start sampled at the first rising ``clk`` edge after the one at which the core loads a set
     - The frame uses the new set, option included.
   * - ``COMMIT`` of a changed ``MEDIAN_BYPASS`` or ``SWAP_RED_BLUE`` while a frame runs
     - The frame in flight keeps its value to its last output pixel, flush rows included. The next frame
       start after the set reaches the core uses the new value.
   * - ``bist_en`` rises while a frame runs
     - The pixel timing continues, the frame's output pixels are undefined, and the SRAM accesses follow the
       BIST ports. The next frame that starts after ``bist_en`` has fallen is correct without a new commit.
   * - An APB access while ``presetn`` is asserted
     - Not accepted while the reset lasts: ``pready`` stays low, and the access completes after the release
       (three to eight wait states in all), as a fresh access on the cleared registers. ``CONFIG_STATE``
       bits 1 and 3 show the core's state.
   * - An APB access while ``rst_n`` is asserted
     - Accepted as usual. A ``COMMIT`` waits for the core to leave reset, then the set is sent.
   * - Pixels while ``rst_n`` is asserted
     - Ignored. Nothing is driven on the outputs (``out_valid`` low, data 0).
   * - A frame start sampled at the first two rising ``clk`` edges after ``rst_n`` releases, with
       ``test_mode`` low
     - Ignored without a flag. Later frame starts are dropped with ``no_config`` until the set has arrived.
       In silicon the synchronizer may take one edge more.

Wide-line derivative
--------------------

Release 2.0 (``fdms_wide``) has the ports, registers and behaviour above with the changes below. Its
specification is section "Release 2.0: wide-line derivative" of the Fukuyamite-DMS specification.

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 to 1.4
     - Release 2.0
   * - ``bist_addr``
     - 9 bits, words 0 to 511
     - 10 bits, words 0 to 1023 of every SRAM
   * - ``WIDTH`` (0x008)
     - bits 10:0, legal 64 to 1024
     - bits 11:0, legal 64 to 2048, reset 1024
   * - ``ACTIVE_WIDTH`` (0x01C)
     - bits 10:0
     - bits 11:0
   * - ``MAX_WIDTH`` (0x038)
     - unlisted: reads 0 and answers with ``pslverr``
     - RO, reset 0x800: the largest legal width, 2048
   * - ``commit_rejected``
     - staged width outside 64 to 1024, or height below 3
     - staged width outside 64 to 2048, or height below 3

A written width keeps only the bits of its field, so a write of 3000 (0xBB8) stages 952 on releases 1.0 to
1.4 and 3000 on release 2.0, where ``COMMIT`` rejects it. Writing 0x800 to ``WIDTH`` and reading it back
gives 0x800 on release 2.0 and 0 on the others, without a bus error on either. Pixel rows are W pixels for
64 <= W <= 2048, and the latency constant C = 35 holds at every width.

Releases 1.5 and 2.2
--------------------

Releases 1.5 and 2.2 are releases 1.4 and 2.1 with ``transfer_busy`` and ``core_ready`` of
``CONFIG_STATE`` kept through ``presetn``. Every other port, register and behaviour above is that of their
parts.

.. list-table::
   :header-rows: 1

   * - Case
     - Releases 1.0 to 1.4, 2.0 and 2.1
     - Releases 1.5 and 2.2
   * - ``CONFIG_STATE`` read in an access that completes at the fourth or fifth ``pclk`` edge after
       ``presetn`` alone releases, the core holding its set
     - 0x0
     - 0x8
   * - The same read after both resets, ``rst_n`` released after ``presetn``
     - 0x0
     - 0x2 while the core holds its acknowledge (section Registers, ``transfer_busy``)
   * - Any later read
     - the core's state
     - the core's state
