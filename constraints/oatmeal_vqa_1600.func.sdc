set core_period 625.0
set apb_period 5000

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# test pins

# scan_mode is low in functional operation, so the reset synchronizers are not bypassed
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low in functional operation, so every flip-flop loads its data input
set_case_analysis 0 [get_ports scan_en]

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

# patch stream
set patch_inputs [get_ports {patch_tdata[*] patch_tvalid patch_tlast}]
set_input_delay {*}$core -max 300 $patch_inputs
set_input_delay {*}$core -min 0 $patch_inputs
set_output_delay {*}$core -max 270 [get_ports patch_tready]
set_output_delay {*}$core -min 0 [get_ports patch_tready]

# score stream
set_output_delay {*}$core -max 270 [get_ports {score_tdata[*] score_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {score_tdata[*] score_tvalid}]
# score_tready enables the score output registers in the cycle it arrives, so it has no boundary register
set_input_delay {*}$core -max 300 [get_ports score_tready]
set_input_delay {*}$core -min 0 [get_ports score_tready]

# apb
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 2500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan inputs
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -max 2000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$apb -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]

# scan_in reaches only the scan inputs of the flip-flops, whose multiplexers scan_en holds off in this mode
set_false_path -from [get_ports {scan_in[*]}]

# resets

# rst_n is asynchronous and reaches only its synchronizer, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# the asynchronous core reset has no hold requirement at its synchronizer
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and reaches only its synchronizer, bounded to one APB period
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
# the asynchronous APB reset has no hold requirement at its synchronizer
set_false_path -hold -from [get_ports presetn]

# apb bridge crossing

# held request, address and data reach the core within one core period, before the synchronized request qualifies them
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold requirement across the asynchronous crossing into the core
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# acknowledge and read data reach the APB side within one core period, before the synchronized acknowledge qualifies them
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# no hold requirement across the asynchronous crossing into the APB side
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
