# Synthesis of the flat block xtc
yosys -import

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]

# sources as listed in the design description
set description [exec python3 -c {
import json, sys
d = json.load(open(sys.argv[1]))
print(d["top"])
print(" ".join(d["files"]))
print(" ".join(d.get("inc") or []))
print(" ".join(d.get("defines") or []))
} $design_json]
lassign [split $description "\n"] top files includes defines

# Assertions are for simulation and proof, never cells.
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach dir $includes { lappend slang_args -I $dir }
foreach define $defines { lappend slang_args -D $define }

# kit cells and SRAM macros stay black boxes
read_liberty -lib $stdcell_lib
foreach macro {64x64 256x64 256x32} {
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}

read_slang {*}$slang_args {*}$files
hierarchy -check -top $top

# register arrays
# Unpacked arrays arrive as memories. We map them to one register per element before synth, because
# its memory pass would widen them and the element index would be lost from the flop names. The
# twiddle tables are ROMs and stay with synth.
memory_collect
memory_map * xtc_twiddle_rom* %d

# The pin registers of every SRAM wrapper see the same BIST broadcast, and a flat optimization would
# merge them into one flop that drives all 13 macros. We keep the port module whole until mapping is
# done, so each macro keeps its own registers at its pins.
setattr -mod -set keep_hierarchy 1 xtc_sram_port*

# Registers stay as the RTL writes them, so that each pairs with its RTL register: state machines keep
# their encoding, and registers that hold equal values are not merged into one flop.
yosys proc
setattr -set keep 1 {t:$dff} {t:$adff} {t:$dffe} {t:$adffe} {t:$sdff} {t:$sdffe} {t:$aldff}
synth -top $top -flatten -booth -noabc -nofsm
setattr -unset keep {t:$_*DFF*}
opt_clean

# flop names
# Flops are named here after the RTL register they hold (u_engine.u_aux.aux_rdata[5]_reg). After the
# purge below, the output net often keeps the name of a port of another module instead.
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# flops
# Every register maps to sg13g2_dfrbpq_1, whose scan twin sg13g2_sdfrbpq_1 the scan stage swaps in.
# Registers without reset get RESET_B tied high.
dfflibmap -liberty $stdcell_lib -dont_use sg13g2_dfrbp_* -dont_use sg13g2_dfrbpq_2 -dont_use sg13g2_sdf*
opt

# combinational mapping against the slow corner
set abc_constraints $build/abc.constr
set constraint_file [open $abc_constraints w]
puts $constraint_file "set_driving_cell sg13g2_buf_4"
puts $constraint_file "set_load 10.0"
close $constraint_file

set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_dlygate4sd*}
set abc_dont_use {}
foreach cell $dont_use { lappend abc_dont_use -dont_use $cell }

# ABC's default script maps for area under the delay target, and it returned a 32-bit Kogge-Stone
# adder as a chain of 20 gates (3.9 ns by its own estimate) for any target from 7.52 ns down to
# 0.5 ns, so every wide add of the design left synthesis as a carry chain. The older mapper with a
# target keeps the tree (12 gates, 1.5 ns). The target is the 7.52 ns period less clock to output,
# setup and uncertainty (6.55 ns of logic), divided by the 1.6 that placement, wires and repair
# buffers made of the subtractor's path on the fifth pass.
set abc_target_ps 4000
set abc_script $build/abc.script
set script_file [open $abc_script w]
puts $script_file "strash; dch -f; map -D $abc_target_ps; topo; buffer; upsize -D $abc_target_ps; dnsize -D $abc_target_ps; stime -p"
close $script_file
abc -liberty $stdcell_lib -constr $abc_constraints -script $abc_script {*}$abc_dont_use
opt_clean

setattr -mod -unset keep_hierarchy xtc_sram_port*
flatten
opt_clean -purge

# constants, names and netlist form
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets -format __
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# flop name form
# Bit names take the form of the split nets (aux_rdata_5__reg), which the rtl check of signoff pairs
# with the RTL's bits as well as the bracketed form.
set flop_list $build/flops.txt
tee -q -o $flop_list select -list t:sg13g2_dfrbpq_1
set handle [open $flop_list]
set flops [split [string trim [read $handle]] "\n"]
close $handle
file delete $flop_list
yosys cd $top
foreach flop $flops {
  set name [string range $flop [string length $top/] end]
  if {[regsub {\[(\d+)\]_reg$} $name {_\1__reg} bit_name]} {
    yosys rename $name $bit_name
  }
}
yosys cd ..

check -assert
stat -liberty $stdcell_lib
tee -o $build/synth_stat.txt stat -liberty $stdcell_lib

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
