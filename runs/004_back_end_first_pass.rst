First pass of the back end: tree met, routing not reached
=========================================================

The back-end stages (``flow/backend.mk``) ran on the placed design of commit
92d3ad3 with the scripts of 107039a and 8 threads: scan stitching and spare
cells after global placement, detailed placement, the clock tree with hold
repair in every mode, then global routing. No run has a routed database yet,
so there is no GDS and no full sign-off run.

Clock tree
----------

The SRAM clock pins are taken off the tree, which is built with clusters of 8
and a 100 um buffer distance, and each macro then gets a buffer of its own fed
from the trunk net whose arrival best fits a 0.9 ns advance. The SDC is read
again with the tree built, and setup and hold are repaired in ``func``, then
hold in ``shift`` and ``mbist``, one session each. Measured advance of the
macro clock pins over their registers at the slow corner
(``build/flow/sram_clock_offsets.txt``)::

    macro                             registers  clock_pin     offset
    u_binproc.u_wb0.u_mem                 2.537      1.654      0.884
    u_engine.u_tb0.u_mem                  2.522      1.754      0.768
    u_subtractor.u_dl.u_mem               2.508      1.315      1.194

All 13 lie between 0.77 and 1.19 ns.

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - Mode
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Cells
     - Utilization
   * - detailed placement (stitched, spares)
     - func
     - +0.040
     - -0.299 (before the tree)
     - 57,421
     - 54.45%
   * - clock tree
     - func
     - +0.057
     - +0.040
     - 61,665
     - 57.82%
   * - clock tree
     - shift
     - +18.409
     - +0.050
     - 61,836
     - 57.91%
   * - clock tree
     - mbist
     - +0.051
     - +0.050
     - 61,837
     - 57.91%

The scan chains are eight of 990 or 991 flops, and no chain ends on a
synchronizer's first stage. Spare cells: 80 groups of 10 cells on a 140 um
cover.

Global routing
--------------

With the layer adjustments of the closing notes (0.5, 0.65, 0.5, 0.15, 0.15
on Metal1 to Metal5) global routing ends with 5,732 overflows::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          1836858        780339           42.48%            13 /  9 / 5732

An earlier trial on the netlist before 92d3ad3, with 0.3, 0.25, 0.2, 0.1 and
0.1, routed globally without overflow, but detailed routing was still at
16,634 violations in its third pass after 42 minutes (9,650 of the first
pass's were Metal2 shorts) and was stopped. Setup at global route read -1.87
ns after repair.

The cause is the placement. The congestion map is hottest in the spine, and
the worst paths are nets between two channels that the macro rows separate:
net ``re_sum_32`` runs from the north band above WB1 to its flop in channel B
by way of the spine, about 1,200 um of extra wire. Global placement spreads a
unit's cells over every channel because only the spine joins them in metal.

Tried, and what it showed
-------------------------

A fence per unit (bin processor above the spectra stores, engine between the
stores and the delay line) stopped at global placement with GPL-0301: only
7,751 of the bin processor's cells and 6,335 of the engine's carry the unit's
name, because synthesis flattens before ABC and names most gates ``_N_``. The
fences need synthesis that keeps the unit hierarchy until mapping and then
flattens with scoped names.

Next
----

Synthesis with scoped names, fences per unit at global placement, and a
second global route to be judged on overflow and timing before detailed
routing starts again.
