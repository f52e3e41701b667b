name,figure,value
stc,bench_clocks_per_symbol,36
stc,bench_cycles,28977
stc,bench_steady_from_ns,71164.5
stc,bench_steady_to_ns,200335
stc,cell_area_um2,2.52769e+06
stc,core_area_um2,4.52356e+06
stc,die_area_um2,4.64256e+06
stc,excepted_endpoints,13450
stc,exceptions,12
stc,hold_slack_ns,0.028726
stc,max_delays_ns,7.234
stc,period_ns,7.234
stc,power_mw,165.356
stc,setup_slack_ns,-0.705543
stc,synth_cells,212850
stc,timed_endpoints,78917
stc,wire_length_um,7.06299e+06
