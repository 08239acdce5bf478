Sixth pass: compact adders and legal repairs
============================================

The fifth pass (``010_fifth_pass.rst``) ended its global route at -1.467 ns
(TNS -85.7) with three groups of violating endpoints: the subtractor's
output registers (-1.47 ns, 40 endpoints), the write data of weight bank WB0
(-1.05 ns, 60) and the bin processor's lanes (-0.64 ns, 59). It also lost
0.95 ns on the subtractor's path between the global route's repair and the
end of the stage, a loss that the run record left open. This pass reads
each of these on the fifth pass's databases, fixes them at their causes and
runs the flow again from synthesis (``NUM_THREADS`` 4 up to the global
route, 11 from the detailed route on).

The loss after the repair
-------------------------

The global route stage repairs setup with buffers and writes its database,
and a second session (``flow/reroute.tcl``) strips the repair's buffer
chains, routes, sizes, repairs hold, splits the nets that cross a macro row
and legalizes. We ran that second session again on the fifth pass's
database, step by step, with the worst path of the subtractor
(``u_sample_queue.read_ptr_0`` to ``even_sample_13``) read after each step:

.. list-table::
   :header-rows: 1

   * - Step
     - Parasitics
     - Worst slack (ns)
     - TNS (ns)
     - Subtractor path (ns)
   * - A, after sizing and hold repair
     - global route
     - -0.63
     - -24.6
     - -0.325
   * - B, the same
     - placement
     - -0.12
     - -0.9
     - +0.034
   * - C, after the band split
     - placement
     - -0.12
     - not read
     - not read
   * - D, after legalization
     - placement
     - -1.01
     - -28.0
     - -1.015
   * - E, after the new route
     - global route
     - -1.28
     - -73.2
     - -1.281

The band split changed nothing (B to C). The legalizer did (C to D)::

   total displacement      31519.1 u
   average displacement        0.5 u
   max displacement          114.2 u

It moved 4,178 cells, 307 of them by more than 20 um. The repair of the
first session had never been legalized, so all of its buffers and resized
cells were legalized here at once. The largest moves were in the spine
below the pass-through pins (349 cells moved over 5 um in the 200 um square
at x 800 to 1000 um, y 0 to 200 um): output buffers, rebuffers, tie cells
and the subtractor's cells. On the path itself the cells moved by a few um,
but the nets' capacitance doubled (``_64570_`` 13 to 24 fF) and the worst
path took another branch of the saturation.

The global route stage now legalizes its repair before it writes its
database, so that the second session routes and sizes on legal places.

Subtractor
----------

At synthesis, before any wire, the subtractor's path was already 5.29 ns
of its 7.07 ns, with 1.77 ns of it in the read pointer, its fanout buffers
and the 4-to-1 head multiplexer of the sample queue. After placement the
same path was spread over 310 um by 120 um, partly in the spine, since the
placer reads the subtractor's two-box fence as the whole south band. Its
capture clock was also 0.41 ns early, on the gated clock of
``even_sample``.

The queue ``xtc_fifo`` gets a parameter for a registered head: a register
loaded with the entry that the read pointer will select, or with the pushed
data when that entry is written in the same cycle. The subtractor's two
queues use it, so the difference starts at a register. ``make proof``
proves the two versions equal for every sequence that keeps the queue's
contract (``tb/README.md``). At synthesis the path's slack goes from 1.78
to 3.17 ns, for 46 more registers (the scan chains grow from 988 or 989 to
994 or 995). The subtractor's fence is now the south band's west part,
reaching 120 um into the spine, up to its output pins. A fence that ended at
the spine's edge stopped global placement::

   [CRITICAL RSZ-2008] buffering pin u_subtractor.request_error_reg/Q: wire step options empty

Weight update
-------------

The WB0 path ran from the lane's step register through the 32-bit add and
the saturation into the write data registers, and its cells lay in the rows
under WB0 from x 14 to 456 um. The write data registers were placed at
their macro pins along the row, and the add followed them. They are now left
to the placer (the macro's data input has most of a cycle from its
register). At this pass's global route WB0's worst endpoint improved from
-1.05 to -0.51 ns, but the add still spans x 18 to 522 um: it now follows
the weight's read registers, which are still at their pins. WB1 went from
-0.20 to -0.48 ns.

A trial that also left the weight banks' read registers to the placer made
it worse: detailed placement -0.646 ns, the tree -0.430, the global route
-0.665 ns (TNS -34.5, overflow 10), with WB0 at -0.66 ns and its add still
spread from x 17 to 586 um. It was not adopted.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Fifth pass
     - Sixth pass
   * - detailed placement, setup (TNS)
     - -0.494 ns (-5.6)
     - -0.253 ns (-1.5)
   * - clock tree, func setup (TNS) / hold
     - -0.689 ns (-16.7) / +0.040
     - -0.209 ns (-4.0) / +0.029
   * - clock tree, mbist setup / hold
     - -0.737 / +0.051 ns
     - -0.246 / +0.050 ns
   * - clock tree, shift setup / hold
     - +15.850 / +0.050 ns
     - +15.778 / +0.049 ns
   * - global route, setup (TNS) / hold
     - -1.467 ns (-85.7) / -0.057
     - -0.514 ns (-34.4) / +0.027
   * - overflow, first route / end of stage
     - 7 / 12
     - 1 / 20
   * - cells, utilization at detailed placement
     - 52,776, 54.17%
     - 53,123, 54.34%
   * - cells, utilization at global route
     - 58,937, 58.33%
     - 58,697, 58.21%
   * - scan chains, lock-up latches
     - 8 of 988 or 989, 18
     - 8 of 994 or 995, 18

Violating endpoints at the sixth pass's global route, by unit (worst slack,
count): WB0 write data -0.51 ns (61), WB1 write data -0.48 (36), lanes
-0.47 (22), crossbar -0.35 (6), subtractor -0.16 (15), butterflies -0.08
(5), aux arbiter -0.08 (9).

Detailed route
--------------

The router (11 threads, no bound on its iterations) left 59,021, 20,830,
19,149, 5,130, 3,386, 2,366, 1,726, 1,416, 1,265, 1,194, 782, 458 and 413
violations after iterations 0 to 12, close to the fifth pass's 59,641 to 958
after ten. The fifth pass's global route was routed again here at 11
threads, and its first ten iterations gave exactly the counts of the
14-thread run, so the thread count does not change the router's result. The
late iterations took 17 to 35 minutes each (8 to 11 in the first half), and
the last one removed only 45 violations, so the router was stopped in its
fourteenth iteration, and no GDS or sign-off run exists for this pass. Its
violation report is written only at the end of the run, so where the last
violations lie is not known. Its log names 400 SRAM signal pins that no
routing track reaches::

   [WARNING DRT-0418] Term u_binproc.u_sa.u_mem/A_DIN[32] has no pins on routing grid

157 on SA, 157 on SE and 86 on the delay line, the three mirrored 118.78 um
macros, whose pin edge lies 0.34 um above a Metal3 track. The floorplan now
moves them up to the track (review finding L26). Whether the router's tail
lay at these pins is not known.
