# Global routing, repair on routed estimates and antenna repair
source flow/common.tcl
load_checkpoint cts
set ::clock_tree_built 1
read_mode func

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock Metal2-$signal_top_layer

# layer adjustments
# Every net between two channels runs vertically in the spine, because the macros block Metal2 and
# Metal4 over their whole width. The spine's vertical capacity therefore decides, and Metal2 and
# Metal4 are derated only lightly (0.4 and 0.1). At 0.65 and 0.15 the spine overflowed on 152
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

# No timing repair here. On the first pass repair_timing stalled in its first iteration for over
# ten minutes at -4.05 ns, and the worst paths are nets that the router detoured around the crowded
# spine (0.17 pF on an xor2_1 output), which only a less crowded placement mends.

# Antennas are repaired after detailed routing. Here, the incremental reroute of 757 nets after the
# diodes went in ran for over half an hour in the crowded spine.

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
