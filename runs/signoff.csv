name,figure,value
mxu,bench_shift_window_end_ns,6012
mxu,bench_shift_window_start_ns,4812
mxu,bench_three_pass_chunk_cycles,3072
mxu,bench_workload_window_end_ns,31614
mxu,bench_workload_window_start_ns,574
mxu,cell_area_um2,5005.62
mxu,core_area_um2,18421.1
mxu,die_area_um2,19058.2
mxu,excepted_endpoints,58
mxu,exceptions,17
mxu,hold_slack_ns,0.009711
mxu,max_delays_ns,3.75
mxu,period_ns,1.25
mxu,power_mw,55.2016
mxu,setup_slack_ns,0
mxu,synth_cells,24344
mxu,timed_endpoints,37356
mxu,wire_length_um,292507
