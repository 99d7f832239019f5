name,figure,value
ppm_demapper,bench_latency_cycles,323
ppm_demapper,bench_symbol_cycles,5
ppm_demapper,cell_area_um2,483337
ppm_demapper,core_area_um2,2.28361e+06
ppm_demapper,die_area_um2,2.34932e+06
ppm_demapper,excepted_endpoints,1408
ppm_demapper,exceptions,26
ppm_demapper,hold_slack_ns,0.140766
ppm_demapper,max_delays_ns,22.5
ppm_demapper,period_ns,10
ppm_demapper,power_mw,47.1738
ppm_demapper,setup_slack_ns,0.15813
ppm_demapper,synth_cells,32095
ppm_demapper,timed_endpoints,29565
ppm_demapper,wire_length_um,2.23218e+06
ppm_demapper-eco,bench_latency_cycles,323
ppm_demapper-eco,bench_symbol_cycles,5
ppm_demapper-eco,cell_area_um2,490888
ppm_demapper-eco,core_area_um2,2.28361e+06
ppm_demapper-eco,die_area_um2,2.34932e+06
ppm_demapper-eco,excepted_endpoints,1524
ppm_demapper-eco,exceptions,26
ppm_demapper-eco,hold_slack_ns,0.129955
ppm_demapper-eco,max_delays_ns,12.5
ppm_demapper-eco,period_ns,12.5
ppm_demapper-eco,power_mw,56.8117
ppm_demapper-eco,setup_slack_ns,0.253034
ppm_demapper-eco,synth_cells,30521
ppm_demapper-eco,timed_endpoints,29837
ppm_demapper-eco,wire_length_um,2.27009e+06
ppm_demapper_ns,bench_latency_cycles,323
ppm_demapper_ns,bench_symbol_cycles,5
ppm_demapper_ns,cell_area_um2,490429
ppm_demapper_ns,core_area_um2,2.2936e+06
ppm_demapper_ns,die_area_um2,2.35852e+06
ppm_demapper_ns,excepted_endpoints,1436
ppm_demapper_ns,exceptions,26
ppm_demapper_ns,hold_slack_ns,0.137507
ppm_demapper_ns,max_delays_ns,22.5
ppm_demapper_ns,period_ns,10
ppm_demapper_ns,power_mw,48.2668
ppm_demapper_ns,setup_slack_ns,0.172251
ppm_demapper_ns,synth_cells,32095
ppm_demapper_ns,timed_endpoints,29673
ppm_demapper_ns,wire_length_um,2.35528e+06
ppm_demapper_x8,bench_latency_cycles,323
ppm_demapper_x8,bench_symbol_cycles,5
ppm_demapper_x8,cell_area_um2,494349
ppm_demapper_x8,core_area_um2,2.33403e+06
ppm_demapper_x8,die_area_um2,2.40045e+06
ppm_demapper_x8,excepted_endpoints,1396
ppm_demapper_x8,exceptions,26
ppm_demapper_x8,hold_slack_ns,0.115641
ppm_demapper_x8,max_delays_ns,22.5
ppm_demapper_x8,period_ns,10
ppm_demapper_x8,power_mw,49.5435
ppm_demapper_x8,setup_slack_ns,0.107588
ppm_demapper_x8,synth_cells,32002
ppm_demapper_x8,timed_endpoints,29034
ppm_demapper_x8,wire_length_um,2.43902e+06
ppm_demapper_xt,bench_latency_cycles,323
ppm_demapper_xt,bench_symbol_cycles,5
ppm_demapper_xt,cell_area_um2,509118
ppm_demapper_xt,core_area_um2,2.28361e+06
ppm_demapper_xt,die_area_um2,2.34932e+06
ppm_demapper_xt,excepted_endpoints,1416
ppm_demapper_xt,exceptions,26
ppm_demapper_xt,hold_slack_ns,0.139574
ppm_demapper_xt,max_delays_ns,12.5
ppm_demapper_xt,period_ns,12.5
ppm_demapper_xt,power_mw,43.6773
ppm_demapper_xt,setup_slack_ns,0.109955
ppm_demapper_xt,synth_cells,32095
ppm_demapper_xt,timed_endpoints,29493
ppm_demapper_xt,wire_length_um,2.13551e+06
