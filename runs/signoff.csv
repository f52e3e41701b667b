name,figure,value
stc,bench_clocks_per_symbol,36
stc,bench_cycles,29019
stc,bench_steady_from_ns,71164.5
stc,bench_steady_to_ns,200335
stc,cell_area_um2,2.62567e+06
stc,core_area_um2,4.52356e+06
stc,die_area_um2,4.64256e+06
stc,excepted_endpoints,13474
stc,exceptions,12
stc,hold_slack_ns,0.050083
stc,max_delays_ns,7.234
stc,period_ns,7.234
stc,power_mw,158.323
stc,setup_slack_ns,0.025802
stc,synth_cells,241006
stc,timed_endpoints,78980
stc,wire_length_um,7.62265e+06
