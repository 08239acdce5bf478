Layout of the MBIST entry repair
================================

The new-RTL run of record *MBIST entry and status crossing* (``make signoff``
from a fresh clone of 000b7d8, ``NUM_THREADS=8``) routed the repaired RTL and
cleared its antennas, then stopped in the ECO's ``func`` round. This record
gives the two ECO faults that it showed (design review L42 and a setup gap),
their fixes, and the run that continued from its routed database to the
hand-off views and sign-off.

ECO legalization
----------------

The round had sized four drivers over their capacitance limit and eleven
cells on setup paths, then legalized. Each pass moved a different neighbour
more than 5 um, and after the fourth the round stopped::

    ECO func: cells moved more than 5 um in legalization 4, back to their sites: _53400_ _53853_ _74680_
    Error: eco.tcl, 254 ECO func: 3 cells still more than 5 um from their sites after four legalizations

A debug copy of the round printed the changed cells beside each cell that
moved too far. They were two inverters grown to ``inv_4`` for capacitance
(``_48628_``, ``_48847_``) and two cells grown by the setup repair
(``_53853_`` and ``rebuffer35789``, the latter from ``buf_2`` to ``buf_8``).
The check on room before the repair looks only at the next size of a cell,
and the capacitance repair does not look at room at all. Putting each pushed
neighbour back freed the next one in the row, so the loop could not end.

Now a neighbour that moves more than 5 um goes back to its site, and every
unchanged cell beside the changed cells next to it goes back to its site and
is locked as well, so that those changed cells must find room themselves. A
changed cell may move up to 25 um, since its own nets are routed again in any
case, and one that moves further goes back to its old master and site
(ea90050). On the same database the round then legalized in two passes with
no repair dropped, the four changed cells moving 14 to 23 um. With a 5 um
limit for changed cells as well, all four repairs were dropped in the second
pass, which would have left two drivers over their capacitance limit.

Slow wires into butterfly endpoints
-----------------------------------

With the legalization fixed, the ``func`` round's repair reached -0.020 ns on
its estimates, and the extraction after its route read -0.053 ns at three
endpoints of butterfly 0. The ``mbist`` round could change one cell and
reached -0.047 ns. Each endpoint was fed over about 250 um by an ``xnor2_1``,
which has no larger size, with a slow edge at the flop:

=================================================  ============  ========
Endpoint                                           Slack (ns)    Slew (ns)
=================================================  ============  ========
``u_butterfly0.im_sum_22__reg/D``                  -0.053        0.828
``u_butterfly0.im_sum_30__reg/D``                  -0.047        0.967
``u_butterfly0.im_sum_23__reg/D``                  -0.041        0.689
=================================================  ============  ========

On the worst path the last wire took 0.678 ns and the flop's setup time rose
to 0.536 ns. The ECO's repair only sizes cells and swaps pins, so it had no
move left there. An endpoint that the sizing leaves below the margin (0.05 ns)
and that is fed alone by a wire with more than 0.5 ns of slew now gets a
``buf_4`` beside the wire's driver (f7c1fd3). The ``func`` round's estimate
after legalization went from -0.020 to +0.054 ns.

The run
-------

``make signoff`` ran in a clone of f7c1fd3 (``NUM_THREADS=8``, beside the lock
folder) on a copy of the new-RTL run's build. The scripts and RTL of every
stage up to the antenna stage are unchanged since 000b7d8, so make started at
the ECO. Stage times in seconds:

==================================  =====
Stage                               Time
==================================  =====
ECO ``func`` round                  1500
ECO ``shift`` round                  725
ECO ``mbist`` round                  686
ECO antenna stage                   1258
extractions, three                    73
finishing and GDS                    191
hand-off views                       162
==================================  =====

The ``func`` round changed 18 cells (three of them the wire buffers) and
rerouted 89 nets, and its extraction read +0.022 ns. The ``mbist`` round
resized one cell (estimate +0.064 ns) and the ``shift`` round one driver for
capacitance. The antenna stage put in three diodes over two rounds and ended
with no violation. The views were copied into ``views/`` and the pending list
emptied in the clone before ``signoff run`` began, so the ``rebuilt`` check
compared the new views.

Sign-off's last line::

    SIGNOFF FAIL xtc (not signed off): 31 passed; failed: record; not applicable: frozen, levels
    record fail excepted_endpoints : 380, recorded as 340 (within 0.02)

==================================  =================  =================
Figure                              Release 1.1        This run
==================================  =================  =================
setup, slow, func and mbist         +0.021 ns          +0.012 ns
hold, fast                          +0.030 ns          +0.029 ns
cells as placed                     65,127             65,280
wire length                         5,051,149 um       5,149,364 um
power at the workload               81.65 mW           82.42 mW
IR drop, VDD and VSS                1.202%, 0.779%     1.011%, 0.827%
port skew, clock slew (typ)         0.378 ns, 133.1    0.366 ns, 139.2
                                    ps                 ps
excepted endpoints                  340                380
router violations, DRC, LVS         0, 0, clean        0, 0, clean
==================================  =================  =================

The worst setup path runs from ``u_crossbar.set0_twiddle_7__reg`` to
``u_butterfly0.im_sum_24__reg``, one of the two slow wires that the
``mbist`` round's sizing brought above the margin. The 40 new excepted
endpoints are the ring node's status registers behind the new crossing. Our
own checks passed six of seven and each failed on its planted fault. The
spare-cell check failed::

    farthest flop u_engine.u_tb0.u_port.wdata_q_0__reg, 150.3 um from a group
    FAIL spare-cells: 73 groups, worst flop 150.3 um from one (limit 150), spares 0.89% of instances

while the finishing stage's report counted no flop farther than 150 um, so
the two measure the distance differently. The model arcs agreed within
16.9 ps over 6,096 arcs, the abstract passed, MBIST faults read back 13 of 13
on the final netlist with STATUS right at the end of the run, and with the
fill extracted setup read +0.002 ns and fast hold +0.034 ns.

What was not run
----------------

No ``signoff run --record`` or ``--release`` on this layout, and no
clean-checkout ``make signoff`` from synthesis. The integration notes'
generated tables were not updated from this run.
