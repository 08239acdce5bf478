# Free row area and the decap in it, for the decap share that the routing stages report
proc free_row_area {} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  set used 0.0
  set decap 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match sg13g2_decap* [$master getName]]} {
      set decap [expr {$decap + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]]} {
      set used [expr {$used + $area}]
    }
  }
  return [list [expr {$row_area - $used}] $decap]
}
