# Output registers fixed at the core edge facing their pads, and SRAM output
# registers beside their pins, before global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hooks run inside a procedure, so the procedures below share these globally
set ::core [$block getCoreArea]
set halo [expr {40 * $dbu}]
set ::site_width [expr {round(0.48 * $dbu)}]
set ::row_height [expr {round(3.78 * $dbu)}]
set core $::core
set site_width $::site_width
set row_height $::row_height

proc is_register {inst} {
  return [regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]
}

# Registers in the fan-in of a pin, through at most two gates
proc source_registers {pin depth} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isPad]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[source_registers $input [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Keep-out boxes: macros with their halos, and the diodes reserved in the
# channel bands (tapcell.tcl)
set ::blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend ::blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[string match channel_diode_* [$inst getName]]} {
    lappend ::blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc is_free {x0 y0 x1 y1} {
  global blocked core
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# Nearest free site from a point on the core edge, walking along the edge
# and then inward one row at a time. With rows given, the walk goes outward
# along the edge and tries that many rows inward at each step, so that an
# SRAM's output registers form a block under its pins. Row by row, CTX's
# registers on r9 stood up to 523 um along the row from their pins, and its
# A_DOUT[2] drove 65 fF against 64 fF (r10: 11 um at most).
proc nearest_site {x y width inward {rows 0}} {
  global core site_width row_height
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  if {$rows > 0} {
    for {set step 0} {$step < 4000} {incr step} {
      foreach sign {1 -1} {
        set px [expr {$x + $sign * $step * $site_width}]
        for {set depth 0} {$depth < $rows} {incr depth} {
          set py [expr {$y + ($inward eq "up" ? $depth : -$depth) * $row_height}]
          if {[is_free $px $py [expr {$px + $width}] [expr {$py + $row_height}]]} {
            return [list $px $py]
          }
        }
      }
    }
    return {}
  }
  for {set depth 0} {$depth < 400} {incr depth} {
    for {set step 0} {$step < 4000} {incr step} {
      foreach sign {1 -1} {
        if {$inward in {up down}} {
          set px [expr {$x + $sign * $step * $site_width}]
          set py [expr {$y + ($inward eq "up" ? $depth : -$depth) * $row_height}]
        } else {
          set px [expr {$x + ($inward eq "right" ? $depth : -$depth) * $site_width * 8}]
          set py [expr {$y + $sign * $step * $row_height}]
        }
        if {[is_free $px $py [expr {$px + $width}] [expr {$py + $row_height}]]} {
          return [list $px $py]
        }
      }
    }
  }
  return {}
}

set fixed 0
foreach pad [$block getInsts] {
  set master [[$pad getMaster] getName]
  if {![regexp {^sg13g2_IOPad(Tri)?Out} $master]} {
    continue
  }
  set registers {}
  foreach name {c2p c2p_en} {
    set pin [$pad findITerm $name]
    if {$pin ne "NULL"} {
      lappend registers {*}[source_registers $pin 2]
    }
  }

  # Start from the point of the core edge facing the pad's middle
  set box [$pad getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] >= [$core yMax]} {
    set start [list $middle_x [expr {[$core yMax] - $row_height}] down]
  } elseif {[$box yMax] <= [$core yMin]} {
    set start [list $middle_x [$core yMin] up]
  } elseif {[$box xMax] <= [$core xMin]} {
    set start [list [$core xMin] $middle_y right]
  } else {
    set start [list [expr {[$core xMax] - 40 * $site_width}] $middle_y left]
  }

  foreach name [lsort -unique [lmap register $registers {$register getName}]] {
    set register [$block findInst $name]
    if {[$register getPlacementStatus] eq "FIRM"} {
      continue
    }
    lassign $start x y inward
    set width [[$register getMaster] getWidth]
    set site [nearest_site $x $y $width $inward]
    if {$site eq ""} {
      utl::error FLW 941 "no free site near [$pad getName] for [$register getName]"
    }
    $register setLocation {*}$site
    $register setPlacementStatus FIRM
    lappend ::blocked [list {*}$site [expr {[lindex $site 0] + $width}] [expr {[lindex $site 1] + $row_height}]]
    incr fixed
  }
}
utl::info FLW 942 "$fixed output registers fixed against their pads"

# The first register of each SRAM output beside its pin, outside the halo,
# because a DOUT pin drives only 64 fF
set fixed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] < $middle_y} {
      set start [list $x [expr {[$box yMin] - $halo - $row_height}] down]
    } else {
      set start [list $x [expr {[$box yMax] + $halo}] up]
    }
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {![$load isInputSignal] || ![is_register $register] || [$register getPlacementStatus] eq "FIRM"} {
        continue
      }
      set site [nearest_site {*}[lrange $start 0 1] [[$register getMaster] getWidth] [lindex $start 2] 8]
      if {$site eq ""} {
        utl::error FLW 943 "no free site near [$macro getName] for [$register getName]"
      }
      $register setLocation {*}$site
      $register setPlacementStatus FIRM
      lappend ::blocked [list {*}$site [expr {[lindex $site 0] + [[$register getMaster] getWidth]}] [expr {[lindex $site 1] + $row_height}]]
      incr fixed
    }
  }
}
utl::info FLW 944 "$fixed SRAM output registers fixed beside their pins"
