# Reach of the spare-cell groups on a placed block, and new groups where a flop is out of reach
# A spare cell is named spare_<group>_<cell>. The reach is measured from each flop's centre to the
# centre of the nearest group (the mean of its cells' centres), in a straight line, as the own
# spare-cell check of sign-off measures it. The spare stage places its groups by another measure (from
# a group's first site to the centres of 10 um bins of flops); on the layout of the current RTL it left
# one flop 150.3 um from every group by this one.

# group centres and flops, in database units
proc spare_layout {} {
  set groups [dict create]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(fill|decap)_} $master]} continue
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    } elseif {[regexp {^sg13g2_s?df} $master]} {
      lappend flops $inst
    }
  }
  set centres [dict create]
  dict for {group members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    dict set centres $group [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  return [list $centres $flops]
}

# every flop farther than limit (um) from every group, farthest first, as {distance_um inst}
proc spare_far_flops {limit} {
  lassign [spare_layout] centres flops
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set far {}
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest Inf
    dict for {group centre} $centres {
      set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
    }
    set nearest [expr {$nearest / $micron}]
    if {$nearest > $limit} {
      lappend far [list $nearest $flop]
    }
  }
  return [lsort -real -decreasing -index 0 $far]
}

# the nearest free legal site for a cell of master near (x, y), in database units, within 100 um
# above or below, as {x y orient distance}
proc spare_free_site {master x y busy} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set best {}
  set best_distance Inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > 100 * [$block getDbUnitsPerMicron]} continue
    set spans [lsort -integer -index 0 [dict get $busy [$box yMin]]]
    set site [[$row getSite] getWidth]
    set edge [$box xMin]
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span low high
      # free from edge to low
      set first [expr {[$box xMin] + (($edge - [$box xMin] + $site - 1) / $site) * $site}]
      set last [expr {[$box xMin] + (($low - $width - [$box xMin]) / $site) * $site}]
      if {$last >= $first} {
        set want [expr {$x - $width / 2}]
        set place [expr {[$box xMin] + (($want - [$box xMin]) / $site) * $site}]
        set place [expr {min(max($place, $first), $last)}]
        set distance [expr {hypot($place + $width / 2.0 - $x, [$box yMin] + [$master getHeight] / 2.0 - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $place [$box yMin] [$row getOrient] $distance]
        }
      }
      set edge [expr {max($edge, $high)}]
    }
  }
  return $best
}

# a new cell on the nearest free site to (x, y), at most 60 um from it, locked there, its span marked
# busy
proc spare_put {block master name x y target busy_name} {
  upvar $busy_name busy
  set site [spare_free_site $master $x $y $busy]
  lassign $site site_x site_y orient distance
  if {![llength $site] || $distance > 60 * [$block getDbUnitsPerMicron]} {
    error "spare top-up: no free site for [$master getName] within 60 um of [$target getName]"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus LOCKED
  dict lappend busy $site_y [list $site_x [expr {$site_x + [$master getWidth]}]]
  return $inst
}

# the clock net for a spare flop beside the flop target: the target's own clock net, else that of
# the nearest flop whose clock net has room, since the kit's Liberty allows a fanout of 8 (antenna
# diodes are capacitance, not fanout)
proc spare_clock_net {target} {
  set block [ord::get_db_block]
  set box [$target getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set near {}
  foreach inst [lindex [spare_layout] 1] {
    set inst_box [$inst getBBox]
    lappend near [list [expr {hypot(([$inst_box xMin] + [$inst_box xMax]) / 2.0 - $x, \
      ([$inst_box yMin] + [$inst_box yMax]) / 2.0 - $y)}] $inst]
  }
  foreach pair [lsort -real -index 0 $near] {
    lassign $pair distance inst
    if {$distance > 60 * [$block getDbUnitsPerMicron]} break
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_antennanp]} {
        incr loads
      }
    }
    if {$loads < 8} {
      return $net
    }
  }
  error "spare top-up: no clock net with a load to spare within 60 um of [$target getName]"
}

# A flop farther than limit (um) from every group gets a new group of the spare stage's cells, put on
# free sites around it, with the spare flop on the clock net of that flop or of the nearest flop
# whose clock net has room (spare_clock_net). New cells are locked where they are put; the caller legalizes the rest. Returns the new
# groups' names.
proc spare_top_up {limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set micron [$block getDbUnitsPerMicron]
  set group_cells {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 buf sg13g2_buf_1
    mux2 sg13g2_mux2_1 flop sg13g2_dfrbpq_1}
  set tie_master [$db findMaster sg13g2_tielo]
  set added {}
  while {[llength [set far [spare_far_flops $limit]]]} {
    if {[llength $added] >= 10} {
      error "spare top-up: still [llength $far] flops over $limit um after [llength $added] new groups"
    }
    lassign [lindex $far 0] distance target
    set box [$target getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # occupied spans of the rows near the flop
    set busy [dict create]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {abs([$row_box yMin] - $y) <= 100 * $micron} {
        dict set busy [$row_box yMin] {}
      }
    }
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "NONE"} continue
      set inst_box [$inst getBBox]
      if {abs([$inst_box yMin] - $y) > 120 * $micron} continue
      dict for {row_y spans} $busy {
        if {[$inst_box yMin] < $row_y + 1 && [$inst_box yMax] > $row_y + 1} {
          dict lappend busy $row_y [list [$inst_box xMin] [$inst_box xMax]]
        }
      }
    }
    foreach blockage [$block getBlockages] {
      set blockage_box [$blockage getBBox]
      dict for {row_y spans} $busy {
        if {[$blockage_box yMin] < $row_y + 1 && [$blockage_box yMax] > $row_y + 1} {
          dict lappend busy $row_y [list [$blockage_box xMin] [$blockage_box xMax]]
        }
      }
    }

    set index [expr {[tcl::mathfunc::max -1 {*}[dict keys [lindex [spare_layout] 0]]] + 1}]
    set inputs {}
    set cells {}
    set held {}
    foreach {kind master_name} $group_cells {
      set inst [spare_put $block [$db findMaster $master_name] "spare_${index}_${kind}_0" $x $y $target busy]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK D}} {
          lappend inputs $iterm
        }
      }
    }
    # Each tie cell drives eight inputs at most, the kit's fanout limit.
    for {set tie 0} {$tie < ([llength $inputs] + 7) / 8} {incr tie} {
      set inst [spare_put $block $tie_master "spare_${index}_tie_$tie" $x $y $target busy]
      lappend cells $inst
      set net [odb::dbNet_create $block "spare_${index}_low_$tie"]
      [$inst findITerm L_LO] connect $net
      foreach iterm [lrange $inputs [expr {8 * $tie}] [expr {8 * $tie + 7}]] {
        $iterm connect $net
      }
      lappend held $inst $net
    }
    set flop [$block findInst "spare_${index}_flop_0"]
    set clock_net [spare_clock_net $target]
    [$flop findITerm CLK] connect $clock_net
    set hold_net [odb::dbNet_create $block "spare_${index}_flop_q"]
    [$flop findITerm Q] connect $hold_net
    [$flop findITerm D] connect $hold_net
    lappend held $hold_net
    foreach inst $cells {
      if {[string match *_flop_* [$inst getName]] || [$inst getMaster] eq $tie_master} continue
      lappend held $inst
    }
    # global_connect skips dont_touch cells, so supplies come first (as in the spare stage).
    global_connect
    foreach object $held {
      $object setDoNotTouch 1
    }
    lappend added "spare_$index"
    puts [format "spare top-up: group spare_%d for %s, %.1f um from the nearest group, clock %s" \
      $index [$target getName] $distance [$clock_net getName]]
  }
  return $added
}
