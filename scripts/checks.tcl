source flow/settings.tcl

# a tree is built once every load of each clock port is a buffer or an inverter
proc clock_tree_present {} {
  set block [ord::get_db_block]
  foreach port {clk pclk} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV|CK)} [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}

# DATABASE at one corner, with SDC (default the functional one) and SPEF (default estimated from placement)
proc load_for_timing {corner} {
  global corner_tags func_sdc
  set_thread_count $::env(THREADS)
  set corner_tags [dict create $corner [dict get $corner_tags $corner]]
  read_libraries
  read_db $::env(DATABASE)

  # the port delays follow the tree, so the constraints must know of it before they are read
  set built [clock_tree_present]
  if {$built} {
    set ::clock_tree_built 1
  }
  set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : $func_sdc}]
  read_sdc $sdc
  set_wire_values
  if {$built} {
    set_propagated_clock [all_clocks]
  }
  # parasitics from SPEF when given, extracted once routed, estimated before
  global platform parasitics
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "read from [file tail $::env(SPEF)]"
  } elseif {[routed]} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set parasitics extracted
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  return $built
}

proc routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc output_file {default} {
  set file [expr {[info exists ::env(OUTPUT)] && $::env(OUTPUT) ne "" ? $::env(OUTPUT) : $default}]
  file mkdir [file dirname $file]
  return $file
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}
