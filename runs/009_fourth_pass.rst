Fourth pass: derating for the router, repair without incremental detours
=========================================================================

The third pass (``008_third_pass.rst``) reached a global route with an
overflow of 3 at Metal2 and Metal4 derated by 0.2 and 0, but its detailed
route did not converge, and setup after the global route's repair stood at
-3.635 ns. This pass starts from the third pass's clock tree database (its
scripts up to the tree are those of this pass, checked by the tree stage's
rerun on bffbdd9) and changes the global route stage only. The runs use the
scripts of 742435a with that stage; the trials used a script of their own
beside the flow.

Derating
--------

Trials on the third pass's clock tree database, global route with no repair
(``global_route -congestion_iterations 10 -allow_congestion``, Metal1, Metal3
and Metal5 at 0.5, 0.3 and 0.1):

.. list-table::
   :header-rows: 1

   * - Metal2, Metal4
     - Metal2 resource
     - Overflow (Metal2 / Metal4 / total)
     - Setup on global-route parasitics (ns)
   * - 0.4, 0.1 (second pass)
     - 359,261
     - 327 / 1,381 / 1,893
     - not read
   * - 0.4, 0
     - 359,261
     - 38 / 106 / 270
     - -2.63
   * - 0.35, 0
     - 363,523
     - 39 / 187 / 352
     - -2.54
   * - 0.3, 0.05
     - 406,465
     - 68 / 197 / 391
     - -2.47
   * - 0.3, 0
     - 406,465
     - 5 / 10 / 72
     - -2.57
   * - 0.25, 0
     - 445,350
     - 0 / 1 / 17
     - -2.48
   * - 0.2, 0 (third pass)
     - 482,202
     - 3 in total
     - not read

Metal4 carries no pin access, so the flow now gives it in full and keeps
Metal2 at 0.3 for the detailed router's access to the cells' pins.

Region adjustments (``set_global_routing_region_adjustment``) were tried to
derate less in the spine beside the TB2 to TB5 rows alone. In this OpenROAD
build they corrupt the capacity of gcells that touch a macro: with the whole
die outside that spine at 0.25 and 0.1 on top of 0.2 and 0, the router
reported a Metal2 resource of 4,087,887 (-575.28%), and with boxes that avoid
the macros 70,082,207 (-11476.91%). A region adjustment of 0 over the spine
alone lowered the resource instead of leaving it. They are not used.

Repair at the global route
--------------------------

On the third pass, the global route's repair reached -1.320 ns on its own
estimates and -4.83 ns once the changed nets were routed again
incrementally. The same split held on this pass's derating, so the stage was
taken apart on the clock tree database:

.. list-table::
   :header-rows: 1

   * - After the first global route (-2.57 ns, TNS -411.6), then
     - Setup WNS (ns)
     - TNS (ns)
   * - an incremental round with no change
     - -2.57
     - -411.6
   * - ``repair_design``, incremental reroute
     - -3.53
     - -433.1
   * - hold repair alone, incremental reroute
     - -3.39
     - -495.8
   * - full repair, incremental reroute
     - -3.79
     - -432.7
   * - ``repair_design``, a new global route from scratch
     - -2.57
     - -397.8

An incremental reroute takes the changed nets, and those whose cells the
legalizer moved, round a channel that the other nets already fill: after
``repair_design`` a nand2_1 in the bin processor's front end drove 0.31 pF
(2.61 ns) where its net had been short. The stage now routes the whole design
again after each repair round.

The stage with two rounds of repair, each followed by a new global route
(``NUM_THREADS=12``):

.. list-table::
   :header-rows: 1

   * - Point in the stage
     - Setup WNS (ns)
     - TNS (ns)
     - Overflow
   * - first global route
     - -2.57
     - -411.6
     - 72
   * - round 1, resizer's estimate
     - -1.320
     - -80.3 (its own count)
     -
   * - round 1, new global route
     - -2.67
     - -280.3
     - 159
   * - round 2, resizer's estimate
     - -1.321
     - -89.3 (its own count)
     -
   * - round 2, new global route
     - -4.22
     - -383.7
     - 263
   * - after the antenna repair (jumpers and 1 round of diodes)
     - -4.988
     - -503.0
     - 263

The second round made it worse. The new routes differ from the estimates on
the nets that the round changed: the worst path after it runs from
``u_sequencer.front_valid_reg`` through an inv_1 (2.27 ns) and a nor2_1
(2.64 ns) that drive long routes. Giving timing-critical nets priority in the
router (``-critical_nets_percentage`` 10 and 30) changed nothing on the first
route (-2.57 and -2.61 ns). The stage therefore has one round.

The antenna repair that followed cost another 0.77 to 0.91 ns, because it
reroutes the nets that it changes incrementally as well. Two versions of the
stage with one round, each from the same clock tree database:

.. list-table::
   :header-rows: 1

   * - Antenna repair at the global route
     - Inserted
     - Setup WNS / TNS after it (ns)
     - Hold WNS, fast (ns)
     - Overflow at the end
   * - jumpers and diodes, incremental reroute (run d)
     - 81 jumpers on 72 nets, 306 diodes
     - -3.583 / -387.1
     - +0.033
     - 159
   * - diodes only, then a new route from scratch (run e, now the flow)
     - 487 diodes
     - -2.909 / -323.5
     - -0.106
     - 177

The first route, the repair round and the new route after it are the same in
both (-2.67 ns, TNS -280.3, overflow 159); they repeat exactly across thread
counts of 7 and 12. Run e used the stage's commands inside a loop of one round,
so its band buffers of the repair are named ``band_buffer_repair1_*``; the
committed stage has no loop.

The worst paths at the end lie in the bin processor's front end
(``tag_index`` and ``mode`` through the spectrum separators to
``first_word`` and ``second_word``, 27 gates deep), in the sequencer's group
counters, in the engine's butterflies and in the bin processor's lanes. The
front end's capture registers have only 0.17 ns of setup slack onwards (to the
SA port's address), so useful skew on its result clock gains little.

Detailed routing
----------------

The router ran on run d's global route at ``NUM_THREADS=7`` (about 20 minutes
an iteration), and on the database of the two-round version (run a) as a probe
of two iterations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Second pass (0.4, 0.1)
     - Third pass (0.2, 0)
     - Run a (0.3, 0)
     - Run d (0.3, 0)
   * - 0
     - 55,116
     - 87,541
     - 83,568
     - 77,460
   * - 1
     - 11,232
     - stopped at 69,417 (70%)
     - 45,474
     - 36,975
   * - 2
     - 10,309
     -
     -
     - 34,631

The probe's report after its second iteration (20,019 violations listed: the
report keeps 10,000 of each type; 70% on Metal2) places them where the
placement is densest: 6,011 in the spine part of channel B, most of them in
50 um tiles at x = 750 to 850 um and y = 1,100 to 1,300 um (1,275 in one tile),
where the bin processor's front end and the engine's aux port sit at 90 to
116% in the global placement; then 4,055 in the spine part of C2 and 3,061 in
that of C1, again mostly in the 50 um column at the spine's west edge
(x = 800 to 850 um), where routes from the west macro column enter the spine
beside the band buffers. The column parts of the channels have few.

Placement density behind it: the placer reports every fence's area as its
bounding box, and for channel B it raised the target density from 0.60 to
0.78 (``GPL-0302``), so the bin processor fills its channel at about 70% and
spills into the spine part beside SA.

The committed stage (7830f1f, no loop) was run again on the same clock tree
database and gave run e's figures exactly: -2.909 ns, TNS -323.520, hold
-0.106, 58,987 cells.

One placement trial
-------------------

Without the fence of channel B (the scripts of 7830f1f with that region left
out, uncommitted), the placer needed a target density of 0.67 for the region
that the bin processor then shared with the spine, instead of 0.78 for channel
B alone. The hot spot beside SA went (channel B at 40 to 70% in 50 um tiles
after detailed placement), but the spine's own units were pushed down, and the
spine beside C1, C2 and the south band rose to 85 to 107%. The global route on
its clock tree database overflowed 4,336 tracks (Metal2 1,125, Metal4 2,925)
against 72, with setup at -3.748 ns before repair; the run was stopped there.
The centre of the floor is short of room for the engine's core and the bin
processor together, while the column parts of C1 and C2 away from the spine
and the east half of the south band stay nearly empty.

Not run on this pass: the antenna rounds, the ECO and the finishing stages,
the GDS, the hand-off views and sign-off. The last full sign-off run is still
the second pass's (``007_second_pass.rst``), and ``signoff/pending`` holds its
figures.

Next
----

The router has to start from a placement without the peaks: the bin
processor's front end and the engine's aux port beside SA, and the entries at
the spine's west edge, where the band buffers of the west column stand.
Room has to come from the empty parts of the floor, by moving there the units
that do not talk to the engine's core (the pass-through registers, MBIST, the
subtractor's far side), not by loosening a fence, which only moves the peak.
Each change is judged after the router's first two iterations (about 40
minutes at seven threads), against run d's 77,460 and 36,975.
