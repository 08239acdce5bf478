# Decap and filler in the free row area of the final layout
# The free area is what the rows leave after every placed cell but decap and fill, and after the
# hard placement blockages (the keep-outs at the banks' pin corners): no cell may stand on a site
# that a blockage touches, so every row that it crosses loses the sites under it. At least half of
# the free area must be decap and the rest filler, so an empty site counts against the check.
set input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/final.odb"}]
set minimum_share 50.0
set maximum_gap 0.1

if {[catch {
  if {![file isfile $input]} {
    error "no database $input"
  }
  read_db $input
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$input holds no block"
  }
  proc area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }

  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  if {$row_area <= 0.0} {
    error "$input has no rows"
  }

  set decap_area 0.0
  set fill_area 0.0
  set cell_area 0.0
  set decaps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set name [$master getName]
    if {[string match sg13g2_decap_* $name]} {
      set decap_area [expr {$decap_area + [area $master]}]
      incr decaps
    } elseif {[string match sg13g2_fill_* $name]} {
      set fill_area [expr {$fill_area + [area $master]}]
    } else {
      set cell_area [expr {$cell_area + [area $master]}]
    }
  }
  set blocked_area 0.0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0.0} continue
    set box [$blockage getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
      set site [[$row getSite] getWidth]
      set origin [$row_box xMin]
      set x0 [expr {max($origin, $origin + (([$box xMin] - $origin) / $site) * $site)}]
      set x1 [expr {min([$row_box xMax], $origin + (([$box xMax] - $origin + $site - 1) / $site) * $site)}]
      if {$x1 > $x0} {
        set blocked_area [expr {$blocked_area + [ord::dbu_to_microns [expr {$x1 - $x0}]] * [ord::dbu_to_microns [$row_box dy]]}]
      }
    }
  }
  set free_area [expr {$row_area - $cell_area - $blocked_area}]
  if {$free_area <= 0.0} {
    error "cells cover the rows, no free area"
  }
  set decap_share [expr {100.0 * $decap_area / $free_area}]
  set gap [expr {100.0 * ($free_area - $decap_area - $fill_area) / $free_area}]
} message]} {
  puts "FAIL decap-share: $message"
  exit 1
}

puts "database $input"
puts [format "rows %.0f um2, cells %.0f um2, hard blockages %.0f um2, free %.0f um2" $row_area $cell_area $blocked_area $free_area]
puts [format "%d decap cells %.0f um2, fill %.0f um2, left open %.3f%%" $decaps $decap_area $fill_area $gap]
set failures {}
if {$decap_share < $minimum_share} {
  lappend failures [format "decap is %.1f%% of the free row area, under %.0f%%" $decap_share $minimum_share]
}
if {abs($gap) > $maximum_gap} {
  lappend failures [format "decap and fill miss the free row area by %.3f%%" $gap]
}
foreach failure $failures {
  puts "  $failure"
}
set summary [format "decap %.1f%% of the free row area, %.1f%% fill" $decap_share [expr {100.0 * $fill_area / $free_area}]]
if {[llength $failures]} {
  puts "FAIL decap-share: $summary"
  exit 1
}
puts "PASS decap-share: $summary"
