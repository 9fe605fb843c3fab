name,figure,value
cbr_tile,bench_cycles_per_16_rows,16
cbr_tile,cell_area_um2,3693.81
cbr_tile,core_area_um2,6741.56
cbr_tile,die_area_um2,7102.91
cbr_tile,excepted_endpoints,416
cbr_tile,exceptions,5
cbr_tile,hold_slack_ns,0.010436
cbr_tile,max_delays_ns,5.88889
cbr_tile,period_ns,0.888889
cbr_tile,power_mw,11.3055
cbr_tile,setup_slack_ns,0.024193
cbr_tile,synth_cells,20488
cbr_tile,timed_endpoints,19526
cbr_tile,wire_length_um,212533
cbr_top,bench_cycles_per_16_rows,16
cbr_top,cell_area_um2,6871.51
cbr_top,core_area_um2,260335
cbr_top,die_area_um2,266726
cbr_top,excepted_endpoints,0
cbr_top,exceptions,1
cbr_top,hold_slack_ns,0.004839
cbr_top,period_ns,0.888889
cbr_top,power_mw,296.601
cbr_top,setup_slack_ns,0.017761
cbr_top,synth_cells,31750
cbr_top,timed_endpoints,55675
cbr_top,wire_length_um,923674
