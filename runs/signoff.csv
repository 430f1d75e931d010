name,figure,value
apg_slice,bench_checked_bits_per_cycle,64
apg_slice,bench_fail_to_branch_cycles,4
apg_slice,bench_seq_bubbles,0
apg_slice,cell_area_um2,2085.29
apg_slice,core_area_um2,11578.6
apg_slice,die_area_um2,11796.5
apg_slice,excepted_endpoints,586
apg_slice,exceptions,10
apg_slice,hold_slack_ns,0.005325
apg_slice,multicycles,3
apg_slice,period_ns,0.833333
apg_slice,power_mw,51.5224
apg_slice,setup_slack_ns,0.022057
apg_slice,synth_cells,13138
apg_slice,timed_endpoints,18412
apg_slice,wire_length_um,153654
apg_slice_eco,bench_checked_bits_per_cycle,64
apg_slice_eco,bench_fail_to_branch_cycles,4
apg_slice_eco,bench_seq_bubbles,0
apg_slice_eco,cell_area_um2,2085.29
apg_slice_eco,core_area_um2,11578.6
apg_slice_eco,die_area_um2,11796.5
apg_slice_eco,excepted_endpoints,586
apg_slice_eco,exceptions,10
apg_slice_eco,hold_slack_ns,0.005495
apg_slice_eco,multicycles,3
apg_slice_eco,period_ns,0.833333
apg_slice_eco,power_mw,51.5226
apg_slice_eco,setup_slack_ns,0.020461
apg_slice_eco,synth_cells,13157
apg_slice_eco,timed_endpoints,18424
apg_slice_eco,wire_length_um,153855
evora_apg,bench_checked_bits_per_cycle,512
evora_apg,bench_fail_to_branch_cycles,4
evora_apg,bench_seq_bubbles,0
evora_apg,cell_area_um2,2808.37
evora_apg,core_area_um2,258066
evora_apg,die_area_um2,259232
evora_apg,excepted_endpoints,2922
evora_apg,exceptions,29
evora_apg,hold_slack_ns,0.003429
evora_apg,max_delays_ns,0.833333
evora_apg,multicycles,3
evora_apg,period_ns,1.66667
evora_apg,power_mw,425.499
evora_apg,setup_slack_ns,0.013426
evora_apg,synth_cells,9005
evora_apg,timed_endpoints,22613
evora_apg,wire_length_um,386681
evora_apg_eco,bench_checked_bits_per_cycle,512
evora_apg_eco,bench_fail_to_branch_cycles,4
evora_apg_eco,bench_seq_bubbles,0
evora_apg_eco,cell_area_um2,2808.37
evora_apg_eco,core_area_um2,258066
evora_apg_eco,die_area_um2,259232
evora_apg_eco,excepted_endpoints,2922
evora_apg_eco,exceptions,29
evora_apg_eco,hold_slack_ns,0.003428
evora_apg_eco,max_delays_ns,0.833333
evora_apg_eco,multicycles,3
evora_apg_eco,period_ns,1.66667
evora_apg_eco,power_mw,425.5
evora_apg_eco,setup_slack_ns,0.013426
evora_apg_eco,synth_cells,9027
evora_apg_eco,timed_endpoints,22613
evora_apg_eco,wire_length_um,386732
