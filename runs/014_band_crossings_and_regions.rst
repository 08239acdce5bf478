Band crossings and regions that do not overlap
==============================================

The seventh pass's route (7c339d1, called the head in
``013_head_detailed_route.rst``) did not converge in the spine part of C1,
where the cells stood at 87% of the row area at the global route. This
record follows the causes read from that database and the runs that changed
them. Every run starts from the seventh pass's synthesis, floorplan and scan
replacement and is named by its build folder.

Buffers of the band crossings
-----------------------------

Reading the cells in the spine within 53 um above the TB2 and TB3 rows (the
router's hot spot) at each checkpoint of the seventh pass gave 56% of the
row area after global placement, 70% after detailed placement, 75% after the
clock tree and 80% at the global route. Buffers of the band crossings were
2,395 um2 of that strip, 9% of its area, and 92 of them (49 and 43) sat on
nets driven by the capture registers of TB3 and TB2.

The capture registers stand in the channel beside the spine, so the band
rule took them as column points. Every output whose loads lay in the neck
(another band by the rule) got a trunk buffer in the spine, although its
route steps into the spine without passing a macro row. Now a channel point
within 150 um of the spine counts as a spine point (556f155). Run
``build_s9c`` applied the rule to the seventh pass's placement
(``NUM_THREADS=4`` to the global route):

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh pass (7c339d1)
     - ``build_s9c`` (556f155)
   * - Nets split at detailed placement, buffers
     - 592, 1,024
     - 251, 386
   * - Setup after detailed placement (ns)
     - -0.514
     - -0.312
   * - Setup after the clock tree, func / mbist (ns)
     - -0.062 / -0.074
     - -0.028 / -0.062
   * - Setup at the global route (ns), TNS
     - -0.899, -25.3
     - -0.387, -7.0
   * - Hold at the global route (ns)
     - -0.292
     - +0.010
   * - Overflow, first route / end
     - 28 / 137
     - 34 / 46
   * - Cells at the global route
     - 66,227
     - 65,061
   * - Row area used at the global route: spine part of C1 / C2 / strip above TB2 and TB3
     - 86% / 76% / 80%
     - 79% / 72% / 69%

Regions that do not overlap
---------------------------

The placer takes a region of two boxes by its bounding box, and each region
sets its own density target from its own cells. The C1 and C2 fences
therefore span the spine, and their units fill the spine's part of the
channel on top of the spine units, which the spine's fence places at its
own target of 0.57. Two runs tried to remove that overlap.

``build_s9a`` put both butterflies into the spine's fence, as the plan
places them. The spine's region then held 78% of its area and the placer
raised its target::

    [WARNING GPL-0302] Target density 0.5200 is too low for the available free area.
    Automatically adjusting to uniform density 0.7900.

Cells in the spine part of C1 reached 100 to 117% in 50 um bins after global
placement, and the run was stopped there.

``build_s9b`` (uncommitted, with the band rule) places twice. The first
placement is the seventh pass's. The second starts from it in nine regions,
each one box and none overlapping: the north band, channel B, C1 and C2 at
full width, the subtractor's part of the south band, and the spine cut at
the channel edges into the piece beside rows 2 and 3, the neck, the piece
beside row 6 and the rest of the south band. Each spine cell joins the
region where the first placement put it, so the spine cells in C1 share the
whole channel with C1's units. Macros and pin registers inside a box join
its group, and the placer then counts them (the delay line's cells no longer
land on the macro). Timing-driven, the second placement stopped in the
resizer::

    [CRITICAL RSZ-2008] buffering pin _49484_/Y: wire step options empty

so it weighs wire length only. The rows came out even (49% in the spine
part of C1, 47% in C2, 51% in the strip, 52% in the neck at the global
route), but the wires grew by 12% (global route demand 776,179 against
693,854) and setup lost what the timing-driven pass had given:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build_s9c``
     - ``build_s9b``
   * - Setup after detailed placement (ns)
     - -0.312
     - -1.521 (the framer's segment control)
   * - Setup after the clock tree, func / mbist (ns)
     - -0.028 / -0.062
     - -0.205 / -0.250
   * - Setup at the global route (ns), TNS
     - -0.387, -7.0
     - -0.928, -14.0
   * - Overflow, first route / end (over the neck's west macros at the end)
     - 34 / 46 (17)
     - 97 / 82 (32)
   * - Cells at the global route
     - 65,061
     - 66,207

A correction to the last record: its third trial, a second placement without
fences, ended at -42.539 ns at the placement checkpoint, which is what every
run shows there (the seventh pass -41.498 ns), because the checkpoint drops
the placer's buffers. It fails for another reason. Without fences the units
left their bands: 41,000 um2 of C1's units moved into C2's rows and 29,600
um2 of channel B's units into the spine part of C1.

Via stacks of the power grid
----------------------------

The global route's heat map gave the same picture for all three placements:
the spine's corners above TB2 and TB3 at 91 to 96% of their routing
resources on average, whatever the cells there (69% of the row area on
``build_s9c``, 51% on ``build_s9b``). Reading the power grid in the spine
showed why the vertical layers ran short. Every Metal1 rail meets every
TopMetal1 strap through a stack of vias, and pdngen made each stack as wide
as the strap::

    via1_2_6000_440_1_14_410_410  (4,052 per rail net)

so every stack put a 6 um pad on Metal2, Metal3, Metal4 and Metal5 at every
rail. Under each of the 14 straps that cross the spine, 12 Metal2 and 12
Metal4 tracks were closed over the full height, 84 um of the spine's 506 um.
With ``-max_columns 2`` the stacks keep two cuts a level and their pads
shrink to 0.61 x 0.29 um on Metal2 (2c4dd45). Two cuts a level are 42 ohm a
stack, and at some 20 uA a stack at the workload the added drop is an
estimated millivolt. Run ``build_s9d`` (556f155 with that change,
``NUM_THREADS=6``) placed and routed from the power grid on:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build_s9c``
     - ``build_s9d``
   * - Global route resources, Metal2 / Metal4
     - 407,020 / 617,285
     - 467,861 / 702,501
   * - Overflow, first route / end
     - 34 / 46
     - 0 / 0
   * - Setup after detailed placement (ns)
     - -0.312
     - -0.414
   * - Setup after the clock tree, func / mbist / shift (ns)
     - -0.028 / -0.062 / +15.780
     - +0.055 / -0.005 / +14.619
   * - Hold after the clock tree, func / mbist / shift (ns)
     - +0.034 / +0.050 / +0.050
     - +0.039 / +0.050 / +0.047
   * - Setup at the global route (ns), TNS
     - -0.387, -7.0
     - -0.633, -5.2
   * - Hold at the global route (ns)
     - +0.010
     - +0.011
   * - Cells at the global route, area (um2)
     - 65,061, 1,117,875
     - 64,769, 1,111,728
   * - Wall time of the global route stage
     - 446 s
     - 219 s

The worst setup path of ``build_s9d`` at the global route runs from the
engine's operation pipeline to a crossbar sum (``set1_b_sum_16``) through a
``nand2_1`` that drives 0.231 pF with 2.1 ns of slew. Sizing in the ECO
stage is the repair for that. By mode at the global route
(``make mode-timing STAGE=global_route``, global route parasitics), setup
at the slow corner is -0.633 ns in ``func`` and ``mbist`` and +14.223 ns in
``shift``, and hold is +0.011 ns at the fast corner and +0.178 ns at the
slow one in all three.

Detailed routing
----------------

``build_s9c`` was routed in detail at 9 threads and stopped in iteration 9,
when its threads went to ``build_s9d``. Its counts follow the sixth pass's
rather than the seventh's:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Seventh pass
     - ``build_s9c``
     - ``build_s9d``
   * - 0
     - 62,686
     - 57,946
     - 62,517
   * - 1
     - 26,688
     - 21,468
     - 19,174
   * - 2
     - 25,889
     - 21,142
     - 18,583
   * - 3
     - 10,195
     - 5,745
     - 3,970
   * - 4
     - 7,601
     - 3,256
     - 1,752
   * - 5
     - 6,338
     - 2,202
     - 1,185
   * - 6
     - 5,459
     - 1,713
     - 693
   * - 7
     - 5,241
     - 1,407
     - 661
   * - 8
     - 5,095
     - 1,241
     - 618

After iteration 4, 2,378 of ``build_s9c``'s 3,256 violations lay in the
spine part of C1 and 647 in that of C2, most of them Metal2 shorts in the
corners above TB2 and TB3.

``build_s9d`` was routed at 14 threads (a start at 6 threads was stopped in
its first iteration) and converged: 503, 218, 120, 83, 76, 72, 71
and 71 after iterations 9 to 16, then 260, 45, 21, 14, 13, 13, 13, 13, 9, 8,
8 and 0 after iteration 28, in 1 h 34 min. After iteration 8 the violations
stood in 10 um spots at the spine's edges above TB2 and TB3 and below TB4,
Metal2 shorts between signal nets (from the report after iteration 12)::

    Short Metal2 832.7000 617.7950 net:_13672_ net:net30911
    Short Metal2 800.0600 432.9200 net:net33003 net:net32218

The antenna rounds, the ECO and the later stages of this database are
recorded below.

Group buffers spread across the spine
-------------------------------------

We suspected the buffers that the band rule puts 15 um inside the spine's
edges for a load group whose driver stands in the other half, because the
last spots lie on those lines. Run ``build_s9e`` spreads them over the half
of the spine beside their column, as the trunk buffers already were. On
``build_s9d``'s placement only 40 buffers move (20 on each edge), and the
cells in the last spots are mostly the crossbar's gates, so the suspicion
does not hold up. The global route has no overflow again. Its setup at the
global route is -0.124 ns (TNS -0.70), against -0.633 ns on ``build_s9d``,
with the same figures after detailed placement (-0.414 ns) and nearly the
same after the clock tree (+0.044 against +0.055 ns). We read that
difference as the spread of the global route's repair rather than a gain of
the change, since the worst path of ``build_s9d`` does not pass these
buffers.

Its router was stopped after the first iteration (62,565 violations,
against 62,517 on ``build_s9d``) to leave the threads to ``build_s9d``'s
antenna rounds, so the change shows no gain on the router either, and it
was not committed.

Antenna rounds
--------------

After routing, 103 nets of ``build_s9d`` were over the antenna ratio, and the
first round put 127 diodes on them. The round takes out every filler and
decap cell, places the diodes, fills the rows again and routes what changed::

    [INFO GRT-0015] Inserted 127 diodes.
    [INFO DRT-0199]   Number of violations = 6925.

It then came down to 1,343, 1,052, 689, 657, 555, 540, 531 and 529 after the
next eight iterations, which took from 1.5 to 12 minutes each and 21 minutes
for the last. The round had not ended when the run was stopped, so the stage
wrote no database, and detailed routing now writes one before its antenna
rounds (6cbe96c).

We suspected the refill, which puts a new filler or decap cell in every gap.
A test on the second pass's routed database (a script outside the
repository, 97 nets over the ratio, 206 diodes, the router bounded to one
iteration) says otherwise: with every filler placed again the router ended
its first iteration at 4,724 violations, and with only the 3,968 fillers
within 10 um of the gates replaced at 4,500. The count comes from routing
the changed nets again, not from the filler.

Reproduction
------------

The eighth pass took its synthesis, floorplan and scan replacement from the
seventh pass's build. A run of the committed scripts of 6cbe96c from
synthesis (``build_s9f``, ``NUM_THREADS=6``) gave a byte-identical netlist
and the same figures as ``build_s9d`` at every checkpoint through the global
route: 59,837 cells and -0.414 ns after detailed placement, -0.005 ns in
``mbist`` after the clock tree, the same first route (demand 682,170, no
overflow), and 64,769 cells, -0.633 ns (TNS -5.221) and +0.011 ns at the
end of the global route stage.

Not run to the end: the antenna rounds of ``build_s9d``, its three ECO
rounds, the GDS, the hand-off views and a sign-off run. The placement in
regions that do not overlap (``build_s9b``) and the spread group buffers
(``build_s9e``) were not routed to the end either.
