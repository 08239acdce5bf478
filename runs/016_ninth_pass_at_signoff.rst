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

The drop is more than twice the second pass's. That pass's grid had via
stacks of more cuts, which the eighth pass reduced to two a level (L27),
and the figure stays inside the limit, so it was not read further.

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
(89d20fa, L29).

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
``multiplicand[17]``) were not read. The check has not run on the new
synthesis.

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
in. It rerouted 630 nets.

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
     - 0 after 11
     - 7,779 s at 8 threads

The keep-outs are now in the placement (37c513b, L32).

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
touch them.

Not done
--------

The tenth pass's route, antenna round, ECO and sign-off; the rtl check on
the new synthesis; the six constant registers without a ``[[retimed]]``
entry.
