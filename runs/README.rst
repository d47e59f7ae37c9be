Runs
====

Each row is one run of the flow that decided something; its record is the file
named in the first column. Slack is at the slow corner in functional mode.
WNS and TNS are setup, hold is the worst hold slack. Area is standard-cell
area without the macros.

.. list-table::
   :header-rows: 1

   * - Run (record)
     - Commit
     - Stage reached
     - WNS ns
     - TNS ns
     - Hold ns
     - Overflow
     - DRC
     - Area um2
     - Cells
   * - First synthesis (first_synthesis.rst)
     - 8f94829
     - synthesis
     - +0.17 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 805,793
     - 49,283
   * - First placement (layout_placement.rst)
     - 30ea38f
     - detailed placement
     - -1.779
     - -21.17
     - -0.653 (ideal clocks)
     - 460
     - n/a
     - 1,006,923
     - 59,231
