name,figure,value
oatmeal_vqa,bench_columns,8
oatmeal_vqa,bench_patch_cycles,5177
oatmeal_vqa,bench_zero_weight_only_patch_cycles,5299
oatmeal_vqa,bench_zero_weight_patch_cycles,5450
oatmeal_vqa,cell_area_um2,12611.2
oatmeal_vqa,core_area_um2,49642
oatmeal_vqa,die_area_um2,51592.2
oatmeal_vqa,excepted_endpoints,368
oatmeal_vqa,exceptions,17
oatmeal_vqa,hold_slack_ns,0.00494
oatmeal_vqa,logic_clock_power_mw,16.7088
oatmeal_vqa,max_delays_ns,15.6734
oatmeal_vqa,patch_cycles_times_columns,41416
oatmeal_vqa,period_ns,0.6734
oatmeal_vqa,power_mw,66.7734
oatmeal_vqa,setup_slack_ns,0.052103
oatmeal_vqa,synth_cells,68917
oatmeal_vqa,timed_endpoints,71056
oatmeal_vqa,wire_length_um,495598
oatmeal_vqa,zero_weight_cycles_times_columns,43600
oatmeal_vqa_1600,bench_columns,8
oatmeal_vqa_1600,bench_patch_cycles,5177
oatmeal_vqa_1600,bench_zero_weight_only_patch_cycles,5299
oatmeal_vqa_1600,bench_zero_weight_patch_cycles,5450
oatmeal_vqa_1600,cell_area_um2,12611.2
oatmeal_vqa_1600,core_area_um2,49642
oatmeal_vqa_1600,die_area_um2,51592.2
oatmeal_vqa_1600,excepted_endpoints,368
oatmeal_vqa_1600,exceptions,17
oatmeal_vqa_1600,hold_slack_ns,0.00494
oatmeal_vqa_1600,logic_clock_power_mw,17.4353
oatmeal_vqa_1600,max_delays_ns,15.625
oatmeal_vqa_1600,patch_cycles_times_columns,41416
oatmeal_vqa_1600,period_ns,0.625
oatmeal_vqa_1600,power_mw,71.2071
oatmeal_vqa_1600,setup_slack_ns,0.003703
oatmeal_vqa_1600,synth_cells,68917
oatmeal_vqa_1600,timed_endpoints,71056
oatmeal_vqa_1600,wire_length_um,495598
oatmeal_vqa_1600,zero_weight_cycles_times_columns,43600
