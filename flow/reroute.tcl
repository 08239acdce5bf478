# Rebuffer chains, sizing and hold repair, new routes from scratch and antenna diodes
source flow/common.tcl
load_checkpoint global_route_repair
set ::clock_tree_built 1
read_mode func

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock Metal2-$signal_top_layer
set_layer_adjustments

# chains of the setup repair
# remove_buffers stops with signal 11 in the global router (GlobalRouter::removeNet) on chained
# buffers once the router holds routes, so the chains of the previous session's repair come out here,
# before the first route of this session.
remove_rebuffer_chains
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/congestion_chains.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -max_utilization 70
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5 -max_utilization 72
split_band_crossings repair
detailed_placement
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5

# antennas
# Repaired here, while the rows still have room for the diodes: decap and filler close every gap
# before detailed routing, and each repair after it costs another detailed route.
# Its reroute must accept the overflow that the global route ended with (GRT-0232 otherwise).
# The diode is on the flow's dont_use list so that the resizer never picks it, and is freed here.
# Diodes only: with jumpers and the repair's own incremental reroute setup went from -2.67 to -3.58 ns
# on the fourth pass (81 jumpers, 306 diodes), with diodes and a new route to -2.91 (487 diodes).
# The new route from scratch moves nets to other layers, and on the eighth pass the routed wires of
# 103 nets were still over the ratio, 76 of them on Metal4's cumulative area, most by 1.0 to 2.2
# times (20% margin, one pass before the new route). So a second repair follows on the final routes,
# three passes with a 30% margin, each rerouting only the nets that it changed.
unset_dont_use sg13g2_antennanp
repair_antenna_diodes -iterations 1 -ratio_margin 30 -allow_congestion -diode_only
check_placement -verbose
global_connect
utl::teeStringBegin
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/congestion_final.rpt -verbose
set route_log [utl::teeStringEnd]
repair_antenna_diodes -iterations 3 -ratio_margin 30 -allow_congestion -diode_only
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

write_db $build/global_route.odb
write_stage_report global_route func

# overflow and layer usage from the summary of the last full route
set report [open $build/global_route.rpt a]
foreach line [split $route_log "\n"] {
  if {[regexp {^(Metal\d|Total)\s} $line] || [regexp {overflow} $line]} {
    puts $report $line
  }
}
close $report
