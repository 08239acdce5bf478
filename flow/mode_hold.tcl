# Hold repair in the test modes on the built tree
# The timer holds one mode a session, so make runs this once for shift and once for mbist, after
# the functional repair. Shift brings the scan paths and the ring registers on clk through the mux,
# mbist the BIST ports of the macros.
source flow/common.tcl
set mode $::env(MODE)
load_checkpoint $::env(FROM)
set ::clock_tree_built 1
read_mode $mode

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
estimate_parasitics -placement
report_checks -path_delay min -corner fast -format end -group_path_count 5

repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -max_utilization 70

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build/$::env(TO).odb
write_stage_report $::env(TO) $mode
