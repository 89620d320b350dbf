set views [file normalize $::env(VIEWS)]
set fault $::env(FAULT_VIEWS)
file delete -force $fault
file mkdir $fault
foreach file [glob -directory $views *] {
  file link -symbolic $fault/[file tail $file] $file
}

proc read_text {file} {
  set in [open $file]
  set text [read $in]
  close $in
  return $text
}

# patch_tready's late output delay at SS grows by 0.5 ps, five times what the views check allows
set name oatmeal_vqa.func.SS.sdc
set text [read_text $views/$name]
set pattern {(set_output_delay -clock clk -max )(-?[0-9.]+)( \[get_ports patch_tready\])}
if {![regexp $pattern $text -> head value tail]} {
  puts "no late output delay of patch_tready in $views/$name"
  exit 1
}
file delete $fault/$name
set out [open $fault/$name w]
puts -nonewline $out [regsub $pattern $text "\\1[format %.4f [expr {$value + 0.5}]]\\3"]
close $out
puts "patch_tready: $value ps became [format %.4f [expr {$value + 0.5}]] ps in $fault/$name"

# the 1.6 GHz file at TT is the 1.485 GHz one, as if the grades had been swapped
set name oatmeal_vqa.func_1600.TT.sdc
set source oatmeal_vqa.func.TT.sdc
if {![file exists $views/$name] || ![file exists $views/$source]} {
  puts "no $name or $source in $views"
  exit 1
}
file delete $fault/$name
file copy $views/$source $fault/$name
puts "$name: a copy of $source"

# the shift file at FF is missing
set name oatmeal_vqa.shift.FF.sdc
if {![file exists $views/$name]} {
  puts "no $name in $views"
  exit 1
}
file delete $fault/$name
puts "$name: removed"
