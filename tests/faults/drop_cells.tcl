# deliberate test bug: logic cells worth 3% of the core are deleted, as if a netlist had lost them.
set input [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/flow/place.odb"}]
set output [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : $input}]
read_db $input
set block [ord::get_db_block]

set core [$block getCoreArea]
set budget [expr {0.03 * [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set removed 0
set removed_area 0.0
foreach inst [$block getInsts] {
  if {$removed_area >= $budget} break
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap|tie|s?df)} [$master getName]]} continue
  set removed_area [expr {$removed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  odb::dbInst_destroy $inst
  incr removed
}
write_db $output
puts [format "%d cells removed, %.0f um2, written to %s" $removed $removed_area $output]
