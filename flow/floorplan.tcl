# Floorplan: outline from the netlist, SRAM rows, halos and pins
source flow/common.tcl

read_physical_views
read_verilog $build/synth.v
link_design xtc
set_wire_estimates
read_mode func

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [ord::microns_to_dbu $value] }

# outline
# The standard-cell area counts every flop at the size of its scan twin, because the scan stage swaps
# them before the grid and the utilization target holds for the scanned netlist. Tie cells are counted
# once per load, as they stand after the split below.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set db [ord::get_db]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  # each load of a tie cell will get a tie cell of its own below
  if {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
    set loads [expr {[llength [[[$inst findITerm [expr {[$master getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet] getITerms]] - 1}]
    set area [expr {$area * max(1, $loads)}]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization 0.53
set aspect 1.3
set site_width 0.48
set row_height 3.78
set core_area [expr {($macro_area + $cell_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
puts [format "outline: macros %.0f um2, cells %.0f um2, core %.2f x %.2f um" $macro_area $cell_area $core_width $core_height]

# frozen outline
# The outline was fixed at RTL freeze, from the derivation above on the netlist of 92d3ad3. A netlist
# that derives another outline is reported, and the frozen one stands.
set frozen_width 2075.52
set frozen_height 1595.16
if {abs($core_width - $frozen_width) > 0.01 || abs($core_height - $frozen_height) > 0.01} {
  puts [format "outline: the netlist derives %.2f x %.2f um, the frozen core is %.2f x %.2f um" \
    $core_width $core_height $frozen_width $frozen_height]
}
set core_width $frozen_width
set core_height $frozen_height

# One row of margin in y and eight sites in x keep the pins off the standard-cell rows.
set margin_x [expr {8 * $site_width}]
set margin_y $row_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# routing tracks
# The cells sit on a 0.48 um column and 0.42 um row grid, so every signal layer gets those pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# SRAM macros
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern: [llength $found] matches"
  }
  return [lindex $found 0]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

# rows from north to south: west instance, east instance, orientation
# R0 rows face the channel below with their pins, MX rows the channel above. The kit's SRAM pins stand
# on an irregular pitch (an 11.24 um bit period, with 0.51 to 5.61 um between neighbours), so no offset
# puts more than about 15% of them on a 0.48 um Metal2 track. Every macro's origin sits on the track
# pitch instead, so all thirteen see the same pin access: the west column flush with the core edge,
# the east column within one track of it.
set macro_rows {
  {*u_binproc?u_wb0?u_mem *u_binproc?u_wb1?u_mem R0}
  {*u_binproc?u_sa?u_mem *u_binproc?u_se?u_mem MX}
  {*u_engine?u_tb0?u_mem *u_engine?u_tb1?u_mem R0}
  {*u_engine?u_tb2?u_mem *u_engine?u_tb3?u_mem MX}
  {*u_engine?u_tb4?u_mem *u_engine?u_tb5?u_mem R0}
  {*u_engine?u_tb6?u_mem *u_engine?u_tb7?u_mem MX}
}
set delay_line [find_macro *u_subtractor?u_dl?u_mem]

# vertical budget
# Only the spine joins the bands in metal, so a unit that spills over a macro row pays with long
# detours. The north band holds only the read-sample input registers, and the band above the delay
# line the delay line's 61 pin registers and the subtractor, so both stay narrow and the height goes
# to channel B (bin processor, about half the logic) and channels C1 and C2 (engine and framer). At
# 60 um the south band left five rows between the delay line and TB6, and some of the delay line's
# registers were placed above TB6 in C2 on a trial of this flow. At 80 um it keeps 12 rows. Channel B
# was 44% of the open height until the fourth pass, and the bin processor filled it to 78% at global
# route while C1 and C2 stayed under half full, so it now takes 52%.
set macro_stack 0.0
foreach row $macro_rows {
  set macro_stack [expr {$macro_stack + [macro_height [find_macro [lindex $row 0]]]}]
}
set macro_stack [expr {$macro_stack + [macro_height $delay_line]}]
set north_band 40.0
set south_band 80.0
set open [expr {$core_height - $macro_stack - $north_band - $south_band}]
set channel_b [expr {0.52 * $open}]
set channel_c [expr {0.24 * $open}]
puts [format "bands: north %.1f, B %.1f, C1 and C2 %.1f, above DL %.1f um" $north_band $channel_b $channel_c $south_band]
if {$channel_c < 150.0} {
  puts "WARNING: channels C1 and C2 are [format %.1f $channel_c] um, under the planned 150 um"
}

proc snap_row {y} {
  global core_bottom row_height
  return [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
}

# gap above each row, counted from the north edge
set track 0.48
set gap_above [list $north_band $channel_b 0.0 $channel_c 0.0 $channel_c]
set row_top $core_top
set channel_edges {}
foreach row $macro_rows gap $gap_above {
  lassign $row west_pattern east_pattern orientation
  set west [find_macro $west_pattern]
  set east [find_macro $east_pattern]
  set height [macro_height $west]
  set y [snap_row [expr {$row_top - $gap - $height}]]
  place_macro -macro_name [$west getName] -location [list $core_left $y] -orientation $orientation -exact
  set east_x [expr {floor(($core_right - [macro_width $east]) / $track + 1e-6) * $track}]
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation $orientation -exact
  set row_top $y
}
place_macro -macro_name [$delay_line getName] -location [list $core_left $core_bottom] -orientation MX -exact

# pins on the track grid
# The 118.78 um macros are not a whole number of 0.42 um tracks high, so mirrored they have their pin
# edge 0.34 um above a Metal3 track, and their pins are too narrow for a Metal2 track (400 pins of
# SA, SE and the delay line were off the grid for the router on the sixth pass). Such a macro moves
# up until its pin edge meets the next track.
set row_pitch [ord::microns_to_dbu 0.42]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![llength [macro_pins_off_grid $inst]]} continue
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
  set shift [expr {($row_pitch - $edge % $row_pitch) % $row_pitch}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  set off_grid [macro_pins_off_grid $inst]
  if {[llength $off_grid]} {
    error "[$inst getName]: [llength $off_grid] pins off the track grid after a shift of [ord::dbu_to_microns $shift] um"
  }
  puts [format "%s moved up %.2f um onto the track grid" [$inst getName] [ord::dbu_to_microns $shift]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# halos and rows
# Ten microns around every macro keep cells off the pin edges and give the router room to turn.
set halo 10.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst [um $halo] [um $halo] [um $halo] [um $halo]
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

# pass-through pins
# pt_in[i] on the north edge and pt_out[i] on the south edge share one x, bit 0 at the west end,
# centred on the spine, so each bit runs straight down on Metal4.
set spine_left [expr {$core_left + [macro_width [find_macro *u_engine?u_tb0?u_mem]]}]
set spine_right [expr {$core_right - [macro_width [find_macro *u_engine?u_tb1?u_mem]]}]
set spine_centre [expr {($spine_left + $spine_right) / 2.0}]
set pt_pitch [expr {max(2, min(4, floor(0.8 * ($spine_right - $spine_left) / 128 / $track))) * $track}]
set pt_first [expr {round(($spine_centre - 63.5 * $pt_pitch) / $track) * $track}]
set pin_depth 1.0
set pin_width 0.26
for {set bit 0} {$bit < 128} {incr bit} {
  set x [expr {$pt_first + $bit * $pt_pitch}]
  place_pin -pin_name "pt_in\[$bit\]" -layer Metal4 -location [list $x [expr {$die_height - $pin_depth / 2}]] \
    -pin_size [list $pin_width $pin_depth]
  place_pin -pin_name "pt_out\[$bit\]" -layer Metal4 -location [list $x [expr {$pin_depth / 2}]] \
    -pin_size [list $pin_width $pin_depth]
}
set pt_last [expr {$pt_first + 127 * $pt_pitch}]
puts [format "pass-through pins: bit 0 at x = %.2f um, pitch %.2f um, bit 127 at x = %.2f um" $pt_first $pt_pitch $pt_last]

# other pins by edge
# Each group sits where its logic sits: writers at the west end of channel C1, read samples and the
# core clock on the north edge beside the bus, corrected samples between the delay line and the bus,
# ring and test ports at the east end of channel B.
set c1_top [expr {[[[find_macro *u_engine?u_tb0?u_mem] getBBox] yMin] / double($dbu)}]
set c1_bottom [expr {[[[find_macro *u_engine?u_tb2?u_mem] getBBox] yMax] / double($dbu)}]
set b_top [expr {[[[find_macro *u_binproc?u_wb0?u_mem] getBBox] yMin] / double($dbu)}]
set b_bottom [expr {[[[find_macro *u_binproc?u_sa?u_mem] getBBox] yMax] / double($dbu)}]
set dl_right [expr {[[$delay_line getBBox] xMax] / double($dbu)}]

set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$c1_bottom + 10}] [expr {$c1_top - 10}]] \
  -pin_names {wr_valid wr_bits[*] wr_ready}
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$pt_first - 120}] [expr {$pt_first - 5}]] \
  -pin_names {rd_valid rd_sample0[*] rd_sample1[*] rd_ready}
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$pt_last + 5}] [expr {$pt_last + 40}]] \
  -pin_names {clk rst_n}
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$dl_right + 20}] [expr {$pt_first - 5}]] \
  -pin_names {cs_valid cs_sample0[*] cs_sample1[*] cs_ready}
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$b_bottom + 10}] [expr {$b_top - 10}]] \
  -pin_names {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]
    test_mode scan_en scan_in[*] scan_out[*]}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# supply connections
# The SRAM supply pins are VDD!, VDDARRAY! and VSS!, so they need rules of their own.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

# tie cells
# Synthesis leaves one tie cell for each constant. We split them so that each load gets its own
# cell next to it, which keeps the SRAM mask and delay pins off long nets.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

write_db $build/floorplan.odb
write_def $build/floorplan.def
write_stage_report floorplan func
