source constraints/oatmeal_vqa_1600.func.sdc

# the sram reads left without a timed path
set_false_path -from [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
