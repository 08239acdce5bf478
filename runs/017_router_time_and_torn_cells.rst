Router time and cells torn between bands
========================================

The tenth pass (record *Ninth pass at sign-off*) routed for over three
hours and still had 404 violations after iteration 10, and its global route
missed setup by 0.651 ns. This record reads five ideas for the router's
time at the global route or in the router's first iterations, and the one
that changed the design's timing: cells whose neighbours lie in two bands.
Every trial starts from a database of the tenth pass (``build_s11e``,
scripts of 37c513b with 60641fc's antenna fix), so its figures compare with
the tenth pass's own.

Global route adjustments from the closing notes
-----------------------------------------------

``signoff help closing`` reports that adjustments of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above took a block of this kit through detailed routing in
under half the time of a flat 0.2. The flow gives 0.5, 0.3, 0.3, 0.0 and
0.1 on Metal1 to Metal5. Two trials from the tenth pass's clock tree
database (``global_route`` and ``reroute`` stages, stopped after the first
route):

.. list-table::
   :header-rows: 1

   * - Trial
     - Metal1 to Metal5
     - Overflow (Metal1 / 2 / 3 / 4 / 5)
     - Gcells over 100%
   * - tenth pass
     - 0.5, 0.3, 0.3, 0.0, 0.1
     - 0
     - 0
   * - ``build_s12a``
     - 0.5, 0.65, 0.5, 0.15, 0.15
     - 3,689 (25 / 187 / 107 / 3,291 / 79)
     - 3,193, peak 120%
   * - ``build_s12b``
     - 0.5, 0.5, 0.5, 0.0, 0.15
     - 385 (12 / 25 / 45 / 224 / 79)
     - 325, peak 113%

In ``build_s12a`` the overflow lies over the TB2 to TB5 rows and in the
spine beside them, where every route between the north and south halves
runs (the comment above ``set_layer_adjustments`` in ``flow/common.tcl``).
In ``build_s12b``, with Metal4 in full, it lies over TB3 and TB5 and at
the spine's east edge in C1, most of it on Metal4: the vertical demand that
Metal2 gives up does not fit there. The flow keeps its adjustments.

Partial placement blockages over the channels' spine parts
----------------------------------------------------------

The spine parts of C1 and C2 hold 70 to 95% of cell area after global
placement alone (50 um windows of the tenth pass's ``place.odb``; 80 to
106% after the clock tree), against a target density of 52%. In a published
version of OpenROAD's global placer
(``PlacerBase::initInstsForUnusableSites``) a blockage's maximum density is
taken by filling the rest of its sites with dummy cells; the installed
version's source was not read. With blockages at 60% over both crossings,
150 um into the column parts, the placer stopped::

    [ERROR GPL-0301] Utilization 167.206 % exceeds 100%.

Every fenced group's utilization in the log rose (channel B from 70.3% to
80.9%, the south band's to 167%), so the dummy cells count against every
group's area, and the south band's group has little. Over the spine width
alone the north band's group read a utilization of -30.471% and the placer
diverged::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Partial blockages do not work with the bands' fences in this placer, and
were dropped (``build_s12p``).

Metal4 obstructions over the macros
-----------------------------------

The ninth pass's ECO router could not remove 121 violations after its
iteration 12 (record *Ninth pass at sign-off*). 90 of them are Metal4
shorts with the SRAMs' VDD and VSS pins over TB2, TB3, TB4 and TB5, 20 on
one net, ``u_engine.u_tb2.rdata_15_``. That net runs from a capture
register of TB2 (x 704, y 631 um, in C1 beside the spine) to a gate in C2
(x 716, y 378 um). In the ninth pass's routed wires it went round the west
end of the macro rows on Metal2 along the core edge (x 3.36 um, 150 um of
it); the ECO rerouted it, and the new wires crossed the macros on Metal4.
No signal wire of the ninth pass's route crossed a macro on Metal4 (a count
over its DEF).

Obstructions on Metal4 over every macro, for the global routes only,
changed nothing: the tenth pass's global route gave the same resources and
demand on every layer (Metal4 702,501 and 101,642), and the ECO's router
the same 10,628 violations after its first iteration (``build_s12g`` first
trial, ``build_s12e``). Why the obstructions did not enter the router's
resources was not read. They were not kept.

Signal wires from Metal2 up
---------------------------

After the tenth pass's first router iteration 15,919 of the 62,665
violations were Metal1 shorts and spacings; the flow let signal wires run
on Metal1 among the cells' pins, where the stock flow's platform for this
kit starts them at Metal2. From the tenth pass's clock tree database, with
wires on Metal2 to Metal5 (``build_s12g``, 7 threads against 8):

.. list-table::
   :header-rows: 1

   * - After iteration
     - 0
     - 1
     - 2
     - 3
   * - tenth pass (Metal1 to Metal5)
     - 62,665 (20 min 49 s)
     - 19,248
     - 19,006
     - 4,785
   * - Metal2 to Metal5
     - 38,265 (17 min 27 s), none on Metal1
     - 20,171
     - 19,067
     - 5,548

The global route was the same (overflow 0, setup -0.655 ns, hold +0.023
ns). The first iteration is shorter, and from the second on the counts are
those of the tenth pass: the router's work after that lies on Metal2
(10,790 shorts and 6,179 spacings of the 20,171). Signals still run on
Metal1 to Metal5 as the requirements say, with Metal1 for the pins and
their access; the flow keeps wires from Metal2 up (017ff1e) and
``check-floorplan`` holds it to that.

Cells torn between bands
------------------------

Synthesis keeps names only on registers and wrapper cells, so every other
cell joins the band of most of its named neighbours before the placer's
fences are drawn. On the tenth pass's power grid database 140 such cells
have named neighbours in two bands in the first round, 117 of them in C1
and C2. By majority each went to one channel. On the tenth pass's global
route database 219 nets join pins beside the spine (within the 150 um that
the band-crossing split counts as the spine) in two bands of one column.
Their straight line crosses a macro row, the split does not buffer them,
and so each route turns through the spine between its bands, or, like the
net above and eight more on the ninth pass, round the end of the macro
rows.

Such a cell now joins the spine, which both bands reach without crossing a
macro row (2820513). The eleventh pass (``build_s12m``) runs the scripts of
017ff1e from the tenth pass's power grid database; synthesis, floorplan,
scan and grid do not read either change.

.. list-table::
   :header-rows: 1

   * - Figure
     - tenth pass
     - eleventh pass
   * - Cells in the fences of the spine / C1 / C2
     - 13,779 / 7,283 / 6,069
     - 14,122 / 7,265 / 5,783
   * - Nets with pins in two bands of one column beside the spine
     - 219
     - 91
   * - Band-crossing buffers of detailed placement
     - 389 on 243 nets
     - 349 on 233 nets
   * - Setup at the global route, slow, ``func``
     - -0.651 ns (TNS -6.17)
     - -0.272 ns (TNS -1.20)
   * - Hold at the global route, fast, ``func``
     - +0.023 ns
     - +0.045 ns
   * - Overflow at the global route
     - 0
     - 0
   * - Cells, cell area at the global route
     - 65,412, 1,119,189 um2
     - 65,040, 1,116,208 um2
   * - Global route and reroute stages
     - 567 s and 289 s
     - 203 s and 146 s (8 threads; the tenth pass ran them on 4)

On the eleventh pass's global route database (standing in for the final
database, ``signoff run --only``) size, structure and equivalence pass, and
rtl and crossings fail only because their pending rows find nothing left to
fail under, so those rows are removed.

The eleventh pass's route
-------------------------

The same scripts routed the eleventh pass's global route in detail
(``detail_route`` stage, ``NUM_THREADS=8``): zero violations after
iteration 13, in 3,833 s for the stage.

.. list-table::
   :header-rows: 1

   * - After iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 13
   * - tenth pass (``build_s11e``)
     - 62,665
     - 19,248
     - 19,006
     - 4,785
     - 2,767
     - 1,723
     - 1,362
     - 1,197
     - 955
     - 770
     - 404
     - stopped in 11
   * - eleventh pass
     - 36,895
     - 18,601
     - 16,891
     - 3,352
     - 1,869
     - 855
     - 486
     - 307
     - 130
     - 117
     - 5
     - 0

After iteration 4 the eleventh pass's violations still gather at the
spine's corners: 434 of 1,869 in the 100 um window at x 900, y 600 (above
TB2, east of its keep-out) and 384 and 332 at x 800, y 500 and 400 (the
spine's west edge beside TB4 and below it), 917 of them Metal2 shorts. But
the late iterations took minutes, not hours, and the stage took a fifth
of the ninth pass's time (17,895 s at 12 threads). 64 nets were
over the antenna ratio on the routed wires (``check_antennas`` at the start
of the antenna stage).
