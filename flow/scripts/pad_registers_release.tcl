# Output registers from their fixed spots to the nearest legal sites; the
# diodes reserved in the channel bands (tapcell.tcl) stay fixed
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![string match channel_diode_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
