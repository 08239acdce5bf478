Detailed route of the head's global route
=========================================

The head's run to the global route (7c339d1, ``NUM_THREADS=4``, record
``012_synthesis_mapping.rst``) was routed in detail at 11 threads with the
scripts of cbaa2d0, whose only change is a violation report every fourth
iteration (``-drc_report_iter_step 4``). The three mirrored 118.78 um macros
stand on the track grid (L26), and the router reported no off-grid pin
(no DRT-0418, against 400 on the sixth pass). Decap took 93.4% of the free
row area before routing.

The router did not converge. Its counts after each iteration, against the
sixth pass's:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Sixth pass
     - Wall time
     - Cores busy (CPU time over wall time)
   * - 0
     - 62,686
     - 59,021
     - 15 min 29 s
     - 9.5
   * - 1
     - 26,688
     - 20,830
     - 12 min 28 s
     - 9.4
   * - 2
     - 25,889
     - 19,149
     - 12 min 10 s
     - 9.1
   * - 3
     - 10,195
     - 5,130
     - 18 min 1 s
     - 6.0
   * - 4
     - 7,601
     - 3,386
     - 13 min 37 s
     - 4.7
   * - 5
     - 6,338
     - 2,366
     - 11 min 39 s
     - 4.0
   * - 6
     - 5,459
     - 1,726
     - 15 min 13 s
     - 3.3
   * - 7
     - 5,241
     - 1,416
     - 14 min 36 s
     - 3.3
   * - 8
     - 5,095
     - 1,265
     - 32 min 9 s
     - 2.4
   * - 9
     - 4,475
     - 1,194
     - not read
     - not read

From iteration 3 on, fewer and fewer of the 11 threads have work:
the remaining violations lie in one place, and the router's clips there
take the whole iteration.

Where they lie
--------------

The reports after iterations 4 and 8 (counted from 0), by place (spine is
x 788 to 1294 um, C1 is y 597 to 801 um, C2 y 257 to 461 um, the neck
between them):

.. list-table::
   :header-rows: 1

   * - Place
     - After iteration 4
     - After iteration 8
   * - Spine part of C1
     - 6,049
     - 4,637
   * - Spine part of C2
     - 882
     - 253
   * - Spine in the neck
     - 596
     - 174
   * - Column parts and the rest
     - 74
     - 31
   * - Metal2 of all
     - 5,318
     - 3,305

After iteration 8, 4,331 of the 4,637 in C1 lie within 50 um above
the TB2 and TB3 rows (y 600 to 650 um), at the two corners where the neck
opens into C1: x 800 to 950 um beside TB2 and x 1100 to 1294 um beside TB3.
That is where the capture registers of TB2 and TB3 stand in their blocks at
the spine end, and where the traffic from the south half turns out of the
neck. Of the 1,136 signal nets named there, 627 are driven by logic cells
(the crossbar's and the aux port's multiplexers and the banks' write data
selects), 202 by fanout buffers, 94 by band buffers, 43 by capture
registers and 24 by the aux port's write data registers. The global route
saw it only faintly: 29 of its 137 overflowed tracks at the end of the
stage lay there, one a gcell.

The cells are the cause. Cell area in 50 um bins of the spine, as a share
of the bin:

.. list-table::
   :header-rows: 1

   * - Stage
     - Spine part of C1
     - Spine part of C2
     - Neck
   * - Global placement
     - 45 to 94%, mean 68%
     - 29 to 89%, mean 62%
     - 16 to 53%, mean 40%
   * - Detailed placement
     - 54 to 100%, mean 77%
     - 43 to 93%, mean 71%
     - 17 to 55%, mean 43%
   * - Global route
     - 67 to 106%, mean 87%
     - 43 to 101%, mean 78%
     - 20 to 74%, mean 50%

Re-running the unit
assignment of ``flow/place.tcl`` on the placed database shows why: the
spine part of C1 (about 103,000 um2) held 38,409 um2 of spine units and
29,880 um2 of C1's units, that of C2 34,209 and 27,463 um2. C1 and C2 are
fences of two boxes, which the placer takes by their bounding box, so both
reach across the spine, and the sums show that the placer spreads each
fence's cells to the target density without counting the other fence's
cells there. The repairs,
the tree and the band buffers then add about 20 points.

Trial: fences of one side each
------------------------------

A trial fenced C1 and C2 by side (TB0, TB2, the framer and butterfly 0 in
the west part of C1; TB1 and TB3 in its east part; TB4 and TB6 west and
TB5, TB7 and butterfly 1 east in C2), each as one box, so that no fence
overlapped the spine's. The placer's timing-driven pass stopped twice:

::

   [CRITICAL RSZ-2008] buffering pin _77797_/Y: wire step options empty
   [CRITICAL RSZ-2008] buffering pin u_engine.u_aux.return_bank\[3\]_0__reg/Q: wire step options empty

the first with boxes ending at the spine's edge, the second with boxes
reaching 60 and 150 um into it. With the second net kept out of that pass
(``set_dont_touch`` during global placement only) and a reach of 150 um,
it placed. The spine parts of C1 and C2 fell to a mean of 53% and 45% at
global placement (64% and 56% after detailed placement). But the 150 um
beside TB2 that the west fence reached stood at 77 to 97% after detailed
placement, and the global route went from an overflow of 28 to 1,268:

.. list-table::
   :header-rows: 1

   * - Figure
     - Head
     - Side fences
   * - Setup after detailed placement (ns, TNS)
     - -0.514 (-4.5)
     - -1.591 (-15.1)
   * - Setup after the tree, func / mbist / shift (ns)
     - -0.062 / -0.074 / +15.354
     - -0.366 / -0.352 / +15.101
   * - Hold after the tree, func (ns)
     - +0.036
     - +0.036
   * - Overflow at the first global route
     - 28
     - 1,268
   * - Demand at the first global route (gcell tracks)
     - 709,718
     - 776,648

The butterflies and banks that work with both columns pay a crossing of the
spine on every net to the far side, so the trial was stopped there and not
adopted. The next fix has to take cells out of those two corners without
splitting the engine by column: a spine fence that does not overlap the
channels' fences, or room for the spine units in the channel centres, as
the plan has them.

Trial: one engine fence
-----------------------

A second trial put every engine unit, the framer, the sequencer, MBIST and
the pass-through registers into one fence spanning C1, the neck and C2 over
the full width, with no spine fence, so that nothing overlapped. The placer
took the four macros of the neck (TB2 to TB5) for free area: it put cells
on them (11 to 42% of the bins over those macro rows), legalization moved
cells by up to 212 um, and setup after detailed placement was -10.081 ns
(TNS -1,534). With placement blockages over those macros during global
placement the placer diverged:

::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

So a fence must not contain a macro, and this trial was dropped too.

A third trial kept the fences for the first global placement and then ran
a second one without fences from its positions
(``global_placement -skip_initial_place``), so that the spreading would
see every cell at once. ``-incremental`` skipped every instance as placed.
The run from the fenced positions ended at -42.5 ns of setup at the
placement checkpoint, and it was stopped there on that figure. That was a
misreading, because the checkpoint drops the placer's buffers and the head
shows -41.5 ns there too. Read on its placement afterwards
(``014_band_crossings_and_regions.rst``), the trial fails for another
reason: without fences the units left their bands, about 41,000 um2 of C1's
units for C2's rows and 29,600 um2 of channel B's units for the spine part
of C1.

Not run
-------

The router was stopped during iteration 10, so the head has no routed
database and none of the stages after it ran. The ECO stage now repairs in
three rounds, ``func``, ``shift`` and ``mbist`` (7d2d850); its first round
was run on the second pass's routed database with the current constraints
and the router bounded to two iterations: setup went from -0.840 to
-0.253 ns by sizing alone, hold repair added 83 buffers, and 1,609 nets were
routed again. Its antenna round then stopped on a spare's tie net:

::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_53_low_0

The spares' tie nets are dont_touch, so that no repair buffers them, and
the same stop would have ended the detailed routing stage at its first
antenna round. The antenna rounds now release those 243 nets while the
diodes go in (3a36114). Run again on the same database with that change,
the first round put 239 diodes on the 104 nets over the ratio (9 left), and after
the second round 2 nets were left over it (with the router bounded to two
iterations, on a database that the router had left with 612 violations).
The test was stopped in the third round, so the rounds for ``shift`` and
``mbist`` have not run.
