Second pass: wire estimates from extraction, ECO stage, sign-off names
=========================================================================

The first pass (``006_first_full_pass.rst``) missed setup by 5.47 ns at
sign-off after a global route that read -0.27 ns. This pass took the causes
found there through the whole flow once more, with the netlist of d292dca
(flops named after their RTL registers, state machines in their RTL
encoding) and the fill of 124409e.

Wire estimates
--------------

``flow/fit_wire_rc.py`` fits capacitance per micron and layer to the routed
first pass, from the sign-off SPEF against the routed length of each net on
each layer (51,450 nets)::

    mean extracted capacitance: 0.1849 fF/um
    layer     share    fF/um
    Metal1    0.010   0.1557
    Metal2    0.214   0.1602
    Metal3    0.371   0.1877
    Metal4    0.151   0.1782
    Metal5    0.253   0.2097

The technology LEF gives 0.092 fF/um on Metal2 to Metal5. Sign-off writes
the same extraction with a capacitance unit of 1.12 pF at the slow corner and
0.88 pF at the fast one, so the flow now sets these values per layer and
corner, scaled the same way, with the LEF's resistance.

With real loads the placed design got slower (slow corner, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Detailed placement
     - Estimates
     - WNS before repair (ns)
     - WNS after (ns)
     - Cells
   * - first pass, 99e96b8
     - LEF
     - not read
     - -0.033
     - 56,864
   * - old netlist, fitted estimates
     - fitted
     - -13.76
     - -0.955
     - 57,534
   * - this pass, synthesis buffers removed
     - fitted
     - -5.74
     - -0.330 (repair), -1.864 (after legalization)
     - 58,821

The -13.76 ns came from buffer chains that ABC builds for high fanouts. One
mode select in the bin processor reached its loads through thirteen
``sg13g2_buf_1`` in a row, each with a fanout of ten::

    10    0.194    1.224    1.136    3.285 ^ _63875_/X (sg13g2_buf_1)
    10    0.149    0.942    1.051    4.336 ^ _63876_/X (sg13g2_buf_1)
    ...
    10    0.249    1.564    1.613   21.858 ^ _34422_/X (sg13g2_buf_1)

Detailed placement now removes every buffer from synthesis (1,823) before
the electrical repair, which builds trees on the placed loads. The repair
also aims at half of the kit's 2.5 ns slew limit, because at the full limit
an ``sg13g2_inv_1`` drove 0.55 pF to the delay line with 3.4 ns of slew. A
trial with ``-max_wire_length 600`` added 6,438 buffers and was dropped:
the resizer warned that wires shorter than 2,816 um only get slower with it.

Metal4 over the macros
----------------------

The first pass left 188 Metal4 shorts with SRAM supply pins. The macro
abstracts block Metal1 to Metal3 completely, and on Metal4 no column is free
over a macro's full height, so a wire can cross a macro row only by jogging.
Two trials at global routing, on the clock tree of an intermediate run with
the fitted estimates and the first pass's netlist:

.. list-table::
   :header-rows: 1

   * - Metal4 over the macros
     - Overflow
     - Setup before repair (ns)
     - Outcome
   * - as the abstract has it (first pass)
     - 331
     - -2.02
     - 188 shorts over the macro rows after detailed routing
   * - blocked outright
     - 1,267, of them 1,194 on gcells of zero capacity over the macro columns
     - -5.78
     - clock nets appear 208 times among the nets of the overflowed gcells,
       because the tree builder draws them straight across the rows; dropped
   * - region adjustment of 0.8
     - 1,166
     - -5.82
     - the router reported a Metal4 resource of 60,882,837 (-9,815%), so the
       region adjustment broke its capacity; dropped

The flow therefore keeps the abstract's Metal4 as it is.

Stages
------

The pass ran ``make gds`` on the scripts of f288d3d with 10 threads up to
global routing and 7 threads with ``DETAIL_ROUTE_ITERATIONS=10`` from there.
Setup is at the slow corner, hold at the fast one, in ``func`` unless named.

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Overflow or violations
     - Cells
   * - detailed placement
     - -1.864 / -33.3 (ideal clocks)
     - -0.295 (before the tree)
     -
     - 58,821
   * - clock tree, func / mbist / shift
     - -0.313 / -0.345 / +16.58
     - +0.039 / +0.050 / +0.050
     -
     - 63,406
   * - global route after repair
     - -0.975 / -60.8
     - -0.027
     - 413 overflowed tracks before repair
     - 66,650
   * - detailed route
     - -0.840 / -16.4 (extracted, kit rules, sign-off's 1.12 scale)
     - -0.017 (slow +0.055)
     - 565 router violations, 97 antenna nets
     - 66,650

The router fell from 55,116 violations to 674, 609, 603 and then 565, and
stalled there. Of the 603 left after the fifth iteration, 513 are Metal4
shorts::

    Viol/Layer      Metal2 Metal3 Metal4 Metal5
    Metal Spacing        7      0     73      6
    Short                3      1    513      0

A variant that left setup repair at global routing to the ECO stage read
-2.017 ns there and ended the router at 603 violations and 86 antenna nets.

Global routing took 55 minutes, most of it in single-threaded timing repair
on routed estimates (906 endpoints, then 1,644 hold endpoints).

ECO stage
---------

``flow/eco.tcl`` read the routed database with extracted parasitics at
-0.840 ns, and its repair reached -0.253 ns with 7 endpoints left, hold
+0.030 ns, by resizing 40 cells and adding 47 buffers and 4 hold buffers
(1,098 nets changed). Its detailed routing then stopped::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1421.76, 857.64) end=(1421.94, 858.19), layer Metal2 on net net42020
    make: *** [flow/backend.mk:41: build/flow/eco.odb] Error 1

All 58 such nets end on SRAM pins (``A_DIN``, ``A_BM``), and none of them was
changed by the ECO. The router cannot read back its own off-grid access to
those pins. The ECO stage now routes every net on an SRAM pin again as well,
and the chain to the GDS goes from detailed routing straight to finishing
until the stage has run through.

Sign-off
--------

Finishing ran from the detailed route, and ``signoff run signoff/xtc.toml
--record`` judged the filled GDS with every group::

    SIGNOFF FAIL xtc (not signed off): 20 passed; failed: rtl, crossings; open: routing, antenna, drc, lvs, slack, clocks, electrical

``rtl`` failed only because the pending row of its old register miss had
nothing left under it (every register now pairs), and ``crossings`` on the
entry for a chain end in the ring node, which this placement no longer
stitches there. The row and the entry are gone, and ``signoff run --only
rtl,crossings`` on the same layout with the configuration of c2b593a passes both
(``rtl`` 7 of 7 items, ``crossings`` 12 of 12).

.. list-table::
   :header-rows: 1

   * - Check
     - First pass
     - Second pass
   * - setup, slow, func / mbist / shift
     - -5.466 / -5.466 / +13.00 ns
     - -0.664 / -0.664 / +14.65 ns (28 endpoints)
   * - setup, typical / fast, func
     - -0.085 / +2.015 ns
     - +1.659 / +2.315 ns
   * - hold, func and mbist, slow / typical / fast
     - -0.723 / -0.367 / -0.154 ns
     - +0.093 / +0.044 / +0.008 ns
   * - hold, shift, slow / typical / fast
     - -0.723 / -0.367 / -0.154 ns
     - -0.602 / -0.558 / -0.476 ns
   * - recovery, slow
     - -2.064 ns
     - +1.558 ns
   * - slew and capacitance pins over, slow
     - 2,023 and 481
     - 5 and 4
   * - clock slew at typical, port skew func / shift
     - 498 ps, 0.65 / 2.32 ns
     - 368 ps (ring node tree), 0.372 / 0.816 ns
   * - router violations, antenna nets
     - 211, 345
     - 612, 97
   * - DRC, LVS
     - 237 (207 fill), 1 short
     - 37 (router spacing only), 2 shorts
   * - IR drop VDD / VSS, power
     - 0.49% / 0.41%, 83.9 mW
     - 0.47% / 0.42%, 85.6 mW
   * - rtl registers
     - 3,900 of 7,968 differ
     - all pair; 415 of 27,769 points on random cycles

The tool's lines for what is still open::

    setup/func/slow_1p08V_125C: -0.66412 ns, u_engine.u_tb2.u_port.rdata_32__reg/Q to u_engine.u_crossbar.set1_b_sum_12__reg/D; 28 of 17817 endpoints miss
    hold/shift/slow_1p08V_125C: -0.60218 ns, u_binproc.u_wb0.u_port.bist_fail_reg/Q to u_ring.u_node.transfer_data_6__reg/SCD; 5 of 25739 endpoints miss
    slew/func/typ_1p20V_25C: 367.98 ps (at most 150), u_ring.u_node.local_command_reg/CLK; 68 of 7990 pins over
    rules/Short/Metal4: 521 in routing/violations.txt
    fail nets: 97 nets break an antenna rule
    rule/M4.b: 19, rule/M4.e: 13, rule/M2.b: 3, rule/M5.b: 1, rule/M5.e: 1
    fail shorts: 2 shorts: VDD with VSS with net33849 at _32384_, net6179 with u_engine.u_tb2.mem_dout_18_

Our own checks on the same layout pass: scan shift through all eight chains
(7,909 flops, 5,982 shift cycles), the four-state reset, utilization 52.98%,
spare cells (81 groups, worst flop 149.5 um, 0.97%) and decap (91.9%).

Next
----

* Keep wires off Metal4 over the macro rows without starving the clock tree:
  route the tree's trunks through the spine and the channels, and block
  Metal4 over the macros once nothing needs to cross them there.
* Make the ECO stage's detailed route work on the routed database, then
  repair the last setup and shift-hold paths there.
* An entry buffer and a tree for ``ring_clk`` like the one at ``clk``.
