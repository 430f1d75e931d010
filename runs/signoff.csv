name,figure,value
apg_slice,bench_checked_bits_per_cycle,64
apg_slice,bench_fail_to_branch_cycles,4
apg_slice,bench_seq_bubbles,0
apg_slice,cell_area_um2,2102.7
apg_slice,core_area_um2,11578.6
apg_slice,die_area_um2,11796.5
apg_slice,excepted_endpoints,586
apg_slice,exceptions,8
apg_slice,hold_slack_ns,0.004312
apg_slice,multicycles,3
apg_slice,period_ns,0.833333
apg_slice,power_mw,51.4442
apg_slice,setup_slack_ns,0.043199
apg_slice,synth_cells,13157
apg_slice,timed_endpoints,12272
apg_slice,wire_length_um,149816
