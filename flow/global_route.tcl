# Global routing and setup repair on routed estimates
source flow/common.tcl
load_checkpoint cts
set ::clock_tree_built 1
read_mode func

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock Metal2-$signal_top_layer

set_layer_adjustments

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
# is one. Its second half and the new routes follow in flow/reroute.tcl.
repair_design {*}$design_repair_options
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70

# The repair's cells are legalized here, so that the next session routes and sizes on the places
# that they keep. Legalized only at the end of that session, the fifth pass lost 0.9 ns of setup
# (-0.12 to -1.01 ns on placement estimates) to cells moved out of full rows.
detailed_placement

write_db $build/global_route_repair.odb
