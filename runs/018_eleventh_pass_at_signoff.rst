Eleventh pass at sign-off
=========================

The eleventh pass (record *Router time and cells torn between bands*)
routed to zero violations in 3,833 s. This record takes its routed wires to
sign-off twice: as they are, without the antenna stage and the ECO, and
through the whole chain.

Routed wires at sign-off
------------------------

``build_s12w`` takes the eleventh pass's ``detail_route_wires.odb`` as the
output of the antenna and ECO stages (the two stages skipped), runs ``make
handoff`` with the scripts of 4753474 (finishing, fill, GDS and views,
``NUM_THREADS=4``) and ``signoff run signoff/xtc.toml -j 5``. The run's last
line::

    SIGNOFF FAIL xtc (not signed off): 23 passed; failed: parasitics, clocks, electrical, faults; open: antenna, slack, rebuilt, record; not applicable: lock, frozen, levels

Parasitics and electrical failed only on their pending rows, which nothing
failed under any more; ``faults`` could not run its utilization fault,
because that build folder held no ``place.odb``. Routing, DRC (the kit's
deck and density), LVS, crossings, rtl, equivalence, gate-level bench,
power, IR drop and mutants passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Ninth pass's routed wires (4427850)
     - Eleventh pass's routed wires
   * - Setup, slow, ``func`` and ``mbist``
     - -0.754 ns (17 endpoints, TNS -5.82)
     - -0.106 ns (2 endpoints, 0.131 ns in all),
       ``u_engine.u_control.y_q_5__reg`` to ``pipe_op[1]_4__reg``
   * - Hold, worst of every mode and corner
     - +0.041 ns (fast)
     - +0.035 ns (fast)
   * - Port skew on ``clk``, slow, ``func`` (limit 0.5 ns)
     - 0.280 ns
     - 0.516 ns, ``u_binproc.u_writer.even_q_72__reg`` (1 of 189 port
       registers over)
   * - Clock slew at typical (limit 150 ps)
     - 127.9 ps
     - 133.0 ps
   * - Slew, capacitance, fanout pins over
     - 2 slew pins
     - none
   * - Antenna nets
     - 50
     - 64
   * - Static IR drop (limit 1.6%)
     - 1.114% / 0.756%
     - 1.166% / 0.759% (14.0 mV on VDD at the north edge)
   * - Power at the workload
     - 81.4 mW
     - 81.5 mW
   * - Cells, cell area, wire length
     - 64,946, 1,112,692 um2
     - 65,040, 1,116,208 um2, 5,036,259 um

The late port register sits behind the writer's clock gate
(``u_binproc.u_writer.u_load_gate``) at the end of eight buffer levels,
3.05 ns after the clock port at the slow corner in our own timing of the
same database, where the registers of its lane's result slot see 2.15 ns.

The chain through the ECO
-------------------------

``build_s12m`` runs the chain from the same routed wires, one stage script a
session in the order of ``flow/backend.mk`` (``NUM_THREADS`` 10 to 14).

The antenna stage (scripts of 017ff1e) put diodes on the 64 nets in one
round and routed them to zero violations; ``check_antennas`` then found no
net over the ratio (536 s).

The ECO's ``func`` round read -0.287 ns of setup (TNS -2.00) and -0.009 ns of
fast hold on its own extraction, where sign-off had read -0.106 ns. Its
repair sized setup to +0.021 ns (15 cells up, 18 pin swaps; wire load models
on the new nets), put in 90 buffers for 115 slew, 40 fanout and 13
capacitance misses and 88 hold buffers, and rerouted 604 nets: 9,565
violations after the first iteration, zero after the last. Its antenna
repair then found 12 nets, put in 21 diodes, and the router stopped::

    [ERROR DRT-0352] Input route guides are congested.

That session's incremental global route had ended with overflow
(``GRT-0115``); why the router read its guides as congested only in the
antenna round was not read. The rounds now leave antennas to a session of their
own after the last round (7e90e01, L35), and the ``func`` round ran again
with that script (1,312 s).

The ``shift`` round read +0.036 ns of fast hold (its repair's margin is
0.05 ns); its electrical repair resized 42 cells and put in 6 buffers, its
hold repair 2 buffers, and it rerouted 120 nets. Its router got no lower
than 8 violations up to iteration 31, and the 8 after iteration 28 were all
Metal4 shorts of four of the new nets with the supply pins of TB2 just
inside its top edge (x 750 to 778 um, y 590 to 593.6 um), the class of 90
of the 121 violations that the ninth pass's ECO router could not remove.
The ninth pass's full route put no signal wire on Metal4 over a macro (a
count over its DEF), so the ECO's router now runs with Metal4 obstructions
over the macros, taken out before the database is written (9a0faa9), and
the round ran again.

Run again with the obstructions, the ``shift`` round's router went 4,677,
466, 352, 145, 117, 96, 95, 95, 44, 44, 44, 7, 7, 5, 5, 5, 4, 4, 3 (after
iteration 18; one Metal5 short between two of its new nets at TB2's
north-east corner) and 3 up to iteration 25, and 0 after iteration 26
(1,702 s for the round).

The ``mbist`` round then read, on the extraction of the ``shift`` round's
wires, setup of -1.281 ns (TNS -16.72, 40 endpoints) at
``u_engine.g_two_units.u_butterfly0.im_sum_23__reg`` and ``re_sum_23``,
and ``u_engine.u_control.pipe_op[1]_7__reg``, where the ``func`` round had
started from -0.287 ns and ended its sizing at +0.021 ns on estimates (wire
load models on its new nets). The ``mbist`` round moved the late writer
register two levels up its tree (read there at 0.714 ns after the mean),
sized setup to -0.338 ns on its estimates and routed its 131 nets to zero
violations (1,140 s). The final antenna session repaired 13 nets in one
round to none (453 s).

The ECO'd block at sign-off
---------------------------

``build_s12M`` takes that chain through the finishing stage, ``make
handoff`` (``NUM_THREADS=8``) and ``signoff run signoff/xtc.toml -j 14``,
with the pending rows of the routed wires' run (ECO scripts of 7e90e01 for
its ``func`` round, 9a0faa9 for ``shift`` and ``mbist``). The run's last
line::

    SIGNOFF FAIL xtc (not signed off): 25 passed; failed: antenna, clocks, electrical; open: slack, rebuilt, record; not applicable: lock, frozen, levels

Antenna and clocks failed only on their pending rows; routing, DRC, LVS
(183,762 instances, 65,751 nets, 344 ports), rtl, crossings, parasitics,
faults, gate-level bench, power and IR pass, and ``make own-checks`` passes
7 of 7 on it (utilization 53.96%, decap 93.4% of the free rows).

.. list-table::
   :header-rows: 1

   * - Check
     - Routed wires (before the ECO)
     - After the antenna stage and the ECO
   * - Setup, slow, ``func`` and ``mbist``
     - -0.106 ns (2 endpoints)
     - -3.049 ns (108 endpoints, TNS -154.1),
       ``u_engine.u_crossbar.set0_twiddle_9__reg`` to
       ``u_engine.g_two_units.u_butterfly0.im_sum_23__reg``
   * - Setup, typical and fast, ``func``
     - +2.160 / +2.564 ns
     - +0.706 / +2.216 ns
   * - Hold, ``func`` slow / typical / fast
     - +0.111 / +0.068 / +0.035 ns
     - +0.178 / +0.111 / +0.057 ns
   * - Port skew on ``clk``, slow, ``func`` (limit 0.5 ns)
     - 0.516 ns
     - 0.337 ns (``u_engine.g_two_units.u_butterfly0.im_carry_19__reg``)
   * - Clock slew at typical (limit 150 ps)
     - 133.0 ps
     - 133.3 ps
   * - Antenna nets
     - 64
     - 0
   * - Slew pins over, slow
     - none
     - 2 in every mode (``_50989_/A`` 2.665 ns, ``_50661_/B`` 2.583 ns,
       against 2.507)
   * - Static IR drop, VDD / VSS (limit 1.6%)
     - 1.166% / 0.759%
     - 1.226% / 0.786%
   * - Power at the workload
     - 81.5 mW
     - 81.9 mW
   * - Cells, cell area, wire length
     - 65,040, 1,116,208 um2, 5,036,259 um
     - 65,338, 1,119,612 um2, 5,150,310 um
   * - Model arcs (3,036), largest difference
     - 14.8 ps
     - 14.9 ps

The ECO as it stands makes the block's setup much worse. Its repairs work
on estimates for the nets that they change (wire load models), and the
worst setup, now through butterfly 0, read -1.281 ns on the ECO's own
extraction after the ``func`` and ``shift`` rounds and -3.049 ns at
sign-off after the ``mbist`` round, against -0.287 and -0.106 ns before the
ECO. Where the changed nets now run, and why they are so much slower, was
not read; the wire length grew by 114,051 um (2.3%). The port-register move
brought the port skew within its limit, and the antenna sessions leave no
net over the ratio.

Own checks and views on the routed wires
----------------------------------------

``make own-checks`` on ``build_s12w``: scan shift (8 chains of 1,000 to
1,001 flops, 6,054 shift cycles), scan coverage (8,006 of 8,006 flops, 38
lock-up latches), four-state reset, spares (worst flop 147.1 um from a
group, limit 150) and TopMetal2 spacing (0 lines over 5 um, closest 3.05
um) passed. Utilization could not run, since that build folder holds no
``place.odb`` (the same reason made sign-off's ``faults`` fail); the
eleventh pass's placement reads 53.96% in ``check-floorplan``. Decap-share
failed::

    decap and fill miss the free row area by 1.788%

The open sites are the eight keep-outs at the banks' pin corners and the
rows that they cross in part, 21,250 um2 on whole sites, where no cell may
stand. The check now leaves the sites under hard placement blockages out of
the free area (6aa2c1e); on the same database it reads 0.000% open and 93.4%
decap, and the planted fault (``cut_decap``, decap cut to 40.7%) still
fails it.

``make check-model-arcs``: 3,036 port arcs at the three corners, largest
difference 14.8 ps (slow, ``scan_out[5]`` clock to output). The abstract
read back with 342 signal and 24 supply pins as placed and the outline of
2083.20 x 1602.72 um.
