read_db $::env(DATABASE)
set block [ord::get_db_block]
set stem [file rootname $::env(FAULT_DATABASE)]

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no spare cell $name"
  }
  return $inst
}

# dont_touch is lifted from the cell and its nets for one edit and set again after it
proc edit {inst body} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
      lappend nets [$iterm getNet]
      [$iterm getNet] setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  uplevel 1 $body
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

# each fault database with a netlist written from it, so that the netlist agrees with it
proc write_fault {suffix} {
  write_db ${::stem}_$suffix.odb
  write_verilog ${::stem}_$suffix.v
  puts "written ${::stem}_$suffix.odb and .v"
}

# a spare gate three sites east of its place
set moved [spare spare1_nand2_0]
lassign [$moved getLocation] x y
set site [[[lindex [$block getRows] 0] getSite] getWidth]
edit $moved {
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + 3 * $site}] $y
  $moved setPlacementStatus FIRM
}
$moved setDoNotTouch 1
write_fault moved
edit $moved {
  $moved setPlacementStatus PLACED
  $moved setLocation $x $y
  $moved setPlacementStatus FIRM
}
$moved setDoNotTouch 1

# a spare gate whose output drives a new buffer beside it
set loaded [spare spare2_and2_0]
set output [$loaded findITerm Y]
set net [$output getNet]
set new_net [expr {$net eq "NULL"}]
if {$new_net} {
  set net [odb::dbNet_create $block fault_loaded_output]
}
set load [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] fault_load]
lassign [$loaded getLocation] x y
$load setLocation $x [expr {$y + 2 * [[$loaded getMaster] getHeight]}]
$load setPlacementStatus PLACED
[$load findITerm A] connect $net
edit $loaded {
  if {$new_net} {
    $output connect $net
  }
}
$loaded setDoNotTouch 1
write_fault loaded
odb::dbInst_destroy $load
edit $loaded {
  if {$new_net} {
    $output disconnect
    odb::dbNet_destroy $net
  }
}
$loaded setDoNotTouch 1

# a spare gate removed
set removed [spare spare3_xnor2_0]
edit $removed {
  odb::dbInst_destroy $removed
}
write_fault removed

# a control cluster's flip-flop moved under a clock gate
set plan_file [expr {[info exists ::env(PLAN)] ? $::env(PLAN) : "$::env(RESULTS_DIR)/reports/3_2_spares.csv"}]
set control_flop ""
foreach line [lrange [split [read [open $plan_file]] \n] 2 end] {
  lassign [split $line ,] cluster region name kind
  if {$kind eq "flop" && $region in {pool sequencer intake apb}} {
    set control_flop [spare $name]
    break
  }
}
if {$control_flop eq ""} {
  error "no control cluster flip-flop in $plan_file"
}
set gated_net ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    set gated_net [[$inst findITerm GCLK] getNet]
    break
  }
}
set clock_iterm [$control_flop findITerm CLK]
edit $control_flop {
  $clock_iterm disconnect
  $clock_iterm connect $gated_net
}
$control_flop setDoNotTouch 1
write_fault gated
