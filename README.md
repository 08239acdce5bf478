# XTC crosstalk canceller

`xtc` cancels write-to-read crosstalk for two read channels of a read-while-write
tape channel chip. The four nearest writers are the aggressors and the two read
channels are the victims. Each of six aggressor-victim pairs is a 32-tap path,
adapted in the frequency domain by overlap-save block LMS with 64-point
transforms and 32 new samples a block, and the replica is subtracted from the
read samples before they go to the detector. The block is one flat level in
IHP SG13G2 at 133 MHz with 13 SRAM macros; the chip carries eight of them.

![Routed layout: two macro columns (weights, spectra, eight transform banks, delay line) with the logic in the channels and the spine](runs/xtc_routed.png)

The picture is the routed design of the second pass at 99e3aee (`make gds`,
then `flow/render_layout.py`). The design is **not signed off**. The layout
has been taken through routing and fill to a GDS twice, and the full
`signoff` run on the second pass fails on the items listed under Open below
and in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, cycles per 32-sample block | at most 1,280 | 1,198 | bench `workload` (`FIGURE block_cycles`) | 92d3ad3 |
| Testbench, 12 runs bit-exact against the model | all pass | 12 of 12 | `make test`, `signoff --only bench` | 5d6bf46 |
| Line and branch coverage | 90% | 98.9% of lines, 98.2% of branches | sign-off `coverage`, second pass | 99e3aee |
| Mutants | 26 of 30, 14 of 20 in control | 90% of all, 75% in control | sign-off `mutants`, second pass | 99e3aee |
| Utilization at the scanned netlist | 53% | 52.98% | `make place` (`check-utilization`), second pass | 99e3aee |
| Outline, frozen with the RTL | 1.3:1 | core 2075.52 x 1595.16 um (1.301), die 2083.20 x 1602.72 um | `make floorplan` | 971bb62 |
| Cells as placed | about 31,000 | 58,821 after detailed placement, 66,650 routed (43,375 synthesized) | `make detail_place`, `make gds`, second pass | 99e3aee |
| Setup and hold after the clock tree, func / mbist / shift | met | setup -0.313 / -0.345 / +16.58 ns, hold +0.039 / +0.050 / +0.050 ns (placement parasitics) | `make cts`, second pass | 99e3aee |
| Scan chains | 8, balanced within one flop | 8 of 988 or 989 (7,909 flops) | `make scan_stitch`, second pass | 99e3aee |
| Global routing overflow | 0 | 413 | `make global_route`, second pass | 99e3aee |
| Setup and hold at global route, func | met | setup -0.975 ns (TNS -60.8), hold -0.027 ns | `make global_route`, second pass | 99e3aee |
| Full sign-off run, every group | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass; rtl and crossings failed on a stale pending row and a stale crossing entry (both mended, see below); routing, antenna, drc, lvs, slack, clocks and electrical open | `signoff run signoff/xtc.toml --record`, second pass | 99e3aee |
| Setup, slow corner, func / mbist / shift | met | -0.664 / -0.664 / +14.65 ns (28 endpoints miss in func) | sign-off `slack`, second pass | 99e3aee |
| Setup, typical and fast corners, func | met | +1.659 and +2.315 ns | sign-off `slack`, second pass | 99e3aee |
| Hold, func and mbist, slow / typical / fast | met | +0.093 / +0.044 / +0.008 ns | sign-off `slack`, second pass | 99e3aee |
| Hold, shift, slow / typical / fast | met | -0.602 / -0.558 / -0.476 ns (5, 11 and 31 endpoints) | sign-off `slack`, second pass | 99e3aee |
| Recovery, slow corner | met | +1.558 ns | sign-off `slack`, second pass | 99e3aee |
| Clock slew at the typical corner, port skew | 150 ps; 0.5 ns (1.2 ns in shift) | 368 ps on 68 ring-node pins; port skew 0.372 ns func, 0.816 ns shift | sign-off `clocks`, second pass | 99e3aee |
| Slew and capacitance, slow corner | none over | 5 slew pins, 4 capacitance pins (8 in shift) | sign-off `electrical`, second pass | 99e3aee |
| Static IR drop per rail at the workload (1.6% there is 2% at 1.25 times) | 1.6% | VDD 0.47%, VSS 0.42% (85.6 mW) | sign-off `ir`, `power`, second pass | 99e3aee |
| Router violations, antenna nets, DRC, LVS | 0 | 612, 97, 37 (router spacing only), 2 shorts | sign-off `routing`, `antenna`, `drc`, `lvs`, second pass | 99e3aee |
| Gate-level testbench on the final netlist, equivalence to synthesis | pass | 24 of 24, 6 of 6 | sign-off `gatesim`, `equiv`, second pass | 99e3aee |
| Registers against the RTL | pass | every register paired; 415 of 27,769 compare points rest on random cycles | `signoff run --only rtl,crossings` on the second pass | c2b593a |
| Clock-domain crossings | all listed | 12 of 12 items | `signoff run --only rtl,crossings` on the second pass | c2b593a |
| Own checks | pass | 5 of 5 | `make own-checks`, second pass | 99e3aee |
| Scan shift through every chain of the final netlist | pass | 8 chains, 7,909 flops, 5,982 shift cycles | `make check-scan-shift`, second pass | 99e3aee |
| Four-state reset simulation | no unknown control output | 1,654 samples known, 0 unknown | `make check-x-reset`, second pass | 99e3aee |
| Spare cells within 150 um of every flop, about 1% | met | 81 groups, worst flop 149.5 um, 0.97% of instances | `make check-spare-cells`, second pass | 99e3aee |
| Decap in at least half of the free row area | met | 91.9% | `make check-decap-share`, second pass | 99e3aee |

Cells and areas exclude the 13 macros. The figure of each row comes from the
run named beside it; build logs stay in `build/`, outside the repository.
The second pass ran `make gds` on the scripts of 99e3aee, which equal those
of f288d3d up to detailed routing, with 10 threads up to global routing and
`DETAIL_ROUTE_ITERATIONS=10` and 7 threads from there
(`runs/007_second_pass.rst`). The first pass is recorded in
`runs/006_first_full_pass.rst`.

## What is closed and what is open

Closed: the specification with its floorplan and clocking, the interface
description, the design review table, the bit-exact model and its tests, the
full RTL at size with two butterflies, frozen at 92d3ad3 with its outline
(specification, section on the RTL freeze), the self-checking testbench (12
runs, bench, coverage and mutants pass in `signoff`), constraints for `func`,
`mbist` and `shift`, and the flow from synthesis to a filled GDS with scan
stitching, spare cells, the clock tree, decap, filler and fill, and the
hand-off views (`make handoff`, run on the first pass only).

Open:

- Setup at the slow corner misses by 0.664 ns on 28 endpoints, bank reads
  into the crossbar's butterfly sums, and shift hold by up to 0.602 ns on the
  ring node's scan inputs. Both were read before any ECO: the ECO stage
  (`flow/eco.tcl`, `make eco`) repaired setup to -0.253 ns and hold to
  +0.030 ns on extracted parasitics, but its incremental detailed route
  stopped on wires that the router had drawn off-grid to SRAM and block pins
  (DRT-1010), and rerouting those nets as well left it at 950,621 violations
  after its first iteration. The stage is therefore not in the chain to the
  GDS yet (`runs/007_second_pass.rst`).
- Routing: 612 router violations, 521 of them Metal4 shorts with the SRAM
  supply pins where wires cross a macro row. No Metal4 column over a macro is
  free for its full height. Blocking Metal4 there outright overflowed 1,267
  gcells, and clock nets, which the tree builder draws straight across the
  rows, appear 208 times among their nets.
  The 2 LVS shorts and all 37 DRC faults come from these router violations.
- 97 antenna nets after routing.
- Clock slew of 368 ps at the typical corner on the ring node's tree (limit
  150), where one leaf buffer drives 0.37 pF of wire to five ring registers
  placed far apart, and a few slew and capacitance pins over the kit's
  limits.
- The weights' tail still drifts slowly (case R1 of the design review), now
  at about 0.2 LSB<sup>2</sup> per pair after an hour of random data
  (specification, section on open items).
- The cell count is well above the plan's estimate (`runs/002_trial_synthesis.rst`).
- The core grid has no Metal5 straps outside the SRAM macros; Metal1 rails
  join TopMetal1 directly, because Metal5 straps there blocked the via
  stacks (PDN-0179, `flow/pdn.tcl`).
- Metal2 and Metal3 fill stands 0.42 um from the signal wires over much of
  their length. Sign-off extracts timing from the database, before fill, so
  the fill's coupling is not in any timing figure here.
- The `rtl` check proves every register but what 32 aux-queue bits feed,
  which synthesis replaced with their constant value (listed under
  `[[retimed]]` in `signoff/xtc.toml`). Those 415 compare points rest on
  random cycles, and five of them (`u_engine.u_aux.g_queue[1].ahead_1_` and
  four more) never changed in those cycles.
- Mutant survivors that no run catches yet are listed in the sign-off
  report (`build/signoff/NAME/mutants/mutants.csv`); both bars pass.
- Every miss stands with its figure in `signoff/pending`.

The block is flat, so there is no flat-timing-across-levels check. Its SDC
sets no clock-path slew limit of its own, so there is no clock-slew script of
ours either; sign-off's `clocks` check reads clock-pin slew.

## Using it

| Command | What it does |
|---|---|
| `make test` | builds the testbench with Verilator and runs its twelve runs; ends with `N passed, N failed` |
| `python3 model/test_model.py` | checks of the reference model (add `--long`, `--adapt N`, `--tail N` for the long runs) |
| `make` | synthesis, floorplan, scan replacement, grid, global placement, scan stitching, spares and detailed placement into `build/flow/` |
| `make cts`, `make global_route`, `make detail_route`, `make gds` | the back-end stages, each from the checkpoint before it (`DETAIL_ROUTE_ITERATIONS=N` bounds the router) |
| `make eco` | the ECO stage on the routed checkpoint, not yet in the chain to the GDS (see Open) |
| `python3 flow/fit_wire_rc.py DEF SPEF` | fits wire capacitance per layer to a routed and extracted design (the source of the flow's wire estimates) |
| `make handoff` | GDS, LEF abstract, a Liberty model for each corner, netlists, SPEF and SDC in `build/flow/handoff/` |
| `make signoff` | everything from a clean checkout to the hand-off views, then `signoff run`, the own checks and their planted faults |
| `make mode-reports` | slow-corner timing of `mbist` and `shift` on the placed design |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make own-checks` | the project's own checks (scan shift, four-state reset, utilization, spares, decap) |
| `signoff run signoff/xtc.toml` | the project's sign-off (`--only GROUPS` while working) |
| `bash .ci/run` | what CI runs on every landing |

The test command of this repository is `make test`.

Tools: `signoff` (the project's sign-off command, installed on the machine),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its
Python module, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `xtc.sv` is the top |
| `model/` | bit-exact reference model, schedule model, their tests, the testbench case generator and the twiddle ROM generator |
| `tb/` | top-level testbench and its runner |
| `tests/cases/` | generated testbench cases (`model/gen_cases.py`) |
| `tests/faults/` | deliberate bad inputs for the project's own checks |
| `constraints/` | one SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, the project's own checks |
| `runs/` | table of runs, records of the runs that decided something, layout picture |
