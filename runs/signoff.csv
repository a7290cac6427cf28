name,figure,value
eri_engine,bench_lanes,1
eri_engine,bench_peak_end_ns,113625
eri_engine,bench_peak_start_ns,24567
eri_engine,bench_pppp_cycles,652
eri_engine,cell_area_um2,9188
eri_engine,core_area_um2,34437.4
eri_engine,die_area_um2,34437.4
eri_engine,excepted_endpoints,1282
eri_engine,exceptions,15
eri_engine,hold_slack_ns,0.007462
eri_engine,max_delays_ns,12.25
eri_engine,period_ns,1.25
eri_engine,power_mw,70.6743
eri_engine,pppp_cycles_at_two_lanes,326
eri_engine,setup_slack_ns,0.065128
eri_engine,synth_cells,55456
eri_engine,timed_endpoints,67599
eri_engine,wire_length_um,568262
eri_engine_eco1,bench_lanes,1
eri_engine_eco1,bench_peak_end_ns,113625
eri_engine_eco1,bench_peak_start_ns,24567
eri_engine_eco1,bench_pppp_cycles,652
eri_engine_eco1,cell_area_um2,9188
eri_engine_eco1,core_area_um2,34437.4
eri_engine_eco1,die_area_um2,34437.4
eri_engine_eco1,excepted_endpoints,1282
eri_engine_eco1,exceptions,15
eri_engine_eco1,hold_slack_ns,0.007462
eri_engine_eco1,max_delays_ns,12.25
eri_engine_eco1,period_ns,1.25
eri_engine_eco1,power_mw,70.6745
eri_engine_eco1,pppp_cycles_at_two_lanes,326
eri_engine_eco1,setup_slack_ns,0.065128
eri_engine_eco1,synth_cells,55642
eri_engine_eco1,timed_endpoints,67599
eri_engine_eco1,wire_length_um,568319
eri_engine_eco2,bench_lanes,1
eri_engine_eco2,bench_peak_end_ns,113625
eri_engine_eco2,bench_peak_start_ns,24567
eri_engine_eco2,bench_pppp_cycles,652
eri_engine_eco2,cell_area_um2,9188
eri_engine_eco2,core_area_um2,34437.4
eri_engine_eco2,die_area_um2,34437.4
eri_engine_eco2,excepted_endpoints,1282
eri_engine_eco2,exceptions,15
eri_engine_eco2,hold_slack_ns,0.007462
eri_engine_eco2,max_delays_ns,12.25
eri_engine_eco2,period_ns,1.25
eri_engine_eco2,power_mw,70.6745
eri_engine_eco2,pppp_cycles_at_two_lanes,326
eri_engine_eco2,setup_slack_ns,0.065128
eri_engine_eco2,synth_cells,55430
eri_engine_eco2,timed_endpoints,67599
eri_engine_eco2,wire_length_um,568355
eri_engine_tall,bench_lanes,1
eri_engine_tall,bench_peak_end_ns,113625
eri_engine_tall,bench_peak_start_ns,24567
eri_engine_tall,bench_pppp_cycles,652
eri_engine_tall,cell_area_um2,9173.75
eri_engine_tall,core_area_um2,34432.1
eri_engine_tall,die_area_um2,34432.1
eri_engine_tall,excepted_endpoints,1282
eri_engine_tall,exceptions,15
eri_engine_tall,hold_slack_ns,0.008334
eri_engine_tall,max_delays_ns,12.25
eri_engine_tall,period_ns,1.25
eri_engine_tall,power_mw,67.9035
eri_engine_tall,pppp_cycles_at_two_lanes,326
eri_engine_tall,setup_slack_ns,0.044117
eri_engine_tall,synth_cells,55642
eri_engine_tall,timed_endpoints,67599
eri_engine_tall,wire_length_um,552377
eri_engine_tall_f900,bench_lanes,1
eri_engine_tall_f900,bench_peak_end_ns,102099
eri_engine_tall_f900,bench_peak_start_ns,22873
eri_engine_tall_f900,bench_pppp_cycles,652
eri_engine_tall_f900,cell_area_um2,9233.95
eri_engine_tall_f900,core_area_um2,34432.1
eri_engine_tall_f900,die_area_um2,34432.1
eri_engine_tall_f900,excepted_endpoints,1282
eri_engine_tall_f900,exceptions,15
eri_engine_tall_f900,hold_slack_ns,0.0123
eri_engine_tall_f900,max_delays_ns,12.111
eri_engine_tall_f900,period_ns,1.111
eri_engine_tall_f900,power_mw,74.7695
eri_engine_tall_f900,pppp_cycles_at_two_lanes,326
eri_engine_tall_f900,setup_slack_ns,0.032936
eri_engine_tall_f900,synth_cells,55637
eri_engine_tall_f900,timed_endpoints,67515
eri_engine_tall_f900,wire_length_um,579023
eri_engine_tall_f900b,bench_lanes,1
eri_engine_tall_f900b,bench_peak_end_ns,102099
eri_engine_tall_f900b,bench_peak_start_ns,22873
eri_engine_tall_f900b,bench_pppp_cycles,652
eri_engine_tall_f900b,cell_area_um2,9009.61
eri_engine_tall_f900b,core_area_um2,34432.1
eri_engine_tall_f900b,die_area_um2,34432.1
eri_engine_tall_f900b,excepted_endpoints,1282
eri_engine_tall_f900b,exceptions,15
eri_engine_tall_f900b,hold_slack_ns,0.005955
eri_engine_tall_f900b,max_delays_ns,12.111
eri_engine_tall_f900b,period_ns,1.111
eri_engine_tall_f900b,power_mw,74.3143
eri_engine_tall_f900b,pppp_cycles_at_two_lanes,326
eri_engine_tall_f900b,setup_slack_ns,0.025678
eri_engine_tall_f900b,synth_cells,55637
eri_engine_tall_f900b,timed_endpoints,67515
eri_engine_tall_f900b,wire_length_um,573234
