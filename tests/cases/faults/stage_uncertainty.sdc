source constraints/oatmeal_vqa.func.sdc

# the shift stage's registers lose 200 ps to uncertainty, far more than the stages may differ
set_clock_uncertainty -setup 200 [get_pins {u_requant.g_lane*.u_lane.negative_q*/CLK u_requant.g_lane*.u_lane.clip_q*/CLK u_requant.g_lane*.u_lane.fits_*_q*/CLK u_requant.g_lane*.u_lane.value_q*/CLK}]
