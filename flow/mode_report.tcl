# Timing of one mode on a checkpoint after the clock tree
source flow/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
load_checkpoint $stage
set ::clock_tree_built 1
read_mode $mode

# parasitics as far as the checkpoint has them
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report [open $build/$stage.$mode.rpt w]
puts $report [format "%s slow setup WNS %.3f ns TNS %.3f ns" $mode \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $report [format "%s fast hold WNS %.3f ns TNS %.3f ns" $mode \
  [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
puts $report [format "%s slow hold WNS %.3f ns" $mode [sta::worst_slack -min -corner slow]]
close $report
puts [exec cat $build/$stage.$mode.rpt]
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5
