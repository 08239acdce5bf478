# XTC crosstalk canceller, one flat block
include = "signoff/xtc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the grid and stitched by placement"

[power]
workload = "test=workload"

# own checks, each seen to fail on a planted bad input
[[fault]]
name = "unreset_cs_valid"
build = "python3 tests/faults/unreset_cs_valid.py"
command = "make check-x-reset"
says = "FAIL x-reset"

[[fault]]
name = "drop_cells"
build = "openroad -no_init -no_splash -exit -threads 2 tests/faults/drop_cells.tcl"
command = "make check-utilization"
says = "FAIL utilization"
needs = ["build/flow/place.odb"]
