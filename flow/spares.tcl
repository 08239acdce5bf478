# Spare-cell groups on a grid, after global placement
source flow/common.tcl
load_checkpoint scan_stitch
read_mode func

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { return [ord::microns_to_dbu $value] }

# One of each keeps the 80 groups that the 150 um reach needs near 1% of the instances.
set group_cells {
  nand2 sg13g2_nand2_1 1
  nor2 sg13g2_nor2_1 1
  inv sg13g2_inv_1 1
  buf sg13g2_buf_1 1
  mux2 sg13g2_mux2_1 1
  flop sg13g2_dfrbpq_1 1
}
set group_size 0
foreach {kind master count} $group_cells {
  incr group_size $count
}
set reach [um 150]
# Sites are chosen for 140 um to flop bin centres, which leaves room for the bin size and for
# legalization.
set planned_reach [um 140]

# rows and flops
set group_width [um 40]
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set flops {}
set instance_count 0
foreach inst [$block getInsts] {
  incr instance_count
  if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# nearest point in a standard-cell row
proc nearest_row_point {x y} {
  global row_boxes group_width
  set best {}
  set best_distance inf
  foreach box $row_boxes {
    lassign $box x_min y_min x_max y_max
    set px [expr {min(max($x, $x_min), max($x_min, $x_max - $group_width))}]
    set py [expr {min(max($y, $y_min), $y_max - 1)}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $y_min]
    }
  }
  return $best
}

# flops farther than the reach from every group
proc uncovered {groups limit} {
  global flops
  set missed {}
  foreach {x y} $flops {
    set nearest inf
    foreach group $groups {
      lassign $group gx gy
      set nearest [expr {min($nearest, hypot($gx - $x, $gy - $y))}]
      if {$nearest <= $limit} break
    }
    if {$nearest > $limit} {
      lappend missed [list $x $y]
    }
  }
  return $missed
}

# group sites
# Candidate sites lie on a 40 um grid, moved off the macros into the nearest row. We take the site that
# reaches the most flops not yet served, repeatedly (a greedy set cover), with flops counted in
# 10 um bins to keep the search short.
set core [$block getCoreArea]
set bin [um 10]
set bins [dict create]
foreach {x y} $flops {
  dict incr bins [list [expr {$x / $bin}] [expr {$y / $bin}]]
}
set candidates {}
for {set y [expr {[$core yMin] + [um 20]}]} {$y < [$core yMax]} {incr y [um 40]} {
  for {set x [expr {[$core xMin] + [um 20]}]} {$x < [$core xMax]} {incr x [um 40]} {
    lappend candidates [nearest_row_point $x $y]
  }
}
set candidates [lsort -unique $candidates]
set span [expr {$planned_reach / $bin + 1}]
set reaches {}
foreach candidate $candidates {
  lassign $candidate cx cy
  set near {}
  set column [expr {$cx / $bin}]
  set row [expr {$cy / $bin}]
  for {set bx [expr {$column - $span}]} {$bx <= $column + $span} {incr bx} {
    for {set by [expr {$row - $span}]} {$by <= $row + $span} {incr by} {
      if {[dict exists $bins [list $bx $by]]
          && hypot(($bx + 0.5) * $bin - $cx, ($by + 0.5) * $bin - $cy) <= $planned_reach} {
        lappend near [list $bx $by]
      }
    }
  }
  lappend reaches $near
}
set open_bins $bins
set groups {}
while {[dict size $open_bins]} {
  set best -1
  set best_weight 0
  set index 0
  foreach near $reaches {
    set weight 0
    foreach key $near {
      if {[dict exists $open_bins $key]} {
        incr weight [dict get $open_bins $key]
      }
    }
    if {$weight > $best_weight} {
      set best_weight $weight
      set best $index
    }
    incr index
  }
  if {$best < 0} {
    error "[dict size $open_bins] flop bins are out of reach of every candidate site"
  }
  lappend groups [lindex $candidates $best]
  foreach key [lindex $reaches $best] {
    dict unset open_bins $key
  }
}
puts "spare groups: [llength $groups] of $group_size cells, [expr {[llength $groups] * $group_size}] spare cells for $instance_count instances"

# create, tie and place
# Each tie cell drives eight inputs at most, the kit's fanout limit.
set tie_master [$db findMaster sg13g2_tielo]
set site_width [um 0.48]
set held {}
set clock_net [[$block findBTerm clk] getNet]
set index 0
foreach group $groups {
  lassign $group x y
  set x [expr {$x - $x % $site_width}]
  set inputs {}
  set spares {}
  foreach {kind master_name count} $group_cells {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master "spare_${index}_${kind}_$copy"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK D}} {
          lappend inputs $iterm
        }
      }
      lappend spares $inst
    }
  }
  # The spare flop sits on the clock tree, held in reset with D on its own Q, so that every register
  # pin stays clocked and constrained.
  set flop [$block findInst "spare_${index}_flop_0"]
  [$flop findITerm CLK] connect $clock_net
  set hold_net [odb::dbNet_create $block "spare_${index}_flop_q"]
  [$flop findITerm Q] connect $hold_net
  [$flop findITerm D] connect $hold_net
  lappend held $hold_net

  set tie_count [expr {([llength $inputs] + 7) / 8}]
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set inst [odb::dbInst_create $block $tie_master "spare_${index}_tie_$tie"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$tie_master getWidth]}]
    set net [odb::dbNet_create $block "spare_${index}_low_$tie"]
    lappend held $inst $net
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {8 * $tie}] [expr {8 * $tie + 7}]] {
      $iterm connect $net
    }
  }
  foreach inst $spares {
    if {![string match *_flop_* [$inst getName]]} {
      lappend held $inst
    }
  }
  incr index
}

# global_connect skips dont_touch cells, so supplies come first. A spare flop under dont_touch stops
# the clock tree builder, so only the gates and ties get it.
global_connect
foreach object $held {
  $object setDoNotTouch 1
}

# reach after placement is checked again at the end of the flow
set missed [llength [uncovered $groups $reach]]
if {$missed} {
  error "$missed flops are more than 150 um from a spare group"
}

write_db $build/spares.odb
write_stage_report spares func
