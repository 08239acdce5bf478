# XTC crosstalk canceller

`xtc` cancels write-to-read crosstalk for two read channels of a read-while-write
tape channel chip. The four nearest writers are the aggressors and the two read
channels are the victims. Each of six aggressor-victim pairs is a 32-tap path,
adapted in the frequency domain by overlap-save block LMS with 64-point
transforms and 32 new samples a block, and the replica is subtracted from the
read samples before they go to the detector. The block is one flat level in
IHP SG13G2 at 133 MHz with 13 SRAM macros; the chip carries eight of them.

![The layout of release 1.2: the two macro columns with the cells coloured by unit, the bin processor filling channel B, the engine in the spine and spread into C1 and C2, and the empty keep-outs at the banks' pin corners](runs/xtc_layout.png)

The picture is the layout of release 1.2, drawn by `flow/render_layout.py`
from the final DEF of the ECO run of 17f1fd0 (below): macros outlined and
named, standard cells coloured by unit (cells without a unit in their name
take the unit of most of their neighbours), no routing, decap or fill. The
congestion map in `runs/congestion.png` is the eleventh pass's first global
route (written by the global route stage with `flow/congestion_map.py`).

The layout of the current RTL is **signed off**. `signoff run --record` on
the ECO run of 17f1fd0 ended in SIGNOFF PASS with 31 checks passed (frozen,
levels and record not applicable), and `runs/signoff.csv` holds its figures.
`make signoff` from a clean checkout (the clean-checkout run below) rebuilt
the same final DEF and views and ended in SIGNOFF PASS with 32 checks
passed, the record check (16 of 16 items) among them. Our own checks passed
7 of 7, the spare-cell check with its worst flop 144.9 um from a group,
after the ECO put six groups beside the flops that were furthest from one
(L45, record *Spare reach and sign-off of the current RTL*). The views in
`views/` are this layout's.

Release 1.2 is this layout (section Release). Release 1.1 (8243958) has two
RTL faults that 000b7d8 fixed: MBIST entry dropped complete blocks that the
framer still held, and the first STATUS read with `mbist_done` after a
failing run showed no fail (design review L40 and L41).

## Targets and results

Each figure names its run. "Second pass" is the scripts of 99e3aee through
routing, fill and a full sign-off run; "third pass" is the scripts of fe2d470
through global routing (`NUM_THREADS=8`); "sixth pass" is the scripts of
86b5926 from synthesis through global routing and into detailed routing
(`NUM_THREADS=4` to the global route, 11 after); "seventh trial" is the
scripts of 5863516 from synthesis through global routing (`NUM_THREADS=4`;
the placement script as run lacks one blank line); "seventh pass" is the
scripts of 7c339d1 through global routing (`NUM_THREADS=4`), and "seventh
pass's route" is its global route routed in detail with the scripts of
cbaa2d0 (`NUM_THREADS=11`); "eighth pass" is the scripts of 2c4dd45 from the
power grid through detailed routing, on the seventh pass's synthesis,
floorplan and scan replacement, whose scripts are unchanged
(`NUM_THREADS=6` to the global route, 14 for the router); a run of 6cbe96c
from synthesis gave the same figures through the global route, and "ninth
pass" is that run's clock tree with the scripts of 66c1cbc from the global
route on (`NUM_THREADS=12`). "Ninth pass at sign-off" is the ninth pass's
routed wires taken as the antenna and ECO stages' output, then the scripts
of 4427850 from the finishing stage to the hand-off views (`NUM_THREADS=4`)
and `signoff run signoff/xtc.toml -j 5`; "tenth pass" is the scripts of
37c513b from synthesis with the global route's antenna fix of 60641fc
(`NUM_THREADS=4` to the global route, 8 for the router). "Eleventh pass" is
the scripts of 017ff1e from placement on the tenth pass's synthesis,
floorplan, scan replacement and grid, whose scripts those commits do not
change (`NUM_THREADS=8`), and "eleventh pass at sign-off" is its routed
wires taken as the antenna and ECO stages' output, then the scripts of
4753474 from the finishing stage to the hand-off views (`NUM_THREADS=4`)
and `signoff run signoff/xtc.toml -j 5`; "eleventh pass after the ECO" is
the same route through the antenna stage (017ff1e), the ECO (7e90e01 for
its `func` round, 9a0faa9 for the others), the finishing stage and the
views (`NUM_THREADS=8` to 14) and `signoff run signoff/xtc.toml -j 14`.
"Signed-off run" is the same route through the antenna stage (017ff1e), then
the scripts of a9514ea from the ECO through the hand-off views
(`NUM_THREADS=8`) and `signoff run signoff/xtc.toml -j 12 --record` with the
views of 31ac2a1. "Release 1.1's clean run" is `make signoff` from a
fresh clone of 8243958 with an empty build folder (`NUM_THREADS=8`), whose
final DEF, stage reports and sign-off figures equal the signed-off run's.
"Current RTL" is the RTL of 000b7d8 with the bench of 4a0ea0f. "New-RTL
run" is `make signoff` from a fresh clone of 000b7d8 with an empty build
folder (`NUM_THREADS=8`), which stopped in its ECO (L42). "ECO run" is
`make signoff` in a clone of 17f1fd0 (`NUM_THREADS=8`) on a copy of the
new-RTL run's build through the antenna stage, whose scripts and RTL
17f1fd0 does not change, with the views copied into `views/` and the run's
sign-off made as `signoff run signoff/xtc.toml -j 8 --record`.
"Clean-checkout run" is `make signoff` from a fresh clone of 944c7dd with
an empty build folder through detailed routing (`NUM_THREADS=8`), then in a
clone of 17f1fd0 on that build from the antenna stage on, with the views and
figures of 846052f by the time its sign-off began. From synthesis to the
antenna stage 944c7dd and 17f1fd0 run the same scripts and RTL, and the
routed and antenna-repaired databases of this run are byte for byte those of
the new-RTL run. Rows whose commit is 8243958 or older are of release 1.1
or of earlier passes.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, cycles per 32-sample block | at most 1,280 | 1,198 | bench `workload` (`FIGURE block_cycles`) | 92d3ad3 |
| Testbench, 12 runs bit-exact against the model | all pass | 12 of 12 on the current RTL, `mbist_align` with the MBIST entry cases among them | `make test`, `signoff --only bench` | 4a0ea0f |
| Line and branch coverage | 90% | 98.9% of lines, 98.2% of branches on the current RTL | sign-off `coverage` | 4a0ea0f |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 in control on the current RTL, the same seven survivors as release 1.1 (explained in `tb/README.md`) | sign-off `mutants` | 4a0ea0f |
| Layout of the current RTL, every sign-off group | SIGNOFF PASS | SIGNOFF PASS, 31 passed, none open, lock and `rebuilt` among them; frozen, levels and record not applicable (`--record` wrote the 14 figures of `runs/signoff.csv`). The clean-checkout run rebuilt the same final DEF and views and gave SIGNOFF PASS, 32 passed, record 16 of 16 among them, and the same own checks, model arcs, fill timing and MBIST results as every row below that names 17f1fd0 | ECO run; clean-checkout run | 17f1fd0 |
| Utilization at the scanned netlist | 53% +/- 1 | 53.96% on the tenth pass (51 more flops kept apart), 53.81% on the seventh trial (its synthesis maps for delay), 53.10% on the sixth pass | `make place`, `make check-floorplan` | 37c513b, 5863516, 86b5926 |
| Outline, frozen with the RTL | 1.3:1, die 3,338,700 to 3,338,800 um2 | core 2075.52 x 1595.16 um (1.301), die 2083.20 x 1602.72 um | `make floorplan` | 971bb62 |
| Cells as placed | about 31,000 (corrected in the specification) | 65,326 after the ECO (58.89% utilization), 65,165 on the routed wires; release 1.1 65,127 | sign-off `placement`, ECO run; routing stage, clean-checkout run | 17f1fd0, 944c7dd |
| Global routing overflow | 0 | 0 at the end of the stage on the eleventh and tenth pass | `make global_route`, eleventh and tenth pass | 017ff1e, 37c513b |
| Detailed routing violations | 0 | 0 after the ECO; 0 after iteration 33 of the router (38,539 after the first; 10,735 s at 8 threads; release 1.1 13 iterations and 3,153 s) | sign-off `routing`, ECO run; `make route`, clean-checkout run | 17f1fd0, 944c7dd |
| Antenna nets after detailed routing | 0 | 0 after the ECO; 2 after the antenna stage's first round on the routed wires, 0 after its second (5,549 s) | sign-off `antenna`, ECO run; antenna stage, clean-checkout run | 17f1fd0 |
| Setup after the clock tree, func / mbist / shift (placement parasitics) | met | +0.055 / -0.005 / +14.619 ns; sixth pass -0.209 / -0.246 / +15.778 ns | `make cts`, eighth and sixth pass | 2c4dd45, 86b5926 |
| Hold after the clock tree, func / mbist / shift (fast) | met | +0.039 / +0.050 / +0.047 ns | `make cts`, eighth pass | 2c4dd45 |
| Setup and hold after the global route's repair, func | met | -0.272 ns (TNS -1.20), +0.045 ns on the eleventh pass; tenth pass -0.651 ns (TNS -6.17), +0.023 ns | `make global_route`, eleventh and tenth pass | 017ff1e, 37c513b |
| SRAM clock advance, slow | about 0.9 ns | 0.63 to 1.08 ns over the 13 macros (sixth pass 0.54 to 1.22 ns) | `make cts`, eighth pass | 2c4dd45 |
| Scan chains | 8, balanced within one flop | 8 of 1,001 or 1,002 (8,011 flops), 48 lock-up latches, each synchronizer's second stage after its first; tenth pass 1,000 or 1,001 (8,006 flops) with 38 latches | own scan checks, ECO run; `make scan_stitch`, tenth pass | 17f1fd0, 37c513b |
| Setup, slow corner, func / mbist / shift | met | +0.015 / +0.015 / +15.521 ns before fill; +0.005 / +0.005 / +15.294 ns with the fill extracted as grounded metal (`make fill-timing`); typical +1.760, fast +2.190 ns | sign-off `slack` and `make fill-timing`, ECO run | 17f1fd0 |
| Hold, func / mbist / shift, slow, typical, fast | met | +0.145, +0.088, +0.029 / +0.163, +0.091, +0.029 / +0.145, +0.088, +0.029 ns | sign-off `slack`, ECO run | 17f1fd0 |
| Clock slew at typical; port skew | 150 ps; 0.5 ns (1.2 ns in shift) | 139.2 ps; 0.366 ns on `clk` at the slow corner, 0.546 ns in shift | sign-off `clocks`, ECO run | 17f1fd0 |
| Slew, capacitance and fanout, every corner | none over | none (worst capacitance 61.1 fF on TB6's `A_DOUT[21]` against 64 fF; fanout at most 8 against 8) | sign-off `electrical`, ECO run | 17f1fd0 |
| Static IR drop per rail at the workload (1.6% there is 2% at 1.25 times) | 1.6% | VDD 1.011% (12.1 mV), VSS 0.827% (9.9 mV) at 82.4 mW | sign-off `ir`, `power`, ECO run | 17f1fd0 |
| Router violations, antenna nets, DRC, LVS | 0 | 0, 0, 0 (862 rules with density), clean (183,129 instances, 65,793 nets, 344 ports) | sign-off, ECO run | 17f1fd0 |
| Gate-level testbench, equivalence, registers against the RTL, crossings | pass | 24 of 24 (12 runs on the synthesized and the final netlist, MBIST among them), 6 of 6, pass (7,826 of 8,256 registers proved, 430 on 64 random runs of 20,000 cycles), 12 of 12 | sign-off, ECO run | 17f1fd0 |
| Own checks | pass | 7 of 7 (scan shift with 8 chains of 1,001 to 1,002 flops, scan coverage 8,011 of 8,011, four-state reset with 1,654 samples known, utilization 53.95%, spares (79 groups, worst flop 144.9 um from one), decap 93.4% of the free rows, TopMetal2 spacing: closest 3.05 um), each seen to fail on its planted fault | `make own-checks`, `make own-check-faults`, ECO run | 17f1fd0 |
| Liberty models against the block's port timing | within 1 ps (setup, hold), 25 ps (clock to output) | 6,096 arcs of the `func` and `shift` models, setup and hold within 0.03 ps, outputs 4.7 to 16.9 ps slower (slow, `rd_ready` clock to output) | `make check-model-arcs`, ECO run | 17f1fd0 |
| LEF abstract read back against the database | pins, sides, outline | 342 signal and 24 supply pins as placed, outline 2083.20 x 1602.72 um | `check_abstract.tcl`, ECO run | 17f1fd0 |
| MBIST with a read fault in each macro; STATUS at the end of a failing run | each macro alone on its fail bit; done shown with its fail bit | 13 of 13 on the RTL and on the final netlist, and STATUS right at every phase of `mbist_status` (TB0 and DL) on both | `tb/run_mbist_faults.sh` on the RTL and on `final.v`, ECO run | 17f1fd0 |

Cells and areas exclude the 13 macros. Build logs stay in `build/`, outside
the repository.

## What is closed and what is open

Closed: the specification with its floorplan, clocking and corrected size, the
interface description, the design review table (DR1 to DR12, R1 to R4, W1 to
W3 and L1 to L45), the bit-exact model and its tests, the full RTL at size,
the self-checking testbench (bench, coverage and mutants pass in `signoff`),
constraints for `func`, `mbist` and `shift`, the flow from synthesis to a
filled GDS, the hand-off views with their own checks, and the layout of the
current RTL, signed off as release 1.2. The RTL was frozen with its outline
at 92d3ad3 and has changed since in the separator's adders (L19), the
subtractor's queue heads (L22, proven equal by `make proof`), and the MBIST
entry and the status crossing to the ring node (L40 and L41).

The flow fences the units by band, builds the clock tree band by band with the
macro clock pins ahead of the registers around them, stitches the scan chains
by placement with lock-up latches between the two trees, places spare groups,
decap and filler, routes signals on Metal2 to Metal5 with Metal1 for the pins,
repairs antennas with diodes before and after detailed routing, closes the
last timing misses with a scripted ECO that times in sign-off's own views and
tops up the spare groups, and fills every layer to its density rules.
`signoff/pending` is empty.

Open, with their figures:

- A clean-checkout `make signoff` of the current RTL takes about six hours
  at 8 threads, most of it in detailed routing (33 iterations, 10,735 s,
  with the last violations on Metal2 between nets of butterfly 0 near
  (1,100, 610) um, the corner of the L32 tail) and in the antenna stage
  (5,549 s). The clean-checkout run was made in two clones, 944c7dd
  through detailed routing and 17f1fd0 from the antenna stage on (section
  Targets and results), and no single clone of one commit has run
  `make signoff` of the current RTL from synthesis.
- The spare stage still places its groups by its own distance measure, which
  differs from our spare-cell check's (L45). The ECO's top-up covers the
  difference on this layout, six groups; a new layout run should move the
  spare stage to the check's measure.
- The bench's `both_resets` run releases `rst_n` 120 ns after both resets
  fall, earlier than the reset rule now in the interface description allows
  (L43). It passes because the bench's ring holds no request then, so the
  rule has no test yet.
- The MBIST start that meets a set waiting for its drain (L44) is stated in
  the documents from reading the sequencer, and no bench run covers it.
- Metal fill in timing: sign-off and the Liberty models exclude the fill.
  Extracted with the fill as grounded metal, which overstates its load,
  setup in `func` and `mbist` falls from +0.015 to +0.005 ns and fast hold
  rises from +0.029 to +0.034 ns in our session (`make fill-timing` in the
  ECO run, record *Metal fill in timing* for the method). The models' port
  arcs were not timed with the fill.
- The ECO's margin: its last round's estimate read +0.051 ns in `mbist`
  where sign-off read +0.015 ns, so the rounds' estimates run ahead of the
  extracted figures by a few tens of picoseconds.
- The router's tail (L32): on the current RTL the router needed 33
  iterations (10,735 s in the clean-checkout run) against 13 for release
  1.1, with its last violations at the spine's corners.
- Registers against the RTL: with equal registers kept apart, the `rtl`
  check passes in the ECO run. It proves the next state of 7,826 of 8,256
  registers equal to the RTL, and the other 430 rest on 64 random runs of
  20,000 cycles without a difference. The RTL registers that synthesis sets
  as constants are listed under `[[retimed]]` (the check's point list,
  `build/signoff/full/rtl/points.txt`).
- Utilization at the scanned netlist is 53.95% on the current RTL (target
  53% +/- 1, own check in the ECO run), since synthesis keeps some equal
  flops apart.
- The fence overlap behind L27 stays: the C1 and C2 fences, taken by their
  bounding boxes, overlap the spine's, so the spine parts of C1 and C2 hold
  79% and 75% of their row area at the eighth pass's global route. Trials
  that removed the overlap either split the engine across the spine (fences
  by side, overflow 1,268), put cells on the neck's macros (one engine
  fence), let the units leave their bands (a second placement without
  fences) or lengthened the wires by 12% and lost setup (regions that do not
  overlap, -0.928 ns at the global route).
- The weights' tail still drifts slowly (case R1 of the design review), about
  0.2 LSB<sup>2</sup> per pair after an hour of random data (specification,
  section on open items).
- Mutant survivors: seven in the ECO run, the same as in release 1.1 (0,
  6, 11, 95, 100, 102 and 110), each with its reason in `tb/README.md`.
  Sign-off proved mutants 5, 24, 94 and 108 equivalent to the design.

The block is flat, so there is no flat-timing-across-levels check. Its SDC
sets no clock-path slew limit of its own, so there is no clock-slew script of
ours either; sign-off's `clocks` check reads clock-pin slew.

## Release

Release 1.2 is commit 7d93b1d: the RTL of 000b7d8 with its layout, whose
views are in `views/`. `signoff run signoff/xtc.toml -j 12 --release` on the
build of the clean-checkout run, in a clone of 7d93b1d beside the lock
folder, ended in SIGNOFF PASS with 32 checks passed (frozen and levels not
applicable), the lock check and the record check (16 of 16 items) among
them. Its DRC note says that the kit's extra rules were not run, as for
every release of over 10,000 cells, and the clean-checkout run's own
sign-off ran all 862 rules with density and found no fault. Later commits
change only the documents. Release 1.2 fixes the MBIST entry and the
status crossing of release 1.1 (L40 and L41), and its ports, pins, outline and
modes are those of release 1.1. Its port timing differs (section Clocks at the
ports of the integration notes).

Release 1.1 is commit 8243958, whose views are in that commit. Its
`signoff run --release` on the build of release 1.1's clean run ended in
SIGNOFF PASS with 32 checks passed. Its layout was closed by the ECO stage of
that commit (`flow/eco.tcl` and `flow/eco_extract.tcl` at 8243958), which
`make eco` runs when that commit is checked out. The current ECO stage is the
same script with the legalization fix of L42, the slow-wire buffers of
record *Layout of the MBIST entry repair* and the spare top-up of L45. No
other ECO script or metal patch belongs to either release.
Release 1.0 (fad064d) lacks the `shift` timing models.

`make handoff` builds the views into `build/flow/handoff/`, and
`make signoff` builds them and runs every check:

| View | Files | Corners and modes |
|---|---|---|
| Filled GDS | `xtc.gds` | |
| LEF abstract (read back by `flow/check_abstract.tcl`) | `xtc.lef`, also in `views/` | |
| Liberty timing models, each written in a session with its corner alone | `xtc_slow.lib`, `xtc_typ.lib`, `xtc_fast.lib`, also in `views/` | `func`; slow, typical, fast |
| Liberty timing models of scan shift, written the same way | `xtc_shift_slow.lib`, `xtc_shift_typ.lib`, `xtc_shift_fast.lib`, also in `views/` | `shift`; slow, typical, fast |
| Netlist without fill and decap; LVS netlist with supplies | `xtc.v`, `xtc_lvs.v` | |
| Parasitics | `xtc_slow.spef`, `xtc_typ.spef`, `xtc_fast.spef` | slow, typical, fast |
| Constraints with their shared files | `constraints/` | `func`, `mbist`, `shift` |
| Pin table and port clocks of the integration notes | `pins.rst`, `port_clocks.rst` | every mode and corner |

Sign-off's `rebuilt` check compares the committed views with the ones just
built. The integration notes (`doc/integration.rst`) give the pins, supplies,
IR budget, clocks at the ports, resets, the register ring, MBIST, scan, the
timing models and the open items.

## Using it

| Command | What it does |
|---|---|
| `make test` | builds the testbench with Verilator and runs its twelve runs; ends with `N passed, N failed` |
| `make proof` | SBY proof that the subtractor's registered queue heads equal the selected ones (about 80 s) |
| `python3 model/test_model.py` | checks of the reference model (add `--long`, `--adapt N`, `--tail N` for the long runs) |
| `make` | synthesis, floorplan, scan replacement, grid, global placement, scan stitching, spares and detailed placement into `build/flow/` |
| `make cts`, `make global_route`, `make route`, `make detail_route`, `make eco`, `make gds` | the back-end stages, each from the checkpoint before it (`make route` stops before the antenna stage; `DETAIL_ROUTE_ITERATIONS=N` bounds the router) |
| `make handoff` | GDS, LEF abstract read back against the database, a `func` and a `shift` Liberty model and the SPEF for each corner, netlists, SDC, and the pin and port clock tables, in `build/flow/handoff/` |
| `make signoff` | everything from a clean checkout to the hand-off views, then `signoff run`, the own checks, the model arc check, their planted faults, `make fill-timing` and `make mbist-faults` |
| `make fill-timing` | the finished block extracted again with its GDS fill as ground wires, and the slack of every mode with and without it (`build/flow/fill_timing.rpt`) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make own-checks` | the project's own checks (scan shift, four-state reset, utilization, spares, decap, TopMetal2 spacing) |
| `make check-model-arcs` | Liberty models against the block's own timing at the ports |
| `make cell-breakdown` | cells by kind and logic by unit of the routed block (`CHECK_DB=` another database) |
| `make mbist-faults` | `tb/run_mbist_faults.sh` on the RTL and the final netlist: MBIST with a read fault planted in each macro in turn, and STATUS polled at the end of a failing run |
| `python3 flow/fit_wire_rc.py DEF SPEF` | fits wire capacitance per layer to a routed and extracted design (the source of the flow's wire estimates) |
| `signoff run signoff/xtc.toml` | the project's sign-off (`--only GROUPS` while working) |
| `bash .ci/run` | what CI runs on every landing |

The test command of this repository is `make test`.

Tools: `signoff` (the project's sign-off command, installed on the machine),
Yosys with `read_slang`, SBY with ABC, OpenROAD, Verilator, Icarus Verilog, KLayout with its
Python module, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and
OpenROAD-flow-scripts in `$FLOW_HOME`, whose IHP SG13G2 platform holds the
extraction rules of the finishing stage and the copy of the cell library that
sign-off and the ECO read. `.ci/run` installs the Debian packages among them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `xtc.sv` is the top |
| `model/` | bit-exact reference model, schedule model, their tests, the testbench case generator and the twiddle ROM generator |
| `tb/` | top-level testbench, its runner, the MBIST fault runner and the queue head proof (`tb/formal/`) |
| `tests/cases/` | generated testbench cases (`model/gen_cases.py`) |
| `tests/faults/` | deliberate bad inputs for the project's own checks |
| `constraints/` | one SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, the project's own checks |
| `views/` | the LEF abstract and Liberty models of release 1.2, generated by `make handoff` (release 1.1's are in 8243958) |
| `runs/` | table of runs, records of the runs that decided something, layout picture and congestion map |
