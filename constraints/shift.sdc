# Scan shift and capture at 25 MHz

# clocks
# The clock mux puts the ring node on clk in test mode, so clk is the only clock.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode
# Holds the clock mux on clk and the reset synchronizers released. We leave scan_en free, so both the
# shift paths and the capture paths (the core and ring crossings among them) are timed with hold.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] xtc_common.sdc]

# every port at 40% of the shift period
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk]
set data_inputs [get_ports {rst_n ring_rst_n wr_valid wr_bits[*] rd_valid rd_sample0[*] rd_sample1[*] pt_in[*]
  cs_ready ring_in_valid ring_in_data[*] test_mode scan_en scan_in[*]}]
set_input_delay {*}$shift_clock -max 16.0 $data_inputs
set_input_delay {*}$shift_clock -min 0.0 $data_inputs
set_output_delay {*}$shift_clock -max 16.0 [all_outputs]
set_output_delay {*}$shift_clock -min 0.0 [all_outputs]
