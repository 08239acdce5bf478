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

# lock-up latches on the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a latch open while the launching clock is low, where a scan chain passes between the core clock tree and the ring node's tree"

# clock-domain crossings between clk and ring_clk, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_reg"]
reason = "core reset, synchronized for assertion and release by xtc_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1_reg"]
reason = "ring reset, synchronized for assertion and release by xtc_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.transfer_request_reg", "u_ring.u_receiver.transfer_acknowledge_reg", "u_sequencer.held_reg"]
reason = "ring-to-core settings handshake: request and acknowledge, and the core's request for a new set, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.transfer_data_*__reg"]
to = ["u_ring.u_receiver.set_data_*__reg"]
reason = "settings held by the ring node for the whole handshake and taken on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.status_*__reg"]
to = ["u_ring.u_node.u_status_sync.stage1_*"]
reason = "MBIST running and done flags read by the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.status_*__reg"]
to = ["u_ring.u_node.fail_map_*__reg"]
reason = "MBIST fail map, taken when the synchronized status has held for two ring cycles; the core changes it only with the done flag"

[power]
workload = "test=workload"

# the LEF abstract and the Liberty models kept in views/
[[rebuilt]]
committed = "views/xtc*.l??"
built = "build/flow/handoff/xtc*.l??"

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

# aux queue bits that only ever hold a constant
[[retimed]]
registers = ["aux_req[69]", "aux_req[72]", "u_engine.u_aux.g_queue[0].entry[14]", "u_engine.u_aux.g_queue[0].entry[30]", "u_engine.u_aux.g_queue[0].entry[46]", "u_engine.u_aux.g_queue[0].entry[62]", "u_engine.u_aux.g_queue[0].entry[73]", "u_engine.u_aux.g_queue[0].tail[14]", "u_engine.u_aux.g_queue[0].tail[30]", "u_engine.u_aux.g_queue[0].tail[46]", "u_engine.u_aux.g_queue[0].tail[62]", "u_engine.u_aux.g_queue[0].tail[73]", "u_engine.u_aux.g_queue[1].entry[14]", "u_engine.u_aux.g_queue[1].entry[30]", "u_engine.u_aux.g_queue[1].entry[46]", "u_engine.u_aux.g_queue[1].entry[63]", "u_engine.u_aux.g_queue[1].tail[14]", "u_engine.u_aux.g_queue[1].tail[30]", "u_engine.u_aux.g_queue[1].tail[46]", "u_engine.u_aux.g_queue[1].tail[63]", "u_engine.u_aux.g_queue[2].entry[14]", "u_engine.u_aux.g_queue[2].entry[30]", "u_engine.u_aux.g_queue[2].entry[46]", "u_engine.u_aux.g_queue[2].entry[63]", "u_engine.u_aux.g_queue[2].entry[69]", "u_engine.u_aux.g_queue[2].entry[72]", "u_engine.u_aux.g_queue[2].tail[14]", "u_engine.u_aux.g_queue[2].tail[30]", "u_engine.u_aux.g_queue[2].tail[46]", "u_engine.u_aux.g_queue[2].tail[63]", "u_engine.u_aux.g_queue[2].tail[69]", "u_engine.u_aux.g_queue[2].tail[72]"]
reason = "these queue and request bits have no reset and every load gives them the same value, so synthesis replaces each with that constant"
