name,figure,value
ppm_demapper,bench_latency_cycles,323
ppm_demapper,bench_symbol_cycles,5
ppm_demapper,cell_area_um2,492357
ppm_demapper,core_area_um2,2.28361e+06
ppm_demapper,die_area_um2,2.34932e+06
ppm_demapper,excepted_endpoints,1464
ppm_demapper,exceptions,26
ppm_demapper,hold_slack_ns,0.13557
ppm_demapper,max_delays_ns,12.5
ppm_demapper,period_ns,12.5
ppm_demapper,power_mw,57.1862
ppm_demapper,setup_slack_ns,0.144924
ppm_demapper,synth_cells,30506
ppm_demapper,timed_endpoints,29981
ppm_demapper,wire_length_um,2.30979e+06
