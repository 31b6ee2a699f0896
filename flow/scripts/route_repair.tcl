# Timing repair on global-route parasitics

estimate_parasitics -global_routing
global_route -start_incremental

# Slow edges on the global routes
# Slew and capacitance were repaired after the tree on placement estimates,
# whose Steiner trees cross the macros. A net that joins the pins of two
# stacked SRAMs runs round the lower one through the channel's mouth: on r7
# the address A_ADDR[4] of CIR0 and CIR1 was about 1 mm of wire from a
# buf_1 and reached 2.27 ns against the SRAM's 0.595 ns, and CIR output
# registers drove up to 416 fF. The flow's repair_design visits all 53,000
# nets here (17 minutes), so only the nets whose edge the global routes show
# near or over the bars get the resizer's repair of one net, which changes a
# net only where it misses its limits less the margin: macro inputs over
# 0.3 ns (the SRAMs allow 0.38 ns at some pins, 0.595 ns at most) and any
# driver over 1.5 ns (the ECO's bar for slow edges, eco_drive.tcl). On r8's
# tree this took 4 minutes, added 100 cells, brought A_ADDR[4] from
# 1.31 ns to 0.16 ns, and left 3 macro pins within 0.02 ns over.
set slow_nets {}
set block [ord::get_db_block]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
      || [[[$driver getInst] getMaster] isPad] || [string match radio_delay_* [[$driver getInst] getName]]} {
    continue
  }
  set slow 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set is_macro_input [expr {[$iterm isInputSignal] && [[$inst getMaster] isBlock]}]
    if {!$is_macro_input && $iterm ne $driver} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin slew_max] > ($is_macro_input ? 0.3 : 1.5)} {
      set slow 1
      break
    }
  }
  if {$slow} {
    lappend slow_nets [$net getName]
  }
}
set cells_before [llength [$block getInsts]]
# The placer's grid that the resizer legalizes new buffers on is set up by
# detailed_placement (the placement is legal already, so nothing moves)
detailed_placement
set max_wire [rsz::check_max_wire_length 0 false]
foreach name $slow_nets {
  rsz::repair_net_cmd [get_nets $name] $max_wire $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
}
utl::info FLW 926 "[llength $slow_nets] nets with slow edges on the global routes repaired, [expr {[llength [$block getInsts]] - $cells_before}] cells added"
# The radio capture chains are set by design and held (post_cts.tcl), so
# repair does not see them
set radio_chains [get_cells -quiet radio_delay_*]
set_disable_timing $radio_chains
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
unset_disable_timing $radio_chains
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
