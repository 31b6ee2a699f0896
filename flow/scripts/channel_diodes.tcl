# One antenna diode beside each macro input pin that faces a channel
#
# After timing repair on the global routes, so that no buffer comes between
# a pin and its diode, and before the flow's own antenna repair. Each input
# pin facing a channel band (channels.tcl) is joined to the nearest of the
# diodes that the floorplan reserved in the band (tapcell.tcl); a pin left
# without one gets a new fixed sg13g2_antennanp on the nearest free site of
# the band, nearest row to the pin first. The router joins each diode to its
# pin's wire inside the channel, before that wire reaches the channel's
# mouth. Reserved diodes left over are removed.

source $::env(FLOW_SCRIPTS)/channels.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set reach [expr {round(200 * $dbu)}]

set bands [channel_bands]
if {[llength $bands] == 0} {
  utl::error FLW 921 "no pin-facing channel found: the macro placement leaves none"
}

# Reserved diodes: unconnected, named by the floorplan
set spare {}
foreach inst [$block getInsts] {
  if {[string match channel_diode_* [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
    lappend spare $inst
  }
}

global_route -start_incremental
set joined 0
set added 0
foreach band $bands {
  lassign $band x0 y0 x1 y1 pin_macro facing
  set rows [band_rows $band]
  set taken ""
  foreach entry [band_input_pins $band] {
    lassign $entry run x iterm
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Nearest reserved diode inside this band
    set best ""
    set best_distance 0
    foreach diode $spare {
      set box [$diode getBBox]
      if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
        continue
      }
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $diode
        set best_distance $distance
      }
    }
    if {$best ne "" && $best_distance <= $reach + ($y1 - $y0) + abs($pin_y - ($y0 + $y1) / 2)} {
      [$best findITerm A] connect [$iterm getNet]
      set spare [lsearch -all -inline -not -exact $spare $best]
      incr joined
      continue
    }

    # No reserved diode within reach: a free site of the band
    if {$taken eq ""} {
      set taken [band_taken $band $rows]
    }
    set site [band_free_site $band $rows $taken $x $diode_width $reach]
    if {$site eq ""} {
      utl::warn FLW 923 "no free site within 200 um for the diode of [$pin_macro getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set diode [band_place_diode $site channel_diode_added_$added]
    [$diode findITerm A] connect [$iterm getNet]
    lassign $site row left
    dict lappend taken $row [list $left [expr {$left + $diode_width}]]
    incr added
  }
}
foreach diode $spare {
  odb::dbInst_destroy $diode
}
global_connect
global_route -end_incremental
utl::info FLW 924 "[expr {$joined + $added}] channel diodes for [llength $bands] channels: $joined reserved, $added added, [llength $spare] unused reserved removed"
