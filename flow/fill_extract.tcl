# Extraction of the finished block with the density fill of its GDS
source flow/common.tcl
load_checkpoint final

# fill as grounded metal
# Fill floats in silicon, and a floating piece in series between two wires adds less than a grounded
# one. Drawing it as ground wires gives the extraction the most capacitance that the fill can add.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set fill [odb::dbSWire_create [$block findNet VSS] ROUTED]
set boxes [open $build/fill_boxes.txt]
set count 0
while {[gets $boxes line] >= 0} {
  lassign $line name x1 y1 x2 y2
  odb::dbSBox_create $fill [$tech findLayer $name] $x1 $y1 $x2 $y2 FILLWIRE
  incr count
}
close $boxes
if {$count == 0} {
  error "no fill boxes in $build/fill_boxes.txt"
}
puts "fill boxes drawn: $count"

set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $build/final_filled.spef
