Runs
====

Setup figures are at the slow corner in ``func`` with ideal clocks, hold at
the fast corner before any hold repair (it waits for the clock tree). Area
is the standard-cell area without the 826,124 um2 of macros. Overflow and DRC
counts need global and detailed routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells, area (um2)
     - Record
   * - first placement
     - 6ebcbf5
     - detailed placement
     - -2.873
     - -1,590
     - -0.297
     - not run
     - not run
     - 55,480, 957,063
     - ``003_placement_timing.rst``
   * - bin processor timing work in progress
     - between 6ebcbf5 and 0182bf5, uncommitted
     - detailed placement
     - -0.123
     - -2.6
     - -0.297
     - not run
     - not run
     - not read
     - ``003_placement_timing.rst``
   * - engine queues
     - cf0d3c0
     - detailed placement
     - -0.464
     - -20.3
     - -0.297
     - not run
     - not run
     - 60,752, 1,029,148
     - ``003_placement_timing.rst``
   * - same, repair without buffering
     - cf0d3c0
     - detailed placement
     - -0.934
     - -38.7
     - -0.297
     - not run
     - not run
     - 60,333, 1,027,379
     - ``003_placement_timing.rst``
   * - carry-save butterflies
     - 92d3ad3
     - detailed placement
     - +0.051
     - 0
     - -0.297
     - not run
     - not run
     - 56,454, 965,691
     - ``003_placement_timing.rst``
