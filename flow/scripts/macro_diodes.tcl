# Antenna diodes beside the SRAMs' pins
#
# On the layout a diode or driver protects a gate only from the metal that
# joins the two, while the kit's deck credits a diode anywhere on the net,
# and the router's check passed such nets too. An SRAM's own Metal2 already
# takes up to 41% of the limit on an input. Every SRAM input therefore gets
# a fixed sg13g2_antennanp on the nearest free site beyond the macro's halo,
# and every cell input that an SRAM output drives gets one beside it, unless
# the net has a diode there already. An input driven by a tie cell within
# reach needs none, since its net is that short jumper alone and the tie
# cell's own junction sits at its end.
#
# macro_diodes returns the nets that got a diode. Fill cells count as free
# sites, and any under a new diode is removed.

# A diode counts as beside a pin as far as a new one may be placed from
# it, so that a second pass adds none
set ::macro_diode_halo 40.0
set ::macro_diode_pin_search 60.0
set ::macro_diode_load_search 30.0

proc macro_diode_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A diode on the net within reach of the point, or a tie cell that drives
# the pin alone
proc macro_diode_present {net x y reach with_tie} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    set tie [expr {$with_tie && [string match sg13g2_tie* $name] && [llength [$net getITerms]] == 2}]
    if {$name eq "sg13g2_antennanp" || $tie} {
      lassign [macro_diode_centre [[$iterm getInst] getBBox]] dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $reach} {
        return 1
      }
    }
  }
  return 0
}

# Rows by their bottom edge, the spans taken in each (sorted by left edge)
# and the fill cells in each
proc macro_diode_occupancy {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $row]
  }
  set height [[[lindex [dict get $rows [lindex [dict keys $rows] 0]] 0 2] getSite] getHeight]
  set taken [dict create]
  set fill [dict create]
  foreach y [dict keys $rows] {
    dict set taken $y {}
    dict set fill $y {}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
      if {![dict exists $taken $y]} {
        continue
      }
      if {[$master getType] eq "CORE_SPACER"} {
        dict lappend fill $y $inst
      } else {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach y [dict keys $rows] {
      if {$y + $height > [$box yMin] && $y < [$box yMax]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach y [dict keys $taken] {
    dict set taken $y [lsort -integer -index 0 [dict get $taken $y]]
  }
  return [list $rows $taken $fill]
}

# Nearest free site to a point, by the gaps between taken spans:
# {row left distance}, or an empty list
proc macro_diode_site {rows taken x y width reach} {
  set best {}
  set best_distance [expr {$reach + 1}]
  foreach row_y [dict keys $rows] {
    set spans [dict get $taken $row_y]
    foreach segment [dict get $rows $row_y] {
      lassign $segment rx0 rx1 row
      set site_width [[$row getSite] getWidth]
      set dy [expr {abs($row_y + [[$row getSite] getHeight] / 2 - $y)}]
      if {$dy >= $best_distance} {
        continue
      }
      set low [expr {max($rx0, $x - $best_distance)}]
      set high [expr {min($rx1, $x + $best_distance)}]
      if {$high - $low < $width} {
        continue
      }

      # Gaps between the spans that reach into [low, high]
      set start [lsearch -sorted -bisect -integer -index 0 $spans [expr {$low - 100000}]]
      set edge $low
      set gaps {}
      for {set i [expr {max($start, 0)}]} {$i < [llength $spans]} {incr i} {
        lassign [lindex $spans $i] s0 s1
        if {$s1 <= $edge} {
          continue
        }
        if {$s0 >= $high} {
          break
        }
        if {$s0 > $edge} {
          lappend gaps [list $edge $s0]
        }
        set edge [expr {max($edge, $s1)}]
      }
      if {$edge < $high} {
        lappend gaps [list $edge $high]
      }

      foreach gap $gaps {
        lassign $gap g0 g1
        set first [expr {$rx0 + (($g0 - $rx0 + $site_width - 1) / $site_width) * $site_width}]
        set last [expr {$rx0 + (($g1 - $width - $rx0) / $site_width) * $site_width}]
        if {$last < $first} {
          continue
        }
        set left [expr {$rx0 + (($x - $width / 2 - $rx0) / $site_width) * $site_width}]
        set left [expr {min(max($left, $first), $last)}]
        set distance [expr {$dy + abs($left + $width / 2 - $x)}]
        if {$distance < $best_distance} {
          set best [list $row $left $distance]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

proc macro_diodes {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set halo [expr {round($::macro_diode_halo * $dbu)}]
  set pin_search [expr {round($::macro_diode_pin_search * $dbu)}]
  set pin_reach [expr {$halo + $pin_search}]
  set load_reach [expr {round($::macro_diode_load_search * $dbu)}]

  # Points that need a diode: {net x y}
  set wanted {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      lassign [macro_diode_centre [$iterm getBBox]] x y
      if {[$iterm isInputSignal]} {
        if {![macro_diode_present $net $x $y $pin_reach 1]} {
          # Just beyond the halo, off the edge that holds the pin
          if {$y - [$box yMin] < [$box yMax] - $y} {
            set y [expr {[$box yMin] - $halo}]
          } else {
            set y [expr {[$box yMax] + $halo}]
          }
          lappend wanted [list $net $x $y $iterm $pin_search]
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_master [[$load getInst] getMaster]
          if {![$load isInputSignal] || [$load_master isBlock] || [$load_master getName] eq "sg13g2_antennanp"} {
            continue
          }
          lassign [macro_diode_centre [$load getBBox]] lx ly
          if {![macro_diode_present $net $lx $ly $load_reach 0]} {
            lappend wanted [list $net $lx $ly $load $load_reach]
          }
        }
      }
    }
  }

  lassign [macro_diode_occupancy] rows taken fill
  set changed [dict create]
  set added 0
  set missed 0
  set index 0
  set farthest 0
  foreach entry $wanted {
    lassign $entry net x y iterm search
    set site [macro_diode_site $rows $taken $x $y $width $search]
    if {$site eq ""} {
      utl::warn FLW 931 "no free site within [expr {$search / $dbu}] um for the diode of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr missed
      continue
    }
    lassign $site row left distance
    set farthest [expr {max($farthest, $distance)}]
    set bottom [[$row getBBox] yMin]
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$index]
    $diode setOrient [$row getOrient]
    $diode setLocation $left $bottom
    $diode setPlacementStatus FIRM
    [$diode findITerm A] connect $net
    set spans [linsert [dict get $taken $bottom] 0 [list $left [expr {$left + $width}]]]
    dict set taken $bottom [lsort -integer -index 0 $spans]
    dict set changed [$net getName] $net
    incr added

    # Fill under the new diode
    set kept {}
    foreach other [dict get $fill $bottom] {
      set other_box [$other getBBox]
      if {[$other_box xMax] > $left && [$other_box xMin] < $left + $width} {
        odb::dbInst_destroy $other
      } else {
        lappend kept $other
      }
    }
    dict set fill $bottom $kept
  }
  utl::info FLW 930 "$added SRAM pin diodes added on [dict size $changed] nets, at most [format %.1f [expr {$farthest / double($dbu)}]] um from their place, $missed without a site"
  return [dict values $changed]
}
