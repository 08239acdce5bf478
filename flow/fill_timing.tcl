# Timing of one mode on the finished block, from the SPEF without fill or with it
set cell_views signoff
source flow/common.tcl
set mode $::env(MODE)
set parasitics $::env(PARASITICS)
load_checkpoint final
set ::clock_tree_built 1
read_mode $mode

# capacitance scaled as sign-off scales it
file mkdir $build/fill_timing
foreach {corner scale} {slow 1.12 fast 0.88} {
  set scaled $build/fill_timing/$parasitics.$corner.spef
  if {![file exists $scaled]} {
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $build/$parasitics.spef > $scaled.[pid]
    file rename -force $scaled.[pid] $scaled
  }
  read_spef -corner $corner $scaled
}

# worst slack and every endpoint within 1 ns of the limit
# A path end gives its slack in seconds.
set report [open $build/fill_timing/$parasitics.$mode.txt w]
foreach {check corner} {max slow min fast min slow} {
  puts $report [format "worst %s %s %.4f" $check $corner [sta::worst_slack -$check -corner $corner]]
  foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 1.0] {
    puts $report [format "endpoint %s %s %s %.4f" $check $corner [get_full_name [$path pin]] [expr {[$path slack] * 1e9}]]
  }
}
close $report
