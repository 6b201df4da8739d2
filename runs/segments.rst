Cube-root segment count
=======================

The specification lets the number of cube-root segments range from 32 to 128 after trial synthesis,
and the cell count is to come nearest the estimate of 32,000 cells. We synthesized the whole design at
the slow corner with the project's synthesis script, changing only ``CUBE_ROOT_SEGMENTS``.

.. list-table::
   :header-rows: 1

   * - Segments
     - Cells
     - Registers
     - Cell and macro area (um2)
   * - 32
     - 25,882
     - 5,758
     - 1,607,661
   * - 64
     - 25,996
     - 5,746
     - 1,608,054
   * - 128
     - 26,021
     - 5,734
     - 1,606,962

The cube-root tables are a small share of each converter, so the count moves by only 139 cells over the range.
128 segments come nearest 32,000 and give the most accurate cube root, so we chose 128. The design is
below the estimate because the arithmetic units came out smaller than the plan assumed; scan, the
clock tree and repair buffers bring the placed design to about 30,000 instances (see the first
placement).

Not checked: timing differences between the three counts at placement. The synthesis estimates of
the worst slack (-1.26, -1.43 and -1.39 ns) come from the synthesis timer before placement, and the
worst path there is a memory read that the placement run meets with +0.9 ns.
