name,figure,value
goral_bpr,bench_block32_cycles,2855
goral_bpr,bench_row_width,8
goral_bpr,block32_cycles_at_row8,2855
goral_bpr,cell_area_um2,23003.5
goral_bpr,core_area_um2,84264
goral_bpr,die_area_um2,86826.1
goral_bpr,excepted_endpoints,0
goral_bpr,exceptions,1
goral_bpr,hold_slack_ns,0.008752
goral_bpr,period_ns,0.889
goral_bpr,power_mw,185.269
goral_bpr,setup_slack_ns,0.01201
goral_bpr,synth_cells,146070
goral_bpr,timed_endpoints,85902
goral_bpr,wire_length_um,1.33367e+06
