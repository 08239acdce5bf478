Ninth pass at sign-off
======================

The ninth pass (``runs/015_antennas_before_routing.rst``) had routed to zero
violations, but no pass after the second had reached a GDS, so every layout
check still stood at the second pass's figures. This record takes the
ninth pass's routed wires through a full sign-off run as they are, reads
what fails there, and follows the fixes into the flow and a tenth pass.

Routed wires at sign-off
------------------------

``build_s11b`` takes the ninth pass's ``detail_route_wires.odb`` as the
output of the antenna and ECO stages (the two stages skipped), then runs
``make handoff`` with the scripts of 4427850 (finishing, fill, GDS and
views, ``NUM_THREADS=4``) and ``signoff run signoff/xtc.toml -j 5``. So the
figures below are the routed block before its antenna round and ECO. The
run's last line::

    SIGNOFF FAIL xtc (not signed off): 19 passed; failed: rtl, crossings, routing, drc, lvs, parasitics, clocks, rebuilt, record; open: antenna, slack, electrical; not applicable: lock, frozen, levels

Routing, DRC, LVS and clocks failed only on their pending rows, which were
the second pass's and which nothing failed under any more::

    fail pending/*: nothing fails under the pending row xtc:drc: remove the row

.. list-table::
   :header-rows: 1

   * - Check
     - Second pass (99e3aee)
     - Ninth pass's routed wires
   * - Router violations, opens, shorts
     - 612
     - 0
   * - DRC on the filled GDS (862 rules and density)
     - 37
     - 0
   * - LVS (185,740 instances, 65,512 nets, 344 ports)
     - 2 shorts
     - clean
   * - Clock slew at typical (limit 150 ps)
     - 368 ps on the ring tree
     - 127.9 ps
   * - Port skew, ``clk`` slow (limit 0.5 ns)
     - 0.372 ns
     - 0.280 ns
   * - Static IR drop, VDD / VSS (limit 1.6%)
     - 0.47% / 0.42%
     - 1.114% / 0.756% (13.4 mV at the north edge's input buffers)
   * - Setup, slow, ``func`` and ``mbist``
     - -0.664 ns
     - -0.754 ns (17 endpoints, TNS -5.82 ns)
   * - Hold, worst of every mode and corner
     - -0.602 ns (shift, slow)
     - +0.041 ns (fast)
   * - Slew pins over, slow
     - 5
     - 2 (``_52903_/B1`` 2.636 ns against 2.507)
   * - Antenna nets
     - 97
     - 50
   * - Power at the workload
     - 85.6 mW
     - 81.4 mW

The drop is more than twice the second pass's. The grid has changed since
(the eighth pass keeps its via stacks to two cuts a level, L27), and the
figure stays inside the limit, so its cause was not read.

The worst setup path runs from ``u_engine.u_control.pipe_op[4]_26__reg``
through a ``nand2_1`` that drives 243 fF (1.78 ns) and an ``a21oi_1`` that
drives 85 fF (0.91 ns) to ``u_engine.u_crossbar.set1_b_sum_15__reg``, the
wire load that the ECO's sizing is for. The own checks (``make
own-checks`` on the same database) passed 7 of 7.

Three checks failed for new reasons.

Crossings. ``u_ring.u_node.u_request_sync.stage1_reg`` fed
``scan_lockup_6_25`` besides its second stage::

    fail synchroniser/u_ring.u_node.transfer_request_reg: ... stage 1 of 2 (u_ring.u_node.u_request_sync.stage1_reg) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_6_25, u_ring.u_node.u_request_sync.q_reg

The chain passed from the ring tree to the core tree right after the first
stage, so the stitch put a lock-up latch there. Lock-up latches came in with
the third pass, and no run since the second had checked crossings. The
stitch now puts each synchronizer's second stage right after its first (8
pairs) and stops if a lock-up latch would still follow a first stage
(89d20fa, L29). On the tenth pass's global route database the crossings
check passes, 12 of 12, and structure (38 listed latches), equivalence
and size pass with it.

Registers against the RTL. 69 RTL registers had no flop of their own, and
the check could not prove the next states of the 1,898 registers that they
feed::

    fail registers: 1898 of 8177 registers' next states differ from the RTL: u_binproc.aux_addr_4_, ...
    note: 69 registers of the RTL have no partner: u_engine.u_control.x_q[1], u_engine.u_control.x_q[3], u_binproc.g_lane[0].u_lane.mode[2], ...

The synthesis log shows the merges, for example
``\u_engine.u_control.issue_op_24_ -> \u_engine.u_control.x_q_1_``: Yosys's
``opt_merge`` joins flops that hold equal values. Flops now carry keep
through ``synth`` and lose it before the unused ones are cleaned (7ea6b23,
L30). On the ninth pass's sources that gives 8,006 flops instead of 7,955
and 50,534 cells instead of 50,297, and 22 of the 69 registers still have no
flop. Those are bits that ``opt_dff`` sets as constants whatever the keep;
16 of them are under ``[[retimed]]`` already, and the other six
(``aux_req[89]``, ``[105]``, ``[121]``, ``[138]`` and the butterflies'
``multiplicand[17]``) were not read. On the tenth pass's global route
database (``signoff run --only rtl``, with it standing in for the final
database) the check passes::

    PASS  rtl          7 of 7 items passed, 288 s
            note: not a full proof: 431 of 27955 compare points rest on 20000 random cycles (u_binproc.g_lane[0].u_lane.u_multiplier.sum[0]_16_, ...)

Parasitics. One net had partial parasitics::

    fail slow_1p08V_125C: 1 of 64773 loaded nets have no or partial parasitics (unrouted or open?): net36347

In the extracted network, diode ``ANTENNA_164`` and one node hang apart
from the rest of the net. Its via joins the middle of a Metal2 segment,
which the layout connects (routing and LVS pass) and the extraction does
not. Each ECO round now lists the nets with partial parasitics
(``report_parasitic_annotation``) and routes them again with the nets that
it changes (50f689f, L31); the first ECO round found this one net.

``rebuilt`` fails because ``views/`` holds the second pass's abstract and
models, and ``record`` because the recorded figures are the second pass's.
Both wait for a pass that is released.

The chain after the route
-------------------------

``build_s11a`` runs the chain from the same routed wires with ``make
detail_route`` (scripts of 4427850, ``NUM_THREADS=10``) and then ``make
eco`` with the ECO script of 50f689f (``NUM_THREADS=8``).

The antenna stage put 52 diodes on the 50 nets. The router went 2,510,
272, 213, 137, 120, 93 and then down to 0 over 22 iterations, one of which
took 1 h 56 min on one thread; the check then found one net, whose diode
took the router from 68 to 0 in 6 iterations. The stage took 8,267 s and
ends with no net over the ratio and decap in 93.5% of the free row area.

The first ECO round (``func``) found 1 net with partial parasitics, and
before its repair slow setup -0.910 ns (TNS -11.76) and fast hold -0.019 ns
on the extracted wires with the capacitance scales of sign-off. Sizing took
setup to -0.189 ns (13 cells up, 24 pin swaps), and 109 hold buffers went
in. It rerouted 630 nets. Its router went 10,628, 1,565, 1,438, 546, 469,
366, 333, 253, 241, 220, 127, 126 and 121 violations after iterations 0 to
12;
the report after iteration 8 puts them on Metal2 at the spine's corners
above TB4 and TB2 (x 800 to 1,000 um, y 400 to 700 um) and on Metal4 in y
500 to 600 um over the macro columns. Iteration 12 ran on one thread for
over an hour, and the landing stopped iteration 13, so the ``shift`` and
``mbist`` rounds, the GDS and a sign-off run of this chain did not follow.
The repair's -0.189 ns is the timer's figure before the route, with wire
load models on the nets that it buffered (EST-0027), not a routed figure.

Keep-outs at the banks' pin corners
-----------------------------------

The trial of the last record (``build_s10c``: 70 x 35 um keep-outs at the
spine end of each transform bank's pin edge, on the ninth pass's
synthesis) was routed in full as ``build_s11c`` (``NUM_THREADS=8``):

.. list-table::
   :header-rows: 1

   * - Router violations after iteration
     - 0
     - 2
     - 4
     - 6
     - 8
     - last
     - Run time
   * - ninth pass
     - 63,557
     - 18,938
     - 2,540
     - 1,500
     - 974
     - 0 after 28
     - 17,895 s at 12 threads
   * - with the keep-outs
     - 61,661
     - 16,602
     - 597
     - 235
     - 118
     - 0 after 12
     - 7,779 s at 8 threads

The keep-outs are now in the placement (37c513b, L32).

On the tenth pass (below) the router did less well: 62,665, 19,248,
19,006, 4,785 and 2,767 violations after iterations 0 to 4. Its report after
iteration 4 puts them on Metal2 just east of the keep-outs (533 in x 900 to
1,000 um, y 600 to 700 um, against 49 there on the trial) and at the
other corners. Standard-cell area in 50 x 35 um windows of the spine from
TB2's pin edge up (y 595 to 700 um) reads 60% to over 100% on all three
global routes (ninth pass, trial, tenth pass). In the windows at the pin
edge (y 595 to 630 um) from x 890 to 1,140 um, the tenth pass holds 75% to
85% and the trial 57% to 78%; one row up both hold 68% to 99%. So the
keep-outs move cells off the corner, but the spine part of C1 is full (the
fence overlap behind L27), and the crowd can settle next to them. One
routed trial is not enough to call the tail fixed.

Tenth pass
----------

The tenth pass (``build_s11e``) is the flow of 37c513b from synthesis,
which holds the four changes above (``NUM_THREADS=4`` to the global route,
8 for the router), with the global route's antenna fix of 60641fc. Its
global route stage first stopped in the antenna repair::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_24_low_0

The spares' tie nets are ``dont_touch``, which the antenna rounds on routed
wires already released for their repair; the repair at the global route now
does the same (the shared procedure of 60641fc). The stage then ended with
no overflow, setup -0.651 ns (TNS -6.17) and hold +0.023 ns, 65,412 cells
(1,119,189 um2, 58.76%), 38 lock-up latches and 8 synchronizer pairs on the
chains. The earlier stages were not run again for that fix, which does not
touch them. Its router went 62,665, 19,248, 19,006, 4,785, 2,767, 1,723,
1,362, 1,197, 955, 770 and 404 violations after iterations 0 to 10, and
the landing stopped it in iteration 11.

Not done
--------

The tenth pass's route, antenna round, ECO and sign-off (its rtl check
ran on the global route's database only); the reason of the six constant
registers without a ``[[retimed]]`` entry.
