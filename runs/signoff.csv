name,figure,value
stc,bench_clocks_per_symbol,36
stc,bench_cycles,29019
stc,bench_steady_from_ns,71164.5
stc,bench_steady_to_ns,200335
stc,cell_area_um2,2.62373e+06
stc,core_area_um2,4.52356e+06
stc,die_area_um2,4.64256e+06
stc,excepted_endpoints,13600
stc,exceptions,12
stc,hold_slack_ns,0.050505
stc,max_delays_ns,7.234
stc,period_ns,7.234
stc,power_mw,157.516
stc,setup_slack_ns,0.033273
stc,synth_cells,242530
stc,timed_endpoints,79349
stc,wire_length_um,7.54034e+06
