First full pass to a filled GDS and a full sign-off run
=======================================================

The RTL of 92d3ad3 went through the whole flow once with the floorplan and
placement of 99e96b8 and the global-route repair of acd61bb, on 12 to 14
threads (detailed routing as in c973ec5, without its antenna repair at
global routing): placement, scan stitching, spares, clock tree with hold repair in
every mode, global routing with repair, decap, detailed routing bounded to
eight iterations (``DETAIL_ROUTE_ITERATIONS=8``), filler, extraction, GDS and
fill. ``signoff run signoff/xtc.toml`` then judged the result with every group.
The pass was meant to show every class of miss, and it does.

Stages
------

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Overflow or violations
     - Cells
   * - detailed placement
     - -0.033
     - -0.301 (before the tree)
     -
     - 56,864
   * - clock tree, func / mbist / shift
     - +0.059 / +0.052 / +18.44
     - +0.043 / +0.050 / +0.050
     -
     - 61,247
   * - global route before repair
     - -2.017
     - -0.326
     - 331 overflowed tracks
     - 61,247
   * - global route after repair
     - -0.267
     - -0.179
     -
     - 62,028
   * - detailed route, 8 iterations
     - -4.515 (extracted)
     - -0.255 (extracted)
     - 204 router violations, 345 antenna nets
     - 62,028

Decap fills 92.6% of the free row area. The router's count fell 52,978,
9,793, 593, 275, 254, 214, 205, 204 over its eight iterations. Two longer
runs were stopped: one at twenty iterations, whose iterations grew to 8 to 17
minutes each on one thread with 73 to 188 violations left.

Antenna repair after routing failed, because decap and filler close every gap
and the diodes find no site::

    [INFO DPL-0034] Detailed placement failed on the following 887 instances:
    [ERROR DPL-0036] Detailed placement failed.

Repair at global routing instead stopped in its reroute with
``[ERROR GRT-0232] Routing congestion too high``, so the flow now repairs there
with ``-allow_congestion`` (not yet run through routing).

Sign-off
--------

``SIGNOFF FAIL xtc (not signed off): 21 passed; failed: rtl, crossings,
routing, antenna, drc, lvs, slack, clocks, electrical, record``. The tool's
own lines, shortened:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - ``setup/func/slow_1p08V_125C: -5.4658 ns ... 2184 of 17840 endpoints miss``;
       typical -0.085 ns, fast +2.015 ns; shift +13.00 ns. Hold -0.723 ns
       (slow), -0.367 ns (typical), -0.154 ns (fast) on scan inputs of the delay
       line's pin registers; recovery -2.064 ns on the core reset's fanout.
   * - electrical
     - ``slew/func/slow_1p08V_125C: 2023 pins over``,
       ``capacitance/func/slow_1p08V_125C: 481 pins over; worst fanout25932/X 763.4 fF (at most 300)``,
       five clock buffers with a fanout of 16.
   * - clocks
     - clock slew 497.8 ps at the typical corner (limit 150); port skew 2.32 ns
       in shift (limit 1.2), 0.65 ns in func (limit 0.5).
   * - routing
     - 211 router violations, 188 of them ``Short/Metal4`` between the SRAM
       supply and signal wires over the macro rows; 30 shorts in the trace.
   * - antenna
     - ``345 nets break an antenna rule``, worst ratio 428.8 against 200.
   * - drc
     - 237: GFil.d 207 (GatPoly fill at the north die edge), M2.j and M3.j
       (global density under 35%), M2Fil.h 8, M2.b 2, M4.b 6, M4.e 5, M5.b 1,
       M1Fil.a2 1, M1Fil.b 5.
   * - lvs
     - one short of VDD, VSS and a signal at ``_32262_``.
   * - rtl
     - ``3900 of 7968 registers' next states differ from the RTL``, with 311
       RTL registers and 190 netlist registers without a partner. Flops are
       named after their output wire, so most do not pair; ``equiv``
       (synthesis against the layout) and ``gatesim`` (24 runs on the final
       netlist) pass.
   * - crossings
     - 47 crossings had no entry. They are listed since, and a second run
       passes ``crossings`` (13 of 13).
   * - record
     - no row in ``runs/signoff.csv``. A second run with ``--record`` on the
       same layout, after the crossings were listed, wrote it and gives
       ``SIGNOFF FAIL xtc (not signed off): 22 passed; failed: rtl, routing,
       antenna, drc, lvs, slack, clocks, electrical``.

Passing: lock, design, size, bench, structure, placement, parasitics,
corners, equiv, grid, coverage (98.9% of lines, 98.2% of branches),
constrained, exceptions, sdc, macros, gatesim, power (83.9 mW), ir (VDD
0.49%, VSS 0.41% at the workload's power), mutants, goals and faults. The
DRC step took 34 minutes of the 40.

Own checks on the same layout: scan shift through all eight chains of the
final netlist, four-state reset, utilization (53.00% at the placed
checkpoint), spare cells (76 groups, worst flop 147.7 um, 0.98%) and decap
(92.6% of the free row area) pass. The scan shift check first failed to read
the chain report, which listed only each chain's ends; the stitcher now
writes every flop in shift order, and the report of this pass was written
again from the same placed checkpoint (the chains' ends are identical).

The cause of most timing and electrical misses
----------------------------------------------

Setup read -0.27 ns on global-route estimates and -5.47 ns at sign-off, and
2,023 pins break the slew limit at the slow corner. The wires are not longer
than planned (5.37 m detailed against 6.55 m global), but each micron carries
twice the capacitance that the flow assumed. The extracted SPEF holds 993 pF
of wire capacitance on 5.37 m of wire, 0.185 fF/um on average, while the
technology LEF's area and edge values that the flow's estimates use give
about 0.093 fF/um on a minimum-width Metal2 or Metal3 wire. Every repair from
placement to global routing therefore worked on half the real load, so nets
such as ``fanout25932`` (763 fF at sign-off, limit 300) were never buffered.
At the typical corner the same layout misses setup by only 0.085 ns.

Next
----

* Set per-layer resistance and capacitance from our own extraction before
  any estimate (placement, tree, global route), and rerun the pass.
* Route the antenna repair at global routing through to sign-off.
* List the clock-domain crossings in the sign-off configuration (done after
  this run, not yet judged).
* Take the last timing and hold misses by an ECO stage on the routed
  database.
