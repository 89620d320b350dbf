source constraints/oatmeal_vqa.func.sdc

# uncertainty beyond the period on both checks, so every register path misses setup and hold
set_clock_uncertainty -setup 700 [get_clocks clk]
set_clock_uncertainty -hold 700 [get_clocks clk]
