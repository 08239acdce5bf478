# Global placement
source flow/common.tcl
load_checkpoint pdn
read_mode func

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

# SRAM pin registers
# Every macro pin has its register in the rows right beside the pin, which the plan asks for on the
# read data (5.22 ns clock-to-output at the slow corner). We also place them here, before global
# placement, because the placer sees only half-perimeter wire length: left free it pulls a bank's
# registers over the macro row towards logic in the other channel, and those nets then detour
# through the spine. Fixed at the pins, the registers hold each unit's logic in its own channel.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu 10.0]
set pin_registers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set pins_down [expr {[$macro getOrient] eq "R0"}]

  # registers on the macro's signal pins, with the pin's x
  set registers [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
      set other_pin [[$other getMTerm] getName]
      if {($other_pin eq "D" && [$iterm isOutputSignal]) || ($other_pin eq "Q" && [$iterm isInputSignal])} {
        if {![dict exists $registers $inst]} {
          dict set registers $inst $pin_x
        }
      }
    }
  }

  # rows beside the pin edge, nearest first
  set candidates {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    if {$pins_down && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend candidates [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    } elseif {!$pins_down && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend candidates [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]

  # fill the rows in pin order, several rows side by side so that each register stays near its pin
  set order [lsort -integer -stride 2 -index 1 [dict get $registers]]
  set total_width 0
  foreach {inst x} $order {
    incr total_width [[$inst getMaster] getWidth]
  }
  set row_count [expr {max(1, int(ceil($total_width / (0.6 * [$box getDX]))))}]
  set cursors {}
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    lappend cursors [[[lindex $candidates $index 1] getBBox] xMin]
  }
  set site [[[lindex $candidates 0 1] getSite] getWidth]
  set index 0
  foreach {inst x} $order {
    set width [[$inst getMaster] getWidth]
    set placed 0
    for {set try 0} {$try < [llength $candidates] && !$placed} {incr try} {
      set slot [expr {($index + $try) % [llength $candidates]}]
      if {$try == 0} {
        set slot [expr {$index % $row_count}]
      }
      set row [lindex $candidates $slot 1]
      set row_box [$row getBBox]
      set left [expr {max([lindex $cursors $slot], $x - $width / 2)}]
      set left [expr {[$row_box xMin] + (($left - [$row_box xMin] + $site - 1) / $site) * $site}]
      if {$left + $width <= [$row_box xMax]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$row_box yMin]
        $inst setPlacementStatus FIRM
        lset cursors $slot [expr {$left + $width}]
        set placed 1
        lappend pin_registers $inst
      }
    }
    incr index
  }
}
puts "SRAM pin registers placed: [llength $pin_registers]"

# The macros fill over half of the core, so a moderate density spreads the cells through the
# channels and the spine instead of packing them against the pin edges. The buffers of the
# timing-driven passes are dropped again, so that this checkpoint holds the scanned netlist alone
# and its utilization is the planned one. Electrical repair follows in detailed placement.
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0
global_connect

# The pin registers stay where they are, but the later repair and legalization may nudge them.
foreach inst $pin_registers {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
check_flow_rules

write_db $build/place.odb
write_stage_report place func
