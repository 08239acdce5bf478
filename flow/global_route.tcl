# Global routing, repair on routed estimates and antenna repair
source flow/common.tcl
load_checkpoint cts
set ::clock_tree_built 1
read_mode func

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock Metal2-$signal_top_layer

# layer adjustments
# Most nets between two channels run vertically in the spine, because the macros block Metal2 over
# their whole width and Metal4 over most of it. The spine's vertical capacity therefore decides, and
# Metal2 and Metal4 are derated only lightly (0.4 and 0.1). At 0.65 and 0.15 the spine overflowed on 152
# tracks with capacity, at 0.4 and 0.1 on 19. What overflow remains lies over the macro rows: nets
# whose pins sit above and below a row away from the spine, which the global router takes straight
# across the macro and the detailed router must take round through the spine.
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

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
# The resizer works on the global routes' parasitics outside an incremental session, and the nets
# that it changed are routed again afterwards. Run inside the session, as on the first pass, every
# change was routed at once and the first iteration had not ended after ten minutes.
repair_design {*}$design_repair_options
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5 -max_utilization 72
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/congestion_incremental.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5

# antennas
# Repaired here, while the rows still have room for the diodes: decap and filler close every gap
# before detailed routing. The margin covers the wires that the detailed router lengthens around pins.
# Its reroute must accept the overflow that the global route ended with (GRT-0232 otherwise).
# The diode is on the flow's dont_use list so that the resizer never picks it, and is freed here.
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -allow_congestion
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
