# Global routing, repair on routed estimates and antenna repair
source flow/common.tcl
load_checkpoint cts
set ::clock_tree_built 1
read_mode func

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock Metal2-$signal_top_layer

# layer adjustments
# Every net between the north half (channel B, C1) and the south half (C2, the south band) passes the
# spine beside the TB2 to TB5 rows, some 760 nets over 506 um, and the crossbar sits there too. Only
# Metal2 and Metal4 run vertically there. On the third pass's clock tree database the overflow was
# 1,893 with Metal2 and Metal4 derated by 0.4 and 0.1, 391 with 0.3 and 0.05, 72 with 0.3 and 0, 17
# with 0.25 and 0, and 3 with 0.2 and 0; at 0.2 the detailed router could not converge (87,541
# violations after its first iteration, mostly Metal2 shorts in the dense channels). Metal4 carries no
# pin access, so it is given in full; Metal2 keeps 0.3 for the router's access to the cells' pins.
# Region adjustments would have let the spine alone take more: in this build they corrupt the
# capacity of gcells that touch a macro (resources of -575% reported), so they are not used.
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.1

# nets that the repairs of the earlier stages took across a macro row
split_band_crossings route
detailed_placement
estimate_parasitics -placement

global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/congestion.rpt -verbose

# congestion picture
# The heat maps get the design from the GUI, which a batch session starts only in gui::show (GUI-0072
# otherwise). With interactive off, it runs offscreen and returns at once.
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "" false
gui::dump_heatmap Routing $build/congestion.csv
puts [exec python3 flow/congestion_map.py $build/congestion.csv $build/congestion.png --def $build/floorplan.def]

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5

# repair on routed estimates
# The resizer works on the global routes' parasitics, and the design is then routed globally again
# from scratch. Rerouted incrementally, the nets that a repair touched (or whose cells the legalizer
# moved) found the middle of channel B already full and took long detours: on the third pass's clock
# tree database, repair_design alone took setup from -2.57 to -3.53 ns (a nand2_1 in the bin
# processor's front end then drove 0.31 pF), hold repair alone to -3.39, and the full repair to -3.79
# against -1.32 on its own estimates, while an empty incremental round changed nothing. After
# repair_design and a new route from scratch it stayed at -2.57 (TNS -397.8 against -411.6), and
# after the full repair it was -2.67 (TNS -280.3). A second round of the same made it -4.22, so there
# is one.
repair_design {*}$design_repair_options
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70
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
# before detailed routing. The margin covers the wires that the detailed router lengthens around pins.
# Its reroute must accept the overflow that the global route ended with (GRT-0232 otherwise).
# The diode is on the flow's dont_use list so that the resizer never picks it, and is freed here.
# Diodes only, and the design is routed again from scratch after them: with jumpers and the repair's
# own incremental reroute setup went from -2.67 to -3.58 ns on the fourth pass (81 jumpers, 306
# diodes), with diodes and a new route to -2.91 (487 diodes). What the new route leaves over the ratio
# is repaired on the routed wires.
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -allow_congestion -diode_only
check_placement -verbose
global_connect
utl::teeStringBegin
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/congestion_final.rpt -verbose
set route_log [utl::teeStringEnd]
estimate_parasitics -global_routing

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
