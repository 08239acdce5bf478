# Antenna repair on the routed wires: after the route (the checkpoint that the timing ECO starts
# from) and after the ECO's last round (FROM and TO name the checkpoints)
source flow/common.tcl
source flow/rows.tcl
set from [expr {[info exists ::env(FROM)] ? $::env(FROM) : "detail_route_wires"}]
set stage [expr {[info exists ::env(TO)] ? $::env(TO) : "detail_route"}]
load_checkpoint $from
set ::clock_tree_built 1
read_mode func
set violations [stage_router_violations $from]

set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock Metal2-$signal_top_layer
lassign [repair_routed_antennas $build/${stage}_antennas.rpt $build/${stage}_drc.rpt $violations] antenna_nets violations
lassign [free_row_area] free decap
set decap_share [expr {100.0 * $decap / $free}]
puts [format "decap after the antenna rounds: %.1f%% of the free row area" $decap_share]
global_connect

write_db $build/$stage.odb
write_stage_report $stage func
set report [open $build/$stage.rpt a]
puts $report [format "decap %.1f%% of the free row area" $decap_share]
puts $report "router violations $violations"
puts $report "antenna nets $antenna_nets"
close $report
