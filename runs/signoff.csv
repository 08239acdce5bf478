name,figure,value
xtc,bench_block_cycles,1198
xtc,cell_area_um2,1.10018e+06
xtc,core_area_um2,3.31079e+06
xtc,die_area_um2,3.33879e+06
xtc,excepted_endpoints,660
xtc,exceptions,11
xtc,hold_slack_ns,-0.72258
xtc,max_delays_ns,7.52
xtc,period_ns,7.52
xtc,power_mw,83.8877
xtc,setup_slack_ns,-5.46585
xtc,synth_cells,43260
xtc,timed_endpoints,62457
xtc,wire_length_um,5.37405e+06
