# Routing of the timing ECO: only the nets that it changed

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]

# Changed nets from every mode's session
set names {}
if {[file exists $::env(RESULTS_DIR)/eco_changed.txt]} {
  set file [open $::env(RESULTS_DIR)/eco_changed.txt]
  set names [lsort -unique [split [string trim [read $file]] \n]]
  close $file
}
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}

# A buffer ahead of an SRAM pin takes the pin off its diode's net
source $::env(FLOW_SCRIPTS)/macro_diodes.tcl
foreach net [macro_diodes eco_diode] {
  dict set nets [$net getName] $net
}
global_connect
utl::info FLW 993 "[dict size $nets] changed nets to route"

# Layers and capacities of the flow's own global route, which the database
# does not keep
source $::env(PRE_GLOBAL_ROUTE_TCL)

# The detailed router routes a net only along its guides. The database keeps
# the flow's guides, but the nets that the repair sessions made have none, and
# a global router that has just read the database holds no routes, so its
# incremental mode routed nothing (r4: 31 new hold nets got no guide and were
# left unrouted). The changed nets lose their wires and the netlist is routed
# globally again: the global router passes over the nets that have a wire and
# routes the rest (599 on r4), each then with a guide, and the detailed router
# keeps each wire that is still there and routes the nets without one.
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# ECO_ROUTE_CASE=no_global leaves the global routing out, on which the guide
# check below must stop the step
if {![env_var_equals ECO_ROUTE_CASE no_global]} {
  global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
}
set unguided {}
dict for {name net} $nets {
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 989 "[llength $unguided] changed nets have no global route: [lrange $unguided 0 9]"
}

# Diodes on the new global routes before detailed routing, because each later
# round of antenna repair costs the router's full pin access again
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# The old wires of cells next to a changed pin can leave that pin without a
# way in (DRT-1231), so the nets of every cell within 2 um of a changed
# cell's pins are routed again as well, on their old guides. Clock nets keep
# their wires, and so does the jtag_tdo path unless its own pins changed,
# because its pad arcs alone exceed the budget and a rerouted wire there
# shows in sign-off.
source $::env(FLOW_SCRIPTS)/eco_tdo_path.tcl
set kept {}
foreach net [tdo_path_nets] {
  dict set kept [$net getName] 1
}
set dbu [$block getDbUnitsPerMicron]
set bin [expr {20 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
      dict lappend bins $i,$j $inst
    }
  }
}
set reach [expr {2 * $dbu}]
set cleared {}
dict for {name net} $nets {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        if {![dict exists $bins $i,$j]} {
          continue
        }
        foreach other [dict get $bins $i,$j] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
            continue
          }
          foreach other_iterm [$other getITerms] {
            set other_net [$other_iterm getNet]
            if {$other_net eq "NULL" || [$other_net isSpecial] || [$other_net getSigType] eq "CLOCK"
                || [$other_net getWire] eq "NULL" || [dict exists $kept [$other_net getName]]} {
              continue
            }
            odb::dbWire_destroy [$other_net getWire]
            dict set cleared [$other_net getName] 1
          }
        }
      }
    }
  }
}
utl::info FLW 999 "[dict size $cleared] nets beside the changed cells routed again"

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# A pin that lost its access next to a new cell stops the router (DRT-1231)
# ten minutes in. Its neighbours' nets are routed again with it.
proc route_with_retries {route_args} {
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args}]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pin ""
    regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin
    if {$pin eq ""} {
      utl::error FLW 997 "detailed routing of the ECO failed"
    }
    set block [ord::get_db_block]
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    set box [$inst getBBox]
    set reach [expr {10 * [$block getDbUnitsPerMicron]}]
    set destroyed 0
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
          || [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
    }
    utl::warn FLW 998 "$pin has no access point; $destroyed nets around it routed again"
  }
  utl::error FLW 997 "detailed routing of the ECO failed four times"
}
route_with_retries $route_args

# Rerouted nets can still break the antenna rule
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas
  route_with_retries $route_args
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed -verbose]} {
  utl::error FLW 996 "the ECO left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
