# Hold misses that repair left, mended before detailed routing

# Falling-edge radio captures sit in a narrow window: their clock comes
# through the pad's slow fall arc, their data through its fast rise arc.
# Repair stops short of some of them (RSZ-0064) although setup has room, so
# each register input still short of hold gets one delay cell of its own.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
estimate_parasitics -global_routing
set mended 0
global_route -start_incremental
sta::redirect_string_begin
report_checks -path_delay min -slack_max 0.02 -group_path_count 200 -endpoint_path_count 1 -format end
set table [sta::redirect_string_end]
set short {}
foreach line [split $table "\n"] {
  if {[regexp {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> name hold_slack]} {
    set pin [get_pins $name]
    lappend short [list $pin $hold_slack [get_property $pin slack_max]]
  }
}
foreach entry $short {
  lassign $entry pin hold_slack setup_slack
  if {$setup_slack < 0.5} {
    utl::warn FLW 980 "[get_full_name $pin]: hold slack [format %.3f $hold_slack] ns, no setup room for a delay cell"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  # The radio capture chains are set by design
  if {[$net isDoNotTouch]} {
    continue
  }
  set delay [odb::dbInst_create $block $delay_master hold_mend_$mended]
  $delay setLocation {*}[[$iterm getInst] getLocation]
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block hold_mend_${mended}_net]
  $iterm disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed
  $iterm connect $delayed
  incr mended
}
detailed_placement

# A delay cell ahead of an SRAM pin takes the pin off its diode's net
source $::env(FLOW_SCRIPTS)/macro_diodes.tcl
macro_diodes hold_diode
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 981 "$mended register inputs got a delay cell for hold"

# No repair follows but the antenna rounds after detailed routing, whose
# diodes may go on held nets too, so the nets are released here
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
report_worst_slack -min
