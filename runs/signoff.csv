name,figure,value
xtc,bench_block_cycles,1198
xtc,cell_area_um2,1.1688e+06
xtc,core_area_um2,3.31079e+06
xtc,die_area_um2,3.33879e+06
xtc,excepted_endpoints,564
xtc,exceptions,11
xtc,hold_slack_ns,-0.60218
xtc,max_delays_ns,7.52
xtc,period_ns,7.52
xtc,power_mw,85.5972
xtc,setup_slack_ns,-0.664116
xtc,synth_cells,43375
xtc,timed_endpoints,62346
xtc,wire_length_um,5.44767e+06
