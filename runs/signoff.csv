name,figure,value
mlse_tile,bench_tile_symbols_per_cycle,12.645
mlse_tile,cell_area_um2,11895.6
mlse_tile,core_area_um2,19129
mlse_tile,die_area_um2,19222.3
mlse_tile,excepted_endpoints,384
mlse_tile,exceptions,3
mlse_tile,hold_slack_ns,0.01362
mlse_tile,max_delays_ns,0.941
mlse_tile,period_ns,0.941
mlse_tile,power_mw,54.3461
mlse_tile,setup_slack_ns,0.027709
mlse_tile,synth_cells,85035
mlse_tile,timed_endpoints,41046
mlse_tile,wire_length_um,392785
mlse_top,bench_steady_from_ns,8555.6
mlse_top,bench_steady_to_ns,9682.2
mlse_top,bench_symbols_per_cycle,100
mlse_top,cell_area_um2,34652.9
mlse_top,core_area_um2,291014
mlse_top,die_area_um2,291014
mlse_top,excepted_endpoints,184
mlse_top,exceptions,9
mlse_top,hold_slack_ns,-0.267934
mlse_top,max_delays_ns,10.941
mlse_top,period_ns,0.941
mlse_top,setup_slack_ns,-1.26011
mlse_top,synth_cells,224861
mlse_top,timed_endpoints,155182
mlse_top,wire_length_um,2.75511e+06
