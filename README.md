# XTC crosstalk canceller

`xtc` cancels write-to-read crosstalk for two read channels of a read-while-write
tape channel chip. The four nearest writers are the aggressors and the two read
channels are the victims. Each of six aggressor-victim pairs is a 32-tap path,
adapted in the frequency domain by overlap-save block LMS with 64-point
transforms and 32 new samples a block, and the replica is subtracted from the
read samples before they go to the detector. The block is one flat level in
IHP SG13G2 at 133 MHz with 13 SRAM macros; the chip carries eight of them.

![Placed layout: two macro columns (weights, spectra, eight transform banks, delay line) with the logic in the channels and the spine](runs/xtc_placed.png)

The picture is the placed design at commit 92d3ad3 (`make detail_place`,
then `flow/render_layout.py`). The design is **not signed off**: the layout has
not yet been routed, so no `signoff` run has judged timing, layout, power or
the decks.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, cycles per 32-sample block | at most 1,280 | 1,198 | bench `workload` (`FIGURE block_cycles`) | 92d3ad3 |
| Testbench, 12 runs bit-exact against the model | all pass | 12 of 12 | `make test`, `signoff --only bench` | 92d3ad3 |
| Line and branch coverage | 90% | pass | `signoff --only coverage` | 6ebcbf5 |
| Mutants | 26 of 30, 14 of 20 in control | pass, 9 survivors listed | `signoff --only mutants` | 6ebcbf5 |
| Utilization at the scanned netlist | 53% | 52.99% | `make check-utilization` on `place.odb` | 92d3ad3 |
| Outline | 1.3:1 | core 2075.52 x 1595.16 um (1.301), die 2083.20 x 1602.72 um | `make floorplan` | 92d3ad3 |
| Setup after placement, func, slow corner | WNS no worse than -0.38 ns | +0.051 ns, TNS 0 | `make detail_place` | 92d3ad3 |
| Setup after placement, mbist, slow corner | WNS no worse than -0.38 ns | +0.051 ns, TNS 0 | `make mode-reports` | 92d3ad3 |
| Setup after placement, shift, slow corner | met | +18.60 ns | `make mode-reports` | 92d3ad3 |
| Early sign-off (constraints, exceptions, taps) | pass | PARTIAL, lock, sdc, constrained and exceptions pass | `signoff --early build/flow/place.odb` | 92d3ad3 |
| Cells as placed | about 31,000 | 56,454 (43,260 synthesized) | `make detail_place` | 92d3ad3 |
| Setup and hold in all modes, signed off | met | not run (no routed layout) | | |
| Static IR drop per rail at 1.25 times full-adaptation power | 2% (1.6% at the workload) | not run | | |
| Spare cells, decap, antenna, fill, DRC, LVS | clean | not run | | |

Cells and areas exclude the 13 macros. The figure of each row comes from the
run named beside it; build logs stay in `build/`, outside the repository.

## What is closed and what is open

Closed: the specification with its floorplan and clocking, the interface
description, the design review table, the bit-exact model and its tests, the
full RTL at size with two butterflies, the self-checking testbench (12 runs,
bench, coverage and mutants pass in `signoff`), constraints for `func`,
`mbist` and `shift`, and the flow through detailed placement with repair.

Open:

- Routing, the clock tree, scan stitching, spare cells, decap and fill, the
  GDS and every sign-off check that needs them. Their scripts are being
  written and are not part of `make` yet.
- The weights' tail still drifts slowly (case R1 of the design review), now
  at about 0.2 LSB<sup>2</sup> per pair after an hour of random data
  (specification, section on open items).
- The cell count is well above the plan's estimate (see `runs/002_trial_synthesis.rst`).
- The core grid has no Metal5 straps outside the SRAM macros; Metal1 rails
  join TopMetal1 directly (`flow/pdn.tcl` says why).

The block is flat, so there is no flat-timing-across-levels check.

## Using it

| Command | What it does |
|---|---|
| `make test` | builds the testbench with Verilator and runs its twelve runs; ends with `N passed, N failed` |
| `python3 model/test_model.py` | checks of the reference model (add `--long`, `--adapt N`, `--tail N` for the long runs) |
| `make` | synthesis, floorplan, scan replacement, grid, global and detailed placement into `build/flow/` |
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
