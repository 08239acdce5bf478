# Scan chains stitched by placement, between global and detailed placement
source flow/common.tcl
load_checkpoint place
read_mode func

set block [ord::get_db_block]
set chain_count 8

# scan flops in serpentine order
# We walk the core in horizontal strips of about ten rows, alternating direction, so that each chain
# covers one band of the floor and its SCD wires stay a few microns long.
set strip_height [ord::microns_to_dbu 37.8]
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set strip [expr {$y / $strip_height}]
    set key [expr {$strip % 2 ? -$x : $x}]
    lappend flops [list $strip $key $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set order {}
foreach entry $flops {
  lappend order [lindex $entry 2]
}
set flop_count [llength $order]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops"
}

# a chain must not end on the first stage of a synchronizer
proc first_stage {inst} {
  return [string match *.stage1_* [$inst getName]]
}

# A synchronizer's second stage follows its first on the chain. The first stage's output then feeds
# only flops of its own clock, never a lock-up latch, which the crossing rules count as a second load.
proc second_stage {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdfrbpq* [[$load getMaster] getName]]} {
      return $load
    }
  }
  return "NULL"
}
set followers [dict create]
foreach inst $order {
  if {![first_stage $inst]} continue
  set second [second_stage $inst]
  if {$second ne "NULL" && ![first_stage $second]} {
    dict set followers [$inst getName] $second
  }
}
set moved [dict create]
dict for {first second} $followers {
  dict set moved [$second getName] 1
}
set paired_order {}
foreach inst $order {
  if {[dict exists $moved [$inst getName]]} continue
  lappend paired_order $inst
  if {[dict exists $followers [$inst getName]]} {
    lappend paired_order [dict get $followers [$inst getName]]
  }
}
set order $paired_order
puts "synchronizer stages paired on the chains: [dict size $followers]"

# cut into eight chains that differ by one flop at most
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  set last [expr {$length - 1}]
  for {set index $last} {$index > 0 && [first_stage [lindex $members $index]]} {incr index -1} {}
  if {$index != $last} {
    set tail [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $tail
  }
  if {[first_stage [lindex $members end]]} {
    error "chain $chain has only synchronizer first stages"
  }
  lappend chains $members
  incr start $length
}

# scan_out drivers from the RTL
# The RTL ties scan_out low through a buffer. We drop that buffer and any tie cell left without loads.
proc remove_driver_tree {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        remove_driver_tree $input
      }
      if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      }
    }
  }
}

# clock domain of a flop, traced back through clock gates to the port or the ring clock mux
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$hops < 8} {incr hops} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    if {[string match u_ring_clock_mux.* [$driver getName]]} {
      return ring
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return none
}

# lock-up latch between two clock domains on a chain
# In shift both domains run on clk, but the ring node's registers hang behind the clock mux on a tree
# of their own, and the second pass missed hold by 0.6 ns where a chain passed from the core tree to
# the ring tree. A latch that is open while the launching clock is low holds the data for half a
# shift cycle, whatever the skew between the trees.
set db [ord::get_db]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set lockups 0
proc add_lockup {data_net launch_flop chain} {
  global block lockup_master tie_master lockups
  set name "scan_lockup_${chain}_$lockups"
  set latch [odb::dbInst_create $block $lockup_master $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_reset_b]
  set output [odb::dbNet_create $block ${name}_q]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect [[$launch_flop findITerm CLK] getNet]
  [$latch findITerm Q] connect $output
  lassign [$launch_flop getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr lockups
  return $output
}

# stitch
# The chain report lists every flop in shift order, in the form of report_dft_plan, for the scan
# shift check. The log gets a summary.
set report [open $build/scan_chains.txt w]
puts [format "%-6s %-7s %-60s %s" chain length first last]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set previous_flop "NULL"
  foreach flop $members {
    if {$previous_flop ne "NULL" && [clock_domain $previous_flop] ne [clock_domain $flop]} {
      if {[first_stage $previous_flop]} {
        error "chain $chain needs a lock-up latch after the synchronizer stage [$previous_flop getName]"
      }
      set previous [add_lockup $previous $previous_flop $chain]
    }
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
    set previous_flop $flop
  }
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_driver_tree $old_net
    if {[$block findNet [$old_net getName]] ne "NULL"} {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $previous
  puts [format "%-6d %-7d %-60s %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts $report "Scan chain 'chain_$chain' has [llength $members] cells ([llength $members] bits)"
  foreach flop $members {
    puts $report "  [$flop getName] (clk, rising)"
  }
}
close $report
puts "lock-up latches: $lockups"

# every SCD now comes from the chain, never from the flop itself
set self_loops 0
foreach flop $order {
  if {[[$flop findITerm SCD] getNet] eq [[$flop findITerm Q] getNet]} {
    incr self_loops
  }
}
if {$self_loops} {
  error "$self_loops scan flops still feed their own SCD"
}

# clock gates take their test enable from cg_test_en
set loose_gates 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]
      && [[[$inst findITerm SCE] getNet] getName] ne "cg_test_en"} {
    incr loose_gates
  }
}
if {$loose_gates} {
  error "$loose_gates clock gates have SCE off cg_test_en"
}

write_db $build/scan_stitch.odb
write_stage_report scan_stitch func
