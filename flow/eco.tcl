# One round of the timing ECO on a routed checkpoint: repair in one mode on extracted parasitics,
# then an incremental route of what changed
# The timer holds one mode a session, so make runs a round for func, shift and mbist in turn, each
# on the parasitics extracted from the round before.
source flow/common.tcl
set mode $::env(MODE)
set stage $::env(TO)
load_checkpoint $::env(FROM)
set ::clock_tree_built 1
read_mode $mode
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock Metal2-$signal_top_layer
set block [ord::get_db_block]

# extracted parasitics at both corners, from the extraction session
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_$corner.spef
}

# Nets whose extracted network falls into pieces are routed again. The router can join a wire to
# the middle of another segment of its net, which the layout connects and the extraction does not.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set split_nets [dict create]
set in_partial 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set in_partial 1
  } elseif {[regexp {^Found } $line]} {
    set in_partial 0
  } elseif {$in_partial && [regexp {^ (\S+)$} $line -> pin]} {
    dict set split_nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
  }
}
puts "ECO $mode: [dict size $split_nets] nets with partial parasitics"

report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "$mode before the round: slow setup WNS %.3f ns TNS %.3f ns, fast hold WNS %.3f ns, slow hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]

# every signal net's pins, places and cells, to find the nets that the ECO touches
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]

# repair
# Decap and filler close every gap of the rows, so they come out for the repair and go back after it.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# Port registers that come late after their clock's mean, in the modes where sign-off allows 0.5 ns
# (1.2 ns in shift). This session's arrivals put the eleventh pass's late writer register 0.713 ns
# after the mean where sign-off read 0.516, and two butterfly registers at 0.50 and 0.503 that
# sign-off did not count, so the margin here is 0.55 ns.
if {$mode ne "shift"} {
  set moved [hang_late_port_registers 0.55]
  puts "ECO $mode: [llength $moved] port registers moved up their clock trees: $moved"
}
repair_design {*}$design_repair_options
# Setup repair here only sizes, swaps and clones: new buffers can come as chains (see the global
# route's repair), and remove_buffers stops in the global router once it holds routes.
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffering -max_utilization 75
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5 -max_utilization 75

# Cells that the repair left as they were are locked while the new and resized ones are legalized,
# so that no routed net moves only to make room.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO $mode: [llength $locked] cells locked for the legalization"
check_placement -verbose
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# wires of the touched nets
# The incremental global route gives changed nets new guides, but their old wires stay in the database
# until removed, and the detailed router would keep them.
set after [net_signatures]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  set unchanged [expr {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]}]
  if {$unchanged && ![dict exists $split_nets $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "ECO $mode: $touched nets rerouted"

# routing
# A round that changed nothing keeps the router's result, and its count, as they are. The antennas
# of the new wires are repaired in a session of their own after the last round (flow/antenna.tcl).
# On the eleventh pass, repaired in this session, whose incremental global route ends with overflow
# (GRT-0115), the router stopped (DRT-0352, input route guides are congested) once the repair had
# put in its diodes; in the antenna stage's own session the same repair routed its 13 nets to zero.
if {$touched > 0} {
  global_route -end_incremental -allow_congestion -congestion_report_file $build/congestion_$stage.rpt
  set obstructions [macro_metal4_obstructions]
  set violations [route_in_detail $build/${stage}_drc.rpt -save_guide_updates]
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
} else {
  global_route -end_incremental -allow_congestion
  set violations [stage_router_violations $::env(FROM)]
}
set antenna_nets [antenna_net_count $build/${stage}_antennas.rpt]
global_connect

write_db $build/$stage.odb
write_stage_report $stage $mode
set report [open $build/$stage.rpt a]
puts $report "nets rerouted $touched"
puts $report "router violations $violations"
puts $report "antenna nets $antenna_nets"
close $report
