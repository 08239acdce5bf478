# deliberate test bug: one spare-cell group is deleted, leaving some flops without a group in reach.
set input [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/flow/final.odb"}]
set output [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : $input}]
read_db $input
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set groups [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  } elseif {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set centres {}
dict for {group members} $groups {
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [centre $inst] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  lappend centres [list $group [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# The group to delete is the only one in reach of some flop.
set reach [ord::microns_to_dbu 150]
set victim ""
foreach flop $flops {
  lassign [centre $flop] flop_x flop_y
  set near {}
  foreach entry $centres {
    lassign $entry group x y
    if {hypot($x - $flop_x, $y - $flop_y) <= $reach} {
      lappend near $group
    }
  }
  if {[llength $near] == 1} {
    set victim [lindex $near 0]
    break
  }
}
if {$victim eq ""} {
  error "every flop has two spare groups in reach, no single group can be removed to strand one"
}

set nets {}
foreach inst [dict get $groups $victim] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
}
# the flow marks the spares and their tie nets dont_touch
foreach net $nets {
  $net setDoNotTouch 0
}
foreach inst [dict get $groups $victim] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $nets {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
write_db $output
puts "spare group $victim removed, written to $output"
