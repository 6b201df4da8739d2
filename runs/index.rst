Runs
====

One row per run that reached a stage worth recording. Slack figures are at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainty, from the flow's own timer unless
the stage is sign-off. Area is standard-cell area without fill; utilization counts macros too.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Cells / area
     - Record
   * - 1
     - synthesis, three segment counts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 25,882 / 25,996 / 26,021 cells
     - segments.rst
   * - 2
     - global placement, scan stitched
     - 0.000 (worst +0.913)
     - 0.000
     - not judged
     - not run
     - not run
     - 29,995 instances, 51.3%
     - first_placement.rst
