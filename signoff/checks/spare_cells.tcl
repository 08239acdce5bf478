# Spare-cell groups: reach from every flop, share of the instances, tied inputs
# A spare cell is named spare_<group>_<cell>. We measure from each flop's centre to the centre of the
# nearest group (the mean of its cells' centres), in a straight line.
set input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/final.odb"}]
set group_pattern [expr {[info exists ::env(SPARE_GROUP)] ? $::env(SPARE_GROUP) : {^spare_([0-9]+)_}}]
set reach 150.0
set share_low 0.75
set share_high 1.25

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}] \
    [expr {[ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]]
}

if {[catch {
  if {![file isfile $input]} {
    error "no database $input"
  }
  read_db $input
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$input holds no block"
  }

  # spares by group, flops, instance count
  set groups [dict create]
  set flops {}
  set counted 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(fill|decap)_} $master]} continue
    incr counted
    if {[regexp $group_pattern [$inst getName] -> group]} {
      dict lappend groups $group $inst
    } elseif {[regexp {^sg13g2_s?df} $master]} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    error "$input holds no flops"
  }

  set spares 0
  set open_inputs {}
  set centres {}
  dict for {group members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [centre $inst] cell_x cell_y
      set x [expr {$x + $cell_x}]
      set y [expr {$y + $cell_y}]
      incr spares

      # tied inputs
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        set tied 0
        if {$net ne "NULL"} {
          if {[$net getSigType] in {POWER GROUND}} {
            set tied 1
          }
          # A spare flop stays on the clock tree with D held on its own Q, so that it is clocked and
          # timed like any register and an ECO needs no new clock route.
          if {[$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] eq "CLK"} {
            set tied 1
          }
          foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            if {[regexp {^sg13g2_tie(hi|lo)} [[[$driver getInst] getMaster] getName]]} {
              set tied 1
            }
            if {[$driver getInst] eq $inst && [[$iterm getMTerm] getName] eq "D"} {
              set tied 1
            }
          }
        }
        if {!$tied} {
          lappend open_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    lappend centres [list $group [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }

  # nearest group of every flop
  set worst 0.0
  set worst_flop ""
  set stranded 0
  foreach flop $flops {
    lassign [centre $flop] flop_x flop_y
    set nearest Inf
    foreach entry $centres {
      lassign $entry group x y
      set distance [expr {hypot($x - $flop_x, $y - $flop_y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $reach} {
      incr stranded
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_flop [$flop getName]
    }
  }
  set share [expr {100.0 * $spares / $counted}]
} message]} {
  puts "FAIL spare-cells: $message"
  exit 1
}

puts "database $input"
puts [format "%d groups, %d spare cells of %d instances, %d flops" [dict size $groups] $spares $counted [llength $flops]]
set failures {}
if {![dict size $groups]} {
  lappend failures "no instance matches $group_pattern"
} else {
  puts [format "farthest flop %s, %.1f um from a group" $worst_flop $worst]
}
if {$stranded && [dict size $groups]} {
  lappend failures [format "%d flops lie over %.0f um from every group, the worst %.1f um" $stranded $reach $worst]
}
if {$share < $share_low || $share > $share_high} {
  lappend failures [format "spares are %.2f%% of the instances, outside %.2f%% to %.2f%%" $share $share_low $share_high]
}
if {[llength $open_inputs]} {
  lappend failures "[llength $open_inputs] spare inputs are not tied, the first [lindex $open_inputs 0]"
}
foreach failure $failures {
  puts "  $failure"
}
set summary [format "%d groups, worst flop %.1f um from one (limit %.0f), spares %.2f%% of instances" \
  [dict size $groups] $worst $reach $share]
if {[llength $failures]} {
  puts "FAIL spare-cells: $summary"
  exit 1
}
puts "PASS spare-cells: $summary"
