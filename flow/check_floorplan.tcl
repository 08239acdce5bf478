# Floorplan and scan targets, held against a placed database or a DEF
# Run on another layout with CHECK_INPUT=path (an .odb, or a .def read with the kit's LEFs).
source flow/common.tcl

set input [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : "$build/place.odb"}]
if {[file extension $input] eq ".def"} {
  read_physical_views
  read_def $input
} else {
  read_db $input
}
puts "checking $input"

set block [ord::get_db_block]
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# utilization, 53% +/- 1 point
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used_area / $core_area}]
puts [format "utilization %.2f%%" $utilization]
if {abs($utilization - 53.0) > 1.0} {
  fail [format "utilization %.2f%% is outside 53%% +/- 1" $utilization]
}

# outline, 1.3 to 1 within 1%
foreach {name box} [list core $core die [$block getDieArea]] {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  puts [format "%s %.2f x %.2f um, aspect %.4f" $name [um [$box dx]] [um [$box dy]] $ratio]
  if {abs($ratio / 1.3 - 1.0) > 0.01} {
    fail [format "%s aspect %.4f is more than 1%% from 1.3" $name $ratio]
  }
}

# macros: orientation, column, halo, no rows underneath
set plan {
  u_binproc?u_wb0?u_mem R0 west
  u_binproc?u_wb1?u_mem R0 east
  u_binproc?u_sa?u_mem MX west
  u_binproc?u_se?u_mem MX east
  u_engine?u_tb0?u_mem R0 west
  u_engine?u_tb1?u_mem R0 east
  u_engine?u_tb2?u_mem MX west
  u_engine?u_tb3?u_mem MX east
  u_engine?u_tb4?u_mem R0 west
  u_engine?u_tb5?u_mem R0 east
  u_engine?u_tb6?u_mem MX west
  u_engine?u_tb7?u_mem MX east
  u_subtractor?u_dl?u_mem MX west
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 13} {
  fail "[llength $macros] macros, 13 planned"
}
foreach {pattern orientation column} $plan {
  set matches {}
  foreach inst $macros {
    if {[string match *$pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    fail "macro $pattern: [llength $matches] matches"
    continue
  }
  set inst [lindex $matches 0]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "macro [$inst getName] is [$inst getOrient], planned $orientation"
  }
  set track [ord::microns_to_dbu 0.48]
  if {($column eq "west" && [$box xMin] != [$core xMin])
      || ($column eq "east" && ([$box xMax] > [$core xMax] || [$core xMax] - [$box xMax] >= $track))} {
    fail "macro [$inst getName] is not within one track of the $column core edge"
  }
  if {[$box xMin] % $track} {
    fail [format "macro %s at x = %.3f um is off the 0.48 um track pitch" [$inst getName] [um [$box xMin]]]
  }
  set off_grid [macro_pins_off_grid $inst]
  if {[llength $off_grid]} {
    fail "macro [$inst getName] has [llength $off_grid] signal pins off the track grid, [lindex $off_grid 0] first"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "macro [$inst getName] has no halo"
    continue
  }
  set keepout [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  lassign $keepout x_min y_min x_max y_max
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x_max && $x_min < [$row_box xMax] && [$row_box yMin] < $y_max && $y_min < [$row_box yMax]} {
      fail "row [$row getName] reaches into the keep-out of [$inst getName]"
      break
    }
  }
}

# pins by edge
set die [$block getDieArea]
proc pin_edge {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} { return west }
      if {[$box xMax] == [$die xMax]} { return east }
      if {[$box yMax] == [$die yMax]} { return north }
      if {[$box yMin] == [$die yMin]} { return south }
    }
  }
  return none
}
set edges {
  wr_* west
  rd_* north
  pt_in* north
  clk north
  rst_n north
  pt_out* south
  cs_* south
  ring_* east
  test_mode east
  scan_* east
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set edge [pin_edge $bterm]
  set planned ""
  foreach {pattern side} $edges {
    if {[string match $pattern $name]} {
      set planned $side
      break
    }
  }
  if {$planned eq ""} {
    fail "pin $name has no planned edge"
  } elseif {$edge ne $planned} {
    fail "pin $name is on the $edge edge, planned $planned"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 6} {
        fail "pin $name is above Metal5"
      }
    }
  }
}
puts "signal pins: $signal_pins"

# pass-through bus, each bit straight down in bit order
set previous_x ""
for {set bit 0} {$bit < 128} {incr bit} {
  set pin_in [$block findBTerm "pt_in\[$bit\]"]
  set pin_out [$block findBTerm "pt_out\[$bit\]"]
  if {$pin_in eq "NULL" || $pin_out eq "NULL"} {
    fail "pass-through bit $bit is missing"
    continue
  }
  set box_in [lindex [[lindex [$pin_in getBPins] 0] getBoxes] 0]
  set box_out [lindex [[lindex [$pin_out getBPins] 0] getBoxes] 0]
  set x_in [expr {([$box_in xMin] + [$box_in xMax]) / 2}]
  set x_out [expr {([$box_out xMin] + [$box_out xMax]) / 2}]
  if {$x_in != $x_out} {
    fail [format "pt_in\[%d\] at x = %.3f and pt_out\[%d\] at x = %.3f" $bit [um $x_in] $bit [um $x_out]]
  }
  foreach box [list $box_in $box_out] {
    if {[[$box getTechLayer] getName] ni {Metal2 Metal4}} {
      fail "pass-through bit $bit is on [[$box getTechLayer] getName]"
    }
  }
  if {$previous_x ne "" && $x_in <= $previous_x} {
    fail "pt_in\[$bit\] is not east of bit [expr {$bit - 1}]"
  }
  set previous_x $x_in
}

# supply pins, six per rail on each of the north and south edges, on TopMetal1
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    fail "$net_name has no block pin"
    continue
  }
  set count [dict create north 0 south 0]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        fail "$net_name pin on [[$box getTechLayer] getName]"
      }
      if {[$box yMax] == [$die yMax]} { dict incr count north }
      if {[$box yMin] == [$die yMin]} { dict incr count south }
    }
  }
  if {[dict get $count north] != 6 || [dict get $count south] != 6} {
    fail "$net_name has [dict get $count north] pins north and [dict get $count south] south, 6 each planned"
  }
}

# routing layers: the flow's setting and every signal wire
# Signals stay on Metal1 to Metal5, with their wires on Metal2 to Metal5 and Metal1 for the pins.
set settings [read [open flow/common.tcl]]
if {![regexp {set signal_bottom_layer Metal2\s+set signal_top_layer Metal5} $settings]} {
  fail "the flow does not route signal wires on Metal2 to Metal5"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > 5} {
      fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# scan chains: eight, balanced within one flop, once stitched
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# the next flop on a chain, through the buffers that repair may have put on it and the lock-up latches
proc next_on_chain {net visited} {
  for {set hop 0} {$hop < 4 && $net ne "NULL"} {incr hop} {
    set through "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && $inst ni $visited} {
        return $inst
      }
      if {[$iterm isInputSignal] && [string match sg13g2_buf* $master]} {
        set through [$inst findITerm X]
      } elseif {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_dllrq* $master]} {
        set through [$inst findITerm Q]
      }
    }
    if {$through eq "NULL"} {
      return "NULL"
    }
    set net [$through getNet]
  }
  return "NULL"
}

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set visited {}
  if {$bterm ne "NULL"} {
    set flop [next_on_chain [$bterm getNet] $visited]
    while {$flop ne "NULL"} {
      lappend visited $flop
      set flop [next_on_chain [[$flop findITerm Q] getNet] $visited]
    }
  }
  lappend lengths [llength $visited]
}
puts "scan flops: $scan_flops, chain lengths: $lengths"
if {[tcl::mathop::+ {*}$lengths] == 0} {
  puts "scan chains: not stitched yet, chain count and balance not judged"
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$shortest == 0 || $longest - $shortest > 1} {
    fail "scan chains are $lengths flops long, not eight balanced within one"
  }
  if {[tcl::mathop::+ {*}$lengths] != $scan_flops} {
    fail "chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flops"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "floorplan check: [llength $failures] failures"
}
puts "floorplan check: pass"
