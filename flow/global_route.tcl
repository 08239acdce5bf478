# Global routing, repair on routed estimates and antenna repair
source flow/common.tcl
load_checkpoint cts
set ::clock_tree_built 1
read_mode func

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock Metal2-$signal_top_layer

# layer adjustments
# Metal2 is derated hardest: it carries most of the pin access in the channels, and a first route at
# 0.25 left the detailed router with 9,650 Metal2 shorts after its second pass. Metal3 follows at
# 0.5 and the upper layers at 0.15. The congestion map then shows the spine between channels C1 and
# C2 as the only hot area. The remaining overflow sits almost wholly in gcells that the derating
# leaves with no capacity at all (pins beside the macro edges and under the supply via stacks),
# which the detailed router reaches on Metal1 and Metal2, so global routing may end with it.
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

utl::teeStringBegin
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/congestion.rpt -verbose
set route_log [utl::teeStringEnd]

# congestion picture
# The image is drawn offscreen, so Qt needs no display.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 2 -display_option {"Heat Maps/Routing Congestion" true} $build/congestion.png

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5

# repair on routed estimates
# Slew and capacitance were repaired after the tree. Here repair_design reroutes every net it touches
# and did not finish a pass in 14 minutes with the overflow above, so only timing is repaired.
global_route -start_incremental
repair_timing -setup -setup_margin 0.03 -repair_tns 50 -max_utilization 70
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5 -max_utilization 72
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/congestion_incremental.rpt

# antennas
# The margin covers the wires that the detailed router lengthens around pins. The diode is on the
# flow's dont_use list so that the resizer never picks it, and is freed here.
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
estimate_parasitics -global_routing

write_db $build/global_route.odb
write_stage_report global_route func

# overflow and layer usage from the router's summary
set report [open $build/global_route.rpt a]
foreach line [split $route_log "\n"] {
  if {[regexp {^(Metal\d|Total)\s} $line] || [regexp {overflow} $line]} {
    puts $report $line
  }
}
close $report
