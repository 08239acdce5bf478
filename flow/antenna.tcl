# Antenna repair on the routed wires, then the routed checkpoint that the timing ECO starts from
source flow/common.tcl
source flow/rows.tcl
load_checkpoint detail_route_wires
set ::clock_tree_built 1
read_mode func
set violations [regexp -all -line {^\s*violation type} [exec cat $build/detail_route_drc.rpt]]

set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock Metal2-$signal_top_layer
lassign [repair_routed_antennas $build/detail_route_antennas.rpt $build/detail_route_drc.rpt $violations] antenna_nets violations
lassign [free_row_area] free decap
set decap_share [expr {100.0 * $decap / $free}]
puts [format "decap after the antenna rounds: %.1f%% of the free row area" $decap_share]
global_connect

write_db $build/detail_route.odb
write_stage_report detail_route func
set report [open $build/detail_route.rpt a]
puts $report [format "decap %.1f%% of the free row area" $decap_share]
puts $report "router violations $violations"
puts $report "antenna nets $antenna_nets"
close $report
