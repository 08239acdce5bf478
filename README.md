# XTC crosstalk canceller

`xtc` cancels write-to-read crosstalk for two read channels of a read-while-write
tape channel chip. The four nearest writers are the aggressors and the two read
channels are the victims. Each of six aggressor-victim pairs is a 32-tap path,
adapted in the frequency domain by overlap-save block LMS with 64-point
transforms and 32 new samples a block, and the replica is subtracted from the
read samples before they go to the detector. The block is one flat level in
IHP SG13G2 at 133 MHz with 13 SRAM macros; the chip carries eight of them.

![The signed-off layout: the two macro columns with the cells coloured by unit, the bin processor filling channel B, the engine in the spine and spread into C1 and C2, and the empty keep-outs at the banks' pin corners](runs/xtc_layout.png)

The picture is the signed-off layout, drawn by `flow/render_layout.py` from
the final DEF of the signed-off run (scripts of a9514ea), which the
clean-checkout run of 8243958 rebuilt byte for byte: macros outlined and
named, standard cells coloured by unit (cells without a unit in their name
take the unit of most of their neighbours), no routing, decap or fill. The
congestion map in `runs/congestion.png` is the eleventh pass's first global
route (written by the global route stage with `flow/congestion_map.py`); its
signal layers are Metal2 to Metal5, so its percentages do not compare with
the maps of earlier passes, which counted Metal1 too.

The block is **signed off**. `make signoff` from a clean checkout of
8243958 (`NUM_THREADS=8`) rebuilt it from synthesis through routing, the ECO,
fill and the hand-off views in 107 minutes, and `signoff run` on the result
ended in SIGNOFF PASS with 32 checks passed, the lock and record checks among
them, and none open. Our own checks, their planted faults and the model arc
and abstract checks passed in the same run, which also measured the timing
with the fill extracted (record *Sign-off from a clean checkout*). A first clean run on de9b175 gave the same
verdict. Both rebuilt the layout of the earlier sign-off run byte for byte.
Setup is met by +0.021 ns at the slow corner in `func` and `mbist` and hold by
+0.030 ns at the fast corner. Sign-off extracts before the metal fill. With the
fill drawn into the database as grounded metal and extracted, setup is +0.009
ns and fast hold +0.029 ns (`make fill-timing`, record *Metal fill in
timing*). The ECO that closed timing times against sign-off's own cell
library, grows only cells with room in their rows and sizes the two read-port
registers that the antenna routes had overloaded (L37 to L39).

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
views of 31ac2a1. "Clean-checkout run" is `make signoff` from a fresh clone
of 8243958 with an empty build folder (`NUM_THREADS=8`), whose final DEF,
stage reports and sign-off figures equal the signed-off run's.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, cycles per 32-sample block | at most 1,280 | 1,198 | bench `workload` (`FIGURE block_cycles`) | 92d3ad3 |
| Testbench, 12 runs bit-exact against the model | all pass | 12 of 12 | `make test`, `signoff --only bench` in CI | 5863516 |
| Line and branch coverage | 90% | 98.9% of lines, 98.2% of branches | sign-off `coverage` in CI | 5863516 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 in control (survivors explained in `tb/README.md`) | sign-off `mutants`, clean-checkout run (and in CI) | 8243958 |
| Utilization at the scanned netlist | 53% +/- 1 | 53.96% on the tenth pass (51 more flops kept apart), 53.81% on the seventh trial (its synthesis maps for delay), 53.10% on the sixth pass | `make place`, `make check-floorplan` | 37c513b, 5863516, 86b5926 |
| Outline, frozen with the RTL | 1.3:1, die 3,338,700 to 3,338,800 um2 | core 2075.52 x 1595.16 um (1.301), die 2083.20 x 1602.72 um | `make floorplan` | 971bb62 |
| Cells as placed | about 31,000 (corrected in the specification) | 65,127 after the ECO (58.68% utilization), 65,040 at the eleventh pass's global route | sign-off `placement`, clean-checkout run; `make global_route`, eleventh pass | 8243958, 017ff1e |
| Global routing overflow | 0 | 0 at the end of the stage on the eleventh and tenth pass | `make global_route`, eleventh and tenth pass | 017ff1e, 37c513b |
| Detailed routing violations | 0 | 0 after the ECO; 0 after iteration 13 (36,895 after the first; 3,153 s at 8 threads) | sign-off `routing` and `make route`, clean-checkout run | 8243958 |
| Antenna nets after detailed routing | 0 | 0 after the ECO; 64 on the routed wires, 0 after the antenna stage (one round) | sign-off `antenna` and `check_antennas` in the antenna stage, clean-checkout run | 8243958 |
| Setup after the clock tree, func / mbist / shift (placement parasitics) | met | +0.055 / -0.005 / +14.619 ns; sixth pass -0.209 / -0.246 / +15.778 ns | `make cts`, eighth and sixth pass | 2c4dd45, 86b5926 |
| Hold after the clock tree, func / mbist / shift (fast) | met | +0.039 / +0.050 / +0.047 ns | `make cts`, eighth pass | 2c4dd45 |
| Setup and hold after the global route's repair, func | met | -0.272 ns (TNS -1.20), +0.045 ns on the eleventh pass; tenth pass -0.651 ns (TNS -6.17), +0.023 ns | `make global_route`, eleventh and tenth pass | 017ff1e, 37c513b |
| SRAM clock advance, slow | about 0.9 ns | 0.63 to 1.08 ns over the 13 macros (sixth pass 0.54 to 1.22 ns) | `make cts`, eighth pass | 2c4dd45 |
| Scan chains | 8, balanced within one flop | 8 of 1,000 or 1,001 (8,006 flops), 38 lock-up latches, each synchronizer's second stage after its first (8 pairs); eighth pass 994 or 995 with 30 latches | `make scan_stitch`, tenth and eighth pass | 37c513b, 2c4dd45 |
| Full sign-off run, every group | SIGNOFF PASS | SIGNOFF PASS, 32 passed, none open, lock and record (16 of 16 figures) among them; frozen and levels not applicable. The signed-off run wrote `runs/signoff.csv` with `--record` | `make signoff`, clean-checkout run; the first clean run on de9b175 gave the same | 8243958 |
| Setup, slow corner, func / mbist / shift | met | +0.021 / +0.021 / +16.076 ns before fill; +0.009 / +0.009 / +15.778 ns with the fill extracted as grounded metal (`make fill-timing`); typical +1.970, fast +2.359 ns | sign-off `slack` and `make fill-timing`, clean-checkout run | 8243958 |
| Hold, func / mbist / shift, slow, typical, fast | met | +0.111, +0.068, +0.030 / +0.186, +0.092, +0.030 / +0.111, +0.068, +0.030 ns | sign-off `slack`, clean-checkout run | 8243958 |
| Clock slew at typical; port skew | 150 ps; 0.5 ns (1.2 ns in shift) | 133.1 ps; 0.378 ns on `clk` at the slow corner (one writer output register, moved one level up its tree by the ECO), 0.588 ns in shift | sign-off `clocks`, clean-checkout run | 8243958 |
| Slew and capacitance, every corner | none over | none (worst capacitance 56.4 fF on a bank's `A_DOUT` against 64 fF) | sign-off `electrical`, clean-checkout run | 8243958 |
| Static IR drop per rail at the workload (1.6% there is 2% at 1.25 times) | 1.6% | VDD 1.202% (14.4 mV), VSS 0.779% (9.3 mV) at 81.6 mW | sign-off `ir`, `power`, clean-checkout run | 8243958 |
| Router violations, antenna nets, DRC, LVS | 0 | 0, 0, 0, clean (183,723 instances, 65,563 nets, 344 ports) | sign-off, clean-checkout run | 8243958 |
| Gate-level testbench, equivalence, registers against the RTL, crossings | pass | 24 of 24 (12 runs on the synthesized and the final netlist, MBIST among them), 6 of 6, pass (7,819 of 8,251 registers proved, 432 on random runs), 12 of 12 | sign-off, clean-checkout run | 8243958 |
| Own checks | pass | 7 of 7 (scan shift with 8 chains of 1,000 to 1,001 flops, scan coverage 8,006 of 8,006, four-state reset, utilization 53.96%, spares (worst flop 147.1 um from a group), decap 93.4% of the free rows, TopMetal2 spacing: closest 3.05 um), each seen to fail on its planted fault | `make own-checks`, `make own-check-faults`, clean-checkout run | 8243958 |
| Liberty models against the block's port timing | within 1 ps (setup, hold), 25 ps (clock to output) | 6,096 arcs of the `func` and `shift` models, setup and hold within 0.01 ps, outputs up to 14.8 ps slower (slow, `scan_out[5]` clock to output) | `make check-model-arcs`, clean-checkout run | 8243958 |
| LEF abstract read back against the database | pins, sides, outline | 342 signal and 24 supply pins as placed, outline 2083.20 x 1602.72 um | `check_abstract.tcl`, clean-checkout run | 8243958 |
| MBIST with a read fault in each macro | each macro alone on its fail bit | 13 of 13 on the RTL and on the final netlist (the signed-off run's, equal to the clean-checkout run's) | `tb/run_mbist_faults.sh` on `final.v` | 5ec6c10 |

Cells and areas exclude the 13 macros. Build logs stay in `build/`, outside
the repository.

## What is closed and what is open

Closed: the specification with its floorplan, clocking and corrected size, the
interface description, the design review table (L1 to L15 from the second
pass, L16 to L18 from the fourth, L19 to L22 from the fifth, L23 to L26 from
the sixth, L27 from the seventh, L28 from the eighth, L29 to L32 from the
ninth, L33 and L34 from the tenth, L35 to L39 from the eleventh), the bit-exact model and its tests, the full
RTL at size, frozen at 92d3ad3 with its outline and changed since only in the
separator's adders (L19) and the subtractor's queue heads (L22, proven equal
by `make proof`), the self-checking testbench (bench, coverage and mutants
pass in `signoff`), constraints for `func`, `mbist` and `shift`, and the flow
from synthesis to a filled GDS. The third pass gave the flow unit fences by
band, band buffers for nets that still cross a macro row, a clock tree built
band by band with entry buffers on both clocks, the ring node gathered at its
pins, lock-up latches between the clock trees, shared tie cells, read capture
registers at the spine end of the banks, antenna repair on routed wires, an
ECO stage in the chain (its extraction in a session of its own), fill kept
away from signal wires, and the hand-off views with their own checks. The
fourth pass derates Metal2 and Metal4 by 0.3 and 0 at global routing, repairs
once and routes again from scratch, and repairs antennas with diodes before
another new route (L16). The fifth pass gives channel B room and fences the
spine units (L21), and strips rebuffer chains after every setup repair (L20).
The sixth legalizes the global route's repair in its own stage (L23) and frees
the weight banks' write data registers (L24). Synthesis now maps for delay
(L25), and the mirrored 118.78 um macros stand on the track grid (L26); the
seventh pass's route found no pin off the grid. The router writes a violation
report every fourth iteration, and the ECO repairs in each mode in turn. The
eighth pass gives no band buffer to a channel point beside the spine and keeps
the power grid's via stacks to two cuts a level (L27), and its router reached
zero violations. The ninth repairs antennas again on the final global routes
(L28). Routing and its antenna rounds are separate stages, and the ECO locks
the cells that its repair leaves unchanged while it legalizes. The ninth
pass's routed wires passed routing, DRC, LVS, clocks, IR drop and the own
checks at sign-off. Since then a synchronizer's second stage follows its
first on the scan chains (L29), synthesis keeps registers that hold equal
values apart (L30), the ECO routes nets with partial parasitics again (L31),
and keep-outs stand at the banks' pin corners (L32, still open). Since the
tenth pass a cell whose neighbours lie in two bands joins the spine (L33),
signal wires run on Metal2 to Metal5 with Metal1 for the pins (L34), the
ECO's antennas are repaired in a session of their own after its last round
(L35), its router runs with Metal4 obstructions over the macros, and it
moves late port registers up their clock trees (L36). The decap check no
longer counts the sites under the keep-outs as free row area. The ECO now
times against sign-off's cell library, grows a cell only where its row has
room within 5 um, puts back any cell moved further (with its orientation),
sizes drivers over their capacitance limit on the extracted loads and has no
other electrical repair (L37 to L39), and the eleventh pass signed off with
it. `make signoff` from a clean checkout rebuilds that layout and passes
(record *Sign-off from a clean checkout*). The hand-off views now include
`shift` timing models, and `make fill-timing` measures the timing with the
fill extracted (record *Metal fill in timing*). `signoff/pending` is empty.

Open, with their figures:

- Metal fill in timing: sign-off and the Liberty models exclude the fill.
  Extracted with the fill as grounded metal, which overstates its load,
  setup in `func` and `mbist` falls from +0.021 to +0.009 ns and fast hold
  rises from +0.023 to +0.029 ns in our session (`make fill-timing` in the
  clean-checkout run, record *Metal fill in timing*). The models' port arcs
  were not timed with the fill.
- The ECO's margin: its `mbist` round's pin swap and rerouted nets took
  setup from +0.028 to +0.021 ns where its estimate read +0.053 ns, so
  the rounds' estimates run ahead of the extracted figures by a few tens of
  picoseconds.
- The router's tail (L32): on the eleventh pass the violations still
  gather at the spine's corners after iteration 4 (434 of 1,869 above TB2,
  east of its keep-out), but the route reached zero after iteration 13
  (3,153 s in the clean-checkout run).
- Registers against the RTL: with equal registers kept apart, the `rtl`
  check passes on the clean-checkout run. It proves the next state of 7,819
  of 8,251 registers equal to the RTL. The other 432 rest on 64 random runs
  of 20,000 cycles without a difference: 413 that it could not match by
  name, all in the auxiliary arbiter's queues and ports, and 19 undecided.
  Sixteen RTL registers have no flop, all of them bits that synthesis sets
  as constants and all listed under `[[retimed]]` (the check's point list,
  `build/signoff/full/rtl/points.txt`).
- Utilization at the scanned netlist is 53.96% on the tenth and eleventh
  passes (target 53% +/- 1), since synthesis keeps 51 more flops.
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
- Mutant survivors: seven in the clean-checkout run, the same as in the
  signed-off run (0, 6, 11, 95, 100, 102 and 110), each with its reason in
  `tb/README.md`. Sign-off proved mutants 5, 24, 94 and 108 equivalent to
  the design.

The block is flat, so there is no flat-timing-across-levels check. Its SDC
sets no clock-path slew limit of its own, so there is no clock-slew script of
ours either; sign-off's `clocks` check reads clock-pin slew.

## Release

Release 1.1 is commit 8243958: the scripts and views of the clean-checkout
run, which add the `shift` timing models to the views of release 1.0
(fad064d). `signoff run signoff/xtc.toml -j 14 --release` on that run's build,
in a clone beside the lock folder, ended in SIGNOFF PASS with 32 checks
passed (frozen and levels not applicable), the lock check and the record
check (16 of 16 figures within 2% of `runs/signoff.csv`) among them. Its DRC
note says that the kit's extra rules were not run, as for every release of
over 10,000 cells (590 rules ran); the clean-checkout run's own sign-off ran
all 862 with density and found no fault.
Release 1.0's release run also passed (31 checks, no lock beside it). Later
commits change documents only.

`make handoff` builds the release's views into `build/flow/handoff/`, and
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
| `make signoff` | everything from a clean checkout to the hand-off views, then `signoff run`, the own checks, the model arc check, their planted faults and `make fill-timing` |
| `make fill-timing` | the finished block extracted again with its GDS fill as ground wires, and the slack of every mode with and without it (`build/flow/fill_timing.rpt`) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make own-checks` | the project's own checks (scan shift, four-state reset, utilization, spares, decap, TopMetal2 spacing) |
| `make check-model-arcs` | Liberty models against the block's own timing at the ports |
| `make cell-breakdown` | cells by kind and logic by unit of the routed block (`CHECK_DB=` another database) |
| `bash tb/run_mbist_faults.sh [NETLIST]` | MBIST with a read fault planted in each macro in turn, and STATUS polled at the end of a failing run |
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
| `views/` | the release's LEF abstract and Liberty models, generated by `make handoff` |
| `runs/` | table of runs, records of the runs that decided something, layout picture and congestion map |
