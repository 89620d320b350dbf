source constraints/oatmeal_vqa.func.sdc

# a clock-path transition limit that no tree meets
set_max_transition -clock_path 5 [all_clocks]
