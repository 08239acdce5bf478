Fifth pass: room for channel B, a fence for the spine, faster front end
======================================================================

The fourth pass (``009_fourth_pass.rst``) ended at a global route with setup
at -2.909 ns, and its detailed route fell too slowly to finish (77,460,
36,975 and 34,631 violations after three iterations). Its violations gathered
where the placement was densest. This pass changes the floorplan, the
placement fences, one RTL module and the repair steps, and runs the whole
flow again from synthesis (``NUM_THREADS`` 4 to 7 up to the clock tree, 14
from the global route on).

Where the cells were
--------------------

Cell area over row area in each part of the floor, at the fourth pass's
global route (run e). A band's ``W`` and ``E`` are its column parts, ``S``
its part of the spine:

.. list-table::
   :header-rows: 1

   * - Part
     - Fourth pass, global route
     - Fifth pass, global route
   * - channel B, W / S / E
     - 76.2% / 79.8% / 78.1%
     - 62.5% / 55.0% / 61.3%
   * - C1, S
     - 83.7%
     - 78.4%
   * - C2, S
     - 79.5%
     - 77.2%
   * - south band, S
     - 36.6%
     - 76.5%
   * - C1 W / E, C2 W / E
     - 43.3% / 24.5%, 20.6% / 18.9%
     - 42.4% / 30.3%, 22.5% / 20.3% (global placement)
   * - 50 um tiles over 90% (over 80%)
     - 132 (198)
     - 71 (131)

Two causes stood out in the placer's log and in these figures. The placer
takes a fence of two boxes by its bounding box (``GPL-0015 Region area:
731869.862 um^2`` for channel B, the band's full width), so the bin
processor's fence covered the spine part of channel B too, and the spine
units, which had no fence, gathered there beside it: the sequencer, the
engine's control and the third read port's queue. And the bin processor alone
needs 568,146 um2 with its cell padding, 77.6% of channel B, so the placer
raised the band's target density to 0.78 (``GPL-0302``) while C1 and C2 were
under half full.

The fixes: channel B takes 52% of the open height instead of 44% (448 um
against 370; C1 and C2 207 um against 236; the band above the delay line 80
um against 100), the spine units get a fence of their own (the spine from the
south edge up to channel B), and the placer's target density is 0.52 instead
of 0.60, since the repairs and the tree add about 12 points where the logic is
busiest. Channel B's target is then raised only to 0.64. The spine units
that left channel B moved south: the spine part of the south band went from
36.6% to 76.5%, as full as the spine parts of C1 and C2.

A first version of the spine fence reached 250 um into the column parts on
each side, to give the spine units more room. Its global route overflowed on
8,569 tracks (Metal4 3,769), most of them over TB1 and SE and in C1 just east
of the spine (``runs/congestion.png`` shows the committed run's first route
instead). Cells of
the spine units in the column parts there drove nets north over the macro
rows. A reach of 100 um still gave 2,872; the spine alone gave 7 at the first
route. The spine alone is committed.

Front end
---------

At the fourth pass's global route the worst paths ran from the front end's
``tag_index`` and ``mode`` through the operand select and the separators to
``first_word`` and ``second_word`` (-2.413 ns on the first, 27 gates). Half of
the path was one of the four rounding adds of a separator, which synthesis
built as a carry chain::

     0.292    4.476 ^ _32525_/Y (sg13g2_nand4_1)
     ...      (16 stages of a21oi, o21ai and a21o, about 0.3 ns each)
     0.230   11.422 v _32675_/Y (sg13g2_xnor2_1)
     0.266   11.688 v _32677_/X (sg13g2_mux2_1)
    -2.413   slack (VIOLATED)

The separator now runs its adds on the Kogge-Stone adder that the lanes and
butterflies already use (rounding half as the carry of an extra low bit, the
constant of each difference folded in by one carry-save level). A Yosys miter
of the old and the new module proved them equal (``sat -prove-asserts``), and
failed on a copy with one constant changed. The bench and sign-off's
``design``, ``bench``, ``coverage`` and ``mutants`` pass on the change. The
mutant draw changed with the netlist: one new survivor (6) cannot change any
output, and ``tb/README.md`` gives the reason. At this pass's global route
the front end's worst endpoint is at -0.04 ns.

Rebuffer chains
---------------

The placement stage's setup repair left 43 chains of four or more single
buffers in series (988 buffers, the longest 51 ``rebuffer`` cells), and one
of them made a lane multiplier path 6.5 ns long. Only the clock tree stage
removed such chains, so the placement report and the global route carried
them. Stripping them on the placement database of the 250 um fence trial
(above) took setup from -2.051 to -1.511 ns, and a repair without new buffers
to -0.205 ns (before the band split). With the stage changed, the committed
run ends its detailed placement at -0.494 ns (TNS -5.6). Every stage that repairs setup now strips them and repairs again
without buffers. In the global route stage ``remove_buffers`` then stopped
with signal 11 in ``grt::GlobalRouter::removeNet`` (in a test on this run's clock
tree database after a global route it had removed 200 single rebuffers
without trouble), so the chains come
out in a second session (``flow/reroute.tcl``) before its first route. The
ECO's setup repair only sizes, swaps and clones, for the same reason.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - Clock tree, func (placement parasitics)
     - -0.689
     - -16.7
     - +0.040
   * - Clock tree, mbist / shift
     - -0.737 / +15.850
     - -18.5 / 0
     - +0.051 / +0.050
   * - First global route (overflow 7)
     - -1.65
     - not read
     - -0.16
   * - Setup repair with buffers, on its own estimates
     - -0.719
     - -34.9
     -
   * - New session: 388 chained buffers out, new route
     - -0.72
     - -37.0
     -
   * - Sizing and hold repair
     - -0.635
     - -28.6
     - -0.094
   * - Band split, legalization, new route
     - -1.28
     - -73.2
     -
   * - Antenna diodes (445), new route: end of the stage
     - -1.467
     - -85.7
     - -0.057

Overflow at the end of the stage is 12 (Metal2 2, Metal3 1, Metal4 5,
Metal5 4), with 58,937 cells at 58.33% utilization. The worst endpoints are
now the subtractor (-1.47 ns, 40 endpoints: the sample queue's read select
and the 10-bit difference, again a carry chain, and its capture register
clocked 0.42 ns before the launch) and WB0's write data (-1.05 ns, the weight
update's step and sum). The band split after the repair costs 0.65 ns, as on
the fourth pass.

Detailed route
--------------

Run e of the fourth pass, routed again as a baseline with the committed
stage at 7 threads, gave 72,759 violations after its first iteration (run d:
77,460).

The fifth pass's global route database was routed by the flow's stage at 14
threads, with no bound on the iterations. Decap took 94.0% of the free row
area before routing.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 59,641
     - 8.9
   * - 1
     - 20,050
     - 8.0
   * - 2
     - 19,376
     - 8.1
   * - 3
     - 4,983
     - 10.8
   * - 4
     - 2,804
     - 6.7
   * - 5
     - 2,130
     - 5.6
   * - 6
     - 1,662
     - 5.1
   * - 7
     - 1,490
     - 5.8
   * - 8
     - 1,061
     - 9.7 (CI ran beside it at 4 threads)
   * - 9
     - 958
     - 14.3 (the same)

The fourth pass's runs gave 77,460, 36,975 and 34,631 after their first
three iterations, and the second pass 55,116, 11,232 and 10,309. The router
was stopped in its eleventh iteration, to give the machine to the subtractor
trial below, since at about 10% fewer violations an iteration it could not
have finished, and the chain after it, before this landing. It writes its
violation report only at its end, so where the last violations lie was not
read. No GDS, antenna, DRC, LVS, extracted timing or sign-off figure exists
for this pass.

Subtractor trial
----------------

With the front end fixed, the subtractor's output registers were the worst
endpoints at the global route (-1.47 ns, 40 endpoints)::

     0.414    3.916 v _64562_/X (sg13g2_mux4_1)
     ...      (the difference: 20 stages, mostly a21oi and o21ai)
     0.263   11.082 ^ rebuffer38359/X (sg13g2_buf_2)
     2.472    9.992   clock network delay (propagated)
    -1.467   slack (VIOLATED)

A version of the subtractor with both differences on the prefix adder (a +
~b + 1, the carry in an extra low bit) was proven equal to the old module by
Yosys (``equiv_make``, ``equiv_induct`` after ``async2sync``: 1,464
equivalence cells), and the proof failed with the carry bit changed. The
bench and sign-off's ``design``, ``bench``, ``coverage`` and ``mutants``
passed on it, with the same survivors. Taken through the flow to the clock
tree at 14 threads, it made things worse: the subtractor path was -3.02 ns
before the tree's repair (-2.05 on the committed run) and still ran through
a chain of a21oi and o21ai cells after mapping, and the stage ended at
-1.824 ns (TNS -72.0) against -0.689. The change was not adopted, and the
run was stopped in its global route.

Not done and next
-----------------

* The router run to its end, its antenna rounds, the ECO on extracted
  parasitics, the GDS, the hand-off views and a full sign-off run. The global
  route database is kept outside the repository, and ``make detail_route``
  rebuilds it from the committed scripts.
* Setup: the subtractor path needs a look at its mapped logic (the prefix
  adder did not survive as such) and at the capture clock of its output
  registers, which arrives 0.42 ns before the launch clock of the queues.
* The band split after the global route's repair costs about 0.65 ns. A
  rerun of that part of the stage on this run's database (after the sizing
  and hold repair: -0.63 ns) put the loss on the subtractor: its output
  registers went from -0.32 to -1.28 ns through the split, the legalization
  and the new route, and WB0's write data from -0.62 to -0.92. The
  subtractor's queues and output registers sit in the south band on both
  sides of the spine's west edge, east of the delay line (268 of its named
  cells in the column part, 247 in the spine). Its worst path after that
  step holds no band buffer, so the loss comes with the legalization or the
  new route; which of them is the next thing to read.
