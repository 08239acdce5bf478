Routability of the spine: fences, corridors, layer adjustments, bands
=====================================================================

The first back-end pass (``004_back_end_first_pass.rst``) ended at global
routing with 5,732 overflowed tracks and paths 4 ns short on routed estimates.
We tried five remedies on the RTL of 92d3ad3. Each placement was judged by a
global route of the placed database before the clock tree (4 or 3 threads
each), by its overflow, and by the number of nets that have pins both above
and below a macro row with none in the spine (crossing nets below).

What the overflow is
--------------------

Metal2 and Metal4 are blocked over the whole width of a macro, and Metal5 runs
east to west, so a net can cross a macro row only in the spine. The global
router does not take such a net round through the spine when the detour is
long: it runs it straight over the macro, where the vertical capacity is zero,
and reports the overflow there. Of the 4,843 overflowed tracks of the committed
placement, 4,691 lie in such gcells over the macro rows, for example::

    violation type: Vertical congestion
        srcs: net:u_binproc.g_lane\[1\].u_lane.g_result\[0\].clipped_re_7_ ...
        comment: capacity:0 usage:3 overflow:3

These nets are real detours. The detailed router must take them through the
spine, which adds up to 1,500 um of wire, and they are the 4 ns paths of the
first pass (an ``xor2_1`` driving 0.17 pF in the bin processor's multiplier).

Results
-------

.. list-table::
   :header-rows: 1

   * - Placement
     - Adjustments, Metal1 to Metal5
     - Overflow over the macro rows
     - Overflow elsewhere
     - Crossing nets
   * - committed (flat synthesis, density 0.60)
     - 0.5, 0.65, 0.5, 0.15, 0.15
     - 4,691
     - 152
     - 722
   * - soft blockages on the spine beside every macro row
     - same
     - 8,526
     - 304
     - not counted
   * - committed, with region adjustments 0.1 (Metal2) and 0.05 (Metal4) in the spine
     - same
     - 12,888 in all
     -
     - 722
   * - committed
     - 0.5, 0.4, 0.3, 0.1, 0.1
     - 3,826
     - 19
     - 722
   * - committed
     - 0.5, 0.3, 0.25, 0.1, 0.1
     - 3,785
     - 43
     - 722
   * - SRAM pin registers placed at their pins
     - 0.5, 0.4, 0.3, 0.1, 0.1
     - 3,706
     - 45
     - 773
   * - pin registers, and north band 40 um and south band 60 um, so that
       channel B grows to 388 um and C1 and C2 to 247 um
     - 0.5, 0.4, 0.3, 0.1, 0.1
     - 2,252
     - 17
     - 551

Fences per unit needed a synthesis that keeps every gate's unit name: with
the units kept whole until mapping and flattened afterwards, 44,354 of 44,367
cells carry the name, for 2.6% more cells (44,380 against 43,273 with the
macros). Two fences with the rest of the cells free stopped each time with::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

at density 0.60 and 0.50 with routability and at 0.60 without: the fenced
regions finished and the free cells stalled at an overflow of 0.21. With
every cell in a fence placement finished, but the overflow rose to 34,447
(routability) and 49,895 (timing only), against 5,256 for the same netlist
without fences and the first row's adjustments, because both units crowd the spine
from either side. The spine corridors push the cells that belonged there into
the channel mouths, which then overflow instead. The region adjustments made
every layer's overflow larger, not the spine's smaller, and we did not find
out why.

Decision
--------

The flow keeps flat synthesis and no fences, and takes the last row: SRAM pin
registers at their pins (``flow/place.tcl``), the narrow north and south bands
(``flow/floorplan.tcl``), and adjustments of 0.5, 0.4, 0.3, 0.1 and 0.1.
Lighter adjustments on Metal2 and Metal4 give the spine the capacity that it
needs (Metal4 is 15% used overall), and the bands give the two large units
room in their own channels. About 550 crossing nets remain, mostly inside the
engine (capture registers in C1 feeding logic in C2) and inside the bin
processor where it spills out of channel B.
