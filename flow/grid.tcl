source flow/settings.tcl
load_stage 2_4_taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, m5 straps that feed them, and the m8 and m9 grid that forms the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid core -layer M8 -width $grid_top_width -spacing $grid_top_spacing -pitch $grid_top_pitch -offset $grid_top_offset
add_pdn_stripe -grid core -layer M9 -width $grid_top_width -spacing $grid_top_spacing -pitch $grid_top_pitch -offset $grid_top_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $grid_stack_cut_pitch -max_rows $grid_stack_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $grid_top_cut_pitch

# the macros' m4 supply bars are joined by m5 straps of their own
define_pdn_grid -name macros -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $grid_stack_cut_pitch -max_rows $grid_stack_max_rows

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/2_5_grid.$net.txt
}

save_stage 2_5_grid 1
