# One round of the timing ECO on a routed checkpoint: repair in one mode on extracted parasitics,
# then an incremental route of what changed
# The timer holds one mode a session, so make runs a round for func, shift and mbist in turn, each
# on the parasitics extracted from the round before.
set cell_views signoff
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
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# Port registers that come late after their clock's mean, in the modes where sign-off allows 0.5 ns
# (1.2 ns in shift), with 0.05 ns to spare.
if {$mode ne "shift"} {
  set moved [hang_late_port_registers 0.45 slow]
  puts "ECO $mode: [llength $moved] port registers moved up their clock trees: $moved"
}

# Drivers over their capacitance limit on the extracted loads grow to the smallest size of their cell
# that carries the load, before any cell is held. repair_design estimates the wires again: on the
# eleventh pass it reported the two registers of the third read port that the antenna stage's new
# routes had taken over 0.3 pF as repaired, and changed nothing. The ECO has no other electrical
# repair. The timer counts antenna diodes among a net's fanout and sign-off does not, so the timer
# reads 40 fanout misses on the eleventh pass that sign-off does not have.
proc capacitance_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set masters {}
foreach lib [[ord::get_db] getLibs] {
  lappend masters {*}[lmap master [$lib getMasters] { $master getName }]
}
foreach pin [capacitance_violators] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO $mode: no pin $pin in the database"
  }
  set inst [$iterm getInst]
  if {![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> family size]} continue
  set sizes [lsort -integer [lmap name [lsearch -all -inline -regexp $masters "^${family}_\\d+\$"] { lindex [split $name _] end }]]
  foreach larger $sizes {
    if {$larger <= $size} continue
    $inst swapMaster [[ord::get_db] findMaster ${family}_$larger]
    if {$pin ni [capacitance_violators]} break
  }
  puts "ECO $mode: $pin over its capacitance limit, [$inst getName] now [[$inst getMaster] getName]"
}

# Only cells with room beside them in their row may grow. The rows are full around the spine, and
# on the eleventh pass the legalizer put grown cells up to 96 um away from their nets, whose new
# wires then cost more than the sizing gained: setup read -3.05 ns at sign-off after that ECO, where
# its starting wires read -0.03 ns in sign-off's views. A cell is held unless the gaps in its row
# within 5 um of it take the next size of its cell.
set growth [dict create]
foreach name $masters {
  if {![regexp {^(.*)_(\d+)$} $name -> family size]} continue
  set width [[[ord::get_db] findMaster $name] getWidth]
  foreach other [lsearch -all -inline -regexp $masters "^${family}_\\d+\$"] {
    set other_size [lindex [split $other _] end]
    if {$other_size <= $size} continue
    set added [expr {[[[ord::get_db] findMaster $other] getWidth] - $width}]
    if {![dict exists $growth $name] || $added < [dict get $growth $name]} {
      dict set growth $name $added
    }
  }
}
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {5 * [$block getDbUnitsPerMicron]}]
set held {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] left right inst
    set room 0
    set edge $left
    for {set other [expr {$index - 1}]} {$other >= 0 && $edge > $left - $reach} {incr other -1} {
      set low [expr {max([lindex $cells $other 1], $left - $reach)}]
      set room [expr {$room + max(0, $edge - $low)}]
      set edge [lindex $cells $other 0]
    }
    set edge $right
    for {set other [expr {$index + 1}]} {$other < $count && $edge < $right + $reach} {incr other} {
      set high [expr {min([lindex $cells $other 0], $right + $reach)}]
      set room [expr {$room + max(0, $high - $edge)}]
      set edge [lindex $cells $other 1]
    }
    set master [[$inst getMaster] getName]
    set needed [expr {[dict exists $growth $master] ? [dict get $growth $master] : $right - $left}]
    if {$room < $needed && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
puts "ECO $mode: [llength $held] cells without room to grow are held as they are"

# Setup repair only sizes and swaps pins, since a new buffer needs a site and a route.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -max_utilization 75

# Endpoints that the sizing leaves short of the margin, fed alone by a wire whose edge arrives slower
# than 0.5 ns, get a buffer beside the wire's driver. Such an edge costs the flop's setup time as well
# as the wire's delay. In the run of the MBIST entry repair the three endpoints left at -0.05 ns were
# each fed over about 250 um by an xnor2_1, which has no larger size, with 0.69 to 0.97 ns of slew.
set slow_wires {}
if {$mode ne "shift"} {
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -slack_max 0.05] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set slew [get_property $pin slew_max]
    if {$slew < 0.5} continue
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction==output"]
    if {[llength [get_pins -of_objects $net -filter "direction==input"]] != 1 || [llength $drivers] != 1} continue
    set driver [$block findInst [get_full_name [get_cells -of_objects $drivers]]]
    lassign [$driver getLocation] x y
    set micron [$block getDbUnitsPerMicron]
    set held_driver [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name eco_${mode}_wire_buffer_[llength $slow_wires]
    $driver setDoNotTouch $held_driver
    lappend slow_wires [list [get_full_name $pin] [format "slack %.3f slew %.3f" $slack $slew]]
  }
  puts "ECO $mode: [llength $slow_wires] slow wires into endpoints buffered at their drivers: $slow_wires"
}

repair_timing -hold -hold_margin 0.01 -max_buffer_percent 1 -max_utilization 75
foreach inst $held {
  $inst setDoNotTouch 0
}

# Cells that the repair left as they were are locked while the new and resized ones are legalized,
# except their neighbours in the row within 5 um, which may make room. So no routed net moves more
# than that only to make room. A cell that the legalizer still moves more than 5 um goes back to its
# old site and is locked there. Then every unchanged cell beside the changed ones next to it goes
# back to its site and is locked as well, so that those changed cells find room themselves. A changed
# cell may move up to 25 um, since its own nets are routed again in any case; one that moves further
# goes back to its old master and site and is locked there. The cells are legalized again, up to six
# times. The check on room before the repair looks only at the next size of a cell; the setup repair
# can choose a larger one (buf_2 to buf_8 in the func round of the run of the MBIST entry repair), and
# the capacitance repair does not look at room at all. In that round four changed cells had to move
# 14 to 23 um once their neighbours were locked.
proc changed_cell_windows {original reach} {
  set windows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set new [expr {![dict exists $original $name]}]
    if {!$new && [lindex [dict get $original $name] 0] eq [$inst getMaster]} continue
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]] || [string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend windows [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
  }
  return $windows
}
proc legalize_changed_cells {original reach changed_reach pinned} {
  set block [ord::get_db_block]
  set windows [changed_cell_windows $original $reach]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $original $name]} continue
    lassign [dict get $original $name] master x y
    if {$master ne [$inst getMaster] || [list $x $y] ne [$inst getLocation]} continue
    set box [$inst getBBox]
    set beside 0
    if {[dict exists $windows [$box yMin]]} {
      foreach window [dict get $windows [$box yMin]] {
        lassign $window low high
        if {[$box xMax] > $low && [$box xMin] < $high} {
          set beside 1
          break
        }
      }
    }
    if {!$beside || $inst in $pinned} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set far {}
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name]} continue
    lassign [dict get $original $name] master x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance > 0} {
      incr moved
    }
    if {$distance > ($master eq [$inst getMaster] ? $reach : $changed_reach)} {
      lappend far $inst
    }
  }
  puts "ECO: [llength $locked] cells locked, $moved cells moved, [llength $far] of them too far (5 um, 25 um for a changed cell)"
  return $far
}
set changed_reach [expr {25 * [$block getDbUnitsPerMicron]}]
set pinned {}
for {set pass 1} {$pass <= 6} {incr pass} {
  set far [legalize_changed_cells $original $reach $changed_reach $pinned]
  if {![llength $far]} break
  puts "ECO $mode: cells moved too far in legalization $pass, back to their sites: [lmap inst $far { $inst getName }]"
  set neighbour_rows [dict create]
  foreach inst $far {
    lassign [dict get $original [$inst getName]] master x y orient
    if {$master ne [$inst getMaster]} {
      lassign [$inst getLocation] new_x new_y
      set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron])}]
      $inst swapMaster $master
      puts [format "ECO $mode: %s back to %s (it had moved %.2f um)" [$inst getName] [$master getName] $distance]
    } else {
      dict lappend neighbour_rows $y [list $x [expr {$x + [$master getWidth]}]]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    lappend pinned $inst
  }
  # the unchanged cells beside the changed cells that pushed a neighbour away
  set windows [changed_cell_windows $original $reach]
  set pushing {}
  dict for {y spans} $neighbour_rows {
    if {![dict exists $windows $y]} continue
    foreach window [dict get $windows $y] {
      lassign $window low high
      foreach span $spans {
        if {[lindex $span 1] > $low && [lindex $span 0] < $high} {
          lappend pushing [list $y $low $high]
          break
        }
      }
    }
  }
  set locked_beside 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name] || $inst in $pinned} continue
    lassign [dict get $original $name] master x y orient
    if {$master ne [$inst getMaster]} continue
    set width [$master getWidth]
    foreach window $pushing {
      lassign $window row low high
      if {$y == $row && $x + $width > $low && $x < $high} {
        $inst setOrient $orient
        $inst setLocation $x $y
        lappend pinned $inst
        incr locked_beside
        break
      }
    }
  }
  puts "ECO $mode: [llength $pushing] changed cells pushed a neighbour away, $locked_beside cells beside them locked"
}
if {[llength $far]} {
  error "ECO $mode: [llength $far] cells still too far from their sites after six legalizations"
}

# A flop over 145 um from every spare group gets a group of its own on the sites that the repair left
# free. 150 um is the reach that the specification asks for, and a later round may move an unchanged
# cell by 5 um. In the first trial, with the groups put in before the repair, a group took the room
# beside the subtractor's setup paths that the repair's cells needed.
source flow/spare_reach.tcl
set spare_groups [spare_top_up 145]
puts "ECO $mode: [llength $spare_groups] spare groups added: $spare_groups"
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group] && $group in $spare_groups} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Every cell must face its row, or its supply pins miss the rails. A cell put back by hand keeps the
# orientation of the row that the legalizer had moved it to unless it gets its own again.
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [expr {[$row getOrient] in {MX R180}}]
}
set turned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
  set y [lindex [$inst getLocation] 1]
  if {![dict exists $row_orients $y]} continue
  if {[dict get $row_orients $y] != ([$inst getOrient] in {MX R180})} {
    lappend turned [$inst getName]
  }
}
if {[llength $turned]} {
  error "ECO $mode: [llength $turned] cells do not face their rows: [lrange $turned 0 9]"
}
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name]} {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]] && ![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      lappend changed "$name new [[$inst getMaster] getName]"
    }
  } elseif {[lindex [dict get $original $name] 0] ne [$inst getMaster]} {
    lappend changed "$name [[lindex [dict get $original $name] 0] getName] to [[$inst getMaster] getName]"
  }
}
puts "ECO $mode: [llength $changed] cells changed"
foreach line $changed {
  puts "  $line"
}
puts [format "$mode after the repair, on estimates for the changed nets: slow setup WNS %.3f ns, fast hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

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
puts $report "spare groups added [llength $spare_groups]"
puts $report "router violations $violations"
puts $report "antenna nets $antenna_nets"
close $report
