name,figure,value
mxu,bench_shift_window_end_ns,6604
mxu,bench_shift_window_start_ns,5404
mxu,bench_three_pass_chunk_cycles,3072
mxu,bench_workload_window_end_ns,31614
mxu,bench_workload_window_start_ns,574
mxu,cell_area_um2,4630.29
mxu,core_area_um2,14614.1
mxu,die_area_um2,15182
mxu,excepted_endpoints,58
mxu,exceptions,17
mxu,hold_slack_ns,0.004641
mxu,max_delays_ns,3.75
mxu,period_ns,1.25
mxu,power_mw,43.0705
mxu,setup_slack_ns,0
mxu,synth_cells,24344
mxu,timed_endpoints,37355
mxu,wire_length_um,272799
mxu-900,bench_shift_window_end_ns,6007
mxu-900,bench_shift_window_start_ns,4807
mxu-900,bench_three_pass_chunk_cycles,3072
mxu-900,bench_workload_window_end_ns,28121
mxu-900,bench_workload_window_start_ns,512
mxu-900,cell_area_um2,4450.84
mxu-900,core_area_um2,14614.1
mxu-900,die_area_um2,15182
mxu-900,excepted_endpoints,58
mxu-900,exceptions,17
mxu-900,hold_slack_ns,0.00596
mxu-900,max_delays_ns,3.333
mxu-900,period_ns,1.111
mxu-900,power_mw,46.9911
mxu-900,setup_slack_ns,0
mxu-900,synth_cells,24596
mxu-900,timed_endpoints,37458
mxu-900,wire_length_um,270610
mxu-900-shift,bench_shift_window_end_ns,6007
mxu-900-shift,bench_shift_window_start_ns,4807
mxu-900-shift,bench_three_pass_chunk_cycles,3072
mxu-900-shift,bench_workload_window_end_ns,28121
mxu-900-shift,bench_workload_window_start_ns,512
mxu-900-shift,cell_area_um2,4450.84
mxu-900-shift,core_area_um2,14614.1
mxu-900-shift,die_area_um2,15182
mxu-900-shift,excepted_endpoints,58
mxu-900-shift,exceptions,17
mxu-900-shift,hold_slack_ns,0.00596
mxu-900-shift,max_delays_ns,3.333
mxu-900-shift,period_ns,1.111
mxu-900-shift,power_mw,8.87322
mxu-900-shift,setup_slack_ns,0
mxu-900-shift,synth_cells,24596
mxu-900-shift,timed_endpoints,37458
mxu-900-shift,wire_length_um,270610
mxu-clock-root,bench_shift_window_end_ns,6604
mxu-clock-root,bench_shift_window_start_ns,5404
mxu-clock-root,bench_three_pass_chunk_cycles,3072
mxu-clock-root,bench_workload_window_end_ns,31614
mxu-clock-root,bench_workload_window_start_ns,574
mxu-clock-root,cell_area_um2,4475.67
mxu-clock-root,core_area_um2,14614.1
mxu-clock-root,die_area_um2,15182
mxu-clock-root,excepted_endpoints,58
mxu-clock-root,exceptions,18
mxu-clock-root,hold_slack_ns,0.00606
mxu-clock-root,max_delays_ns,3.75
mxu-clock-root,period_ns,1.25
mxu-clock-root,power_mw,41.807
mxu-clock-root,setup_slack_ns,0
mxu-clock-root,synth_cells,24500
mxu-clock-root,timed_endpoints,37800
mxu-clock-root,wire_length_um,269329
mxu-clock-root-shift,bench_shift_window_end_ns,6604
mxu-clock-root-shift,bench_shift_window_start_ns,5404
mxu-clock-root-shift,bench_three_pass_chunk_cycles,3072
mxu-clock-root-shift,bench_workload_window_end_ns,31614
mxu-clock-root-shift,bench_workload_window_start_ns,574
mxu-clock-root-shift,cell_area_um2,4475.67
mxu-clock-root-shift,core_area_um2,14614.1
mxu-clock-root-shift,die_area_um2,15182
mxu-clock-root-shift,excepted_endpoints,58
mxu-clock-root-shift,exceptions,18
mxu-clock-root-shift,hold_slack_ns,0.00606
mxu-clock-root-shift,max_delays_ns,3.75
mxu-clock-root-shift,period_ns,1.25
mxu-clock-root-shift,power_mw,8.79446
mxu-clock-root-shift,setup_slack_ns,0
mxu-clock-root-shift,synth_cells,24500
mxu-clock-root-shift,timed_endpoints,37800
mxu-clock-root-shift,wire_length_um,269329
mxu-drain-stall,bench_shift_window_end_ns,6604
mxu-drain-stall,bench_shift_window_start_ns,5404
mxu-drain-stall,bench_three_pass_chunk_cycles,3072
mxu-drain-stall,bench_workload_window_end_ns,31614
mxu-drain-stall,bench_workload_window_start_ns,574
mxu-drain-stall,cell_area_um2,4644.65
mxu-drain-stall,core_area_um2,14614.1
mxu-drain-stall,die_area_um2,15182
mxu-drain-stall,excepted_endpoints,58
mxu-drain-stall,exceptions,17
mxu-drain-stall,hold_slack_ns,0.006255
mxu-drain-stall,max_delays_ns,3.75
mxu-drain-stall,period_ns,1.25
mxu-drain-stall,power_mw,43.0975
mxu-drain-stall,setup_slack_ns,0
mxu-drain-stall,synth_cells,24346
mxu-drain-stall,timed_endpoints,37460
mxu-drain-stall,wire_length_um,273687
mxu-irq-mask,bench_shift_window_end_ns,6604
mxu-irq-mask,bench_shift_window_start_ns,5404
mxu-irq-mask,bench_three_pass_chunk_cycles,3072
mxu-irq-mask,bench_workload_window_end_ns,31614
mxu-irq-mask,bench_workload_window_start_ns,574
mxu-irq-mask,cell_area_um2,4456.74
mxu-irq-mask,core_area_um2,14614.1
mxu-irq-mask,die_area_um2,15182
mxu-irq-mask,excepted_endpoints,58
mxu-irq-mask,exceptions,17
mxu-irq-mask,hold_slack_ns,0.006053
mxu-irq-mask,max_delays_ns,3.75
mxu-irq-mask,period_ns,1.25
mxu-irq-mask,power_mw,41.9119
mxu-irq-mask,setup_slack_ns,0
mxu-irq-mask,synth_cells,24482
mxu-irq-mask,timed_endpoints,37786
mxu-irq-mask,wire_length_um,269052
mxu-irq-mask-shift,bench_shift_window_end_ns,6604
mxu-irq-mask-shift,bench_shift_window_start_ns,5404
mxu-irq-mask-shift,bench_three_pass_chunk_cycles,3072
mxu-irq-mask-shift,bench_workload_window_end_ns,31614
mxu-irq-mask-shift,bench_workload_window_start_ns,574
mxu-irq-mask-shift,cell_area_um2,4456.74
mxu-irq-mask-shift,core_area_um2,14614.1
mxu-irq-mask-shift,die_area_um2,15182
mxu-irq-mask-shift,excepted_endpoints,58
mxu-irq-mask-shift,exceptions,17
mxu-irq-mask-shift,hold_slack_ns,0.006053
mxu-irq-mask-shift,max_delays_ns,3.75
mxu-irq-mask-shift,period_ns,1.25
mxu-irq-mask-shift,power_mw,8.78863
mxu-irq-mask-shift,setup_slack_ns,0
mxu-irq-mask-shift,synth_cells,24482
mxu-irq-mask-shift,timed_endpoints,37786
mxu-irq-mask-shift,wire_length_um,269052
mxu-recovery,bench_shift_window_end_ns,6604
mxu-recovery,bench_shift_window_start_ns,5404
mxu-recovery,bench_three_pass_chunk_cycles,3072
mxu-recovery,bench_workload_window_end_ns,31614
mxu-recovery,bench_workload_window_start_ns,574
mxu-recovery,cell_area_um2,4374.9
mxu-recovery,core_area_um2,14614.1
mxu-recovery,die_area_um2,15182
mxu-recovery,excepted_endpoints,58
mxu-recovery,exceptions,17
mxu-recovery,hold_slack_ns,0.004361
mxu-recovery,max_delays_ns,3.75
mxu-recovery,period_ns,1.25
mxu-recovery,power_mw,41.7371
mxu-recovery,setup_slack_ns,0
mxu-recovery,synth_cells,24346
mxu-recovery,timed_endpoints,37449
mxu-recovery,wire_length_um,268185
mxu-recovery-shift,bench_shift_window_end_ns,6604
mxu-recovery-shift,bench_shift_window_start_ns,5404
mxu-recovery-shift,bench_three_pass_chunk_cycles,3072
mxu-recovery-shift,bench_workload_window_end_ns,31614
mxu-recovery-shift,bench_workload_window_start_ns,574
mxu-recovery-shift,cell_area_um2,4374.9
mxu-recovery-shift,core_area_um2,14614.1
mxu-recovery-shift,die_area_um2,15182
mxu-recovery-shift,excepted_endpoints,58
mxu-recovery-shift,exceptions,17
mxu-recovery-shift,hold_slack_ns,0.004361
mxu-recovery-shift,max_delays_ns,3.75
mxu-recovery-shift,period_ns,1.25
mxu-recovery-shift,power_mw,8.69035
mxu-recovery-shift,setup_slack_ns,0
mxu-recovery-shift,synth_cells,24346
mxu-recovery-shift,timed_endpoints,37449
mxu-recovery-shift,wire_length_um,268185
mxu-reset-repair,bench_shift_window_end_ns,6604
mxu-reset-repair,bench_shift_window_start_ns,5404
mxu-reset-repair,bench_three_pass_chunk_cycles,3072
mxu-reset-repair,bench_workload_window_end_ns,31614
mxu-reset-repair,bench_workload_window_start_ns,574
mxu-reset-repair,cell_area_um2,4475.67
mxu-reset-repair,core_area_um2,14614.1
mxu-reset-repair,die_area_um2,15182
mxu-reset-repair,excepted_endpoints,58
mxu-reset-repair,exceptions,18
mxu-reset-repair,hold_slack_ns,0.00606
mxu-reset-repair,max_delays_ns,3.75
mxu-reset-repair,period_ns,1.25
mxu-reset-repair,power_mw,41.8072
mxu-reset-repair,setup_slack_ns,0
mxu-reset-repair,synth_cells,24549
mxu-reset-repair,timed_endpoints,37800
mxu-reset-repair,wire_length_um,269442
mxu-reset-repair-shift,bench_shift_window_end_ns,6604
mxu-reset-repair-shift,bench_shift_window_start_ns,5404
mxu-reset-repair-shift,bench_three_pass_chunk_cycles,3072
mxu-reset-repair-shift,bench_workload_window_end_ns,31614
mxu-reset-repair-shift,bench_workload_window_start_ns,574
mxu-reset-repair-shift,cell_area_um2,4475.67
mxu-reset-repair-shift,core_area_um2,14614.1
mxu-reset-repair-shift,die_area_um2,15182
mxu-reset-repair-shift,excepted_endpoints,58
mxu-reset-repair-shift,exceptions,18
mxu-reset-repair-shift,hold_slack_ns,0.00606
mxu-reset-repair-shift,max_delays_ns,3.75
mxu-reset-repair-shift,period_ns,1.25
mxu-reset-repair-shift,power_mw,8.79621
mxu-reset-repair-shift,setup_slack_ns,0
mxu-reset-repair-shift,synth_cells,24549
mxu-reset-repair-shift,timed_endpoints,37800
mxu-reset-repair-shift,wire_length_um,269442
mxu-spares,bench_shift_window_end_ns,6604
mxu-spares,bench_shift_window_start_ns,5404
mxu-spares,bench_three_pass_chunk_cycles,3072
mxu-spares,bench_workload_window_end_ns,31614
mxu-spares,bench_workload_window_start_ns,574
mxu-spares,cell_area_um2,4456.74
mxu-spares,core_area_um2,14614.1
mxu-spares,die_area_um2,15182
mxu-spares,excepted_endpoints,58
mxu-spares,exceptions,17
mxu-spares,hold_slack_ns,0.006053
mxu-spares,max_delays_ns,3.75
mxu-spares,period_ns,1.25
mxu-spares,power_mw,41.9111
mxu-spares,setup_slack_ns,0
mxu-spares,synth_cells,24346
mxu-spares,timed_endpoints,37784
mxu-spares,wire_length_um,268790
mxu-spares-shift,bench_shift_window_end_ns,6604
mxu-spares-shift,bench_shift_window_start_ns,5404
mxu-spares-shift,bench_three_pass_chunk_cycles,3072
mxu-spares-shift,bench_workload_window_end_ns,31614
mxu-spares-shift,bench_workload_window_start_ns,574
mxu-spares-shift,cell_area_um2,4456.74
mxu-spares-shift,core_area_um2,14614.1
mxu-spares-shift,die_area_um2,15182
mxu-spares-shift,excepted_endpoints,58
mxu-spares-shift,exceptions,17
mxu-spares-shift,hold_slack_ns,0.006053
mxu-spares-shift,max_delays_ns,3.75
mxu-spares-shift,period_ns,1.25
mxu-spares-shift,power_mw,8.78698
mxu-spares-shift,setup_slack_ns,0
mxu-spares-shift,synth_cells,24346
mxu-spares-shift,timed_endpoints,37784
mxu-spares-shift,wire_length_um,268790
