source flow/settings.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $::env(START_DATABASE)
set clock_tree_built 1
read_sdc $func_sdc
set_wire_values
set block [ord::get_db_block]

# nets of the release 1.3 netlist that the change taps, each with the cell and pin that drives it. The register 1
# decode is made again from a copy of address bit 2 and the register block's own test of bits 5 to 3, both with
# slack, because the full decode lies on the block's worst paths (the read data of the register block), which lost
# 5 ps when it was tapped. No tapped net has wires above M5, so that those layers keep their masks
set taps {
  address_2_n       net4323         rebuffer4323  Y
  address_5_3_any   u_regs._1356_   u_regs._3232_ Y
  no_block_write    u_regs._1746_   u_regs._3622_ Y
  not_reset         net3694         rebuffer3694  Y
  write_data_1      _0158_          u_apb._0466_  Y
  read_in_block     u_regs._1831_   u_regs._3707_ Y
  read_data_1_term  u_regs._1809_   u_regs._3685_ Y
  unit_walk_n       u_pool._0845_   {u_pool.unit_walk$_SDFFE_PP0P_} QN
}
foreach {role name driver pin} $taps {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "tap $role: no net $name"
  }
  set found 0
  foreach iterm [$net getITerms] {
    set inst_name [string map {\\ {}} [[$iterm getInst] getName]]
    if {$inst_name eq $driver && [[$iterm getMTerm] getName] eq $pin && [$iterm isOutputSignal]} {
      set found 1
    }
  }
  if {!$found} {
    error "tap $role: $name is not driven by $driver/$pin"
  }
  set tap($role) $net
}

# The register stands 42 um toward the pool from RUN, in the grid cluster on the way, on the ungated leaf
# clknet_leaf_89_clk, whose wires stay below M6. From a spare beside RUN on RUN's own leaf, 104 um from the pool, the
# path into the pool's restart terms missed by 6 ps at the placement
set register_clock [$block findNet clknet_leaf_89_clk]
if {$register_clock eq "NULL"} {
  error "no clock leaf clknet_leaf_89_clk"
}
set net $register_clock
for {set depth 0} {$depth < 20} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} break
  if {[string match ICG* [[$driver getMaster] getName]]} {
    error "clknet_leaf_89_clk is gated by [$driver getName]"
  }
  set net [[$driver findITerm A] getNet]
}
if {[$net getName] ne "clk"} {
  error "clknet_leaf_89_clk does not reach the clk port through buffers"
}

# the spares that the change takes, with what each implements
set spares {
  spare12_flop_0  "CONTROL.WEIGHTED_ONLY register (QN holds its complement)"
  spare12_inv_0   "WEIGHTED_ONLY from the register's QN, toward the pool"
  spare12_inv_1   "WEIGHTED_ONLY from the register's QN, toward the register block"
  spare42_or2_0   "not register 1 (CONTROL): address bit 2 clear or one of bits 5 to 3 set"
  spare42_nor2_0  "CONTROL write accepted: register 1 and a write accepted in the register block"
  spare42_inv_0   "no CONTROL write accepted"
  spare42_ao22_0  "next value: bit 1 of the write data on a CONTROL write, else the held value"
  spare42_and2_2  "register input: the next value, 0 in reset"
  spare42_nand2_1 "not (read accepted in the register block with WEIGHTED_ONLY set)"
  spare42_oa21_0  "read data bit 1 forced to 1 on a CONTROL read with WEIGHTED_ONLY set, through the read mux's last gate"
  spare13_inv_0   "repeater of WEIGHTED_ONLY toward the pool (inverting)"
  spare35_nand2_0 "no second walk: the unit walk under way or WEIGHTED_ONLY set, into the pool's restart terms"
}

# each pin the change connects: spare or existing cell, pin, and its new net (new nets are named eco2_ROLE)
set connections {
  spare42_or2_0   A    tap:address_2_n
  spare42_or2_0   B    tap:address_5_3_any
  spare42_or2_0   Y    new:not_register_one
  spare42_nor2_0  A    new:not_register_one
  spare42_nor2_0  B    tap:no_block_write
  spare42_nor2_0  Y    new:write_control
  spare42_inv_0   A    new:write_control
  spare42_inv_0   Y    new:keep_value
  spare42_ao22_0  A1   new:write_control
  spare42_ao22_0  A2   tap:write_data_1
  spare42_ao22_0  B1   new:keep_value
  spare42_ao22_0  B2   new:held_value
  spare42_ao22_0  Y    new:next_value
  spare42_and2_2  A    tap:not_reset
  spare42_and2_2  B    new:next_value
  spare42_and2_2  Y    new:register_input
  spare12_flop_0  D    new:register_input
  spare12_flop_0  CLK  register_clock
  spare12_inv_1   A    flop_out
  spare12_inv_1   Y    new:held_value
  spare12_inv_0   A    flop_out
  spare12_inv_0   Y    new:weighted_only
  spare42_nand2_1 A    tap:read_in_block
  spare42_nand2_1 B    new:held_value
  spare42_nand2_1 Y    new:no_set_read
  spare42_oa21_0  A1   new:not_register_one
  spare42_oa21_0  A2   new:no_set_read
  spare42_oa21_0  B    tap:read_data_1_term
  spare42_oa21_0  Y    new:read_data_1_gated
  u_regs._3686_   B    new:read_data_1_gated
  spare13_inv_0   A    new:weighted_only
  spare13_inv_0   Y    new:weighted_only_n
  spare35_nand2_0 A    tap:unit_walk_n
  spare35_nand2_0 B    new:weighted_only_n
  spare35_nand2_0 Y    new:no_second_walk
  remap7648       D    new:no_second_walk
  u_pool._5146_   C    new:no_second_walk
}

# pins of release 1.3's cells that the change moves, with the net each must leave
set moved {
  u_regs._3686_   B    u_regs._1809_
  remap7648       D    u_pool._1620_
  u_pool._5146_   C    u_pool._1620_
}
foreach {name pin from} $moved {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL" || [[[$inst findITerm $pin] getNet] getName] ne $from} {
    error "$name/$pin is not on $from"
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# the nets whose pins change, held apart so that only they are routed again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# protection comes off the used spares, their clusters' tie nets and every net they join, and goes back after
set guarded {}
proc unguard {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::guarded $object
  }
}
foreach {name text} $spares {
  set inst [find_inst $name]
  unguard $inst
  regexp {^(spare[0-9]+)_} $name -> cluster
  foreach suffix {tie_hi tie_lo} {
    unguard [$block findNet ${cluster}_$suffix]
  }
}
set flop [find_inst spare12_flop_0]
set flop_out [[$flop findITerm QN] getNet]
if {$flop_out eq "NULL"} {
  error "spare12_flop_0 drives no scan net"
}

set new_nets [dict create]
set lost [dict create]
foreach {name pin target} $connections {
  set inst [find_inst $name]
  unguard $inst
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $name/$pin"
  }
  switch -glob -- $target {
    new:* {
      set role [string range $target 4 end]
      if {![dict exists $new_nets $role]} {
        set net [odb::dbNet_create $block eco2_$role]
        $net setSigType SIGNAL
        dict set new_nets $role $net
      }
      set net [dict get $new_nets $role]
    }
    tap:* {
      set net $tap([string range $target 4 end])
    }
    register_clock {
      set net $register_clock
    }
    flop_out {
      set net $flop_out
    }
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    unguard $old
    touch $old
    dict set lost [$old getName] 1
    $iterm disconnect
  }
  unguard $net
  touch $net
  $iterm connect $net
}

foreach object $guarded {
  $object setDoNotTouch 1
}

# a touched net that lost a pin loses its wires, which still reach that pin; one that only gained pins keeps them,
# and the route stage adds the new branches
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && [dict exists $lost $name]} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
set out [open $reports/eco2_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $out $name
}
close $out
puts "eco2: [dict size $touched] nets to route, $rerouted of them with wires taken off, [dict size $new_nets] new"

# the spares used, for the spare check and the record
set out [open $reports/eco2_spares_used.csv w]
puts $out "# generated by flow/eco2_edit.tcl: the spare cells that ECO 2 connects, at their place, with what each implements"
puts $out "instance,kind,master,x_um,y_um,orientation,function"
foreach {name text} $spares {
  set inst [find_inst $name]
  regexp {^spare[0-9]+_(.+)_[0-9]+$} $name -> kind
  set box [$inst getBBox]
  puts $out [format "%s,%s,%s,%.3f,%.3f,%s,\"%s\"" $name $kind [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [$inst getOrient] $text]
}
close $out

write_db $results/7_1_eco_edit.odb
write_def $results/7_1_eco_edit.def

# timing of the change's paths before routing, on wires estimated from the placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set eco_cells [get_cells [dict keys $spares]]
report_checks -path_delay max -corner slow -through $eco_cells -group_path_count 10 -format full_clock_expanded \
  > $reports/7_1_eco_edit.setup_paths.txt
report_checks -path_delay min -corner fast -through $eco_cells -group_path_count 10 > $reports/7_1_eco_edit.hold_paths.txt
