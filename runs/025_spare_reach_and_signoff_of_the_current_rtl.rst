Spare reach and sign-off of the current RTL
===========================================

The ECO run of record *Layout of the MBIST entry repair* left two items
open: the recorded figures, which were still release 1.1's, and our
spare-cell check, which found one flop 150.3 um from every spare group
against its limit of 150 um. This record gives the cause of the second, the
ECO's new top-up of spare groups, the two runs that it took, and the
sign-off of the result.

Two measures of reach
---------------------

The spare stage places its groups by the distance from a group's first site
to the centres of 10 um bins of flops, and the finishing stage counted with
that measure, so it reported no flop over 150 um. Our check measures from
each flop's centre to the centre of the nearest group, the mean of its
cells' centres. By the check's measure the flop
``u_engine.u_tb0.u_port.wdata_q_0__reg`` was already 150.3 um from every
group on the spare stage's own database, and it stayed there through
routing. On the routed database of the current RTL the flops stood as
follows (design review L45):

=====================  ======
Farther than (um)      Flops
=====================  ======
150                    1
148                    2
145                    8
142                    23
140                    46
=====================  ======

The spare stage is unchanged, because every stage before the ECO must stay
as it built the routed database. Instead the ECO now puts a new group of the
spare stage's cells (``nand2_1``, ``nor2_1``, ``inv_1``, ``buf_1``,
``mux2_1``, ``dfrbpq_1`` and their ``tielo`` cells) on the free sites around
every flop that is more than 145 um from a group by the check's measure,
within 60 um of it, and the finishing stage reports by that measure
(``flow/spare_reach.tcl``).

Two trials
----------

In the first trial the top-up ran before the ``func`` round's repair.
``spare_77`` took free sites beside setup paths of the subtractor, the
repair then had no room to grow ``_53853_``, which went back to ``nand2_1``,
and the round's estimate after legalization read -0.210 ns against +0.054 ns
without the new groups. The top-up now runs after the last legalization, on
the sites that the repair left free (6c9a472).

The ECO run of 6c9a472 then gave six new groups and a worst flop of 144.9 um,
but sign-off failed ``electrical`` at every mode and corner::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_9_u_engine.u_crossbar.operand_clk/X 9 (at most 8)

The spare flop of ``spare_78`` had gone onto the clock net of its flop
(``u_engine.u_crossbar.set0_twiddle_1__reg``), whose leaf buffer already
drove eight flops. The spare flop now takes that net only if it has fewer
than eight loads, and otherwise the clock net of the nearest flop within
60 um that has room (17f1fd0). ``spare_78`` now sits on a leaf of butterfly
0's product clock.

The run
-------

``make signoff`` ran in a clone of 17f1fd0 (``NUM_THREADS=8``, beside the
lock folder) on the new-RTL run's build through the antenna stage. Once the
views were built, its sign-off run was stopped and made again with the new
views in ``views/``, the pending list empty and ``--record``. Then the own
checks, their planted faults, the model arcs, the fill timing and the MBIST
fault runs ran as ``make signoff`` runs them. Stage times in seconds:

==================================  =====
Stage                               Time
==================================  =====
ECO ``func`` round                  1434
ECO ``shift`` round                  688
ECO ``mbist`` round                  594
ECO antenna stage                    674
finishing and GDS                    177
hand-off views                       188
==================================  =====

The ``func`` round changed 66 cells, 48 of them the six new groups, and
rerouted 113 nets, and its extraction read +0.054 ns. The ``shift`` and
``mbist`` rounds each changed one cell, and the antenna stage put in one
diode.

Sign-off's last line::

    SIGNOFF PASS xtc: 31 passed; not applicable: frozen, levels, record

and our spare-cell check::

    farthest flop u_engine.u_tb4.u_port.wdata_q_0__reg, 144.9 um from a group
    PASS spare-cells: 79 groups, worst flop 144.9 um from one (limit 150), spares 0.97% of instances

==================================  ===============  ===============  ===============
Figure                              Release 1.1      ECO run f7c1fd3  ECO run 17f1fd0
==================================  ===============  ===============  ===============
setup, slow, func and mbist         +0.021 ns        +0.012 ns        +0.015 ns
hold, fast                          +0.030 ns        +0.029 ns        +0.029 ns
spare groups, worst flop            147.1 um         73, 150.3 um     79, 144.9 um
cells as placed                     65,127           65,280           65,326
wire length                         5,051,149 um     5,149,364 um     5,150,113 um
power at the workload               81.65 mW         82.42 mW         82.43 mW
IR drop, VDD and VSS                1.202%, 0.779%   1.011%, 0.827%   1.011%, 0.827%
excepted endpoints                  340              380              380
router violations, DRC, LVS         0, 0, clean      0, 0, clean      0, 0, clean
==================================  ===============  ===============  ===============

The worst setup path is the same as in the run of f7c1fd3, from
``u_crossbar.set0_twiddle_7__reg`` to ``u_butterfly0.im_sum_24__reg``. Our
own checks passed 7 of 7 and each failed on its planted fault. The model
arcs agreed within 16.9 ps over 6,096 arcs, the abstract passed, MBIST
faults read back 13 of 13 on the RTL and on the final netlist with STATUS
right at every phase, and with the fill extracted setup read +0.005 ns and
fast hold +0.034 ns.

Clean-checkout run
------------------

``make signoff`` ran from a fresh clone of 944c7dd with an empty build folder
through detailed routing (``NUM_THREADS=8``), then in a fresh clone of
17f1fd0 on that build from the antenna stage on, pulled to 846052f (the
views and figures of the ECO run) before its sign-off began. The two commits
run the same scripts and RTL up to the antenna stage. Its routed wires and
its antenna stage's database were byte for byte those of the new-RTL run,
and its final DEF and six Liberty models those of the ECO run of 17f1fd0
(the GDS files differ in their time stamps). The router took 33 iterations
and 10,735 s, the antenna stage two rounds and 5,549 s. Sign-off's last line::

    SIGNOFF PASS xtc: 32 passed; not applicable: frozen, levels

with the record check at 16 of 16 items. The own checks, their faults, the
model arcs, the fill timing and the MBIST fault runs gave the figures above.

What was not checked
--------------------

The spare stage still uses its own measure, so a new layout run depends on
the ECO's top-up for the reach. The sign-off run of the ECO run was made by
hand in place of the one inside ``make signoff``, because its views had to be
in ``views/`` first.
