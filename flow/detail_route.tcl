# Decap, then detailed routing; the antenna stage follows
source flow/common.tcl
source flow/rows.tcl
load_checkpoint global_route
set ::clock_tree_built 1
read_mode func

# decap
# Decap goes in before the router so that its Metal1 is routed around (IHP M1.b stays clean), and
# it takes every gap of four sites or more. The filler placer must close every gap, so the one- and
# two-site remainders get plain filler in the same pass.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
lassign [free_row_area] free decap
set decap_share [expr {100.0 * $decap / $free}]
puts [format "decap: %.0f um2 of %.0f um2 free row area (%.1f%%)" $decap $free $decap_share]

# routing
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock Metal2-$signal_top_layer
set violations [route_in_detail $build/detail_route_drc.rpt -save_guide_updates]

# The antennas are repaired in a stage of their own (flow/antenna.tcl), since each of its rounds
# routes again and can take as long as the route's last iterations.
write_db $build/detail_route_wires.odb
write_stage_report detail_route_wires func
set report [open $build/detail_route_wires.rpt a]
puts $report [format "decap %.1f%% of the free row area" $decap_share]
puts $report "router violations $violations"
close $report
