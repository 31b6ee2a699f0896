# Timing repair and antenna repair on the global routes

# Setup by sizing and pin swaps alone, since rebuffering here strings small
# buffers in series, then hold
source $::env(FLOW_SCRIPTS)/route_repair.tcl

# Diodes beside the macro pins that face a channel
source $::env(FLOW_SCRIPTS)/channel_diodes.tcl

# Diodes beside every other SRAM pin and the cells that SRAM outputs drive
source $::env(FLOW_SCRIPTS)/macro_diodes.tcl
global_route -start_incremental
macro_diodes macro_diode
global_connect
global_route -end_incremental

# A ratio margin leaves room for the detours of detailed routing. Diodes
# may go on held nets too (the radio pad nets and chains), which the database
# refuses while they are held (ODB-0373).
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
}
repair_antennas -iterations 5 -ratio_margin 20
foreach net $held {
  $net setDoNotTouch 1
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
