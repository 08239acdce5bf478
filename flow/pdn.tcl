# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, SRAM grids and the block supply pins
source flow/common.tcl
load_checkpoint scan
read_mode func

set block [ord::get_db_block]
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 runs the full height and is fed only at its north and south ends, so it is wide. We keep
# Metal5 off the rows: a Metal5 strap there blocks the Metal1 to TopMetal1 via stacks under it, and
# pdngen cannot repair those channels (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -spacing 31.8 -offset 12.0 -extend_to_boundary

# Every rail meets every TopMetal1 strap through a via stack. Across the full strap width (14 cuts a
# level) the stacks closed the 12 Metal2 and 12 Metal4 tracks under each strap, 84 um of the spine's
# 506 um, and the spine overflowed at the global route. Two cuts a level (42 ohm a stack) carry a
# rail's share of the current, some 20 uA a stack at the workload, for an estimated drop of about a
# millivolt, and leave those tracks free.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM grid
# The macros bring VDD!, VDDARRAY! and VSS! up as Metal4 columns over their full height. Metal5 straps
# across each macro pick them up and meet the TopMetal1 straps of the core grid above.
define_pdn_grid -name sram -macro -cells $sram_masters -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -spacing 5.56 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# block supply pins
# The chip feeds each rail through six TopMetal1 pins on the north edge and six on the south edge.
# We pick six straps of each net spread evenly over the width and give each a pin at both ends.
set tech [ord::get_db_tech]
set top_metal [$tech findLayer TopMetal1]
set die [$block getDieArea]
set pins_per_edge 6
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $top_metal
          && [$wire yMin] == [$die yMin] && [$wire yMax] == [$die yMax]} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set count [llength $straps]
  if {$count < $pins_per_edge} {
    error "$net_name has $count full-height TopMetal1 straps, fewer than $pins_per_edge"
  }
  # pdngen gives every strap that reaches the die edge a pin of its own, and we keep only ours
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  for {set index 0} {$index < $pins_per_edge} {incr index} {
    lassign [lindex $straps [expr {round($index * ($count - 1) / double($pins_per_edge - 1))}]] x_min x_max
    set depth [expr {$x_max - $x_min}]
    foreach {y_min y_max} [list [$die yMin] [expr {[$die yMin] + $depth}] [expr {[$die yMax] - $depth}] [$die yMax]] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_metal $x_min $y_min $x_max $y_max
      $pin setPlacementStatus FIRM
    }
  }
  puts "$net_name: $count TopMetal1 straps, pins on [expr {2 * $pins_per_edge}] of their ends"
}

# checks
# An unconnected supply pin or a floating piece of grid stops the flow here rather than at sign-off.
# The cells are not placed yet, so the grid is checked with the macros alone.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}

write_db $build/pdn.odb
write_stage_report pdn func
