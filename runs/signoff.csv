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
prach_bank_135,bench_correlation_cycles,6365
prach_bank_135,bench_occasion_cycles,102961
prach_bank_135,bench_sustained_from_ns,15079
prach_bank_135,bench_sustained_to_ns,1.793e+06
prach_bank_135,cell_area_um2,430964
prach_bank_135,core_area_um2,2.14796e+06
prach_bank_135,die_area_um2,2.14796e+06
prach_bank_135,excepted_endpoints,0
prach_bank_135,exceptions,2
prach_bank_135,hold_slack_ns,0.030844
prach_bank_135,period_ns,7.407
prach_bank_135,power_mw,29.3749
prach_bank_135,setup_slack_ns,0.05813
prach_bank_135,synth_cells,21607
prach_bank_135,timed_endpoints,10822
prach_bank_135,wire_length_um,1.45952e+06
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
prach_top_135,bench_correlation_cycles,6365
prach_top_135,bench_occasion_cycles,102961
prach_top_135,bench_sustained_from_ns,15079
prach_top_135,bench_sustained_to_ns,1.793e+06
prach_top_135,cell_area_um2,644192
prach_top_135,core_area_um2,1.13279e+07
prach_top_135,die_area_um2,1.13279e+07
prach_top_135,excepted_endpoints,296
prach_top_135,exceptions,16
prach_top_135,hold_slack_ns,0.033102
prach_top_135,max_delays_ns,13
prach_top_135,period_ns,7.407
prach_top_135,power_mw,163.523
prach_top_135,setup_slack_ns,0.302095
prach_top_135,synth_cells,20423
prach_top_135,timed_endpoints,27428
prach_top_135,wire_length_um,2.74132e+06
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
