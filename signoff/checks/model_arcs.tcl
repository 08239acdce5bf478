# Port arcs of the hand-off Liberty models against the flat block's own timing at the same corner
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/final.odb"}]
set views [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "[file dirname $database]/handoff"}]
set models [expr {[info exists ::env(CHECK_MODELS)] ? $::env(CHECK_MODELS) : $views}]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/model_arcs"}]
set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : "slow typ fast"}]
set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : "func shift"}]
set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]
set side [expr {[info exists ::env(SIDE)] ? $::env(SIDE) : "both"}]

# Both sides drive the outputs into the mode files' port load.
set output_load 0.010

# Setup and hold figures are copied into the model as write_timing_model measured them, to five
# digits, so they must agree within 1 ps. The clock-to-output tables evaluate the port driver at its
# pin capacitance lumped with the chip's load, while the block's delay calculation sees the wire
# resistance shield part of that load, so the model comes out a little slower than the block. We allow
# 25 ps that way (a third of a percent of the clock period) and 1 ps the other.
set tolerance 0.001
set output_slower 0.025

# Each data input starts unclocked at time 0 and each output is read unconstrained, as in
# write_timing_model, so no port budget or uncertainty enters a figure. A setup or hold figure is the
# constraint at the port against the clock edge there, and an output figure the clock-to-output delay.
proc measure {table} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_property $clock sources]
  }
  set found {}
  foreach port [all_inputs] {
    if {$port in $clock_ports} continue
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach {check delay} {setup max hold min} {
        foreach end [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count 1] {
          set clock [$end target_clk]
          if {$clock eq "NULL"} continue
          set arrival [$end data_arrival_time]
          set latency [$end target_clk_delay]
          set margin [$end margin]
          if {$check eq "setup"} {
            set value [expr {$arrival + $margin - $latency}]
          } else {
            set value [expr {$latency - $arrival + $margin}]
          }
          set key [list $check $name $transition [get_name $clock]]
          if {![dict exists $found $key] || $value > [dict get $found $key]} {
            dict set found $key $value
          }
        }
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach end [find_timing_paths -${transition}_to $port -path_delay max -unconstrained -group_path_count 1] {
        set clock [sta::get_property $end startpoint_clock]
        if {$clock eq "NULL" || $clock eq ""} continue
        dict set found [list output $name $transition [get_name $clock]] [$end data_arrival_time]
      }
    }
  }
  set channel [open $table w]
  dict for {key value} $found {
    puts $channel [format "%s %s %s %s %.5f" {*}$key [sta::time_sta_ui $value]]
  }
  close $channel
  puts "[dict size $found] port figures in $table"
}

# An input delay without a clock reaches the registers' checks only while the timer uses its default
# arrival clock, which write_timing_model switches on as well.
proc inputs_unclocked {} {
  sta::set_use_default_arrival_clock 1
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_property $clock sources]
  }
  foreach port [all_inputs] {
    if {$port ni $clock_ports} {
      set_input_delay 0 $port
    }
  }
}

proc model_file {mode corner} {
  global models
  if {$mode eq "func"} {
    return $models/xtc_$corner.lib
  }
  return $models/xtc_${mode}_$corner.lib
}

# block side: the routed block, flat, with its parasitics of the corner
if {$side eq "block"} {
  set corner $::env(CORNER)
  set mode $::env(MODE)
  source flow/corners.tcl
  read_corner_liberty $corner
  read_db $database

  # The corner's parasitics are the typical extraction with sign-off's capacitance scale.
  set spef $views/xtc_$corner.spef
  set scale [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
  set unit [exec grep -m 1 {^\*C_UNIT} $spef]
  if {![regexp {^\*C_UNIT (\S+) PF$} $unit -> found] || abs($found - $scale) > 1e-6} {
    error "$spef: '$unit', the $corner corner needs *C_UNIT $scale PF"
  }
  read_spef $spef

  # The mode file is read as before the tree, so that its port delays carry no reference pin and can
  # be removed. The tree is propagated right after.
  set ::clock_tree_built 0
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]
  set_load $output_load [all_outputs]

  # The models are written with the clock ports driven ideally, and so is the block here.
  foreach port [get_ports {clk ring_clk}] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  }
  set_drive 0 [get_ports {clk ring_clk}]
  inputs_unclocked

  # a top cell around the model, with the block's ports, and its clocks
  set buses {}
  set directions {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      dict set directions $bus $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set wrapper [open $work/model_top_${mode}_$corner.v w]
  puts $wrapper "module xtc_model_top ([join [dict keys $buses] {, }]);"
  dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $wrapper "  [dict get $directions $name] $range$name;"
  }
  puts $wrapper "  xtc u_model ([join [lmap name [dict keys $buses] { string cat .$name ($name) }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  set clocks [open $work/model_clocks_${mode}_$corner.tcl w]
  foreach clock [all_clocks] {
    puts $clocks "create_clock -name [get_name $clock] -period [sta::time_sta_ui [$clock period]] \[get_ports {[get_full_name [get_property $clock sources]]}\]"
  }
  close $clocks

  measure $work/block_${mode}_$corner.txt
  exit
}

# model side: the Liberty model alone in a top cell, with the clocks and inputs at its pins
if {$side eq "model"} {
  set corner $::env(CORNER)
  set mode $::env(MODE)
  read_liberty [model_file $mode $corner]
  set kinds {}
  foreach arcs [[sta::find_liberty_cell xtc] timing_arc_sets] {
    set kind [$arcs role]
    foreach arc [$arcs timing_arcs] {
      append kind " [$arc from_edge_name]"
    }
    dict incr kinds $kind
  }
  puts "model arcs: $kinds"
  # Falling-edge arcs and combinational arcs are not read by this check.
  dict for {kind count} $kinds {
    if {$kind ni {{setup rise rise} {hold rise rise} {Reg Clk to Q rise rise}
                  {min clock tree path rise fall} {max clock tree path rise fall}}} {
      error "the model has $count arcs of a kind this check does not read: $kind"
    }
  }
  read_verilog $work/model_top_${mode}_$corner.v
  link_design xtc_model_top
  source $work/model_clocks_${mode}_$corner.tcl
  # An ideal clock would take the model's clock tree path back out of every clock-to-output arc.
  set_propagated_clock [all_clocks]
  set_load $output_load [all_outputs]
  inputs_unclocked
  measure $work/model_${mode}_$corner.txt
  exit
}

# Without SIDE the script runs both sides of every mode and corner, each in a session of its own, and compares.
file mkdir $work
set failures {}
set compared 0
set worst 0.0
set worst_at ""
foreach mode $modes {
  foreach corner $corners {
    set model_file [model_file $mode $corner]
    if {![file isfile $model_file]} {
      lappend failures "no model $model_file"
      continue
    }
    set case ${mode}_$corner
    file delete $work/block_$case.txt $work/model_$case.txt
    set ::env(CORNER) $corner
    set ::env(MODE) $mode
    set ::env(SIDE) block
    if {[catch {exec openroad -no_init -no_splash -exit -threads $threads [info script] > $work/block_$case.log 2>@1} message]} {
      lappend failures "the block session of $mode $corner failed, see $work/block_$case.log"
      continue
    }
    set ::env(SIDE) model
    if {[catch {exec sta -no_init -no_splash -exit -threads $threads [info script] > $work/model_$case.log 2>@1} message]} {
      lappend failures "the model session of $mode $corner failed, see $work/model_$case.log"
      continue
    }

    set sides {}
    foreach part {block model} {
      set channel [open $work/${part}_$case.txt r]
      set figures {}
      foreach line [split [string trim [read $channel]] "\n"] {
        if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
          lappend failures "$mode $corner: unreadable line '$line' in $work/${part}_$case.txt"
          continue
        }
        dict set figures [lrange $line 0 3] [lindex $line 4]
      }
      close $channel
      dict set sides $part $figures
    }

    set block [dict get $sides block]
    set model [dict get $sides model]
    set corner_worst 0.0
    dict for {key value} $block {
      if {![dict exists $model $key]} {
        lappend failures "$mode $corner: the model has no arc for [join $key] ($value ns in the block)"
        continue
      }
      set difference [expr {[dict get $model $key] - $value}]
      set allowed [expr {[lindex $key 0] eq "output" && $difference > 0 ? $output_slower : $tolerance}]
      incr compared
      set corner_worst [expr {max($corner_worst, abs($difference))}]
      if {abs($difference) > $worst} {
        set worst [expr {abs($difference)}]
        set worst_at "$mode $corner [join $key]"
      }
      if {abs($difference) > $allowed} {
        lappend failures [format "%s %s: %s is %.4f ns in the model and %.4f ns in the block" $mode $corner [join $key] [dict get $model $key] $value]
      }
    }
    dict for {key value} $model {
      if {![dict exists $block $key]} {
        lappend failures "$mode $corner: the model has an arc for [join $key] ($value ns) that the block lacks"
      }
    }
    puts [format "%s %s: %d block figures, %d model figures, largest difference %.1f ps" \
      $mode $corner [dict size $block] [dict size $model] [expr {1000 * $corner_worst}]]
  }
}

foreach failure [lrange $failures 0 29] {
  puts "  $failure"
}
if {$compared == 0} {
  lappend failures "no arc was compared"
}
set summary [format "%d port arcs of %s at %s, largest difference %.1f ps (%s)" \
  $compared [join $modes {, }] [join $corners {, }] [expr {1000 * $worst}] $worst_at]
if {[llength $failures]} {
  puts "FAIL model-arcs: [llength $failures] faults, $summary"
  exit 1
}
puts "PASS model-arcs: $summary"
