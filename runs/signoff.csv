name,figure,value
oatmeal_vqa,bench_columns,8
oatmeal_vqa,bench_patch_cycles,5177
oatmeal_vqa,bench_zero_weight_patch_cycles,5450
oatmeal_vqa,cell_area_um2,12466.5
oatmeal_vqa,core_area_um2,49642
oatmeal_vqa,die_area_um2,51592.2
oatmeal_vqa,excepted_endpoints,368
oatmeal_vqa,exceptions,17
oatmeal_vqa,hold_slack_ns,0.012441
oatmeal_vqa,logic_clock_power_mw,16.4799
oatmeal_vqa,max_delays_ns,15.6734
oatmeal_vqa,patch_cycles_times_columns,41416
oatmeal_vqa,period_ns,0.6734
oatmeal_vqa,power_mw,66.5466
oatmeal_vqa,setup_slack_ns,0.007513
oatmeal_vqa,synth_cells,67620
oatmeal_vqa,timed_endpoints,71004
oatmeal_vqa,wire_length_um,490214
oatmeal_vqa,zero_weight_cycles_times_columns,43600
oatmeal_vqa_eco2,bench_columns,8
oatmeal_vqa_eco2,bench_patch_cycles,5177
oatmeal_vqa_eco2,bench_zero_weight_only_patch_cycles,5299
oatmeal_vqa_eco2,bench_zero_weight_patch_cycles,5450
oatmeal_vqa_eco2,cell_area_um2,12466.5
oatmeal_vqa_eco2,core_area_um2,49642
oatmeal_vqa_eco2,die_area_um2,51592.2
oatmeal_vqa_eco2,excepted_endpoints,368
oatmeal_vqa_eco2,exceptions,17
oatmeal_vqa_eco2,hold_slack_ns,0.012441
oatmeal_vqa_eco2,logic_clock_power_mw,16.4833
oatmeal_vqa_eco2,max_delays_ns,15.6734
oatmeal_vqa_eco2,patch_cycles_times_columns,41416
oatmeal_vqa_eco2,period_ns,0.6734
oatmeal_vqa_eco2,power_mw,66.55
oatmeal_vqa_eco2,setup_slack_ns,0.007411
oatmeal_vqa_eco2,synth_cells,68278
oatmeal_vqa_eco2,timed_endpoints,71006
oatmeal_vqa_eco2,wire_length_um,490504
