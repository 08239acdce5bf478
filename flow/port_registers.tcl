# Port registers of the block, for the ECO (flow/common.tcl) and the port clock table
# (flow/port_clocks.tcl)

# Port registers: the registers that take an input first or launch an output. scan_en and test_mode
# reach every scan flop, so they name no port register. Returns their clock pins.
proc port_register_clock_pins {} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict lappend clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set clock_sources {}
  foreach clock [all_clocks] {
    lappend clock_sources {*}[get_full_name [get_property $clock sources]]
  }
  set registers [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_sources || $name in {scan_en test_mode}} continue
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $clock_pins $cell]} {
        dict set registers $cell 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -flat -startpoints_only] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $clock_pins $cell]} {
        dict set registers $cell 1
      }
    }
  }
  set pins {}
  foreach cell [dict keys $registers] {
    lappend pins {*}[dict get $clock_pins $cell]
  }
  return $pins
}
