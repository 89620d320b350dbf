source flow/settings.tcl
set_thread_count $::env(THREADS)
read_db $results/7_1_eco_edit.odb
set block [ord::get_db_block]

# the nets that the edit changed; only these are routed
set changed [dict create]
set in [open $reports/eco2_nets.txt]
foreach name [split [string trim [read $in]] \n] {
  dict set changed $name 1
}
close $in

# Every other net keeps its wires exactly: each becomes a special net whose shapes are its own wires and vias, which
# the router takes as fixed. The router reroutes neighbours of a changed net on a plain routed database, and so
# would change masks that the change does not need
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco2: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# the change is routed below M6, so that M6 and every layer above keep their masks; no net that the change
# touches has wires there
set eco_layers M2-M5
set_routing_layers -signal $eco_layers -clock $eco_layers
global_route -congestion_report_file $reports/7_2_eco_congestion.rpt
detailed_route -output_drc $reports/7_2_eco_route_drc.rpt \
  -bottom_routing_layer [lindex [split $eco_layers -] 0] -top_routing_layer [lindex [split $eco_layers -] 1]

write_def $results/7_2_eco_route.def
