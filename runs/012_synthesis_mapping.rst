Synthesis mapping for delay
===========================

The violating paths of the fifth and sixth passes are nearly all wide adds:
the subtractor's difference, the weight update, the lanes' multipliers and
accumulators, the butterflies and the crossbar's sums. In every one of them
the mapped netlist holds a chain of alternating a21oi and o21ai cells, also
where the RTL spells out a Kogge-Stone tree (``xtc_prefix_adder``). We
synthesized that adder alone at 32 bits with the flow's ABC call:

.. list-table::
   :header-rows: 1

   * - ABC script
     - Target
     - Cells
     - Gates on the longest path
     - ABC's delay estimate
   * - none (before mapping)
     - none
     - 436
     - 11
     - none
   * - default (``&dch``, ``&nf``)
     - 7.52, 3.0, 1.5, 1.0 or 0.5 ns
     - 208
     - 20
     - 3.90 ns
   * - ``dch``, ``map``
     - 3.0 ns
     - 391
     - 13
     - 1.58 ns
   * - ``dch``, ``map``
     - 1.5 ns
     - 357
     - 12
     - 1.47 ns

The default script maps for area and gave the same netlist for every target,
on the adder and on the whole design (targets 7.52, 5.0, 4.5, 3.0 and 2.0 ns
differed only in the sizes of a few cells). So the tree was undone in
mapping, and a 32-bit add left synthesis about 2.4 ns slower than its RTL
allows.

The flow now runs ABC with its own script: structural choices, the
delay-oriented mapper ``map`` with a target of 4.0 ns, then ABC's buffering
and sizing. The target is the 7.52 ns period less clock to output, setup and
uncertainty (6.55 ns of logic), divided by the 1.6 that placement, wires and
repair buffers made of the subtractor's path on the fifth pass. On the whole
design, with ideal wires and clocks at the slow corner (OpenSTA on the
synthesized netlist):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Default script
     - ``map``, 4.0 ns
     - ``map``, 3.0 ns
   * - lane 0 multiplier, ``out_re_31``
     - +1.434 ns
     - +2.581
     - +3.253
   * - WB0 write data, ``wdata_q_19``
     - +2.032
     - +2.874
     - +3.379
   * - crossbar, ``set1_b_sum_16``
     - +1.499
     - +2.670
     - +3.194
   * - bin front end, ``second_word_14``
     - +1.204
     - +2.555
     - +2.957
   * - butterfly 0, ``re_sum_9``
     - +2.805
     - +2.762
     - +2.878
   * - cell area (cells)
     - 751,738 um2 (43,380)
     - 775,249 um2 (50,297)
     - 818,456 um2 (55,441)

The 4.0 ns target costs 3.1% of cell area, most of the added cells being
ABC's buffers, and the scanned netlist fills the core to 53.81% (53% +/- 1 is
the floorplan's target). We took it through the sixth pass's flow to the
global route (``NUM_THREADS`` 4):

.. list-table::
   :header-rows: 1

   * - Stage
     - Sixth pass
     - With ``map`` at 4.0 ns
   * - scan stitch, cells, utilization
     - 52,281, 53.11%
     - 59,182, 53.82%
   * - detailed placement, setup (TNS)
     - -0.253 ns (-1.5)
     - -0.417 ns (-2.9)
   * - clock tree, func setup / hold
     - -0.209 / +0.029 ns
     - +0.017 / +0.032 ns
   * - clock tree, mbist setup / hold
     - -0.246 / +0.050 ns
     - -0.001 / +0.051 ns
   * - clock tree, shift setup / hold
     - +15.778 / +0.049 ns
     - +16.413 / +0.051 ns
   * - global route, setup (TNS) / hold
     - -0.514 ns (-34.4) / +0.027
     - -0.273 ns (-1.7) / +0.028
   * - violating endpoints at the global route
     - 156
     - 27
   * - overflow at the first route / end of stage
     - 1 / 20
     - 15 / 19
   * - cells, utilization at the global route
     - 58,697, 58.21%
     - 65,691, 59.06%

A version without ABC's buffering (mapping and sizing only, so that the
flow's repair buffers the nets on placed loads) was worse at every stage:
detailed placement -1.099 ns (TNS -14.3), the tree -0.201 ns, the global
route -0.994 ns (TNS -7.3) with hold at -0.015 ns and an overflow of 81 (50
at the first route). It did not save cells either (66,239 at the global
route against 65,691).

At the global route the worst endpoints are butterfly 0's sums (-0.27 ns, 21
endpoints) and one framer register (-0.24 ns). The weight banks, the lanes
and the subtractor have no violating endpoint. This run was not routed in
detail: it came after the sixth pass had started its detailed route, and
routing it as well did not fit in the session.

The head's scripts (7c339d1) add one floorplan change to this run: the three
mirrored 118.78 um macros stand 0.08 um higher, so that their pins meet a
Metal3 track (review finding L26). Run through the global route in the same
way, they gave a much worse result:

.. list-table::
   :header-rows: 1

   * - Stage
     - Trial (5863516)
     - Head (7c339d1)
   * - detailed placement, setup (TNS)
     - -0.417 ns (-2.9)
     - -0.514 ns (-4.5)
   * - clock tree, func / mbist setup
     - +0.017 / -0.001 ns
     - -0.062 / -0.074 ns
   * - global route, setup (TNS) / hold
     - -0.273 ns (-1.7) / +0.028
     - -0.899 ns (-25.3) / -0.292
   * - overflow, first route / end of stage
     - 15 / 19
     - 28 / 137
   * - violating endpoints at the global route
     - 27
     - 120
   * - lock-up latches
     - 10
     - 14

On the head's run the engine in the spine holds the worst endpoints
(butterflies -0.90 ns, 60 endpoints; aux arbiter -0.76; crossbar -0.65), and
the second session's hold repair inserted no buffer (``RSZ-0064``, 246
endpoints at -0.235 ns, scan inputs of the crossbar's twiddle registers
among them). A shift of 0.08 um in three macros changes the placement
enough to move the global route's result by 0.6 ns, so a single run at this
stage does not separate two settings by less than that. Neither run has been
routed in detail, and the cause of the head run's overflow and failed hold
repair has not been read yet.
