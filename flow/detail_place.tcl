# Electrical repair, legal placement and setup repair before the clock tree
source flow/common.tcl
load_checkpoint spares
read_mode func

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

# shared tie cells
# The floorplan gave every tied pin a tie cell of its own (8,600 on the second pass, most of them on
# the reset pins of registers without reset), and the frozen outline was derived with them. Now that
# the loads are placed, the ties of one kind within a 30 um tile serve up to eight pins from one cell
# at the centre of its loads.
set block [ord::get_db_block]
set tie_tile [ord::microns_to_dbu 30.0]
set tie_fanout 8
foreach {master output} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set tiles [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set box [[lindex $loads 0] getBBox]
    set key [list [expr {[$box xMin] / $tie_tile}] [expr {[$box yMin] / $tie_tile}]]
    dict lappend tiles $key [list [$box xMin] $inst [lindex $loads 0]]
  }

  set before 0
  set after 0
  dict for {key entries} $tiles {
    set entries [lsort -integer -index 0 $entries]
    incr before [llength $entries]
    for {set first 0} {$first < [llength $entries]} {incr first $tie_fanout} {
      set group [lrange $entries $first [expr {$first + $tie_fanout - 1}]]
      set keeper [lindex $group 0 1]
      set keeper_net [[$keeper findITerm $output] getNet]
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry x inst load
        set box [$load getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
        if {$inst eq $keeper} continue
        set old_net [$load getNet]
        $load disconnect
        $load connect $keeper_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old_net
      }
      $keeper setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      incr after
    }
  }
  puts "$master: $before cells with one load each, $after after sharing"
}
estimate_parasitics -placement

# buffers from synthesis
# ABC buffers a high fanout as a chain: one mode select in the bin processor reached its loads through
# thirteen sg13g2_buf_1 in a row, each with a fanout of ten, for 20 ns. We take every buffer out (the
# spares are dont_touch and stay) and let the repair below build proper trees on placed loads.
set synthesis_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    lappend synthesis_buffers [$inst getName]
  }
}
puts "synthesis buffers removed: [llength $synthesis_buffers]"
if {[llength $synthesis_buffers]} {
  remove_buffers {*}$synthesis_buffers
}

# port buffers
# buffer_ports leaves out the inputs under case analysis, so test_mode and scan_en get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port {test_mode scan_en} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# slew, capacitance and the fanout limit of 8
# repair_design leaves nets alone that case analysis holds constant, and scan_en and test_mode are
# constant in func although both switch in shift (scan_en reaches every flop). We lift their case
# analysis while the nets are repaired.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design {*}$design_repair_options
set_case_analysis 0 [get_ports {test_mode scan_en}]

detailed_placement
estimate_parasitics -placement

# setup at the slow corner; hold waits for the clock tree
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 60
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -max_utilization 60
split_band_crossings place

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
check_flow_rules

write_db $build/detail_place.odb
write_stage_report detail_place func
