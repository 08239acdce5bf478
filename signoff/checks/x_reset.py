#!/usr/bin/env python3
"""Four-state reset simulation of the RTL in Icarus."""

import argparse
import json
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--root", default=".", help="checkout that holds design.json and the RTL")
parser.add_argument("--build", default="build/checks/x_reset")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()


def stop(message):
    print(f"FAIL x-reset: {message}")
    sys.exit(1)


def run(step, command):
    with open(os.path.join(args.build, f"{step}.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            stop(f"{step} ran past {args.timeout} s")
    if result.returncode != 0:
        stop(f"{step} failed, see {args.build}/{step}.log")


try:
    with open(os.path.join(args.root, "design.json")) as handle:
        design = json.load(handle)
    sources = [os.path.join(args.root, name) for name in design["files"]]
    top = design["top"]
except (OSError, KeyError, ValueError) as error:
    stop(f"design.json not read: {error}")
missing = [name for name in sources if not os.path.isfile(name)]
if missing:
    stop(f"{len(missing)} RTL files missing, the first {missing[0]}")
os.makedirs(args.build, exist_ok=True)

# elaboration
# Icarus reads too little SystemVerilog for this RTL (named assignment patterns among others), so
# slang elaborates it and Yosys writes it out as plain Verilog. Only proc runs, no optimization, so the
# registers, resets and multiplexers keep their RTL form and X flows through them as in the source.
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
libraries = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
macros = [f"RM_IHPSG13_1P_{size}_c2_bm_bist" for size in ("64x64", "256x64", "256x32")]
libraries += [os.path.join(kit, "sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib") for macro in macros]
elaborated = os.path.join(args.build, "xtc_rtl.v")
script = [f"read_liberty -lib {library}" for library in libraries]
script += [f"read_slang --top {top} " + " ".join(sources), "proc", "opt_clean", f"write_verilog -noattr {elaborated}"]
run("elaborate", ["yosys", "-q", "-p", "; ".join(script)])

# simulation
# The kit's cell and SRAM models stand behind the clock gates, clock mux and macros.
models = [os.path.join(kit, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
models += [os.path.join(kit, "sg13g2_sram", "verilog", f"{macro}.v") for macro in macros]
models.append(os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "x_reset_tb.sv")
program = os.path.join(args.build, "x_reset.vvp")
run("compile", ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "x_reset_tb", "-o", program, bench, elaborated] + models)
run("simulate", ["vvp", "-n", program])

with open(os.path.join(args.build, "simulate.log")) as handle:
    lines = [line.rstrip() for line in handle if line.strip()]
verdicts = [line for line in lines if line.startswith(("PASS x-reset", "FAIL x-reset"))]
for line in lines:
    if line not in verdicts and "$finish called" not in line:
        print(line)
if len(verdicts) != 1:
    stop(f"the bench gave {len(verdicts)} verdicts, see {args.build}/simulate.log")
print(verdicts[0])
sys.exit(0 if verdicts[0].startswith("PASS") else 1)
