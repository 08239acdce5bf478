# Core utilization of the placed block against the floorplan's 53%
# We count macros and every standard cell, taps included, but no fill or decap, over the core area.
set input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/final.odb"}]
set target 53.0
set tolerance 1.0

if {[catch {
  if {![file isfile $input]} {
    error "no database $input"
  }
  read_db $input
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$input holds no block"
  }

  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set utilization [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
} message]} {
  puts "FAIL utilization: $message"
  exit 1
}

puts "database $input"
puts [format "core %.0f um2, macros %.0f um2, %d standard cells %.0f um2" $core_area $macro_area $cells $cell_area]
set summary [format "%.2f%% of the core against %.0f%% +/- %.0f" $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  puts "FAIL utilization: $summary"
  exit 1
}
puts "PASS utilization: $summary"
