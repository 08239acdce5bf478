# Global placement
source flow/common.tcl
load_checkpoint pdn
read_mode func

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

# The macros fill over half of the core, so a moderate density spreads the cells through the
# channels and the spine instead of packing them against the pin edges. The buffers of the
# timing-driven passes are dropped again, so that this checkpoint holds the scanned netlist alone
# and its utilization is the planned one. Electrical repair follows in detailed placement.
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0
global_connect

estimate_parasitics -placement
check_flow_rules

write_db $build/place.odb
write_stage_report place func
