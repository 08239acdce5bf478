# XTC crosstalk canceller

`xtc` cancels write-to-read crosstalk for two read channels of a read-while-write
tape channel chip. The four nearest writers are the aggressors and the two read
channels are the victims. Each of six aggressor-victim pairs is a 32-tap path,
adapted in the frequency domain by overlap-save block LMS with 64-point
transforms and 32 new samples a block, and the replica is subtracted from the
read samples before they go to the detector. The block is one flat level in
IHP SG13G2 at 133 MHz with 13 SRAM macros; the chip carries eight of them.

![Third pass: the two macro columns with the cells coloured by unit, the engine's core in the spine between C1 and C2](runs/xtc_layout.png)

The picture is the third pass at global routing (`flow/render_layout.py` on a
DEF of its `global_route.odb`, fe2d470): macros outlined and named, standard
cells coloured by unit
(cells without a unit in their name take the unit of most of their
neighbours), no routing or fill. The global route's congestion map of the same
run is `runs/congestion.png`.

The design is **not signed off**. The last full `signoff` run is the second
pass's (99e3aee), which fails on routing, antenna, drc, lvs, slack, clocks and
electrical (`runs/007_second_pass.rst`, `signoff/pending`). The third pass
(fe2d470) changed the flow at the cause of each of those classes and reached a
global route with an overflow of 3, but its detailed route did not converge
(`runs/008_third_pass.rst`). The fourth pass (the scripts of 742435a with a new
global route stage, now committed) derates Metal2 and Metal4 by 0.3 and 0,
repairs once and then routes the design again from scratch instead of
incrementally, which took setup at the end of global routing from -3.635 to
-2.909 ns; its detailed route falls, but slowly (77,460, 36,975 and
34,631 violations after three iterations), and was stopped at this
landing in its fourth iteration, so it has no GDS and no sign-off run either
(`runs/009_fourth_pass.rst`). The router's violations gather where the
placement is densest, in the spine part of channel B and at the spine's west
edge: that placement density is the open cause. The hand-off views in
`views/` are those of the second pass, the best routed database.

## Targets and results

Each figure names its run. "Second pass" is the scripts of 99e3aee through
routing, fill and a full sign-off run; "third pass" is the scripts of fe2d470
through global routing (`NUM_THREADS=8`); "fourth pass" is the third pass's
clock tree database taken through this commit's global route stage (run e of
`runs/009_fourth_pass.rst`, scripts of 742435a with that stage,
`NUM_THREADS=7`, whose figures 7830f1f gave again exactly) and, for detailed routing, run d (the same stage with
jumpers and an incremental antenna reroute).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, cycles per 32-sample block | at most 1,280 | 1,198 | bench `workload` (`FIGURE block_cycles`) | 92d3ad3 |
| Testbench, 12 runs bit-exact against the model | all pass | 12 of 12 | `make test`, `signoff --only bench` in CI | 7830f1f |
| Line and branch coverage | 90% | 98.9% of lines, 98.2% of branches | sign-off `coverage` | afd000c |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 in control (survivors explained in `tb/README.md`) | sign-off `mutants` | afd000c |
| Utilization at the scanned netlist | 53% | 52.98% (51.45% with ties shared) | `make place`, third pass | fe2d470 |
| Outline, frozen with the RTL | 1.3:1, die 3,338,700 to 3,338,800 um2 | core 2075.52 x 1595.16 um (1.301), die 2083.20 x 1602.72 um | `make floorplan` | 971bb62 |
| Cells as placed | about 31,000 (corrected in the specification) | 53,441 after detailed placement, 58,737 at global route (33,633 gates, 7,909 flops, 1,916 ties) | `flow/cell_breakdown.tcl`, third pass | fe2d470 |
| Global routing overflow | 0 | 177 (Metal2 and Metal4 derated by 0.3 and 0; 3 on the third pass at 0.2 and 0, where detailed routing did not converge) | `make global_route`, fourth pass run e | 7830f1f |
| Detailed routing violations | 0 | 77,460, 36,975, 34,631 after the first three iterations, stopped at this landing in the fourth (third pass: 87,541 after the first, stopped) | `make detail_route`, fourth pass run d | 742435a + stage |
| Setup after the clock tree, func / mbist / shift (placement parasitics) | met | -1.874 / -1.911 / +15.20 ns | `make cts`, third pass | fe2d470 |
| Hold after the clock tree, func / mbist / shift (fast) | met | +0.034 / +0.050 / +0.049 ns | `make cts`, third pass | fe2d470 |
| Setup and hold after the global route's repair, func | met | -2.909 ns (TNS -323.5), -0.106 ns (third pass -3.635 ns, TNS -460, +0.031) | `make global_route`, fourth pass run e | 7830f1f |
| Clock latency by band after balance, slow | | 2.363 to 2.475 ns over seven bands; SRAM clock advance 0.94 to 1.19 ns | `make cts`, third pass | fe2d470 |
| Scan chains | 8, balanced within one flop | 8 of 988 or 989 (7,909 flops), 48 lock-up latches | `make scan_stitch`, third pass | fe2d470 |
| Full sign-off run, every group | SIGNOFF PASS | SIGNOFF FAIL: routing, antenna, drc, lvs, slack, clocks, electrical open | `signoff run signoff/xtc.toml --record`, second pass | 99e3aee |
| Setup, slow corner, func / mbist / shift | met | -0.664 / -0.664 / +14.65 ns | sign-off `slack`, second pass | 99e3aee |
| Hold, func and mbist / shift, slow, typical, fast | met | +0.093, +0.044, +0.008 / -0.602, -0.558, -0.476 ns | sign-off `slack`, second pass | 99e3aee |
| Clock slew at typical; port skew | 150 ps; 0.5 ns (1.2 ns in shift) | 368 ps on 68 ring-node pins; 0.372 ns func, 0.816 ns shift | sign-off `clocks`, second pass | 99e3aee |
| Slew and capacitance, slow corner | none over | 5 slew pins, 4 capacitance pins (8 in shift) | sign-off `electrical`, second pass | 99e3aee |
| Static IR drop per rail at the workload (1.6% there is 2% at 1.25 times) | 1.6% | VDD 0.47%, VSS 0.42% (85.6 mW) | sign-off `ir`, `power`, second pass | 99e3aee |
| Router violations, antenna nets, DRC, LVS | 0 | 612, 97, 37, 2 shorts | sign-off, second pass | 99e3aee |
| Gate-level testbench, equivalence, registers against the RTL, crossings | pass | 24 of 24, 6 of 6, every register paired, 12 of 12 | sign-off, second pass | 99e3aee, c2b593a |
| Own checks | pass | 5 of 5 on the second pass (scan shift, four-state reset, utilization, spares, decap); TopMetal2 spacing passes there too (0 lines over 5 um, closest 3.05 um) | `make own-checks`, second pass | 99e3aee, afd000c |
| Liberty models against the block's port timing | within 1 ps (setup, hold), 25 ps (clock to output) | 3,036 arcs, largest difference 17 ps | `make check-model-arcs`, second pass | fe2d470 |
| LEF abstract read back against the database | pins, sides, outline | 342 signal and 24 supply pins as placed | `check_abstract.tcl`, second pass | fe2d470 |
| MBIST with a read fault in each macro | each macro alone on its fail bit | 13 of 13 on the RTL and on the second pass's netlist | `tb/run_mbist_faults.sh` | afd000c |

Cells and areas exclude the 13 macros. Build logs stay in `build/`, outside
the repository.

## What is closed and what is open

Closed: the specification with its floorplan, clocking and corrected size,
the interface description, the design review table (L1 to L15 from the second
pass, L16 to L18 from the fourth), the bit-exact model and its tests, the full RTL at size frozen at
92d3ad3 with its outline, the self-checking testbench (bench, coverage and
mutants pass in `signoff`), constraints for `func`, `mbist` and `shift`, and
the flow from synthesis to a filled GDS. In this pass the flow gained unit
fences by band, band buffers for nets that still cross a macro row, a clock
tree built band by band with entry buffers on both clocks, the ring node
gathered at its pins, lock-up latches between the clock trees, shared tie
cells, read capture registers at the spine end of the banks, antenna repair on
routed wires, an ECO stage in the chain (its extraction in a session of its
own), fill kept away from signal wires, and the hand-off views with their own
checks. In the fourth pass the global route stage derates Metal2 and Metal4
by 0.3 and 0, repairs once and routes again from scratch, and repairs
antennas with diodes before another new route (L16).

Open, each with its figure in `signoff/pending` or above:

- Detailed routing converges too slowly for a pass to finish: on the fourth
  pass 77,460, 36,975 and 34,631 violations after three iterations of about
  20 minutes each (the second pass fell to 11,232 at its second). A probe of
  two iterations on the same derating put them where the placement is
  densest: the spine part of channel B beside SA (the bin processor's front
  end and the engine's aux port at 90 to 116% in the global placement, 1,275
  in one 50 um tile) and the spine's west edge in C1 and C2. The placer raises
  channel B's target density to 0.78 because the bin processor does not fit at
  0.60 (L17). Without that fence the peak only moved into the spine below
  (overflow 4,336). Next: make room in the centre by moving the units that do
  not talk to the engine's core into the empty column parts, judged after the
  router's first two iterations (`runs/009_fourth_pass.rst`).
- Setup: -2.909 ns at the end of the fourth pass's global route (bin
  processor front end, 27 gates between `tag_index` or `mode` and
  `first_word`; sequencer group counters; butterflies; lanes); -0.664 ns at
  the second pass's sign-off. The ECO stage repaired the second pass to
  -0.253 ns on extracted parasitics.
- Everything that sign-off judges on a layout (routing, antenna, DRC, LVS,
  slack, clocks, electrical) still stands at the second pass's figures until a
  GDS of a later pass exists: shift hold -0.602 ns, ring clock slew 368 ps, 97
  antenna nets, 612 router violations. The fixes for shift hold (lock-up
  latches, +0.049 ns after the tree), the ring clock and the antennas are in
  the flow but unproven at sign-off.
- The weights' tail still drifts slowly (case R1 of the design review), about
  0.2 LSB<sup>2</sup> per pair after an hour of random data (specification,
  section on open items).
- Metal fill: the fill script now keeps 2 um (Metal1, 4, 5) and 0.8 um
  (Metal2, 3) from signal wires; on the second pass's worst paths the fill is
  estimated to cost 0.17 ns, mostly from Metal4 fill over Metal3 wires
  (integration notes, section on fill and timing).
- The `rtl` check rests on random cycles for 415 compare points behind 32
  constant aux-queue bits (`[[retimed]]` in `signoff/xtc.toml`).
- Mutant survivors: six, each with its reason in `tb/README.md`.

The block is flat, so there is no flat-timing-across-levels check. Its SDC
sets no clock-path slew limit of its own, so there is no clock-slew script of
ours either; sign-off's `clocks` check reads clock-pin slew.

## Release

No release has been made: the block is not signed off, and
`signoff run signoff/xtc.toml --release` has not been run. The views that a
release would carry are built by `make handoff` into `build/flow/handoff/`:
the filled GDS, the LEF abstract (read back by `flow/check_abstract.tcl`),
`func` Liberty models at the slow, typical and fast corners (each written in a
session with that corner alone), the netlist without fill and decap, the LVS
netlist with supplies, SPEF at each corner and the SDC of every mode with its
shared files. The abstract and the models of the second pass are committed in
`views/` and compared by sign-off's `rebuilt` check. The integration notes
(`doc/integration.rst`) give the pins, supplies, IR budget, clocks at the
ports, resets, the register ring, MBIST, scan and the open items.

## Using it

| Command | What it does |
|---|---|
| `make test` | builds the testbench with Verilator and runs its twelve runs; ends with `N passed, N failed` |
| `python3 model/test_model.py` | checks of the reference model (add `--long`, `--adapt N`, `--tail N` for the long runs) |
| `make` | synthesis, floorplan, scan replacement, grid, global placement, scan stitching, spares and detailed placement into `build/flow/` |
| `make cts`, `make global_route`, `make detail_route`, `make eco`, `make gds` | the back-end stages, each from the checkpoint before it (`DETAIL_ROUTE_ITERATIONS=N` bounds the router) |
| `make handoff` | GDS, LEF abstract read back against the database, a Liberty model and SPEF for each corner, netlists, SDC, and the pin and port clock tables, in `build/flow/handoff/` |
| `make signoff` | everything from a clean checkout to the hand-off views, then `signoff run`, the own checks, the model arc check and their planted faults |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make own-checks` | the project's own checks (scan shift, four-state reset, utilization, spares, decap, TopMetal2 spacing) |
| `make check-model-arcs` | Liberty models against the block's own timing at the ports |
| `make cell-breakdown` | cells by kind and logic by unit of the routed block (`CHECK_DB=` another database) |
| `bash tb/run_mbist_faults.sh [NETLIST]` | MBIST with a read fault planted in each macro in turn |
| `python3 flow/fit_wire_rc.py DEF SPEF` | fits wire capacitance per layer to a routed and extracted design (the source of the flow's wire estimates) |
| `signoff run signoff/xtc.toml` | the project's sign-off (`--only GROUPS` while working) |
| `bash .ci/run` | what CI runs on every landing |

The test command of this repository is `make test`.

Tools: `signoff` (the project's sign-off command, installed on the machine),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its
Python module, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
`.ci/run` installs the Debian packages among them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `xtc.sv` is the top |
| `model/` | bit-exact reference model, schedule model, their tests, the testbench case generator and the twiddle ROM generator |
| `tb/` | top-level testbench, its runner and the MBIST fault runner |
| `tests/cases/` | generated testbench cases (`model/gen_cases.py`) |
| `tests/faults/` | deliberate bad inputs for the project's own checks |
| `constraints/` | one SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, the project's own checks |
| `views/` | the release's LEF abstract and Liberty models, generated by `make handoff` |
| `runs/` | table of runs, records of the runs that decided something, layout picture and congestion map |
