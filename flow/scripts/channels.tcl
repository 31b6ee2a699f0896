# Pin-facing macro channels and their diode bands
#
# A macro whose pin edge faces another macro across a channel narrower than
# twice the halo plus the slack below is reached only through the channel's
# mouth, so its input nets run for hundreds of um on one layer along the
# channel with no cell nearby that can take an antenna diode. The macro
# placement leaves a band of rows in the middle of each such channel, clear of
# both halos, and at global routing the band takes one diode beside each input
# pin that faces it. A placement blockage over the band does not serve: the
# tie cells of the macro's constant inputs are put beside their pins, and from
# a blocked band the nearest legal row is more than the detailed placer's 100
# rows away.
#
# Returns one entry for each band: {x0 y0 x1 y1 pin_macro facing_macro}, in
# database units, with pin_macro the macro whose pins face the band.

set ::channel_halo 40.0
set ::channel_slack 30.0

proc channel_bands {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::channel_halo * $dbu)}]
  set widest [expr {round((2 * $::channel_halo + $::channel_slack) * $dbu)}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set bands {}
  foreach pin_macro $macros {
    set orient [$pin_macro getOrient]
    # The kit's SRAMs have their signal pins on the bottom edge, which MX turns up
    if {$orient eq "R0"} {
      set facing_down 1
    } elseif {$orient eq "MX"} {
      set facing_down 0
    } else {
      continue
    }
    set pb [$pin_macro getBBox]
    foreach other $macros {
      if {$other eq $pin_macro} {
        continue
      }
      set ob [$other getBBox]
      set x0 [expr {max([$pb xMin], [$ob xMin], [$core xMin])}]
      set x1 [expr {min([$pb xMax], [$ob xMax], [$core xMax])}]
      if {$x1 <= $x0} {
        continue
      }
      if {$facing_down} {
        set gap [expr {[$pb yMin] - [$ob yMax]}]
        set y0 [expr {[$ob yMax] + $halo}]
        set y1 [expr {[$pb yMin] - $halo}]
      } else {
        set gap [expr {[$ob yMin] - [$pb yMax]}]
        set y0 [expr {[$pb yMax] + $halo}]
        set y1 [expr {[$ob yMin] - $halo}]
      }
      if {$gap <= 0 || $gap > $widest || $y1 <= $y0} {
        continue
      }
      lappend bands [list $x0 $y0 $x1 $y1 $pin_macro $other]
    }
  }
  return $bands
}

# Rows lying wholly inside a band, nearest the pin macro's edge first, or
# farthest from it first with far set
proc band_rows {band {far 0}} {
  lassign $band x0 y0 x1 y1 pin_macro facing
  set pin_box [$pin_macro getBBox]
  set pin_y [expr {[$pin_box yMin] > $y1 ? [$pin_box yMin] : [$pin_box yMax]}]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}] $row]
    }
  }
  if {[llength $rows] == 0} {
    utl::error FLW 922 "the channel band under [$pin_macro getName] holds no row"
  }
  set order [expr {$far ? "-decreasing" : "-increasing"}]
  return [lmap entry [lsort -integer $order -index 0 $rows] {lindex $entry 1}]
}

# The pin macro's connected input pins across a band, as {run x iterm},
# farthest from the channel's mouth first, since their wires run longest
# along the channel. A band end at the core's edge is closed.
proc band_input_pins {band} {
  lassign $band x0 y0 x1 y1 pin_macro facing
  set core [[ord::get_db_block] getCoreArea]
  set open_ends {}
  if {$x0 > [$core xMin]} {
    lappend open_ends $x0
  }
  if {$x1 < [$core xMax]} {
    lappend open_ends $x1
  }
  set pins {}
  foreach iterm [$pin_macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x >= $x0 && $x <= $x1} {
      set run [tcl::mathfunc::min {*}[lmap end $open_ends {expr {abs($x - $end)}}]]
      lappend pins [list $run $x $iterm]
    }
  }
  return [lsort -integer -decreasing -index 0 $pins]
}

# Taken x spans of each row of a band: {row {{x0 x1} ...} ...}
proc band_taken {band rows} {
  lassign $band x0 y0 x1 y1
  set taken [dict create]
  foreach row $rows {
    dict set taken $row {}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    foreach row $rows {
      set rbox [$row getBBox]
      if {[$box yMin] < [$rbox yMax] && [$box yMax] > [$rbox yMin]} {
        dict lappend taken $row [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $taken
}

# The free site nearest x for a cell of the given width, in the rows in their
# order, within reach of x: {row left}, or an empty list
proc band_free_site {band rows taken x width reach} {
  lassign $band x0 y0 x1 y1
  foreach row $rows {
    set rbox [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set rx0 [expr {max([$rbox xMin], $x0)}]
    set rx1 [expr {min([$rbox xMax], $x1)}]
    set origin [$rbox xMin]
    set centre [expr {$origin + (($x - $width / 2 - $origin) / $site_width) * $site_width}]
    for {set step 0} {$step * $site_width <= $reach} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$centre + $sign * $step * $site_width}]
        set right [expr {$left + $width}]
        if {$left < $rx0 || $right > $rx1} {
          continue
        }
        set free 1
        foreach span [dict get $taken $row] {
          if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          return [list $row $left]
        }
      }
    }
  }
  return {}
}

# A fixed diode on a site that band_free_site found
proc band_place_diode {site name} {
  lassign $site row left
  set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $diode setOrient [$row getOrient]
  $diode setLocation $left [[$row getBBox] yMin]
  $diode setPlacementStatus FIRM
  return $diode
}
