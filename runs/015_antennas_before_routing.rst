Antennas repaired before routing
================================

The eighth pass's router reached zero violations, and its first antenna
round then started the router again at 6,925 violations (103 nets over the
ratio, 127 diodes). This record reads why such a round costs a second route,
moves the repair to the global route, and follows the ninth pass, which was
routed with that change. The ninth pass is the scripts of 66c1cbc from the
global route on, on the eighth pass's reproduction (``build_s9f``: 6cbe96c
from synthesis, whose scripts are the same as 66c1cbc's up to the clock
tree), ``NUM_THREADS=12``.

Why an antenna round routes again
---------------------------------

The round's router log shows a new track assignment over every guide, as
the first route had::

    [INFO DRT-0157] Number of guides:     431044
    [INFO DRT-0184] Done with 166720 vertical wires in 6 frboxes and 262860 horizontal wires in 5 frboxes.
    [INFO DRT-0199]   Number of violations = 6925.

Two tests on the second pass's routed database, outside the repository,
split the causes. A router iteration in a fresh session, with nothing
changed, kept the wires: 265 violations at 60% of the iteration, where the
database held 612 from its own route. ``repair_antennas`` on the routed
wires took out the wires of exactly the nets that it repaired (66,516 nets
with wires before, 66,419 after, for 97 nets over the ratio) and moved 17
cells for its 206 diodes. So the router keeps what it finds, and a round's
thousands of violations come from the ripped nets, the diodes and the moved
cells, which it routes into a finished design (and the refill of decap and
filler, as the last record showed, adds little). Such a round took 8
iterations to come down to 529 and was still running, so each round after
routing costs about as much as the route's own tail.

Repair at the global route
--------------------------

The global route stage repaired antennas once, with a 20% margin, and then
routed every net again from scratch. That new route changes layers, and its
wires were not checked again. Reading the eighth pass's routed report, 76
of the 116 violating pins were on Metal4's cumulative area ratio and 36 on
Metal3's, most of them 1.0 to 2.2 times the limit of 200.

Now the stage repairs with a 30% margin before the new route and again on
the final routes, three passes that reroute only the nets that they change
(66c1cbc). Ninth pass, global route stage:

.. list-table::
   :header-rows: 1

   * - Step
     - Nets over the ratio (30% margin)
     - Diodes inserted
   * - before the new route
     - 143
     - 233
   * - on the final routes, pass 1 (1,111 nets rerouted after it)
     - 96
     - 161
   * - pass 2 (91 nets rerouted after it)
     - 13
     - 16
   * - pass 3
     - 0
     - 0

The stage ended with setup at -0.633 ns (TNS -5.24), as the eighth pass's
did (-0.633 ns, TNS -5.2), and its final route from scratch had no
overflow. The overflow of the repair's own reroutes is not reported. The
stage now holds 410 diodes (233 on the eighth pass).

Smaller changes
---------------

Detailed routing and its antenna rounds are now two stages (03fc4fc): the
route writes ``detail_route_wires.odb``, and ``flow/antenna.tcl`` repairs on
it. A change to the repair then no longer routes the block again.

The ECO's legalization moved cells that the repair had not touched, and
every net of a moved cell was routed again. Now the cells whose master is
unchanged are locked during legalization (1cfe6da). On the second pass's
routed database, with the present constraints, the ``func`` round then
rerouted 861 nets instead of 1,609, and the router's first iteration ended
at 8,782 violations instead of 9,922 (both runs outside the repository,
with the router limited to a few iterations).

Detailed routing of the ninth pass
----------------------------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 6
     - 8
     - 10
     - 12
     - 14
   * - Ninth pass
     - 63,557
     - 19,884
     - 18,938
     - 4,576
     - 2,540
     - 1,500
     - 974
     - 375
     - 209
     - 138
   * - Eighth pass
     - 62,517
     - 19,174
     - 18,583
     - 3,970
     - 1,752
     - 693
     - 618
     - 218
     - 83
     - 72

The ninth pass's router then came down to 120 after iteration 16, rose to
230 in iteration 17 and reached zero after iteration 28, as the eighth's did
(58, 35, 17, 15, 15, 15, 15, 15, 10, 10 and 0 after iterations 18 to 28).
The stage took 17,895 s (4 h 58 min) at 12 threads, against 1 h 34 min at 14
for the eighth pass (other runs shared the machine for about an hour of it).
It converges more slowly than the eighth, and its late iterations run on one
thread for most of their time (iteration 14: 31 min 50 s of CPU in 30 min 8
s). At iteration 12, 185 of its 209 violations lay on Metal2, and 171 lay in
two spots: above the east end of TB2 (x 800 to 875 um, y 600 to 626 um, just
over the macro's pin edge at 593.56 um, 107) and above the west end of TB3
(x 1,200 to 1,275 um, 64). These are the corners of the spine above TB2 and
TB3 that the last two records found crowded.

Reading those two spots on the ninth pass's global route database (script
outside the repository): the cells there fill 53% and 47% of the area, with
0.18 signal pins a square micron, no more than the middle of the spine at
the same height (58%, 0.17) or a quiet part above TB4 (52%, 0.17). They are
the banks' write data selects (``o21ai``, ``nand2``, ``a21oi``), which stand
at the spine end of each bank's pins. The net with the most violations,
``net33407`` (32 at iteration 12), is a repair buffer's output that takes
one write data bit to the selects of all eight banks and to one scan input:
its loads stand at (856, 620), (1277, 620), (902, 427) and (1272, 427) among
others. So the crowding is in the wires, not the cells. Every write data bit
crosses the spine to the selects of both columns and meets the banks' read
data where it turns into the spine above TB2 and TB3. That is the next cause
to work on.

Antennas after the ninth pass's route
-------------------------------------

``check_antennas`` on the routed wires found 50 nets over the ratio (the
eighth pass 103), 36 on Metal4's cumulative area, 11 on Metal3's and 3 on
Metal2's (by the highest layer over). Twenty-two of them lie in one name
range (``net29018`` to ``net29145``) with ratios up to 1,341 against 200.
The five of those that we read are pass-through bus bits, each one net from
its input buffer at the north edge (y 1,588 to 1,595 um) to its ``pt_out``
register at the south edge (y 11 to 45 um), about 1,560 um of Metal4. The
global route's last check passed every net, and why it passed these was not
read. The antenna stage put in 52 diodes, moved 5 cells and started the
router again, which came down to 2,510, 272, 213, 137, 120 and 93 violations
after iterations 0 to 5 (the eighth pass's round 6,925 to 529 after 8). It
was stopped there, so it wrote no database and gives no antenna figure after
repair.

Timing of the ninth pass's routed wires
---------------------------------------

The routed wires were extracted with ``flow/eco_extract.tcl`` (the ECO's
extraction, capacitance scaled by 1.12 for the slow corner and 0.88 for the
fast one) and timed with ``flow/mode_report.tcl``, one session a mode and
scale, outside the chain. These are the figures that the ECO's first round
starts from, before the antenna round:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow, capacitance x1.12 (ns), TNS
     - Hold, fast, capacitance x0.88 (ns), TNS
     - Hold, slow, capacitance x1.12 (ns)
   * - ``func``
     - -0.904, -11.3
     - -0.017, -0.073
     - +0.145
   * - ``mbist``
     - -0.904, -11.3
     - -0.017, -0.073
     - +0.179
   * - ``shift``
     - +15.385
     - -0.017, -0.073
     - +0.145

The worst setup endpoints are the crossbar's ``set1_b_sum_13`` to
``set1_b_sum_16``, the path family that ended the global route at -0.633
ns. With the fast corner's capacitance scale the same slow-corner setup is
+0.009 ns, so the worst paths hang on wire load, which the ECO's sizing is
meant to take.

Keep-outs at the banks' pin corners (trial)
-------------------------------------------

A trial (``build_s10c``, the scripts of 1cfe6da with one change to the
placement, outside the repository) kept cells out of a box 70 um wide and
35 um tall at the spine end of each transform bank's pin edge, where the
router's last violations lay. From placement on at 13 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Ninth pass
     - Keep-outs
   * - Setup after detailed placement (ns), TNS
     - -0.414, -2.2
     - -1.075, -12.7
   * - Setup at the global route (ns), TNS
     - -0.633, -5.2
     - -0.199, -0.75
   * - Hold at the global route (ns)
     - +0.011
     - +0.028
   * - Overflow at the end of the global route
     - 0
     - 0
   * - Cells at the global route
     - 64,946
     - 65,452
   * - Router violations after iteration 0
     - 63,557
     - 61,661

The trial was stopped in the router's second iteration to give its threads
to the ninth pass, so whether the keep-outs shorten the router's tail is
not known. Its setup at the global route lies within the spread that the
last record saw from small changes (-0.124 ns from moving 40 buffers), so
we do not read it as a gain yet.

Not done: the ninth pass's antenna round, the ECO rounds with the locked
legalization, the GDS and a sign-off run.
