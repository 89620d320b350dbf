read_db $::env(DATABASE)
set block [ord::get_db_block]

# spares that the change used, in the order of its list
set used {}
set header ""
set in [open $::env(USED)]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(#.*)?$} $line]} continue
  if {$header eq ""} {
    set header $line
    continue
  }
  lappend used [lindex [split $line ,] 0]
}
close $in
if {![llength $used]} {
  error "$::env(USED) lists no spare"
}

proc loosen {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
}

# the first used spare three sites east of its place
set moved [$block findInst [lindex $used 0]]
if {$moved eq "NULL"} {
  error "no spare cell [lindex $used 0]"
}
loosen $moved
lassign [$moved getLocation] x y
set site [[[lindex [$block getRows] 0] getSite] getWidth]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 3 * $site}] $y
$moved setPlacementStatus FIRM
puts "moved [$moved getName] three sites east"

# the last used spare swapped to the same cell at regular threshold voltage
if {[llength $used] > 1} {
  set swapped [$block findInst [lindex $used end]]
  if {$swapped eq "NULL"} {
    error "no spare cell [lindex $used end]"
  }
  loosen $swapped
  set master [[$swapped getMaster] getName]
  set regular [[ord::get_db] findMaster [regsub {_75t_L$} $master _75t_R]]
  if {$regular eq "NULL" || ![$swapped swapMaster $regular]} {
    error "[$swapped getName] not swapped from $master"
  }
  puts "swapped [$swapped getName] from $master to [$regular getName]"
}

write_db $::env(FAULT_DATABASE)
write_verilog [file rootname $::env(FAULT_DATABASE)].v
