# XTC crosstalk canceller

`xtc` cancels write-to-read crosstalk for two read channels of a read-while-write
tape channel chip. The four nearest writers are the aggressors and the two read
channels are the victims. Each of six aggressor-victim pairs is a 32-tap path,
adapted in the frequency domain by overlap-save block LMS with 64-point
transforms and 32 new samples a block, and the replica is subtracted from the
read samples before they go to the detector. The block is one flat level in
IHP SG13G2 at 133 MHz with 13 SRAM macros; the chip carries eight of them.

![Routed layout: two macro columns (weights, spectra, eight transform banks, delay line) with the logic in the channels and the spine](runs/xtc_routed.png)

The picture is the routed design at commit acd61bb (`make gds`, then
`flow/render_layout.py`). The design is **not signed off**. The layout has
been taken through routing to a filled GDS once, and the full `signoff` run
on it fails on the items listed under Open below and in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, cycles per 32-sample block | at most 1,280 | 1,198 | bench `workload` (`FIGURE block_cycles`) | 92d3ad3 |
| Testbench, 12 runs bit-exact against the model | all pass | 12 of 12 | `make test`, `signoff --only bench` | 5d6bf46 |
| Line and branch coverage | 90% | 98.9% of lines, 98.2% of branches | sign-off `coverage` | c973ec5 |
| Mutants | 26 of 30, 14 of 20 in control | 90% of all, 75% in control | sign-off `mutants` | c973ec5 |
| Utilization at the scanned netlist | 53% | 53.00% | `make place` (`check-floorplan`) | 99e96b8 |
| Outline | 1.3:1 | core 2075.52 x 1595.16 um (1.301), die 2083.20 x 1602.72 um | `make floorplan` | 92d3ad3 |
| Setup after placement, func, slow corner | WNS no worse than -0.38 ns | -0.033 ns, TNS -0.033 ns | `make detail_place` | 99e96b8 |
| Cells as placed | about 31,000 | 56,864 (43,260 synthesized) | `make detail_place` | 99e96b8 |
| Setup and hold after the clock tree, func / mbist / shift | met | setup +0.059 / +0.052 / +18.44 ns, hold +0.043 / +0.050 / +0.050 ns (placement parasitics) | `make cts` | 99e96b8 |
| Scan chains | 8, balanced within one flop | 8 of 990 or 991 | `make scan_stitch` | 99e96b8 |
| Global routing overflow | 0 | 331 | `make global_route` | 99e96b8 |
| Setup and hold at global route, func | met | setup -0.267 ns, hold -0.179 ns | `make global_route` | acd61bb |
| Detailed routing violations | 0 | 204 (211 at sign-off) | `make detail_route` | acd61bb |
| Full sign-off run, every group | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; rtl, routing, antenna, drc, lvs, slack, clocks and electrical fail | `signoff run signoff/xtc.toml --record` (layout of acd61bb) | c973ec5 |
| Setup, slow corner, func / mbist / shift | met | -5.466 / -5.466 / +13.00 ns (2,184 endpoints miss in func) | sign-off `slack` | acd61bb |
| Setup, typical corner, func | met | -0.085 ns | sign-off `slack` | acd61bb |
| Hold, func, slow / typical / fast | met | -0.723 / -0.367 / -0.154 ns (same in mbist and shift) | sign-off `slack` | acd61bb |
| Static IR drop per rail at the workload (1.6% there is 2% at 1.25 times) | 1.6% | VDD 0.49%, VSS 0.41% (83.9 mW) | sign-off `ir`, `power` | acd61bb |
| Router violations, antenna nets, DRC, LVS | 0 | 211, 345, 237, 1 short | sign-off `routing`, `antenna`, `drc`, `lvs` | acd61bb |
| Gate-level testbench on the final netlist, equivalence to synthesis | pass | 24 of 24, 6 of 6 | sign-off `gatesim`, `equiv` | acd61bb |
| Clock-domain crossings | all listed | 13 of 13 | sign-off `crossings` | c973ec5 |
| Own checks and their planted faults | pass | 5 of 5, 5 faults fail as planted | `make own-checks`, `make own-check-faults` | 224adbe |
| Scan shift through every chain of the final netlist | pass | 8 chains, 7,923 flops, 5,994 shift cycles | `make check-scan-shift` | acd61bb |
| Four-state reset simulation | no unknown control output | 1,654 samples known, 0 unknown | `make check-x-reset` | acd61bb |
| Spare cells within 150 um of every flop, about 1% | met | 76 groups, worst flop 147.7 um, 0.98% of instances | `make check-spare-cells` | acd61bb |
| Decap in at least half of the free row area | met | 92.6% | `make check-decap-share` | acd61bb |

Cells and areas exclude the 13 macros. The figure of each row comes from the
run named beside it; build logs stay in `build/`, outside the repository.
The routed figures come from one pass of `make gds` with
`DETAIL_ROUTE_ITERATIONS=8` and 12 threads (`runs/006_first_full_pass.rst`). That pass ran the scripts of acd61bb except detailed routing, which already counted antennas instead of repairing them as in c973ec5; the antenna repair at global routing that c973ec5 adds was not in it.

## What is closed and what is open

Closed: the specification with its floorplan and clocking, the interface
description, the design review table, the bit-exact model and its tests, the
full RTL at size with two butterflies, the self-checking testbench (12 runs,
bench, coverage and mutants pass in `signoff`), constraints for `func`,
`mbist` and `shift`, and the flow from synthesis to a filled GDS with scan
stitching, spare cells, the clock tree, decap and filler, and the hand-off
views (`make handoff`, run once on the routed pass).

Open:

- Timing and electrical rules at sign-off. The flow's wire estimates carry
  about half the extracted capacitance (0.093 against 0.185 fF/um), so every
  repair before routing worked on half the load: setup misses by 5.47 ns at
  the slow corner and 2,023 pins break the slew limit
  (`runs/006_first_full_pass.rst`). The next pass sets layer resistance and
  capacitance from our own extraction.
- Routing: 211 router violations, most of them Metal4 shorts with the SRAM
  supply pins where the router crossed a macro row; 345 antenna nets, because
  repair after routing found no room between the decap cells (it now runs at
  global routing, not yet through sign-off).
- DRC (237) and LVS (one short). Most DRC faults are fill: GatPoly fill too
  close to the north die edge, and global Metal2 and Metal3 density under 35%.
  The fill also draws on TopMetal2, which the plan leaves to the chip; that
  conflict is not settled yet.
- The sign-off `rtl` check pairs only part of the registers, because flops are
  named after their output wire; `equiv` and the gate-level testbench pass.
- Clock slew (498 ps at the typical corner, limit 150) and port skew (2.32 ns
  in shift, 0.65 ns in func) on the delay line's pin registers.
- Every miss stands with its figure in `signoff/pending`.
- The weights' tail still drifts slowly (case R1 of the design review), now
  at about 0.2 LSB<sup>2</sup> per pair after an hour of random data
  (specification, section on open items).
- The cell count is well above the plan's estimate (`runs/002_trial_synthesis.rst`).
- The core grid has no Metal5 straps outside the SRAM macros; Metal1 rails
  join TopMetal1 directly, because Metal5 straps there blocked the via
  stacks (PDN-0179, `flow/pdn.tcl`).
- Mutant survivors that no run catches yet are listed in the sign-off
  report (`build/signoff/NAME/mutants/mutants.csv`); both bars pass.
- RTL freeze has not been declared, so the outline is not yet in the limits.

The block is flat, so there is no flat-timing-across-levels check.

## Using it

| Command | What it does |
|---|---|
| `make test` | builds the testbench with Verilator and runs its twelve runs; ends with `N passed, N failed` |
| `python3 model/test_model.py` | checks of the reference model (add `--long`, `--adapt N`, `--tail N` for the long runs) |
| `make` | synthesis, floorplan, scan replacement, grid, global placement, scan stitching, spares and detailed placement into `build/flow/` |
| `make cts`, `make global_route`, `make gds` | the back-end stages, each from the checkpoint before it (`DETAIL_ROUTE_ITERATIONS=N` bounds the router) |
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
