# deliberate test bug: decap cells are deleted until they cover under 40% of the free row area.
set input [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/flow/final.odb"}]
set output [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : $input}]
read_db $input
set block [ord::get_db_block]

proc area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
set decap_area 0.0
set decaps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match sg13g2_decap_* [$master getName]]} {
    set decap_area [expr {$decap_area + [area $master]}]
    lappend decaps $inst
  } elseif {![string match sg13g2_fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + [area $master]}]
  }
}
set free_area [expr {$row_area - $cell_area}]
set removed 0
foreach inst $decaps {
  if {$decap_area < 0.4 * $free_area} break
  set decap_area [expr {$decap_area - [area [$inst getMaster]]}]
  odb::dbInst_destroy $inst
  incr removed
}
write_db $output
puts [format "%d decap cells removed, decap now %.1f%% of the free row area, written to %s" \
  $removed [expr {100.0 * $decap_area / $free_area}] $output]
