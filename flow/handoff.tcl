# Hand-off views of the routed block: abstract, timing model of one corner, netlist and constraints
source flow/common.tcl
load_checkpoint final
set ::clock_tree_built 1
read_mode func

# Each corner is written in a session of its own: with both corners loaded the fast model would
# take the slow clock-to-output and hide hold misses at the chip level.
set corner $::env(CORNER)
set views $build/handoff
file mkdir $views
read_spef $build/final.spef
write_timing_model -scene $corner -library_name xtc_$corner $views/xtc_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/xtc.lef
  write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $views/xtc.v
  write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_* sg13g2_decap_*} $views/xtc_lvs.v
  file copy -force $build/final.spef $views/xtc.spef
  file copy -force $build/final.gds $views/xtc.gds
  # The mode files source the shared core constraints by relative path, so the folder goes whole.
  file delete -force $views/constraints
  file copy -force $constraints $views/constraints
}
