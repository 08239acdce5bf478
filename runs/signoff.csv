name,figure,value
xtc,bench_block_cycles,1198
xtc,cell_area_um2,1.12374e+06
xtc,core_area_um2,3.31079e+06
xtc,die_area_um2,3.33879e+06
xtc,excepted_endpoints,380
xtc,exceptions,11
xtc,hold_slack_ns,0.029014
xtc,max_delays_ns,7.52
xtc,period_ns,7.52
xtc,power_mw,82.4302
xtc,setup_slack_ns,0.015376
xtc,synth_cells,50436
xtc,timed_endpoints,63254
xtc,wire_length_um,5.15011e+06
