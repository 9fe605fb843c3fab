name,figure,value
cbr_tile,bench_cycles_per_16_rows,16
cbr_tile,cell_area_um2,3570.96
cbr_tile,core_area_um2,6741.56
cbr_tile,die_area_um2,7102.91
cbr_tile,excepted_endpoints,416
cbr_tile,exceptions,6
cbr_tile,hold_slack_ns,0.004585
cbr_tile,max_delays_ns,5.88889
cbr_tile,period_ns,0.888889
cbr_tile,power_mw,11.0517
cbr_tile,setup_slack_ns,0.001301
cbr_tile,synth_cells,20493
cbr_tile,timed_endpoints,15600
cbr_tile,wire_length_um,210552
