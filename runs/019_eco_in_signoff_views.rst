ECO in sign-off's views
=======================

The ECO of the eleventh pass made setup worse (L37, record *Eleventh pass
at sign-off*): sign-off read -0.106 ns on the routed wires before it and
-3.049 ns after its three rounds. This record reads why, changes the ECO
twice and runs it again on the same routed and antenna-repaired wires.

Three causes
------------

**The ECO timed against other cell views than sign-off.** The flow reads
the kit's cell library (revision 0.1.4), sign-off the flow platform's copy
(0.1.3). The two differ in small steps of the tables, and the newer one
gives every input pin a capacitance range (for example 0.00238 to 0.00269
pF where the older gives 0.00256), whose top the timer takes for late
paths. On the eleventh pass's routed wires, with the same extraction
(byte for byte sign-off's slow SPEF) and the same constraints, our own
session read::

    kit cells (0.1.4):        setup WNS -0.2824 ns, TNS -1.383 ns
    sign-off's cells (0.1.3): setup WNS -0.1056 ns, TNS -0.131 ns

The second line is sign-off's figure to the picosecond, and fast hold
agrees as well (+0.0353 ns). The worst path, ``y_q_5`` to
``pipe_op[1]_4``, is 0.16 ns slower with the kit's copy, about 2.5%, spread
over every cell of it. On the wires after the antenna stage, where the ECO
starts, the two views read -0.287 and -0.033 ns. So the ECO saw 19 setup
endpoints and 88 hold endpoints to repair where sign-off's views had 2 and
none.

**Grown cells were legalized far from their nets.** With every unchanged
cell locked, the legalizer had to find room for the 245 changed cells of the
``func`` round in rows that decap and filler had closed and that are full
around the spine once those come out. It moved them 18 um on average and
up to 95.8 um. One inverter on the worst path after the ECO
(``_68011_``, sized from ``inv_8`` to ``inv_16`` in a later round) went 83
um south, and the net that drives it (``net37694``, whose wire had 40
entries on the routed wires) came back from the router with 653 entries
and 777 fF. The repair had timed the move as if the cell stayed where it
was.

**The electrical repair worked on loads that sign-off leaves out.** The
timer counts antenna diodes among a net's fanout, and sign-off does not.
After the antenna stage the timer reads 16 loads on
``u_binproc.u_se.u_port.rdata_50__reg/Q``, 10 of them diodes, where
sign-off counts 6. The ``func`` round's ``repair_design`` put in 90 buffers
for 115 slew, 40 fanout and 13 capacitance misses (with its 50% slew
margin). In the first trial of the new ECO it stopped on a net with a
diode among its loads::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net net28391

First change (6fa4761)
----------------------

- The ECO sets ``cell_views`` to ``signoff`` before it sources
  ``flow/common.tcl``, which then reads the flow platform's cell library.
  The stages up to routing keep the kit's copy as a margin.
- A cell whose row has less free room beside it than its own width is
  held (``dont_touch``) during the repair, and setup repair only sizes and
  swaps pins. A resized cell that the legalizer moves more than 5 um goes
  back to its old master and site.
- The ECO has no ``repair_design``.
- A late port register is read as sign-off reads it: midway between its
  early and late arrival, against its clock's mean over every register, from
  the helper that the constraints source for the port budgets. The margin is
  0.45 ns. The old measure (late arrival against the mean of the port
  registers) read 0.713 ns where sign-off read 0.516.

``build_s13`` holds the eleventh pass's databases up to the antenna stage
(scripts of 017ff1e) and ran ``make signoff`` with the scripts of 6fa4761 at
``NUM_THREADS=8`` from the ECO's first extraction on. The ``func`` round
held 37,912 cells, sized 5 and swapped the pins of one, moved
``u_binproc.u_writer.even_q_72__reg`` one level up its tree (read at 0.517
ns), moved no cell and rerouted 18 nets to zero violations (525 s). The
``shift`` and ``mbist`` rounds changed nothing. The run's last line::

    SIGNOFF FAIL xtc (not signed off): 27 passed; failed: slack; open: electrical, rebuilt, record; not applicable: lock, frozen, levels

Setup passed at +0.0488 ns in ``func`` and ``mbist`` (slack failed only on
its pending row, which nothing failed under any more), hold at +0.0296 ns
(fast), and port skew at 0.378 ns. Routing, DRC, LVS, antenna, IR drop and
the own checks (7 of 7) passed. Two pins were over their capacitance limit
in every mode::

    u_engine.u_aux.aux_rdata_51__reg/Q 379.9 fF (at most 300), u_engine.u_aux.aux_rdata_56__reg/Q 302.1 fF (at most 300)

Both registers drive the third read port's data from the spine to the bin
processor and the subtractor, nets that run from y 158 um to y 1,032 um.
The antenna stage put one diode on each and routed them again, and their
wires went from 193 and 147 entries to 445 and 439. The timer reads the
same two pins over their limits, so this is no view difference.
``repair_design`` on the wires before the ECO reported both nets repaired
and changed nothing, since it estimates their wires again.

Second change (a8ca69c)
-----------------------

- A driver over its capacitance limit on the extracted loads grows to the
  smallest size of its cell that carries the load, before any cell is held
  (both registers to ``sg13g2_sdfrbpq_2``, limit 0.6 pF, one site wider).
- A cell is held unless the free sites of its row within 5 um take the next
  size of its cell, and the unchanged cells of the row within 5 um of a
  changed one are free to shift while the others stay locked. A cell that
  still moves more than 5 um goes back and is locked, and the rest are
  legalized again, up to four times.

In two trials with the capacitance sizing but with cells held by the gaps
next to them, the repair stopped at +0.025 ns on its estimates (-0.0025 and
-0.005 ns once routed and extracted), because the gate that drives the
worst path's last long wire (``_51556_``, ``a21oi_1``) had 0.48 um beside
it. With neighbours free to shift it grew to ``a21oi_2``, and the round's
own estimate reached +0.085 ns.

The chain with a8ca69c and a9514ea
----------------------------------

``build_s13`` again, ``make handoff`` at ``NUM_THREADS=8`` from the ECO's
first extraction, then ``signoff run signoff/xtc.toml -j 12 --record`` with
the views of that run committed (31ac2a1) and no pending row. Its grid check
failed on both supplies, and the run was stopped there::

    [WARNING PSM-0039] Unconnected instance rebuffer37876/VDD at location (1016.610um, 351.372um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The legalizer had moved ``rebuffer37876`` to another row, and the ECO put it
back at its site but left it in the orientation of that row, so its supply
pins missed the rails. The ECO now restores the orientation as well and
stops if any cell does not face its row (a9514ea). That check finds
``rebuffer37876`` in the database of a8ca69c and no cell on the routed wires
before the ECO. The chain ran again with a9514ea and made the same changes in
every round, and the hand-off views came out equal to those committed. The
table gives the run of a9514ea; that of a8ca69c differed only in its times
and in 368 router violations after the ``func`` round's first iteration.

.. list-table::
   :header-rows: 1

   * - Round
     - Before (sign-off's cell views, extracted)
     - Changes
     - Rerouted nets, router violations
     - Time
   * - ``func``
     - setup -0.033 ns (TNS -0.047), fast hold +0.023 ns
     - both read-port registers to ``sdfrbpq_2``; ``_51556_`` to
       ``a21oi_2``, ``fanout32002`` and ``fanout29978`` to ``buf_2``; 2 pin
       swaps; ``even_q_72`` one level up its tree; 18,606 cells held;
       ``rebuffer37876`` moved 31.6 um in the first legalization and went
       back; 2 cells moved, none more than 5 um
     - 28, 369 after the first iteration, 0 after the fourth
     - 529 s
   * - ``shift``
     - setup +16.060 ns, fast hold +0.023 ns
     - none
     - 0, 0
     - 48 s
   * - ``mbist``
     - setup +0.028 ns, fast hold +0.023 ns
     - 1 pin swap
     - 2, 0
     - 361 s
   * - antenna session
     - 0 nets over the ratio
     - none
     - 0, 0
     - 18 s

The block at sign-off
---------------------

``signoff run signoff/xtc.toml -j 12 --record`` on that build, with the
scripts of a9514ea, the views of 31ac2a1 and no pending row. The run's last
line::

    SIGNOFF PASS xtc: 30 passed; not applicable: lock, frozen, levels, record

The record check wrote its 14 figures to ``runs/signoff.csv`` (fad064d).
``make own-checks`` passed 7 of 7 on the same build, every planted fault of
``make own-check-faults`` and ``make handoff-check-faults`` failed its check,
and ``make check-model-arcs`` passed (3,036 arcs, largest difference 14.8
ps).

.. list-table::
   :header-rows: 1

   * - Check
     - Routed wires before the ECO (record *Eleventh pass at sign-off*)
     - ECO of 9a0faa9
     - ECO of 6fa4761
     - ECO of a9514ea
   * - Setup, slow, ``func`` and ``mbist``
     - -0.106 ns
     - -3.049 ns
     - +0.049 ns
     - +0.021 ns, ``u_engine.u_control.y_q_5__reg`` to
       ``pipe_op[1]_4__reg``
   * - Hold, fast (worst of every mode)
     - +0.035 ns
     - +0.057 ns
     - +0.030 ns
     - +0.030 ns
   * - Port skew on ``clk``, slow (limit 0.5 ns)
     - 0.516 ns
     - 0.337 ns
     - 0.378 ns
     - 0.378 ns
   * - Pins over a slew or capacitance limit
     - none
     - 2 slew pins
     - 2 capacitance pins
     - none
   * - Antenna nets
     - 64
     - 0
     - 0
     - 0
   * - Static IR drop, VDD / VSS (limit 1.6%)
     - 1.166% / 0.759%
     - 1.226% / 0.786%
     - 1.202% / 0.779%
     - 1.202% / 0.779%
   * - Cells, cell area
     - 65,040, 1,116,208 um2
     - 65,338, 1,119,612 um2
     - 65,127, 1,116,698 um2
     - 65,127, 1,116,694 um2

``signoff run signoff/xtc.toml -j 12 --release`` on fad064d, which commits
the recorded figures, ended in SIGNOFF PASS with 31 checks passed, its record
check within 2% on all 16 figures. Its DRC note says that the kit's extra rules
were not run, as for every release of over 10,000 cells.

Every other check passed in the recording run: routing (0 violations), DRC on
the filled GDS (the kit's deck with density), LVS (183,723 instances, 65,563
nets, 344 ports), clock slew (133.1 ps at typical, limit 150), the gate-level
bench on the synthesized and the final netlist (24 of 24), equivalence,
registers against the RTL, crossings, coverage, mutants, power (81.6 mW at
the workload) and the grid.

The margin is small. The ``mbist`` round's pin swap and its two rerouted
nets took the ``func`` round's +0.028 ns to +0.021 ns, although the round's
own estimate read +0.053 ns. Sign-off extracts before fill, and the estimate
of the fill's load in the integration notes (section Metal fill and timing)
was made on the second pass's worst paths: 0.03 ns for the fill beside the
wires and 0.17 ns with the fill above and below counted as whole planes,
both taken as grounded, which overstates the load. It was not measured on
this layout, so setup with fill is not known to be met.

Not run or not seen: the branch that puts a cell back ran once
(``rebuffer37876``), and the error after four legalizations never. The
stage reports' own timing (``eco.rpt``, ``final.rpt``) uses placement
estimates and reads fast hold at -0.147 and -0.009 ns, which are not
sign-off figures.
