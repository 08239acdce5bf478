Unit fences at global placement: dropped
========================================

The first back-end pass (``004_back_end_first_pass.rst``) blamed the global
routing overflow on units spread over every channel, and proposed fences per
unit. We tried them on the RTL of 92d3ad3 with a synthesis that kept the units
whole through ABC and then flattened with scoped gate names, so that every
gate carried its unit's instance name (``u_engine.g123_``). Each placement was
judged by a global route of the placed database before the clock tree, with
the flow's layer adjustments (0.5, 0.65, 0.5, 0.15, 0.15), 4 threads each.

Synthesis with the units kept
-----------------------------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells (13 macros included)
     - Area (um2)
     - Standard cells with a unit name
   * - flat (``flow/synth.tcl`` as committed)
     - 43,273
     - 749,283
     - 7,561 of 43,260
   * - units kept until mapping
     - 44,380
     - 770,582
     - 44,354 of 44,367

Keeping the units costs 2.6% of cells, because nothing is optimized across a
unit's ports.

Placements
----------

Two fences (bin processor and ring node from the north edge down to the
spectra stores, engine with its clients down to the delay line) and the rest
of the cells free stopped each time with::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

with routability at density 0.60 and 0.50, and without routability at 0.60.
Both fenced regions finished (``Region 'engine' placement finished at
iteration 434``), and the free cells outside them stalled at an overflow of
0.21 until the step diverged. With every cell in a fence (the second fence
taking the whole core below the spectra stores), placement finished.

.. list-table::
   :header-rows: 1

   * - Placement
     - HPWL (um)
     - Overflowed gcells
     - Overflow in gcells without capacity
     - Overflow in gcells with capacity
   * - units kept, no fences, routability, 0.60
     - 3.47e6
     - 4,873
     - 5,160
     - 96
   * - two fences covering every cell, routability, 0.60
     - 3.88e6
     - 19,950
     - 33,558
     - 889
   * - two fences covering every cell, timing only, 0.60
     - 3.25e6
     - 17,985
     - 49,198
     - 697

The fences shorten the wires, but they pull both units towards the spine,
and the congestion map then shows the spine between channels C1 and C2 far
hotter than without them. So they are dropped, and the flow keeps the flat
synthesis and the unfenced placement.

What the route showed
---------------------

The reading that decides the next step is the split of the overflow. Without
fences, 5,160 of the 5,256 overflowed tracks lie in gcells that have no
capacity at all after the layer adjustments, beside the macro pin edges and
under the supply via stacks (for example ``capacity:0 usage:7 overflow:7`` at
the pins of bank TB4, nets ``u_engine.u_tb4.mem_dout_*``). The router reaches
those pins on Metal1 and Metal2 below the adjusted capacity. Only 96 tracks
overflow where there is capacity, 26 of them vertical in the spine at the
level of banks TB2 and TB4. The overflow of 5,732 in the first pass is of the
same kind, so the flow goes on to detailed routing with these adjustments,
which no earlier run had tried.
