name,figure,value
dsc_part,bench_part_credit_latency,3
dsc_part,bench_part_free_latency,5
dsc_part,bench_part_header_latency,10
dsc_part,bench_part_read_pct,93.9
dsc_part,cell_area_um2,656729
dsc_part,core_area_um2,2.28088e+06
dsc_part,die_area_um2,2.3197e+06
dsc_part,excepted_endpoints,0
dsc_part,exceptions,4
dsc_part,hold_slack_ns,0.062125
dsc_part,period_ns,8.695
dsc_part,power_mw,10.6003
dsc_part,setup_slack_ns,0.043585
dsc_part,synth_cells,29071
dsc_part,timed_endpoints,19108
dsc_part,wire_length_um,2.1803e+06
dsc_part_eco,bench_part_credit_latency,3
dsc_part_eco,bench_part_free_latency,5
dsc_part_eco,bench_part_header_latency,10
dsc_part_eco,bench_part_read_pct,93.9
dsc_part_eco,cell_area_um2,580916
dsc_part_eco,core_area_um2,2.28088e+06
dsc_part_eco,die_area_um2,2.3197e+06
dsc_part_eco,excepted_endpoints,0
dsc_part_eco,exceptions,4
dsc_part_eco,hold_slack_ns,0.073255
dsc_part_eco,period_ns,8.695
dsc_part_eco,power_mw,8.82053
dsc_part_eco,setup_slack_ns,0.285918
dsc_part_eco,synth_cells,24913
dsc_part_eco,timed_endpoints,18712
dsc_part_eco,wire_length_um,1.89091e+06
dsc_top,bench_drain_pct,100
dsc_top,cell_area_um2,467438
dsc_top,core_area_um2,1.09306e+07
dsc_top,die_area_um2,1.10159e+07
dsc_top,excepted_endpoints,118
dsc_top,exceptions,13
dsc_top,hold_slack_ns,0.077271
dsc_top,max_delays_ns,8
dsc_top,period_ns,8.695
dsc_top,power_mw,65.1326
dsc_top,setup_slack_ns,1.59723
dsc_top,synth_cells,10922
dsc_top,timed_endpoints,19283
dsc_top,wire_length_um,1.92457e+06
dsc_top_eco,bench_drain_pct,100
dsc_top_eco,cell_area_um2,453384
dsc_top_eco,core_area_um2,1.06321e+07
dsc_top_eco,die_area_um2,1.07174e+07
dsc_top_eco,excepted_endpoints,118
dsc_top_eco,exceptions,13
dsc_top_eco,hold_slack_ns,0.076522
dsc_top_eco,max_delays_ns,8
dsc_top_eco,period_ns,8.695
dsc_top_eco,power_mw,57.5132
dsc_top_eco,setup_slack_ns,1.38454
dsc_top_eco,synth_cells,10922
dsc_top_eco,timed_endpoints,19283
dsc_top_eco,wire_length_um,1.97299e+06
