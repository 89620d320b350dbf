# the spare cell plan: mix, threshold voltage, grid, keep-outs, channels and the control logic that gets more
# clusters; read by the spare stage and by the spare check

# every cluster holds this mix (kind, master without its threshold suffix, count), one scan flip-flop and two
# ties; x1 and x2 drives, so that a spare can drive a few tens of um of wire
set spare_mix {
  inv INVx2 2
  buf BUFx2 4
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  and2 AND2x2 3
  or2 OR2x2 1
  ao21 AO21x1 1
  oa21 OA21x2 1
  ao22 AO22x1 1
  xnor2 XNOR2x2 1
}
set spare_flop SDFHx1
set spare_tie_hi TIEHIx1
set spare_tie_lo TIELOx1
# low threshold voltage, the faster of the two that most of the logic uses; a metal-only change cannot swap it
set spare_vt L

# the grid's pitch keeps every point of the core within 21.2 um of a grid point; a point in a keep-out takes the
# nearest free place within the search radius
set spare_pitch 30.0
set spare_search 12.0
# the reach that the spare check measures, and what the stage keeps in hand for the legalizer
set spare_reach 25.0
set spare_allowance 3.0
# the hold-buffer band along an SRAM's pin edge, from the macro's edge, halo included
set spare_pin_band 8.0
# macros facing each other across at most this gap form a channel
set spare_channel_gap 25.0

# control logic: region, register pattern, clusters
set spare_pool_registers {^u_pool\.(phase|zero|sum_frames|result_valid|write_pointer|held_count|issue_address|issue_remaining|collecting|issuing|unit_walk)(\[[0-9]+\])?\$}
set spare_control [list \
  pool $spare_pool_registers 9 \
  sequencer {^u_sequencer\.} 2 \
  intake {^u_intake\.} 2 \
  apb {^u_(apb|regs)\.} 2]
# regions whose flip-flop sits on an ungated leaf of clk
set spare_ungated_regions [lmap {region pattern count} $spare_control {set region}]

# within spare_pool_reach of the pool's control registers: release 1.2's ECO 1 mapped onto the mix by kind
# (its AND3, AND4 and NOR3 rebuilt from two-input gates, the AND2x4 as an AND2, its 30 tap buffers as buffers)
set spare_pool_reach 15.0
set spare_pool_needs {nor2 11 ao21 8 ao22 7 xnor2 6 and2 22 or2 5 nand2 3 oa21 1 inv 3 buf 30 flop 2}

proc spare_mean {points index} {
  set sum 0.0
  foreach point $points {
    set sum [expr {$sum + [lindex $point $index]}]
  }
  return [expr {$sum / max(1, [llength $points])}]
}

# macro boxes in database units with the halo, and the band along each pin edge
proc spare_keepouts {block} {
  global macro_halo spare_pin_band
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($macro_halo * $dbu)}]
  set band [expr {round($spare_pin_band * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    lappend boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        incr sum $x
        incr count
      }
    }
    if {!$count} {
      error "[$inst getName] has no placed signal pin"
    }
    if {$sum / $count < ($x0 + $x1) / 2} {
      lappend boxes [list [expr {$x0 - $band}] [expr {$y0 - $halo}] $x0 [expr {$y1 + $halo}]]
    } else {
      lappend boxes [list $x1 [expr {$y0 - $halo}] [expr {$x1 + $band}] [expr {$y1 + $halo}]]
    }
  }
  return $boxes
}

# SRAM channels: a point with a macro on either side across at most spare_channel_gap, left and right or below
# and above; a macro counts as beside the point over its span widened by spare_channel_overlap, so that the
# crossings between stacked macros count too
set spare_channel_overlap 4.0
proc spare_channels {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {round($::spare_channel_gap * $dbu)}] [expr {round($::spare_channel_overlap * $dbu)}] $macros]
}

proc spare_in_channel {channels x y} {
  lassign $channels gap overlap macros
  set left 0
  set right 0
  set below 0
  set above 0
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$y >= $y0 - $overlap && $y <= $y1 + $overlap} {
      if {$x >= $x1 && $x - $x1 <= $gap} {
        set left 1
      }
      if {$x <= $x0 && $x0 - $x <= $gap} {
        set right 1
      }
    }
    if {$x >= $x0 - $overlap && $x <= $x1 + $overlap} {
      if {$y >= $y1 && $y - $y1 <= $gap} {
        set below 1
      }
      if {$y <= $y0 && $y0 - $y <= $gap} {
        set above 1
      }
    }
  }
  return [expr {($left && $right) || ($below && $above)}]
}
