set shift_period 10000

# core clock
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# test pins

# scan_mode is high while shifting, so the reset synchronizers are bypassed and the resets come from the pins
set_case_analysis 1 [get_ports scan_mode]
# scan_en is high while shifting, so every flip-flop loads its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macros have a typical view only, so they get twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# core domain ports, with chains 0 to 14
set core_inputs [get_ports {rst_n patch_tdata[*] patch_tvalid patch_tlast score_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {patch_tready score_tdata[*] score_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# apb domain ports, with chain 15
set apb_inputs [get_ports {presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# apb bridge crossing

# the two clocks stay asynchronous while shifting, and no chain crosses between them
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold requirement across the asynchronous crossing into the core
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# paths into the APB side have the same bound as those into the core
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# no hold requirement across the asynchronous crossing into the APB side
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
