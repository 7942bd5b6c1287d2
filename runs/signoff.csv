name,figure,value
prach_bank,bench_correlation_cycles,6365
prach_bank,bench_occasion_cycles,102957
prach_bank,bench_sustained_from_ns,16955.5
prach_bank,bench_sustained_to_ns,2.01712e+06
prach_bank,cell_area_um2,358036
prach_bank,core_area_um2,1.70277e+06
prach_bank,die_area_um2,1.70277e+06
prach_bank,excepted_endpoints,0
prach_bank,exceptions,2
prach_bank,hold_slack_ns,0.041348
prach_bank,period_ns,8.333
prach_bank,power_mw,29.696
prach_bank,setup_slack_ns,0.141047
prach_bank,synth_cells,20567
prach_bank,timed_endpoints,8564
prach_bank,wire_length_um,1.08785e+06
prach_top,bench_correlation_cycles,6365
prach_top,bench_occasion_cycles,102957
prach_top,bench_sustained_from_ns,16955.5
prach_top,bench_sustained_to_ns,2.01712e+06
prach_top,cell_area_um2,542319
prach_top,core_area_um2,8.53725e+06
prach_top,die_area_um2,8.53725e+06
prach_top,excepted_endpoints,292
prach_top,exceptions,16
prach_top,hold_slack_ns,0.037008
prach_top,max_delays_ns,14
prach_top,period_ns,8.333
prach_top,power_mw,155.907
prach_top,setup_slack_ns,0.02504
prach_top,synth_cells,17541
prach_top,timed_endpoints,24682
prach_top,wire_length_um,2.30638e+06
prach_top_eco,bench_correlation_cycles,6365
prach_top_eco,bench_occasion_cycles,102957
prach_top_eco,bench_sustained_from_ns,16955.5
prach_top_eco,bench_sustained_to_ns,2.01712e+06
prach_top_eco,cell_area_um2,542319
prach_top_eco,core_area_um2,8.53725e+06
prach_top_eco,die_area_um2,8.53725e+06
prach_top_eco,excepted_endpoints,292
prach_top_eco,exceptions,16
prach_top_eco,hold_slack_ns,0.038871
prach_top_eco,max_delays_ns,14
prach_top_eco,period_ns,8.333
prach_top_eco,power_mw,155.986
prach_top_eco,setup_slack_ns,0.158516
prach_top_eco,synth_cells,17598
prach_top_eco,timed_endpoints,24714
prach_top_eco,wire_length_um,2.32517e+06
