# Kit views, corners and estimates read by every OpenROAD stage

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set constraints constraints
set_thread_count $::env(NUM_THREADS)

set sram_masters {
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# physical views, only for a session that starts from the netlist
proc read_physical_views {} {
  global kit sram_masters
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}

# wire estimates
# Capacitance per micron is fitted to the extracted first routed pass (flow/fit_wire_rc.py, sign-off
# SPEF against routed length per layer and net). The technology LEF's area and edge values give about
# half of it, and every repair before routing then worked on half the load. Sign-off scales the
# extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one, and so do we. Resistance
# is the LEF's, vias included. Signal wires take the mean of Metal2 to Metal5, which is within 1% of
# the routed mix, and clock wires that of Metal4 and Metal5. Units are kohm/um and pF/um.
proc set_wire_estimates {} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach {layer resistance capacitance} {
      Metal1 8.44e-4 1.56e-4
      Metal2 5.15e-4 1.60e-4
      Metal3 5.15e-4 1.88e-4
      Metal4 5.15e-4 1.78e-4
      Metal5 5.15e-4 2.10e-4
    } {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} {Via1 2.0e-2 Via2 2.0e-2 Via3 2.0e-2 Via4 2.0e-2} {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    set_wire_rc -corner $corner -signal -layers {Metal2 Metal3 Metal4 Metal5}
    set_wire_rc -corner $corner -clock -layers {Metal4 Metal5}
  }
}

# timing views, slow and fast, SRAMs in both
# Sign-off reads the cell library from the flow platform (revision 0.1.3). The kit's own copy
# (0.1.4) gives every input pin a capacitance range, whose top makes a path about 2.5% slower: on the
# eleventh pass's routed wires -0.282 ns of setup where sign-off read -0.106. The stages up to routing
# keep the kit's copy as a margin, and the ECO, which closes against sign-off, sets cell_views to
# signoff before it sources this file.
set cell_lib_dir $kit/sg13g2_stdcell/lib
if {[info exists cell_views] && $cell_views eq "signoff"} {
  set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
}
define_corners slow fast
read_liberty -corner slow $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# cells the resizer must leave alone
# The clock gates are instantiated by the RTL wrappers only. Delay cells are kept for hold repair.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2}

# electrical repair
# The kit's slew limit at the slow corner is 2.5 ns, which lets a small gate drive a long wire and lose
# nanoseconds on it (an inverter drove 0.55 pF with 3.4 ns of slew on the second pass). Repair aims at
# half the limit.
set design_repair_options {-slew_margin 50 -cap_margin 20}

# routing layers
# Signals stay on Metal1 to Metal5: their wires run on Metal2 to Metal5, and Metal1 carries the cells'
# pins and the router's access to them. With Metal1 wires allowed as well, the tenth pass's router
# left 62,665 violations after its first iteration, 15,919 of them Metal1 shorts and spacings; from
# the same clock tree database with wires from Metal2 up it left 38,265 and none on Metal1, for the
# same overflow (0) and setup (-0.65 ns) at the global route.
set signal_bottom_layer Metal2
set signal_top_layer Metal5

proc load_checkpoint {name} {
  global build
  read_db $build/$name.odb
  set_wire_estimates
}

# A constraint that matches nothing stops the stage.
proc read_mode {mode} {
  global constraints
  utl::teeStringBegin
  read_sdc $constraints/$mode.sdc
  set messages [utl::teeStringEnd]
  set misses [regexp -all -line {STA-(0349|0363|0366|0471)} $messages]
  if {$misses} {
    error "$mode.sdc: $misses constraints match nothing"
  }
}

# rules that every stage from placement on must keep
proc check_flow_rules {} {
  set block [ord::get_db_block]
  set failures {}

  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set setup_report [utl::redirectStringEnd]
  set lines [split $setup_report "\n"]
  foreach line $lines {
    if {[string match "Warning:*" $line]} {
      lappend failures "timing setup: $line"
    }
  }
  if {[llength $failures]} {
    puts [join [lrange $lines 0 20] "\n"]
  }

  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] leaves the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
      lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro [$inst getName] is not fixed"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }

  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  if {[llength $failures]} {
    error "[llength $failures] flow rule failures"
  }
  puts "flow rules: clean"
}

# stage report: area, placement density and slow-corner timing of the mode in this session
# Antenna nets on the routed design, from check_antennas' own count. No count stops the stage.
proc antenna_net_count {report_file} {
  utl::teeStringBegin
  check_antennas -report_file $report_file
  set log [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $log -> count]} {
    error "check_antennas gave no count"
  }
  return $count
}

source flow/port_registers.tcl

# Port registers whose clock comes late
# Sign-off holds each port register's clock arrival within 0.5 ns of its clock's mean arrival over
# every register, the mean that the port budgets are written against, and takes a pin's arrival
# midway between its early and late paths. On the eleventh pass's routed wires one writer output
# register (u_binproc.u_writer.even_q_72__reg) came 0.516 ns after that mean at the slow corner, at
# the end of the eighth buffer level behind the writer's clock gate. A port register more than the
# margin after its clock's mean at the corner moves up its tree, one buffer level at a time, to the
# net that drives its leaf buffer, while that buffer is a clock tree buffer. Both figures come from
# the helper that the constraints source for the port budgets. Returns the registers moved.
proc hang_late_port_registers {margin corner} {
  set block [ord::get_db_block]
  set means [dict create]
  set moved {}
  foreach pin [port_register_clock_pins] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict size $arrivals] != 1} continue
    set clock [lindex [dict keys $arrivals] 0]
    if {![dict exists $arrivals $clock $corner]} continue
    if {![dict exists $means $clock]} {
      dict set means $clock [mean_clock_arrival $clock $corner]
    }
    set after_mean [expr {[sta::time_sta_ui [dict get $arrivals $clock $corner]] - [dict get $means $clock]}]
    set late [expr {$after_mean - $margin}]
    if {$late <= 0} continue
    set iterm [$block findITerm [get_full_name $pin]]
    set steps 0
    while {$late > 0 && $steps < 3} {
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      if {![string match clkbuf_* [$buffer getName]] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
      set upstream [[$buffer findITerm A] getNet]
      if {$upstream eq "NULL"} break
      $iterm disconnect
      $iterm connect $upstream
      incr steps
      # a level of the trees takes 0.12 to 0.17 ns at the slow corner
      set late [expr {$late - 0.12}]
    }
    if {$steps} {
      lappend moved [list [get_full_name $pin] [format %.3f $after_mean] $steps]
    }
  }
  return $moved
}

# The router violations that a stage's report gives (its line "router violations N")
proc stage_router_violations {stage} {
  global build
  if {![regexp -line {^router violations (\d+)$} [exec cat $build/$stage.rpt] -> count]} {
    error "$build/$stage.rpt gives no router violations"
  }
  return $count
}

# Detailed routing into a violation report, bounded by DETAIL_ROUTE_ITERATIONS where a pass only has to
# show every class of miss (the default is the router's own limit). Returns the router's count.
proc route_in_detail {drc_report args} {
  # A report every fourth iteration shows where a long tail of violations lies before the router ends.
  set options [list -output_drc $drc_report -drc_report_iter_step 4 -verbose 1 {*}$args]
  if {[info exists ::env(DETAIL_ROUTE_ITERATIONS)] && $::env(DETAIL_ROUTE_ITERATIONS) ne ""} {
    lappend options -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
  }
  detailed_route {*}$options
  return [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
}

# Diodes on the nets over the antenna ratio
# The spares' tie nets are dont_touch, and a diode cannot join such a net (ODB-0373), so they are
# released for the repair alone.
proc repair_antenna_diodes {args} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  repair_antennas sg13g2_antennanp {*}$args
  foreach net $held {
    $net setDoNotTouch 1
  }
}

# Antenna repair on routed wires. Decap and filler close every gap before routing, so a diode finds no
# site: each round takes them out, puts diodes beside the gates of the nets over the ratio, fills the
# rows again and routes what changed. Returns the antenna nets and router violations left.
proc repair_routed_antennas {antenna_report drc_report violations} {
  set antenna_nets [antenna_net_count $antenna_report]
  for {set round 1} {$round <= 3 && $antenna_nets > 0} {incr round} {
    remove_fillers
    repair_antenna_diodes -iterations 1 -ratio_margin 10
    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    set violations [route_in_detail $drc_report -save_guide_updates]
    set antenna_nets [antenna_net_count $antenna_report]
    puts "antenna round $round: $antenna_nets nets over the ratio, $violations router violations"
  }
  return [list $antenna_nets $violations]
}

# A new buffer of the given master takes the loads off their net and drives them from a net of its
# own, placed at x, y. Returns the buffer.
proc buffer_loads {master name net_name type upstream loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $net_name]
  $output setSigType $type
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Signal pins of a macro that no routing track reaches: neither a Metal2 track through their x range
# nor a Metal3 track through their y range. The router reaches such a pin only off the grid (DRT-0418).
proc macro_pins_off_grid {inst} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set vertical [$block findTrackGrid [$tech findLayer Metal2]]
  set horizontal [$block findTrackGrid [$tech findLayer Metal3]]
  set off_grid {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {![on_track $vertical x [$box xMin] [$box xMax]] && ![on_track $horizontal y [$box yMin] [$box yMax]]} {
      lappend off_grid [[$iterm getMTerm] getName]
    }
  }
  return $off_grid
}

proc on_track {grid axis low high} {
  set patterns [expr {$axis eq "x" ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
  for {set index 0} {$index < $patterns} {incr index} {
    lassign [expr {$axis eq "x" ? [$grid getGridPatternX $index] : [$grid getGridPatternY $index]}] origin count step
    set first [expr {$low <= $origin ? 0 : ($low - $origin + $step - 1) / $step}]
    if {$first < $count && $origin + $first * $step <= $high} {
      return 1
    }
  }
  return 0
}

# bands between the macro rows
# The macro abstracts block Metal1 to Metal3 and leave Metal4 no free column over a macro row, so a
# net can pass from one channel to another only through the spine. The global router does not find
# that detour for a net whose Steiner tree runs straight across a row: it takes the row with
# overflow, and the detailed router then shorts Metal4 to the macro's supply pins. The band of a
# point in a macro column counts the macros above it whose column holds the point, measured at the
# macro's middle, so a macro pin belongs to the channel that it faces. A point in the spine has no band.
proc macro_rows {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend rows [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $rows
}

# the spine's west and east edges: the inner edges of the two macro columns
proc spine_edges {rows} {
  set core [[ord::get_db_block] getCoreArea]
  set west_edge [$core xMin]
  set east_edge [$core xMax]
  foreach row $rows {
    lassign $row x_min x_max
    if {$x_min == [$core xMin]} {
      set west_edge [expr {max($west_edge, $x_max)}]
    } else {
      set east_edge [expr {min($east_edge, $x_min)}]
    }
  }
  return [list $west_edge $east_edge]
}

# Each cell that synthesis left without a unit in its name joins the unit of most of its neighbours
# on nets of up to 12 pins, passing the decision on for up to 20 rounds. With a shared unit given, a
# cell whose neighbours belong to two other units or more joins the shared one instead. Returns the
# cells that no neighbour decides.
proc join_neighbour_units {unit_of_name unnamed {shared ""}} {
  upvar 1 $unit_of_name unit_of
  for {set pass 0} {$pass < 20 && [llength $unnamed]} {incr pass} {
    set still {}
    set decided {}
    foreach inst $unnamed {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 12} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [dict exists $unit_of $neighbour]} {
            dict incr votes [dict get $unit_of $neighbour]
          }
        }
      }
      if {$shared ne "" && [llength [lsearch -all -inline -exact -not [dict keys $votes] $shared]] >= 2} {
        lappend decided $inst $shared
      } elseif {[dict size $votes]} {
        lappend decided $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      } else {
        lappend still $inst
      }
    }
    foreach {inst unit} $decided {
      dict set unit_of $inst $unit
    }
    set unnamed $still
  }
  return $unnamed
}

proc point_band {rows x y} {
  set in_column 0
  set band 0
  foreach row $rows {
    lassign $row x_min x_max y_middle
    if {$x < $x_min || $x > $x_max} continue
    set in_column 1
    if {$y_middle > $y} {
      incr band
    }
  }
  return [expr {$in_column ? $band : -1}]
}

# Each group of a net's loads in one band of a macro column gets a buffer in the spine beside that
# band, so that the route between bands runs in the spine. Where the driver itself sits in a column,
# one more buffer in the spine beside the driver's band takes every load outside that band. A point
# in the spine counts in the band beside it, read in the east column, which has no delay line. So
# does a point in a channel within 150 um of the spine, because its route steps into the spine
# without passing a macro row. The bank capture registers stand there, and with the scripts of
# 7c339d1 their buffers filled the spine's corners beside TB2 and TB3 (9% of the row area there).
proc split_band_crossings {label {with_clocks 0}} {
  set block [ord::get_db_block]
  set rows [macro_rows]
  set halo [ord::microns_to_dbu 15.0]
  set reach [ord::microns_to_dbu 150.0]
  lassign [spine_edges $rows] west_edge east_edge
  set east_probe [expr {$east_edge + 1}]
  set half_spine [expr {max(1, ($east_edge - $west_edge) / 2 - 2 * $halo)}]
  set db [ord::get_db]
  set count 0
  set split_nets 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND} || ($type eq "CLOCK" && !$with_clocks)} continue
    if {[$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set driver "NULL"
    set groups [dict create]
    set spine_pins {}
    set bands {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set band [point_band $rows $x $y]
      set in_spine [expr {$band < 0 || ($x > $west_edge - $reach && $x < $east_edge + $reach)}]
      if {$in_spine} {
        set band [point_band $rows $east_probe $y]
      }
      lappend bands $band
      set side [expr {$x < ($west_edge + $east_edge) / 2 ? "west" : "east"}]
      if {[$iterm isOutputSignal]} {
        set driver [list $iterm $band $in_spine $side $y]
      } elseif {$in_spine} {
        lappend spine_pins [list $iterm $band]
      } else {
        dict lappend groups [list $band $side] [list $iterm $y]
      }
    }
    if {$driver eq "NULL" || [llength [lsort -unique $bands]] < 2} continue
    lassign $driver driver_iterm driver_band driver_in_spine driver_side driver_y

    set master [$db findMaster [expr {$type eq "CLOCK" ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
    set remote {}

    # Where the route between bands runs: at the driver if it sits in the spine, else at a place
    # spread over the half of the spine beside the driver's column. Buffers lined up at the spine's
    # edges drew every such route into one gcell column there, and the router pushed the overflow
    # out over the macro rows.
    set driver_x [expr {([[$driver_iterm getBBox] xMin] + [[$driver_iterm getBBox] xMax]) / 2}]
    if {$driver_in_spine && $driver_x > $west_edge + $halo && $driver_x < $east_edge - $halo} {
      set trunk_x $driver_x
    } else {
      set offset [expr {$halo + ($split_nets * 7919) % $half_spine}]
      set trunk_x [expr {$driver_side eq "west" ? $west_edge + $offset : $east_edge - $offset - [$master getWidth]}]
    }
    dict for {key group} $groups {
      lassign $key band side
      if {$band == $driver_band} continue
      set sum 0
      foreach entry $group {
        incr sum [lindex $entry 1]
      }
      set x [expr {$side eq "west" ? $west_edge + $halo : $east_edge - $halo - [$master getWidth]}]
      if {($side eq "west" && $trunk_x < ($west_edge + $east_edge) / 2) || ($side eq "east" && $trunk_x >= ($west_edge + $east_edge) / 2)} {
        set x $trunk_x
      }
      set buffer [buffer_loads $master band_buffer_${label}_$count band_net_${label}_$count $type $net \
        [lmap entry $group {lindex $entry 0}] $x [expr {$sum / [llength $group]}]]
      lappend remote [$buffer findITerm A]
      incr count
    }
    if {!$driver_in_spine} {
      foreach entry $spine_pins {
        lassign $entry iterm band
        if {$band != $driver_band} {
          lappend remote $iterm
        }
      }
    }
    if {![llength $remote]} continue

    # a driver in a column hands every load outside its band to a buffer in the spine
    if {!$driver_in_spine} {
      buffer_loads $master band_buffer_${label}_$count band_net_${label}_$count $type $net $remote $trunk_x $driver_y
      incr count
    }
    incr split_nets
  }
  puts "band crossings ($label): $split_nets nets split, $count buffers in the spine"
  return $count
}

# global routing layer adjustments
# Every net between the north half (channel B, C1) and the south half (C2, the south band) passes the
# spine beside the TB2 to TB5 rows, some 760 nets over 506 um, and the crossbar sits there too. Only
# Metal2 and Metal4 run vertically there. On the third pass's clock tree database the overflow was
# 1,893 with Metal2 and Metal4 derated by 0.4 and 0.1, 391 with 0.3 and 0.05, 72 with 0.3 and 0, 17
# with 0.25 and 0, and 3 with 0.2 and 0; at 0.2 the detailed router could not converge (87,541
# violations after its first iteration, mostly Metal2 shorts in the dense channels). Metal4 carries no
# pin access, so it is given in full; Metal2 keeps 0.3 for the router's access to the cells' pins.
# Region adjustments would have let the spine alone take more: in this build they corrupt the
# capacity of gcells that touch a macro (resources of -575% reported), so they are not used.
proc set_layer_adjustments {} {
  set_global_routing_layer_adjustment Metal1 0.5
  set_global_routing_layer_adjustment Metal2 0.3
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4 0.0
  set_global_routing_layer_adjustment Metal5 0.1
}

# Metal4 over the macros, for the ECO's router
# The SRAMs' abstracts block Metal1 and Metal3 over the whole macro and leave Metal4 to their supply
# pins. The ECO's incremental routes could not leave that layer alone: on the ninth pass 90 of the
# 121 violations that its router left after iteration 12 were Metal4 shorts with the SRAMs' VDD and
# VSS over TB2 to TB5, and on the eleventh pass the shift round's router got no lower than 8 up to
# iteration 31, and the 8 after iteration 28 were all Metal4 shorts with the supply pins of TB2 just
# inside its edge. The ninth pass's full route put no signal wire on Metal4 over a macro, so
# obstructions over every macro hold the ECO's router off it and leave the earlier wires as they
# are. They come out again before the database is written.
proc macro_metal4_obstructions {} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer Metal4]
  set obstructions {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstructions [odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $obstructions
}

# chains of rebuffer cells
# Setup repair can string dozens of single buffers on a side branch, and after legalization those
# chains are the worst paths. We strip every chain of three or more and repair again without new
# buffers.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || [$inst isDoNotTouch]} continue
    set upstream 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set upstream 1
      }
    }
    set downstream 0
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getITerms]] == 2} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
          set downstream 1
        }
      }
    }
    if {$upstream && $downstream} {
      lappend chained [$inst getName]
    }
  }
  puts "rebuffer chains: [llength $chained] inner buffers removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}

proc write_stage_report {stage mode} {
  global build
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set macro_area 0.0
  set cell_area 0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
  set report [open $build/$stage.rpt w]
  puts $report "stage $stage, mode $mode"
  puts $report [format "core %.1f x %.1f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
  puts $report [format "cells %d, cell area %.0f um2, macro area %.0f um2" $cell_count $cell_area $macro_area]
  puts $report [format "utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  if {[llength [all_clocks]]} {
    puts $report [format "%s slow setup WNS %.3f ns TNS %.3f ns" $mode \
      [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
    puts $report [format "%s fast hold WNS %.3f ns" $mode [sta::worst_slack -min -corner fast]]
  }
  close $report
  puts [exec cat $build/$stage.rpt]
}
