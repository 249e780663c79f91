name,figure,value
bassoon_nvt,bench_symbol_cycles,950
bassoon_nvt,cell_area_um2,525216
bassoon_nvt,core_area_um2,6.45539e+06
bassoon_nvt,die_area_um2,6.56999e+06
bassoon_nvt,excepted_endpoints,4896
bassoon_nvt,exceptions,10
bassoon_nvt,hold_slack_ns,0.054291
bassoon_nvt,max_delays_ns,13.333
bassoon_nvt,period_ns,13.333
bassoon_nvt,power_mw,131.284
bassoon_nvt,setup_slack_ns,0.067175
bassoon_nvt,synth_cells,45868
bassoon_nvt,timed_endpoints,21054
bassoon_nvt,wire_length_um,3.5916e+06
bassoon_nvt_eco,bench_symbol_cycles,950
bassoon_nvt_eco,cell_area_um2,548651
bassoon_nvt_eco,core_area_um2,6.45539e+06
bassoon_nvt_eco,die_area_um2,6.56999e+06
bassoon_nvt_eco,excepted_endpoints,4910
bassoon_nvt_eco,exceptions,10
bassoon_nvt_eco,hold_slack_ns,0.051199
bassoon_nvt_eco,max_delays_ns,13.333
bassoon_nvt_eco,period_ns,13.333
bassoon_nvt_eco,power_mw,134.562
bassoon_nvt_eco,setup_slack_ns,0.05422
bassoon_nvt_eco,synth_cells,45641
bassoon_nvt_eco,timed_endpoints,21046
bassoon_nvt_eco,wire_length_um,3.66574e+06
