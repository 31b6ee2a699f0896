# Repair after the tree, on the database that the tree stage wrote

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Port budgets follow the final tree
set ::clock_tree_built 1
source $::env(POST_CTS_SDC_FILE)
estimate_parasitics -placement

# Slew, capacitance and fanout first, on placement parasitics, because the
# same repair after global routing legalizes after every buffer and is slow
repair_design_helper
detailed_placement
estimate_parasitics -placement

# Timing repair, both corners. The radio chains are set by design, and
# repair would try to buffer their held nets (RSZ-3009), so their arcs are
# out of its sight while it runs.
set_disable_timing [get_cells radio_delay_*]
repair_timing_helper
unset_disable_timing [get_cells radio_delay_*]

# Hold buffers crowd the strips beside the SRAM pin edges, where the SRAM
# output registers stand, and one may find no site within the default reach
if {[catch {detailed_placement}]} {
  catch {check_placement -verbose}
  utl::warn FLW 987 "detailed placement after repair failed, again with a wider reach"
  detailed_placement -max_displacement {2000 400}
}
check_placement -verbose
estimate_parasitics -placement

# Radio capture margins as built
proc pin_slack {pin scene side} {
  set path [find_timing_paths -to $pin -path_delay $side -scenes $scene]
  if {$path eq ""} {
    utl::error FLW 985 "no $side path to [get_full_name $pin] at $scene"
  }
  return [get_property $path slack]
}

set file [open $::env(RESULTS_DIR)/radio_classes.txt]
set classes [read $file]
close $file
dict for {class names} $classes {
  set setup 1e9
  set hold 1e9
  foreach name $names {
    set pin [get_pins $name/D]
    set setup [expr {min($setup, [pin_slack $pin slow max])}]
    set hold [expr {min($hold, [pin_slack $pin fast min])}]
  }
  utl::info FLW 984 [format "radio %s registers: setup slack %.3f ns slow, hold slack %.3f ns fast" $class $setup $hold]
}

foreach corner [sta::scenes] {
  set slacks {}
  foreach side {max min} {
    lappend slacks [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
  }
  utl::info FLW 977 [format "%s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner {*}$slacks]
}

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
