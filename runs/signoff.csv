name,figure,value
goral_bpr,bench_block32_cycles,2855
goral_bpr,bench_row_width,8
goral_bpr,block32_cycles_at_row8,2855
goral_bpr,cell_area_um2,22378.7
goral_bpr,core_area_um2,83391.9
goral_bpr,die_area_um2,85940.9
goral_bpr,excepted_endpoints,0
goral_bpr,exceptions,2
goral_bpr,hold_slack_ns,0.007731
goral_bpr,period_ns,0.889
goral_bpr,power_mw,183.622
goral_bpr,setup_slack_ns,0.005698
goral_bpr,synth_cells,141909
goral_bpr,timed_endpoints,70460
goral_bpr,wire_length_um,1.32001e+06
