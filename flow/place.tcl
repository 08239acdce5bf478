# Global placement
source flow/common.tcl
load_checkpoint pdn
read_mode func

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

# SRAM pin registers
# Every macro pin has its register in the rows right beside the pin, which the plan asks for on the
# read data (5.22 ns clock-to-output at the slow corner). The weight banks' write data registers are
# the exception. The weight update's 32-bit add ends in them, and pinned along the macro it was
# stretched over 440 um of row (-1.05 ns at the fifth pass's global route), while from the register
# to the macro's data input most of a cycle is free. We also place them here, before global
# placement, because the placer sees only half-perimeter wire length: left free it pulls a bank's
# registers over the macro row towards logic in the other channel, and those nets then detour
# through the spine. Fixed at the pins, the registers hold each unit's logic in its own channel.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu 10.0]
set pin_registers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set pins_down [expr {[$macro getOrient] eq "R0"}]

  # registers on the macro's signal pins, with the pin's x
  set registers [dict create]
  set read_registers [dict create]
  set is_bank [string match *u_engine.u_tb* [$macro getName]]
  set is_weight_bank [string match *u_binproc.u_wb* [$macro getName]]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {$is_weight_bank && [string match A_DIN* [[$iterm getMTerm] getName]]} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
      set other_pin [[$other getMTerm] getName]
      if {$other_pin eq "D" && [$iterm isOutputSignal] && $is_bank} {
        dict set read_registers $inst $pin_x
      } elseif {($other_pin eq "D" && [$iterm isOutputSignal]) || ($other_pin eq "Q" && [$iterm isInputSignal])} {
        if {![dict exists $registers $inst]} {
          dict set registers $inst $pin_x
        }
      }
    }
  }

  # rows beside the pin edge, nearest first
  set candidates {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    if {$pins_down && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend candidates [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    } elseif {!$pins_down && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend candidates [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]

  # fill the rows in pin order, several rows side by side so that each register stays near its pin
  set order [lsort -integer -stride 2 -index 1 [dict get $registers]]
  set total_width 0
  foreach {inst x} $order {
    incr total_width [[$inst getMaster] getWidth]
  }
  set row_count [expr {max(1, int(ceil($total_width / (0.6 * [$box getDX]))))}]
  set cursors {}
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    lappend cursors [[[lindex $candidates $index 1] getBBox] xMin]
  }
  set site [[[lindex $candidates 0 1] getSite] getWidth]
  set index 0
  foreach {inst x} $order {
    set width [[$inst getMaster] getWidth]
    set placed 0
    for {set try 0} {$try < [llength $candidates] && !$placed} {incr try} {
      set slot [expr {($index + $try) % [llength $candidates]}]
      if {$try == 0} {
        set slot [expr {$index % $row_count}]
      }
      set row [lindex $candidates $slot 1]
      set row_box [$row getBBox]
      set left [expr {max([lindex $cursors $slot], $x - $width / 2)}]
      set left [expr {[$row_box xMin] + (($left - [$row_box xMin] + $site - 1) / $site) * $site}]
      if {$left + $width <= [$row_box xMax]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$row_box yMin]
        $inst setPlacementStatus FIRM
        lset cursors $slot [expr {$left + $width}]
        set placed 1
        lappend pin_registers $inst
      }
    }
    incr index
  }

  # bank read registers at the spine end
  # A bank's read data go to the crossbar in the spine. The macro's clock runs 0.9 ns ahead of its
  # registers, which leaves about 2.5 ns between DOUT and the capture register, so the capture
  # registers stand in a block beside the spine and the crossbar path starts there (the second pass
  # missed setup by 0.66 ns from registers at the far pins). They take the rows after the pin
  # registers, filled from the spine end.
  if {![dict size $read_registers]} continue
  set block_rows 6
  set per_row [expr {([dict size $read_registers] + $block_rows - 1) / $block_rows}]
  set west [expr {[$box xMin] == [[$block getCoreArea] xMin]}]
  set direction [expr {$west ? "-decreasing" : "-increasing"}]
  set order [lsort -integer -stride 2 -index 1 $direction [dict get $read_registers]]
  set index 0
  foreach {inst x} $order {
    set row [lindex $candidates [expr {$row_count + $index / $per_row} ] 1]
    set row_box [$row getBBox]
    set width [[$inst getMaster] getWidth]
    set step [expr {($index % $per_row) * $width}]
    if {$west} {
      set left [expr {[$box xMax] - $step - $width}]
    } else {
      set left [expr {[$box xMin] + $step}]
    }
    set left [expr {[$row_box xMin] + (($left - [$row_box xMin]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$row_box yMin]
    $inst setPlacementStatus FIRM
    lappend pin_registers $inst
    incr index
  }
}
puts "SRAM pin registers placed: [llength $pin_registers]"

# keep-outs at the spine end of the banks' pin edges
# A bank's data nets turn into the spine at the corner of its pin edge, and the router's last
# violations lay on Metal2 there, among the write data selects. No cell stands in that corner.
set keepout_width [ord::microns_to_dbu 70.0]
set keepout_height [ord::microns_to_dbu 35.0]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![string match *u_engine.u_tb* [$macro getName]]} continue
  set box [$macro getBBox]
  set west [expr {[$box xMin] == [[$block getCoreArea] xMin]}]
  if {$west} {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {$x0 + $keepout_width}]
  } else {
    set x1 [expr {[$box xMin] - $halo}]
    set x0 [expr {$x1 - $keepout_width}]
  }
  if {[$macro getOrient] eq "R0"} {
    set y1 [expr {[$box yMin] - $halo}]
    set y0 [expr {$y1 - $keepout_height}]
  } else {
    set y0 [expr {[$box yMax] + $halo}]
    set y1 [expr {$y0 + $keepout_height}]
  }
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  puts [format "keep-out beside %s: %.1f %.1f %.1f %.1f" [$macro getName] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "no macro $pattern"
}

# units in their bands
# Only the spine joins the bands, so a unit that the placer spreads over two bands pays a detour
# through the spine on every net between its halves. On a trial of this flow butterfly 0 lay in both
# C1 and C2 and the subtractor in C2 and the south band, and the spine beside the engine's macro rows
# overflowed on 1,900 tracks. Each band's two column parts therefore form a region for the units that
# the plan puts there, and the spine holds the rest: the engine's crossbar, control and twiddles, the
# sequencer, MBIST and the pass-through bus. The placer treats a region as a fence, so every cell must
# belong somewhere. Synthesis keeps names only on registers and wrapper cells, so every other cell
# joins the unit of its neighbours, and the few that none decides go to the spine. A cell whose
# neighbours lie in two bands or more goes to the spine too, which both reach without crossing a
# macro row. By majority, the 117 cells with neighbours in both C1 and C2 went to one of the two
# channels on the tenth pass, and on its global route database 219 nets join pins beside the spine in
# two bands of one column, so that each of their routes turns through the spine between the bands.
set unit_rules {
  {^u_binproc\.} channel_b
  {^u_ring\.} channel_b
  {^u_ring_reset\.} channel_b
  {^u_ring_clock_mux\.} channel_b
  {^u_framer\.u_rd_skid\.} north_band
  {^u_framer\.} channel_c1
  {^u_engine\.u_tb[0-3]\.} channel_c1
  {^u_engine\.u_tb[4-7]\.} channel_c2
  {^u_engine\.g_two_units\.u_butterfly0\.} channel_c1
  {^u_engine\.g_two_units\.u_butterfly1\.} channel_c2
  {^u_subtractor\.} south_band
  {^u_} spine
}
set unit_of [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set found ""
  foreach {pattern band} $unit_rules {
    if {[regexp $pattern $name]} {
      set found $band
      break
    }
  }
  if {$found ne ""} {
    dict set unit_of $inst $found
  } else {
    lappend unnamed $inst
  }
}
set unnamed [join_neighbour_units unit_of $unnamed spine]
foreach inst $unnamed {
  dict set unit_of $inst spine
}

# band boxes, the two column parts of each band between its macro rows
proc macro_edge {pattern side} {
  set box [macro_box $pattern]
  return [expr {$side eq "top" ? [$box yMax] : [$box yMin]}]
}
set core [$block getCoreArea]
set spine_left [expr {[[macro_box *u_engine.u_tb0.u_mem] xMax] + $halo}]
set spine_right [expr {[[macro_box *u_engine.u_tb1.u_mem] xMin] - $halo}]
set band_spans [dict create \
  north_band [list [expr {[macro_edge *u_binproc.u_wb0.u_mem top] + $halo}] [$core yMax]] \
  channel_b [list [expr {[macro_edge *u_binproc.u_sa.u_mem top] + $halo}] [expr {[macro_edge *u_binproc.u_wb0.u_mem bottom] - $halo}]] \
  channel_c1 [list [expr {[macro_edge *u_engine.u_tb2.u_mem top] + $halo}] [expr {[macro_edge *u_engine.u_tb0.u_mem bottom] - $halo}]] \
  channel_c2 [list [expr {[macro_edge *u_engine.u_tb6.u_mem top] + $halo}] [expr {[macro_edge *u_engine.u_tb4.u_mem bottom] - $halo}]] \
  south_band [list [$core yMin] [expr {[macro_edge *u_engine.u_tb6.u_mem bottom] - $halo}]]]

# The subtractor's band is its west part alone, beside its delay line in the south-west corner, and
# reaches into the spine up to its output pins. Fenced by both parts, which the placer reads as the
# whole band, it spread into the spine below the pass-through pins, and legalizing the repairs there
# moved cells by up to 114 um and took its difference path from -0.12 to -1.01 ns on the fifth pass.
# Ending at the spine's edge, the fence stopped the placer's buffering (RSZ-2008 on a driver of the
# aux requests).
set subtractor_reach [ord::microns_to_dbu 120.0]

set groups [dict create]
dict for {band span} $band_spans {
  lassign $span bottom top
  set region [odb::dbRegion_create $block $band]
  $region setRegionType EXCLUSIVE
  if {$band eq "south_band"} {
    odb::dbBox_create $region [$core xMin] $bottom [expr {$spine_left + $subtractor_reach}] $top
  } else {
    odb::dbBox_create $region [$core xMin] $bottom $spine_left $top
    odb::dbBox_create $region $spine_right $bottom [$core xMax] $top
  }
  dict set groups $band [odb::dbGroup_create $region $band]
}

# spine units
# The placer takes a fence of two boxes by its bounding box, so each band's fence spans the spine
# too. Left free, the sequencer, the engine's control and twiddles and the third read port's queue
# gathered in the spine part of channel B beside the bin processor's lanes and front end, the
# densest part of the fourth pass (80% at global route, a third of the router's violations). So the
# spine units get a fence of their own, the spine below channel B. A trial that let it reach 250 um
# into the column parts overflowed on 8,569 tracks at global route, mostly over TB1 and SE.
set region [odb::dbRegion_create $block spine]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $spine_left [$core yMin] $spine_right [lindex [dict get $band_spans channel_b] 0]
dict set groups spine [odb::dbGroup_create $region spine]

set counts [dict create]
dict for {inst band} $unit_of {
  dict incr counts $band
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    [dict get $groups $band] addInst $inst
  }
}
puts "units in their bands: $counts"

# The macros fill over half of the core, so a moderate density spreads the cells through the
# channels and the spine instead of packing them against the pin edges. The buffers of the
# timing-driven passes are dropped again, so that this checkpoint holds the scanned netlist alone
# and its utilization is the planned one. Electrical repair follows in detailed placement. The
# repairs and the clock tree add about 12 points of density where the logic is busiest, so at 0.60
# the spine parts of C1 and C2 ended at 84% and 80% on the fourth pass.
global_placement -timing_driven -routability_driven -density 0.52 -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0
global_connect

# The regions end with global placement. The legalizer would keep the buffers of later repairs, which
# belong to no unit, out of every band.
dict for {band group} $groups {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}


# ring node cluster
# The ring node's registers, its reset synchronizer and the ring clock mux stay together at the east
# end of channel B, beside the ring pins. Left free, the placer spread them along the channel and one
# leaf of the ring clock tree drove 0.37 pF (368 ps of slew at typical on the second pass). A placement
# region for them stopped the placer's timing-driven buffering (RSZ-2008 on the ring reset's driver),
# so they are moved into the corner after global placement, row by row, and legalized with the rest.
set core [$block getCoreArea]
set ring_left [expr {[$core xMax] - [ord::microns_to_dbu 160.0]}]
set ring_bottom [expr {[[macro_box *u_binproc.u_se.u_mem] yMax] + $halo}]
set ring_top [expr {[[macro_box *u_binproc.u_wb1.u_mem] yMin] - $halo}]
set ring_members {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_ring\.u_node\.|u_ring_reset\.|u_ring_clock_mux\.)} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend ring_members [list $y $x $inst]
  }
}
set ring_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $ring_bottom && [$box yMax] <= $ring_top && [$box xMax] > $ring_left} {
    lappend ring_rows [list [$box yMin] $row]
  }
}
set ring_rows [lsort -integer -index 0 $ring_rows]
set middle [expr {[llength $ring_rows] / 2}]
set ring_rows [lrange $ring_rows [expr {max(0, $middle - 8)}] end]
set row_index 0
set cursor $ring_left
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ring_members]] {
  set inst [lindex $entry 2]
  set width [[$inst getMaster] getWidth]
  if {$cursor + $width > [$core xMax]} {
    incr row_index
    set cursor $ring_left
  }
  set row [lindex $ring_rows $row_index 1]
  $inst setOrient [$row getOrient]
  $inst setLocation $cursor [[$row getBBox] yMin]
  incr cursor [expr {$width + [ord::microns_to_dbu 0.96]}]
}
puts "ring node cluster: [llength $ring_members] cells in [expr {$row_index + 1}] rows"

# The pin registers stay where they are, but the later repair and legalization may nudge them.
foreach inst $pin_registers {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
check_flow_rules

write_db $build/place.odb
write_stage_report place func
