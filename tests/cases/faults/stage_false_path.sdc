source constraints/oatmeal_vqa.func.sdc

# the carry-propagate stage left without a timed path
set_false_path -to [get_cells {u_requant.g_lane*.u_lane.total_q* u_requant.g_lane*.u_lane.u_add_gate.*}]
