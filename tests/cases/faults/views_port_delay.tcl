set views [file normalize $::env(VIEWS)]
set fault $::env(FAULT_VIEWS)
file delete -force $fault
file mkdir $fault
foreach file [glob -directory $views *] {
  file link -symbolic $fault/[file tail $file] $file
}

# patch_tready's late output delay at SS grows by 0.5 ps, five times what the views check allows
set name oatmeal_vqa.func.SS.sdc
set in [open $views/$name]
set text [read $in]
close $in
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
