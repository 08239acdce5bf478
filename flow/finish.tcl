# Filler, final checks and the hand-off files of the routed block
source flow/common.tcl
load_checkpoint eco
set ::clock_tree_built 1
read_mode func

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_flow_rules

set antenna_nets [antenna_net_count $build/antennas.rpt]

# spare reach on the final placement
source flow/spare_reach.tcl
set spare_groups [dict size [lindex [spare_layout] 0]]
set far_flops [llength [spare_far_flops 150]]
puts "spare groups: $spare_groups, flops farther than 150 um: $far_flops"

# Written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $build/final.v

# timing on extracted parasitics
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $build/final.spef
read_spef $build/final.spef
write_stage_report final func
set report [open $build/final.rpt a]
puts $report "antenna nets $antenna_nets"
puts $report "spare groups $spare_groups, flops farther than 150 um $far_flops"
close $report
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5
