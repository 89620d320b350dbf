lassign $argv out_dir file_list threads
set parameters [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set top oatmeal_vqa
file mkdir $out_dir

set_thread_count $threads

# slow corner, three thresholds
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# barred cells
# weak x1p and xp cells are left out to ease routing, as the platform does
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
# flip-flops without a scan twin (Q outputs, set and reset), latches and the scan cells themselves
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDFH* SDFL*}

# registers and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay as modules so that cells can be counted and placed by unit
set units {u_intake u_sequencer u_act_feed u_weight_feed u_array u_requant u_act_mem u_weight_mem u_pool u_apb u_regs}
set_keep_hierarchy -as_named [lmap unit $units { string cat $unit /x }]

set read_words [list -top $top]
foreach parameter $parameters {
  lappend read_words -parameter $parameter
}
set sources {}
set list_dir [file dirname [file dirname [file normalize $file_list]]]
foreach line [split [read [open $file_list]] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources [file join $list_dir $line]
}
read_rtl {*}$read_words $sources
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay as written, also where the enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
  error "no clock gate cell found in the design"
}
set_dont_touch $gates

# the reset synchronizers' bypass cells stay as written, so that scan_mode at 0 cuts the port from the reset tree
set bypasses [get_cells -hierarchical -filter "ref_name =~ AO22*"]
if {[llength $bypasses] != 2} {
  error "expected two reset bypass cells, found [llength $bypasses]"
}
set_dont_touch $bypasses

# the inner stages guide the equivalence checker
synthesize -effort medium -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_memories > $out_dir/memories.txt

# cell count by unit and threshold share
set counts {}
set netlist [open $out_dir/$top.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z]\w*)\s+\\?(\S+)\s+\($} $line -> master name]} continue
  if {$master in {module input output wire assign}} continue
  set unit [lindex [split $name .] 0]
  if {$unit eq $name} {
    set unit top
  }
  set kind cell
  if {[string match fakeram* $master]} {
    set kind macro
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    set kind register
  } elseif {[string match ICG* $master]} {
    set kind clock_gate
  }
  dict incr counts $unit,$kind
  dict incr counts all,$kind
  if {$kind ne "macro"} {
    dict incr counts $unit,all
    dict incr counts all,all
    if {[string match *_SL $master]} {
      dict incr counts $unit,slvt
      dict incr counts all,slvt
    }
  }
}
close $netlist

set table [open $out_dir/cells_by_unit.txt w]
puts $table [format "%-14s %8s %10s %11s %7s %7s" unit cells registers clock_gates slvt macros]
set counted_units [lsearch -all -inline -not [lsort -unique [lmap key [dict keys $counts] { lindex [split $key ,] 0 }]] all]
foreach unit [concat $counted_units all] {
  set row {}
  foreach kind {all register clock_gate slvt macro} {
    lappend row [expr {[dict exists $counts $unit,$kind] ? [dict get $counts $unit,$kind] : 0}]
  }
  puts $table [format "%-14s %8d %10d %11d %7d %7d" $unit {*}$row]
}
set share [expr {100.0 * [dict get $counts all,slvt] / [dict get $counts all,all]}]
puts $table [format "slvt share %.1f%% of %d cells (macros not counted)" $share [dict get $counts all,all]]
close $table

# the specification caps SLVT at 28% of cells
if {$share > 28.0} {
  puts stderr [format "SLVT share %.1f%% is over the 28%% cap" $share]
  exit 1
}
