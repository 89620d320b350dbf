source flow/settings.tcl
source flow/drain_balance.tcl
load_stage 5_3_eco_shift

set_propagated_clock [all_clocks]
proc extract {} {
  global platform
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
extract
report_stage 5_4_eco_before

# slew, setup and hold on the extracted wires, with the port budgets tightened; new and resized cells are rerouted
tighten_port_budgets $eco_port_margin
global_route -start_incremental
repair_design -case_ports -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/5_4_eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]

# drain stages brought within the window by threshold swaps, which leave the wires as they are
extract
file delete $reports/5_4_eco.drain.txt
balance_drain_stages $reports/5_4_eco.drain.txt

# register clock skew on clk: the tree builder spends its skew bound on its own routing reserve, so the routed tree
# can end just over the specification's 30 ps. The leaf buffer of the latest register, or the buffer above it, moves
# from RVT to LVT, which keeps its footprint and its wires, until the registers lie within the trim's aim; where a
# clock gate drives the latest register itself, the gate is the cell that moves
set skew_aim 27.0
set out [open $reports/5_4_eco.skew.txt w]
for {set round 0} {$round <= 40} {incr round} {
  set early ""
  set late ""
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "clk"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$early eq "" || $arrival < [lindex $early 0]} {
      set early [list $arrival [get_full_name $pin]]
    }
    if {$late eq "" || $arrival > [lindex $late 0]} {
      set late [list $arrival [get_full_name $pin]]
    }
  }
  set spread [expr {[lindex $late 0] - [lindex $early 0]}]
  puts $out [format "registers %.1f to %.1f ps, spread %.1f ps, earliest %s, latest %s" \
    [lindex $early 0] [lindex $late 0] $spread [lindex $early 1] [lindex $late 1]]
  if {$spread <= $skew_aim} break

  set net [[sta::sta_to_db_pin [get_pins [lindex $late 1]]] getNet]
  set swapped ""
  for {set depth 0} {$depth < 3 && $swapped eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^((BUF|ICG)\w+_ASAP7_75t_)(R|L)$} [[$driver getMaster] getName] -> base kind vt]} break
    if {$vt eq "R"} {
      replace_cell [sta::db_to_sta_inst $driver] [get_lib_cells */${base}L]
      set swapped [$driver getName]
    } elseif {$kind eq "ICG"} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$swapped eq ""} {
    puts $out "no buffer left to move on the latest register's branch"
    break
  }
  puts $out "  $swapped to LVT"
}
close $out

report_stage 5_4_eco
save_stage 5_4_eco 1
