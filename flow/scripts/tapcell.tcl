# Rows cut around every macro and its halo, without slivers
cut_rows -halo_width_x 40 -halo_width_y 40 -row_min_width 20

# Diode bands in the pin-facing channels. Before any cell is placed, each
# band reserves one fixed sg13g2_antennanp for each input pin that faces it,
# in the rows farthest from the pins first (the SRAM output registers take
# the rows beside the pins), at the site nearest the pin's x. The diodes stay
# unconnected until global routing joins each to its pin's net
# (channel_diodes.tcl), so that the placer cannot fill the band's sites with
# logic first: on r8 the band under CIR0 was 89% full after placement and 69
# of its pins got no diode.
source $::env(FLOW_SCRIPTS)/channels.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set reach [expr {round(200 * $dbu)}]
set count 0
foreach band [channel_bands] {
  lassign $band x0 y0 x1 y1 pin_macro facing
  set rows [band_rows $band 1]
  set taken [band_taken $band $rows]
  set reserved 0
  foreach entry [band_input_pins $band] {
    lassign $entry run x iterm
    set site [band_free_site $band $rows $taken $x $diode_width $reach]
    if {$site eq ""} {
      utl::warn FLW 925 "no site in the band for the diode of [$pin_macro getName]/[[$iterm getMTerm] getName]"
      continue
    }
    band_place_diode $site channel_diode_$count
    lassign $site row left
    dict lappend taken $row [list $left [expr {$left + $diode_width}]]
    incr count
    incr reserved
  }
  utl::info FLW 920 "diode band [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] for [$pin_macro getName] facing [$facing getName]: $reserved diode sites reserved"
}
