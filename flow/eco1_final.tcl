source flow/settings.tcl
load_stage 7_2_eco_repair
set ::clock_tree_built 1

# both modes at both corners on the extracted wires, as the threshold stage sets them up
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
set_mode shift
dict for {corner tag} $corner_tags {
  set libraries $macro_masters
  foreach library [get_libs *] {
    set file [get_property $library filename]
    if {[string match *_${tag}_* [file tail $file]]} {
      lappend libraries $file
    }
  }
  define_scene shift_$corner -mode shift -liberty $libraries
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc -mode shift $shift_sdc
set_propagated_clock [all_clocks]

set scenes {}
dict for {corner tag} $corner_tags {
  lappend scenes $corner func $corner
}
dict for {corner tag} $corner_tags {
  lappend scenes shift_$corner shift $corner
}

# the ECO's cells and the worst ends that pass through them
set block [ord::get_db_block]
set added {}
foreach line [split [string trim [read [open $reports/eco1_cells.txt]]] \n] {
  lappend added [lindex $line 0]
}
set out [open $reports/7_2_eco_final.slack.txt w]
foreach {scene mode corner} $scenes {
  puts $out [format "%-12s setup %8.2f hold %8.2f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
foreach name $added {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set setup [lmap path [find_timing_paths -through $pins -path_delay max -scenes {slow shift_slow}] { get_property $path slack }]
  set hold [lmap path [find_timing_paths -through $pins -path_delay min -scenes {fast shift_fast}] { get_property $path slack }]
  puts $out [format "%-40s setup %8.2f hold %8.2f" $name [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}
close $out
puts [read [open $reports/7_2_eco_final.slack.txt]]

# every cell that the ECO added, by the stage that added it, with its final master and place
set out [open $reports/eco1_added.csv w]
puts $out "cell,master,x_um,y_um,stage"
foreach {file stage} [list $reports/eco1_cells.txt edit $reports/eco1_repair_cells.txt repair] {
  foreach line [split [string trim [read [open $file]]] \n] {
    if {$line eq ""} continue
    set inst [$block findInst [lindex $line 0]]
    set box [$inst getBBox]
    puts $out [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] $stage]
  }
}
close $out

# fill and the ECO's final views; the database and the def are written before extraction, as the base flow does
filler_placement $fill_masters
global_connect
check_placement -verbose
write_def $results/6_final.def
write_verilog $results/6_final.v
write_db $results/6_final.odb
