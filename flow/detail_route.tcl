# Decap, then detailed routing
source flow/common.tcl
load_checkpoint global_route
set ::clock_tree_built 1
read_mode func

set block [ord::get_db_block]
proc free_row_area {} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  set used 0.0
  set decap 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match sg13g2_decap* [$master getName]]} {
      set decap [expr {$decap + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]]} {
      set used [expr {$used + $area}]
    }
  }
  return [list [expr {$row_area - $used}] $decap]
}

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

# The antenna rounds can take as long as the route's last iterations, so the routed database is kept
# before them.
write_db $build/detail_route_wires.odb

# antennas left by the router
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
