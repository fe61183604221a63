name,figure,value
htc_slice-base,bench_cycles,9461
htc_slice-base,bench_deq_cells_per_cycle,0.6664
htc_slice-base,bench_deq_latency_cycles,8
htc_slice-base,bench_enq_cells_per_cycle,1
htc_slice-base,bench_pf_blocks_per_cycle,0.3336
htc_slice-base,bench_wb_blocks_per_cycle,0.5
htc_slice-base,cell_area_um2,11784.4
htc_slice-base,core_area_um2,40914.4
htc_slice-base,die_area_um2,43171.4
htc_slice-base,excepted_endpoints,0
htc_slice-base,exceptions,4
htc_slice-base,hold_slack_ns,0.009
htc_slice-base,period_ns,1.176
htc_slice-base,power_mw,84.3809
htc_slice-base,setup_slack_ns,0.011745
htc_slice-base,synth_cells,57300
htc_slice-base,timed_endpoints,62352
htc_slice-base,wire_length_um,757677
