source flow/settings.tcl
set views $results/views
if {[info exists ::env(VIEWS)] && $::env(VIEWS) ne ""} {
  set views $::env(VIEWS)
}
set corners {SS TT FF}
set modes [list func_1600 $func_sdc func $base_func_sdc shift $shift_sdc]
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

# standalone constraints: written from the grade's and mode's own constraints for this corner, no sourced file,
# no environment, every port delay a number
set delay_form {^set_(input|output)_delay -clock \S+ (-rise |-fall |-add_delay )*-(max|min) -?[0-9]+(\.[0-9]+)? \S.*$}
foreach {mode project_sdc} $modes {
  foreach corner $corners {
    set file $views/$design.$mode.$corner.sdc
    if {![file exists $file]} {
      verdict sdc-$mode-$corner 0 "no file $file"
      continue
    }
    set wrong {}
    set delays 0
    set lines [split [read_text $file] \n]
    if {[string first " from $project_sdc for the $corner corner " [lindex $lines 0]] < 0} {
      lappend wrong "written from another source: '[lindex $lines 0]'"
    }
    foreach line $lines {
      if {[regexp {^\s*#} $line]} continue
      if {[regexp {\msource\M|env\(|at_mean_arrival|mean_clock_arrival|-reference_pin|\{\*\}} $line]} {
        lappend wrong "'$line'"
      } elseif {[regexp {^\s*set_(input|output)_delay\M} $line]} {
        if {[regexp $delay_form $line]} {
          incr delays
        } else {
          lappend wrong "unparsed '$line'"
        }
      }
    }
    verdict sdc-$mode-$corner [expr {![llength $wrong] && $delays}] "$delays port delays as numbers [join [lrange $wrong 0 2] {, }]"
  }
}

# port slacks of each standalone file against the project's constraints, each read in a session of its own
# on the netlist with the corner's parasitics, as sign-off reads them
# the sessions run OpenROAD, because in this timer the arrival procedure finds no database and counts the SRAM clock
# pins into the mean, which moved its reference register and the port slacks by 1.7 ps at TT
set scratch [file join [file dirname [file normalize $views]] views_ports]
file delete -force $scratch
file mkdir $scratch
set jobs {}
foreach {mode project_sdc} $modes {
  foreach corner $corners {
    if {![file exists $views/$design.$mode.$corner.sdc]} continue
    foreach {kind sdc} [list project $project_sdc standalone $views/$design.$mode.$corner.sdc] {
      set name $kind.$mode.$corner
      lappend jobs [list $name $scratch/$name.log \
        [list THREADS=1 CORNER=$corner SDC=$sdc VIEWS=$views STANDALONE= SLACKS=$scratch/$name.txt]]
    }
  }
}

# as many sessions at once as THREADS, one thread each
set width [expr {[info exists ::env(THREADS)] ? max(1, $::env(THREADS)) : 1}]
set running {}
set failed {}
foreach job [concat $jobs [lrepeat $width {}]] {
  if {[llength $running] >= $width || ($job eq {} && [llength $running])} {
    set running [lassign $running oldest]
    lassign $oldest name channel
    if {[catch {close $channel}]} {
      dict set failed $name 1
    }
  }
  if {$job ne {}} {
    lassign $job name log settings
    lappend running [list $name [open |[list env {*}$settings openroad -no_init -no_splash -exit flow/views_sdc.tcl >& $log] w]]
  }
}

proc read_slacks {file sdc corner} {
  if {![file exists $file]} {
    return [list 0 "no file $file"]
  }
  set lines [split [string trimright [read_text $file] \n] \n]
  if {[lindex $lines 0] ne [list # $sdc $corner]} {
    return [list 0 "$file is for '[lindex $lines 0]'"]
  }
  set slacks {}
  foreach line [lrange $lines 1 end] {
    if {[catch {llength $line} count] || $count != 3} {
      return [list 0 "unparsed line '$line' in $file"]
    }
    dict set slacks [lindex $line 0] [lrange $line 1 2]
  }
  return [list 1 $slacks]
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e30}
}

set compared 0
set worst 0.0
set worst_at ""
foreach {mode project_sdc} $modes {
  foreach corner $corners {
    set standalone_sdc $views/$design.$mode.$corner.sdc
    if {![file exists $standalone_sdc]} {
      verdict ports-$mode-$corner 0 "no file $standalone_sdc"
      continue
    }
    set problems {}
    foreach kind {project standalone} sdc [list $project_sdc $standalone_sdc] {
      set name $kind.$mode.$corner
      if {[dict exists $failed $name]} {
        set last [lindex [regexp -all -line -inline {^views sdc: .*$} [read_text $scratch/$name.log]] end]
        lappend problems "$kind session failed ($last), see $scratch/$name.log"
        continue
      }
      lassign [read_slacks $scratch/$name.txt $sdc $corner] ok result
      if {$ok} {
        set $kind $result
      } else {
        lappend problems $result
      }
    }
    if {[llength $problems]} {
      verdict ports-$mode-$corner 0 [join $problems {, }]
      continue
    }
    set wrong {}
    set largest 0.0
    set largest_at ""
    set timed 0
    if {[dict size $project] != [dict size $signals] || [lsort [dict keys $project]] ne [lsort [dict keys $standalone]]} {
      lappend wrong "ports differ: [dict size $project] with the project's, [dict size $standalone] standalone, [dict size $signals] signal ports"
    }
    dict for {port values} $project {
      if {![dict exists $standalone $port]} continue
      foreach check {setup hold} value $values other [dict get $standalone $port] {
        if {$value eq $other} {
          incr timed [finite $value]
          continue
        }
        if {![finite $value] || ![finite $other]} {
          lappend wrong "$port $check $other against $value"
          continue
        }
        incr timed
        set difference [expr {abs($other - $value)}]
        if {$difference > $largest} {
          set largest $difference
          set largest_at "$port $check"
        }
        if {$difference > 0.1} {
          lappend wrong [format "%s %s %.4f against %.4f ps" $port $check $other $value]
        }
      }
    }
    incr compared $timed
    if {$largest_at eq ""} {
      set largest_at "every slack identical"
    } elseif {$largest > $worst} {
      set worst $largest
      set worst_at "$largest_at, $mode $corner"
    }
    verdict ports-$mode-$corner [expr {![llength $wrong]}] \
      [format "%d ports, %d finite setup and hold slacks, largest difference from the project's %.4f ps (%s) %s" \
        [dict size $project] $timed $largest $largest_at [join [lrange $wrong 0 4] {, }]]
  }
}
puts [format "views check ports: %d finite slacks compared in each grade and mode at every corner, largest difference %.4f ps (%s)" $compared $worst $worst_at]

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
