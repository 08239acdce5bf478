# Timing of one mode on a stage checkpoint, for modes other than the one the stage repaired
source flow/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
load_checkpoint $stage
read_mode $mode
estimate_parasitics -placement

set report [open $build/$stage.$mode.rpt w]
puts $report [format "%s slow setup WNS %.3f ns TNS %.3f ns" $mode \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $report [format "%s fast hold WNS %.3f ns" $mode [sta::worst_slack -min -corner fast]]
close $report
puts [exec cat $build/$stage.$mode.rpt]
report_checks -path_delay max -corner slow -format end -group_path_count 10
