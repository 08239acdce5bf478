# Clock trees, SRAM clock offset and timing repair in functional mode
source flow/common.tcl
load_checkpoint detail_place
read_mode func

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
estimate_parasitics -placement
set block [ord::get_db_block]

# SRAM clock pins off the register tree
# The SRAMs must see the clock about 0.9 ns ahead of their pin registers (macro input hold is up to
# 1.06 ns slow). We take their clock pins off clk here and hang them on the trunk once it is built.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    foreach pin {A_CLK A_BIST_CLK} {
      [$inst findITerm $pin] disconnect
    }
  }
}

# clock gates beside their registers
# The placer puts each clock gate among the registers that it drives, but a gate with registers in
# two bands may land in neither. Each gate goes to the centre of its registers before the tree is
# built, and the legalization after the tree finds it a site.
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
    incr loads
  }
  if {$loads} {
    $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  }
}

# entry buffers
# A buffer just inside each clock pin takes the wire to the tree, which the port's driver would
# otherwise carry (0.38 ns of slew on the first pass from clk).
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 6.0]
proc add_entry_buffer {port} {
  global block core inset
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin] + $inset), [$core xMax] - 4 * $inset)}]
  set y [expr {min(max([$pin yMin], [$core yMin] + $inset), [$core yMax] - 2 * $inset)}]
  set buffer [buffer_loads [[ord::get_db] findMaster sg13g2_buf_16] ${port}_entry_buffer ${port}_entry CLOCK \
    $port_net [$port_net getITerms] $x $y]
  return [[$buffer findITerm X] getNet]
}
set clk_trunk [add_entry_buffer clk]
add_entry_buffer ring_clk

# clk trunk and band drivers
# The trunk runs from the entry buffer down the spine. Each band between the macro rows gets one
# driver in the spine beside it, which takes every clk sink of that band, and the tree builder then
# builds each band's tree inside its band. Points in the spine count in the band beside them.
set rows [macro_rows]
lassign [spine_edges $rows] west_edge east_edge
set east_probe [expr {$east_edge + 1}]
set spine_x [expr {($west_edge + $east_edge) / 2}]
set band_sinks [dict create]
foreach iterm [$clk_trunk getITerms] {
  if {[$iterm isOutputSignal]} continue
  set box [$iterm getBBox]
  set band [point_band $rows $east_probe [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend band_sinks $band $iterm
}
set band_nets {}
set band_drivers {}
dict for {band sinks} $band_sinks {
  set sum_y 0
  foreach iterm $sinks {
    incr sum_y [[$iterm getBBox] yMin]
  }
  set driver [buffer_loads [[ord::get_db] findMaster sg13g2_buf_16] clk_band_${band}_driver clk_band_$band CLOCK \
    $clk_trunk $sinks $spine_x [expr {$sum_y / [llength $sinks]}]]
  lappend band_nets [[$driver findITerm X] getNet]
  dict set band_drivers $band $driver
  puts "clk band $band: [llength $sinks] sinks"
}

# trees below the band drivers, the clock gates and the ring clock mux
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks at most. Every
# gated net is named, because the builder leaves a net that is not in the list without a tree.
set tree_nets [lmap net $band_nets {$net getName}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp* $master]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif {[string match u_ring_clock_mux.* [$inst getName]]} {
    lappend tree_nets [[[$inst findITerm X] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -obstruction_aware -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers below a clock net, through buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbpq* $master]} {
      lappend sinks $inst
    } elseif {[string match sg13g2_buf* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_slgcp* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    }
  }
  return $sinks
}

# band balance
# The bands differ in size, so their trees differ in depth. Each band whose registers see clk earlier
# than the latest band's by more than one buffer's delay gets buffers in front of its driver.
proc band_arrival {driver} {
  set total 0.0
  set count 0
  foreach flop [clock_sinks [[$driver findITerm X] getNet]] {
    set total [expr {$total + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}
set balance_master [[ord::get_db] findMaster sg13g2_buf_8]
set balance_step 0.12
for {set round 0} {$round < 3} {incr round} {
  set arrivals [dict create]
  dict for {band driver} $band_drivers {
    dict set arrivals $band [band_arrival $driver]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set added 0
  dict for {band driver} $band_drivers {
    set count [expr {int(($latest - [dict get $arrivals $band]) / $balance_step)}]
    for {set index 0} {$index < $count} {incr index} {
      set input [$driver findITerm A]
      set name clk_band_${band}_delay_${round}_$index
      buffer_loads $balance_master $name ${name}_net CLOCK [$input getNet] [list $input] {*}[$driver getLocation]
      incr added
    }
  }
  puts [format "band balance round %d: arrivals %s, %d buffers added" $round \
    [join [lmap {band value} $arrivals {format "%s=%.3f" $band $value}] " "] $added]
  if {!$added} break
  estimate_parasitics -placement
}

# clock buffers over the fanout limit
# Where a branch is shorter than the buffer distance the tree builder joins two levels, and the joined
# buffer drives 16 (five such buffers on the first pass). We split its loads by position into groups of
# at most eight, each behind a new buffer at the group's centre.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver "NULL"
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads [list [[$iterm getInst] getBBox] $iterm]
      }
    }
    if {$driver eq "NULL" || [llength $loads] <= $limit} continue
    if {![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
    set by_x [lsort -command {apply {{a b} {expr {[[lindex $a 0] xMin] - [[lindex $b 0] xMin]}}}} $loads]
    set groups [expr {([llength $by_x] + $limit - 1) / $limit}]
    set size [expr {([llength $by_x] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $by_x]} {incr first $size} {
      set group [lrange $by_x $first [expr {$first + $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [[lindex $load 0] xMin]
        incr sum_y [[lindex $load 0] yMin]
      }
      buffer_loads $master clkbuf_split_$added clknet_split_$added CLOCK $net [lmap load $group {lindex $load 1}] \
        [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      incr added
    }
  }
  puts "clock fanout: $added buffers added"
}
split_clock_fanout 8

# nets of the ungated clk trunk, with the arrival at their driver
proc ungated_trunk_nets {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 7} continue
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} continue
    set upstream $net
    set ungated 1
    for {set hops 0} {$upstream ne $root && $hops < 32} {incr hops} {
      set source "NULL"
      foreach iterm [$upstream getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source eq "NULL" || ![string match sg13g2_buf* [[$source getMaster] getName]]} {
        set ungated 0
        break
      }
      set upstream [[$source findITerm A] getNet]
    }
    if {!$ungated || $upstream ne $root} continue
    set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    lappend found [list $net [get_property [get_pins $pin] arrival_max_rise] [$driver getBBox]]
  }
  return $found
}

# mean clock arrival at the registers next to one macro
proc pin_register_arrival {macro} {
  set total 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $macro && [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
        set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
        incr count
      }
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# SRAM clock buffers
# Each macro gets a buffer of its own beside its pin edge, fed from the trunk net whose arrival best
# fits the 0.9 ns offset. The first pick counts 0.25 ns for the buffer and 0.4 ps per micron of wire
# to it, and the second pick uses the delay measured on the placed buffer.
set sram_offset 0.9
set trunk [ungated_trunk_nets]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

# Only nets in the hookup's own band qualify, and the trunk itself, which runs in the spine.
proc best_trunk_net {target pin_x buffer_y delay} {
  global trunk rows east_probe
  set band [point_band $rows $east_probe $buffer_y]
  set best ""
  set best_cost inf
  foreach candidate $trunk {
    lassign $candidate net arrival driver_box
    set driver_band [point_band $rows $east_probe [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]]
    if {$driver_band != $band && [$net getName] ne "clk_entry"} continue
    set distance [ord::dbu_to_microns [expr {abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $buffer_y)}]]
    set cost [expr {abs($arrival + $delay + 0.0004 * $distance - $target) + 0.0002 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $distance]
    }
  }
  return $best
}

set hookups {}
foreach macro $macros {
  set target [expr {[pin_register_arrival $macro] - $sram_offset}]
  set clock_pin [[$macro findITerm A_CLK] getBBox]
  set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
  set pin_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
  set box [$macro getBBox]
  # pins face the channel: bottom edge for R0, top edge for MX
  if {[$macro getOrient] eq "R0"} {
    set buffer_y [expr {[$box yMin] - [ord::microns_to_dbu 14]}]
  } else {
    set buffer_y [expr {[$box yMax] + [ord::microns_to_dbu 12]}]
  }
  lassign [best_trunk_net $target $pin_x $buffer_y 0.25] best
  set name "sram_clock_[string map {. _ [ _ ] _} [$macro getName]]"
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block $name]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $clock_net
  foreach pin {A_CLK A_BIST_CLK} {
    [$macro findITerm $pin] connect $clock_net
  }
  lappend hookups [list $macro $buffer $pin_x $buffer_y]
}
global_connect
detailed_placement
estimate_parasitics -placement

# second pick with the measured buffer and wire delay of each hookup
foreach hookup $hookups {
  lassign $hookup macro buffer pin_x buffer_y
  set input [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
  set output [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]
  set target [expr {[pin_register_arrival $macro] - $sram_offset}]
  lassign [best_trunk_net $target $pin_x $buffer_y [expr {$output - $input}]] best
  set input_pin [$buffer findITerm A]
  if {$best ne [$input_pin getNet]} {
    $input_pin disconnect
    $input_pin connect $best
  }
}
estimate_parasitics -placement

# ring clock mux on the trunk
# In test mode the ring registers take clk through the mux. The tree builder balances the mux like a
# clock gate, so in shift the ring registers would see clk about 1.4 ns after the core registers and
# hold repair would pad the reset and crossing inputs. We move the mux input to the trunk net that
# lines the two groups up again and drop the delay buffers that fed it.
proc mean_clock_arrival {flops} {
  set total 0.0
  foreach flop $flops {
    set total [expr {$total + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
  }
  return [expr {$total / [llength $flops]}]
}
proc remove_unloaded_drivers {net} {
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} return
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf* [[$driver getMaster] getName]]} return
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_unloaded_drivers $input
}

set clock_mux [$block findInst u_ring_clock_mux.u_cell]
set ring_flops [clock_sinks [[$clock_mux findITerm X] getNet]]
set core_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] && $inst ni $ring_flops} {
    lappend core_flops $inst
  }
}
set ring_insertion [expr {[mean_clock_arrival $ring_flops] - [get_property [get_pins u_ring_clock_mux.u_cell/A0] arrival_max_rise]}]
set core_arrival [mean_clock_arrival $core_flops]
set trunk [ungated_trunk_nets]
set mux_x [[[$clock_mux findITerm A1] getBBox] xMin]
set mux_y [[[$clock_mux findITerm A1] getBBox] yMin]
lassign [best_trunk_net [expr {$core_arrival - $ring_insertion}] $mux_x $mux_y 0.0] ring_trunk ring_trunk_arrival
set mux_input [$clock_mux findITerm A1]
set old_net [$mux_input getNet]
$mux_input disconnect
$mux_input connect $ring_trunk
remove_unloaded_drivers $old_net
puts [format "ring clock mux: %d ring registers %.3f ns below the mux, core registers at %.3f ns, A1 on %s at %.3f ns" \
  [llength $ring_flops] $ring_insertion $core_arrival [$ring_trunk getName] $ring_trunk_arrival]

# clock and signal nets that still cross a macro row, such as a gate's registers in two bands
split_band_crossings tree 1
detailed_placement
estimate_parasitics -placement

# port budgets from the built tree
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement

proc report_sram_offsets {file} {
  global macros
  set report [open $file w]
  puts $report [format "%-32s %10s %10s %10s" macro registers clock_pin offset]
  foreach macro $macros {
    set registers [pin_register_arrival $macro]
    set pin [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]
    puts $report [format "%-32s %10.3f %10.3f %10.3f" [$macro getName] $registers $pin [expr {$registers - $pin}]]
  }
  close $report
  puts [exec cat $file]
}
report_sram_offsets $build/sram_clock_offsets.txt
report_clock_skew
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5

# repair at both corners
remove_rebuffer_chains
repair_design {*}$design_repair_options
repair_timing -setup -setup_margin 0.05 -max_utilization 65
detailed_placement
estimate_parasitics -placement
remove_rebuffer_chains
repair_timing -setup -setup_margin 0.05 -skip_buffering -max_utilization 65
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20 -max_utilization 70

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_buffering -max_utilization 70
split_band_crossings cts
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_sram_offsets $build/sram_clock_offsets.txt
check_flow_rules

write_db $build/cts_func.odb
write_stage_report cts_func func
