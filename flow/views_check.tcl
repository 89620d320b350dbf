source flow/settings.tcl
set views $results/views
set corners {SS TT FF}
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "views check $name: PASS $detail"
  } else {
    puts "views check $name: FAIL $detail"
    incr failures
  }
}

proc read_text {file} {
  set in [open $file]
  set text [read $in]
  close $in
  return $text
}

# reference from the final database
set outline {}
set ports {}
foreach line [split [read_text $results/views_reference.txt] \n] {
  switch -- [lindex $line 0] {
    outline {
      set outline [lindex $line 1]
    }
    port {
      lassign $line - name io use layers
      dict set ports $name [list $io $use $layers]
    }
  }
}
set signals [dict filter $ports script {name entry} { expr {[lindex $entry 1] ni {POWER GROUND}} }]
if {[llength $outline] < 8 || [dict size $signals] == 0} {
  error "the reference of the final database has no outline or no ports"
}

# outline in horizontal slabs, for areas inside it
set edges {}
foreach {x y} $outline {nx ny} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {
  lappend edges [list $x $y $nx $ny]
}
set levels [lsort -real -unique [lmap {x y} $outline { set y }]]
set slabs {}
foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach edge $edges {
    lassign $edge x0 y0 x1 y1
    if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
      lappend crossings $x0
    }
  }
  foreach {left right} [lsort -real $crossings] {
    lappend slabs [list $left $low $right $high]
  }
}
set outline_area 0.0
foreach slab $slabs {
  lassign $slab x0 y0 x1 y1
  set outline_area [expr {$outline_area + ($x1 - $x0) * ($y1 - $y0)}]
}

proc area_inside {rect} {
  global slabs
  lassign $rect rx0 ry0 rx1 ry1
  set area 0.0
  foreach slab $slabs {
    lassign $slab x0 y0 x1 y1
    set width [expr {min($x1, $rx1) - max($x0, $rx0)}]
    set height [expr {min($y1, $ry1) - max($y0, $ry0)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + $width * $height}]
    }
  }
  return $area
}

# lef: size, pins with direction, use and layers, obstructions inside the outline
set lef_pins {}
set pin_shapes {}
set obstructions {}
set size {}
set section ""
foreach line [split [read_text $views/$design.lef] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set section pin
      set pin [lindex $words 1]
      dict set lef_pins $pin {direction "" use "" layers {}}
    }
    OBS {
      set section obs
    }
    END {
      if {$section eq "obs" || ($section eq "pin" && [lindex $words 1] eq $pin)} {
        set section ""
      }
    }
    DIRECTION - USE {
      if {$section eq "pin"} {
        dict set lef_pins $pin [string tolower [lindex $words 0]] [lindex $words 1]
      }
    }
    LAYER {
      set layer [lindex $words 1]
      if {$section eq "pin"} {
        dict with lef_pins $pin {
          lappend layers $layer
        }
      }
    }
    RECT {
      if {$section eq "obs"} {
        dict lappend obstructions $layer [lrange $words 1 4]
      } elseif {$section eq "pin"} {
        dict lappend pin_shapes $layer [lrange $words 1 4]
      }
    }
  }
}
set xs [lmap {x y} $outline { set x }]
set ys [lmap {x y} $outline { set y }]
set expected_size [list [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
verdict lef-size [expr {[llength $size] == 2 && abs([lindex $size 0] - [lindex $expected_size 0]) < 0.001 && abs([lindex $size 1] - [lindex $expected_size 1]) < 0.001}] \
  "SIZE $size, outline bounding box $expected_size"

set wrong {}
dict for {name entry} $ports {
  lassign $entry io use layers
  if {![dict exists $lef_pins $name]} {
    lappend wrong "$name missing"
    continue
  }
  set pin [dict get $lef_pins $name]
  if {[dict get $pin direction] ne $io || [dict get $pin use] ne $use || [lsort -unique [dict get $pin layers]] ne $layers} {
    lappend wrong "$name [dict get $pin direction] [dict get $pin use] [lsort -unique [dict get $pin layers]] (database $io $use $layers)"
  }
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $ports $name]} {
    lappend wrong "$name not a port"
  }
}
verdict lef-pins [expr {![llength $wrong]}] "[dict size $lef_pins] pins of [dict size $ports] ports [join [lrange $wrong 0 4] {, }]"

set outside {}
set thin {}
set least 100.0
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set covered 0.0
  foreach rect [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
    lassign $rect x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set inside [area_inside $rect]
    if {$inside < $area - 1e-6} {
      lappend outside "$layer {$rect}"
    }
    set covered [expr {$covered + $inside}]
  }
  # pins are cut out with their spacing around them; anything much more is an opening in the block
  foreach rect [expr {[dict exists $pin_shapes $layer] ? [dict get $pin_shapes $layer] : {}}] {
    set covered [expr {$covered + [area_inside $rect]}]
  }
  set share [expr {100.0 * $covered / $outline_area}]
  set least [expr {min($least, $share)}]
  if {$share < 95.0} {
    lappend thin [format "%s %.1f%%" $layer $share]
  }
}
verdict lef-obstructions [expr {![llength $outside] && ![llength $thin]}] \
  [format "M1 to M9 at least %.1f%% blocked or pins over the %.1f um2 outline, %d shapes outside it %s" \
    $least $outline_area [llength $outside] [join [concat [lrange $outside 0 2] $thin] {, }]]

# netlist: links on the typical cells, with only physical cells left without a timing view
foreach vt $vt_names {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $views/$design.v
sta::redirect_string_begin
set linked [expr {![catch {link_design $design}]}]
set text [sta::redirect_string_end]
set unknown [lmap {match name} [regexp -all -inline {module (\S+) not found} $text] { set name }]
set timed_unknown [lsearch -all -inline -not -regexp [lsort -unique $unknown] {^(FILLER|DECAP|TAPCELL)}]
set wrong {}
dict for {name entry} $signals {
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    lappend wrong "$name missing"
  } elseif {[get_property $port direction] ne [string tolower [lindex $entry 0]]} {
    lappend wrong "$name [get_property $port direction]"
  }
}
set count [llength [get_ports *]]
verdict netlist [expr {$linked && ![llength $timed_unknown] && ![llength $wrong] && $count == [dict size $signals]}] \
  "$count ports [join [concat [lrange $wrong 0 4] [lmap name $timed_unknown { string cat "no view of $name" }]] {, }]"

# parasitics: each file reads cleanly and leaves no driver with loads unannotated
foreach corner $corners {
  sta::redirect_string_begin
  read_spef $views/${design}_$corner.spef
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set warnings [regexp -all -line -inline {^Warning.*$} $text]
  set loaded {}
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {![llength $net] || $net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set port_loads [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $port_loads]} {
      lappend loaded $name
    }
  }
  verdict spef-$corner [expr {![llength $warnings] && ![llength $loaded]}] \
    "[llength $warnings] warnings, [llength $loaded] loaded drivers unannotated [join [concat [lrange $warnings 0 2] [lrange $loaded 0 4]] {, }]"
}

# constraints of both modes read against the netlist without a warning
set ::clock_tree_built 1
foreach mode {func shift} {
  sta::redirect_string_begin
  set status [catch {read_sdc $views/$design.$mode.sdc} message]
  set text [sta::redirect_string_end]
  set warnings [regexp -all -line -inline {^(?:Warning|Error).*$} $text]
  verdict sdc-$mode [expr {!$status && ![llength $warnings]}] "[join [lrange [concat $warnings [expr {$status ? $message : {}}]] 0 2] {, }]"
}

# liberty: loads, one cell, every signal port with its direction, supply pins, its own corner's clock tree
set insertion {}
foreach corner $corners {
  set file $views/${design}_$corner.lib
  read_liberty $file
  set library ${design}_$corner
  if {[sta::find_liberty $library] eq "NULL"} {
    verdict liberty-$corner 0 "no library $library in $file"
    continue
  }
  set wrong {}
  set found 0
  foreach pin [get_lib_pins -quiet $library/$design/*] {
    if {[$pin is_bus]} continue
    incr found
    set name [get_name $pin]
    if {![dict exists $signals $name]} {
      lappend wrong "$name not a port"
    } elseif {[get_property $pin direction] ne [string tolower [lindex [dict get $signals $name] 0]]} {
      lappend wrong "$name [get_property $pin direction]"
    }
  }
  dict for {name entry} $signals {
    if {![llength [get_lib_pins -quiet $library/$design/$name]]} {
      lappend wrong "$name missing"
    }
  }
  set text [read_text $file]
  foreach supply [dict keys [dict filter $ports script {name entry} { expr {[lindex $entry 1] in {POWER GROUND}} }]] {
    if {![string match "*pg_pin(\"$supply\")*" $text]} {
      lappend wrong "no supply pin $supply"
    }
  }
  verdict liberty-$corner [expr {![llength $wrong]}] "$found pins of [dict size $signals] signal ports [join [lrange $wrong 0 4] {, }]"

  set values [regexp -all -inline {max_clock_tree_path;\s+cell_rise\([^)]*\) \{\s+values\("([0-9.]+)} $text]
  set firsts [lmap {match value} $values { set value }]
  if {[llength $firsts]} {
    dict set insertion $corner [tcl::mathfunc::max {*}$firsts]
  }
}
set ordered [expr {[dict size $insertion] == 3}]
if {$ordered} {
  set ordered [expr {[dict get $insertion SS] > [dict get $insertion TT] && [dict get $insertion TT] > [dict get $insertion FF]}]
}
verdict liberty-corners $ordered "largest clock insertion (ps) by corner: $insertion"

if {$failures} {
  error "$failures checks of the hand-off views failed"
}
puts "views check: every view passed"
