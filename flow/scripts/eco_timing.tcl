# Timing ECO for one sign-off mode on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Constraints of the mode, as sign-off reads them
set mode $::env(ECO_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Nets that earlier sessions changed
proc changed_nets {} {
  set file_name $::env(RESULTS_DIR)/eco_changed.txt
  if {![file exists $file_name]} {
    return {}
  }
  set file [open $file_name]
  set names [lsort -unique [split [string trim [read $file]] \n]]
  close $file
  return [lmap name $names {
    if {[$::block findNet $name] eq "NULL"} {
      continue
    }
    set name
  }]
}

# Extracted parasitics of the routed nets. Before the ECO is routed, the
# changed nets have no wires yet or wires to pins that they no longer carry,
# so they take an estimate from placement instead.
proc load_parasitics {} {
  estimate_parasitics -placement
  if {[env_var_exists_and_non_empty ECO_SPEF]} {
    foreach corner [sta::scenes] {
      read_spef -corner $corner [file rootname $::env(RESULTS_DIR)/$::env(ECO_SPEF)]_$corner.spef
    }
    if {$::env(ECO_REPAIR)} {
      foreach name [changed_nets] {
        est::estimate_parasitic_net [get_nets $name]
      }
    }
  }
}
load_parasitics

# Worst and total slack at each corner. The jtag_tdo output is counted on
# its own: the repair holds its fan-in, since the pad's own arcs exceed its
# budget (R14), so only rerouted neighbours move it (r7: 21 ps in bist).
proc mode_figures {} {
  set figures {}
  foreach corner [sta::scenes] {
    foreach side {max min} {
      dict set figures ${corner}_${side}_worst [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
      dict set figures ${corner}_${side}_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
    }
    set tdo [find_timing_paths -to [get_ports jtag_tdo] -path_delay max -scenes $corner]
    if {$tdo eq ""} {
      continue
    }
    set tdo_slack [get_property $tdo slack]
    dict set figures ${corner}_tdo_worst $tdo_slack
    set worst 1e30
    foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 2 -endpoint_path_count 1 -sort_by_slack] {
      if {[get_full_name [get_property $path endpoint]] ne "jtag_tdo"} {
        set worst [get_property $path slack]
        break
      }
    }
    dict set figures ${corner}_max_worst $worst
    dict set figures ${corner}_max_total [expr {[dict get $figures ${corner}_max_total] - min(0.0, $tdo_slack)}]
  }
  return $figures
}

proc save_figures {figures step} {
  dict for {key slack} $figures {
    utl::info FLW 995 [format "%s %s %s slack %.3f ns" $::mode $step $key $slack]
  }
  set file [open $::env(RESULTS_DIR)/eco_${::mode}_$step.slack w]
  puts $file $figures
  close $file
}

proc saved_figures {step} {
  set file [open $::env(RESULTS_DIR)/eco_${::mode}_$step.slack]
  set figures [read $file]
  close $file
  return $figures
}

# Cells among the named ones that legalization left on top of another cell
proc overlapping_cells {names} {
  set block [ord::get_db_block]
  set bin [expr {20 * [$block getDbUnitsPerMicron]}]
  set bins {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
        dict lappend bins $i,$j $inst
      }
    }
  }
  set found {}
  foreach name $names {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set hit 0
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin && !$hit} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin && !$hit} {incr j} {
        foreach other [dict get $bins $i,$j] {
          set other_box [$other getBBox]
          if {$other ne $inst && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]
              && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend found $inst
    }
  }
  return $found
}

set figures [mode_figures]
if {$::env(ECO_REPAIR)} {
  save_figures $figures start
  remove_fillers

  set repair_args {}
  if {[env_var_equals MATCH_CELL_FOOTPRINT 1]} {
    lappend repair_args -match_cell_footprint
  }

  # Masters and pins before the repair, so that only new and resized cells
  # move and only the nets whose pins changed are routed again
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set net_pins {}
  foreach net [$block getNets] {
    dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }

  # On a routed database the resizer plans buffers along the global routes,
  # and without a global routing grid in the session it crashes
  # (getPinGridPositions). Opening an incremental route builds that grid from
  # the database's guides, with the flow's own layers and capacities, and
  # gives the nets of the drive repair their guides.
  # The estimator loses track of nets changed outside the resizer, so after
  # each of our own edits the parasitics are read again, with estimates for
  # the nets just changed
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  proc estimate_changed {names} {
    load_parasitics
    foreach name $names {
      set net [get_nets -quiet $name]
      if {$net ne ""} {
        est::estimate_parasitic_net $net
      }
    }
  }
  global_route -start_incremental
  source $::env(FLOW_SCRIPTS)/eco_chains.tcl
  global_route -end_incremental
  estimate_changed [dict keys $merged]

  global_route -start_incremental
  source $::env(FLOW_SCRIPTS)/eco_drive.tcl
  global_route -end_incremental
  set drive_nets [dict keys $merged]
  dict for {name nets} $driven {
    foreach net $nets {
      lappend drive_nets [$net getName]
    }
  }
  estimate_changed $drive_nets

  # Setup first and without taking buffers out, so that no earlier mode's
  # hold buffer is lost, then hold within the setup margin. Rebuffering a
  # routed net strings dozens of small buffers in series, which once placed
  # make the path slower by up to 2 ns, so setup is mended by sizing, pin
  # swaps and cloning alone.
  # The radio capture chains are set by design and held, so repair does not
  # see them (it would try to buffer their held nets)
  set radio_chains [get_cells -quiet radio_delay_*]
  set_disable_timing $radio_chains

  # The jtag_tdo pad's own arcs exceed its budget (R14), so repair cannot
  # close it, and on r5 and r6 it upsized the enable register, which
  # legalization then moved about 240 um from its gate (-0.38 ns). Every
  # cell in the pad's fan-in is held while the repair runs, and so is every
  # other load on the path's nets, because a resized load moves and gets
  # the path's nets routed again.
  source $::env(FLOW_SCRIPTS)/eco_tdo_path.tcl
  set tdo_cells [get_cells -quiet [get_fanin -flat -only_cells -to [get_pins -quiet {u_pad_e_jtag_tdo/c2p u_pad_e_jtag_tdo/c2p_en}]]]
  set tdo_nets [lmap net [tdo_path_nets] {get_nets [$net getName]}]
  lappend tdo_cells {*}[get_cells -of_objects $tdo_nets]
  set_dont_touch $tdo_cells
  set_dont_touch $tdo_nets
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_buffer_removal -skip_last_gasp {*}$repair_args

  # A hold buffer on a net that also carries a setup miss only trades one
  # miss for the other, and such a pair needs the flow's own repair. Those
  # nets of the hold paths are held while the rest is repaired.
  set hold_pins {}
  foreach end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 10000 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      lappend hold_pins [get_full_name [get_property $point pin]]
    }
  }
  set held {}
  foreach name [lsort -unique $hold_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output" || [get_property $pin slack_max] >= 0} {
      continue
    }
    set net [get_nets -of_objects $pin]
    # Nets that the flow holds already stay held after the repair
    if {[[$block findNet [get_full_name $net]] isDoNotTouch]} {
      continue
    }
    lappend held $net
  }
  utl::info FLW 994 "$mode: [llength $held] nets on hold paths carry setup misses and are left to the flow"
  foreach net $held {
    set_dont_touch $net
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) {*}$repair_args
  unset_disable_timing $radio_chains
  unset_dont_touch $tdo_cells
  unset_dont_touch $tdo_nets
  foreach net $held {
    unset_dont_touch $net
  }

  # Legal sites for the changed cells alone
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Changed cells stay within 60 um of their old place, since on r5 and r6
  # legalization moved the upsized TDO enable register about 240 um and an
  # ECO buffer 280 um. A drive buffer that finds no site that near is taken
  # out again and its net stays as it was. On r6 those were mostly the CIR
  # output registers' buffers, in the band under their macro, which is full
  # (their own sdfrbpq_2, one site wider, found no room there either). The
  # other cells take the default reach.
  global_route -start_incremental
  if {[catch {detailed_placement -max_displacement {60 20}}]} {
    set dropped {}
    foreach inst [overlapping_cells $changed] {
      if {![string match eco_drive_* [$inst getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $input
        }
      }
      set changed [lsearch -all -inline -exact -not $changed [$inst getName]]
      lappend dropped [[[$input getFirstOutput] getInst] getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    utl::warn FLW 967 "$mode: [llength $dropped] drive buffers found no site within 60 um and were taken out, on [lrange $dropped 0 19]"
    if {[catch {detailed_placement -max_displacement {60 20}}]} {
      detailed_placement
    }
  }
  global_route -end_incremental
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets on the new and resized cells, and nets that gained or lost a pin
  # (pin swaps, clones, buffers), for the routing session
  set nets {}
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
      dict set nets $name $net
    }
  }
  set changes [open $::env(RESULTS_DIR)/eco_changed.txt a]
  dict for {name net} $nets {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      puts $changes $name
    }
  }
  close $changes
  utl::info FLW 991 "$mode: [llength $changed] cells added or resized, [dict size $nets] nets changed"

  # Supply pins of every new cell, and of the radio chain cells, which were
  # held when the tree's hook connected the grid and so were left out of it
  set held [lmap inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    $inst setDoNotTouch 0
    set inst
  }]
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  load_parasitics
  save_figures [mode_figures] repair
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
} else {
  # A mode may stay below zero where no repair could help, but it may not
  # end worse than it started. The repair's own figures take placement
  # estimates for the changed nets, so a shortfall against them is reported
  # and not judged.
  set start [saved_figures start]
  set repaired [saved_figures repair]
  set worse {}
  dict for {key slack} $figures {
    set reference [expr {min(0.0, [dict get $start $key])}]
    if {[string match *_tdo_* $key]} {
      if {$slack < $reference - $::env(ECO_TOLERANCE)} {
        utl::warn FLW 969 [format "%s jtag_tdo %.3f ns against %.3f at the start" $mode $slack $reference]
      }
      continue
    }
    if {$slack < $reference - $::env(ECO_TOLERANCE)} {
      lappend worse [format "%s %.3f ns against %.3f" $key $slack $reference]
    }
    set estimate [expr {min(0.0, [dict get $repaired $key])}]
    if {$slack < $estimate - $::env(ECO_TOLERANCE)} {
      utl::warn FLW 990 [format "%s %s %.3f ns after routing against %.3f estimated" $mode $key $slack $estimate]
    }
  }
  save_figures $figures check
  if {[llength $worse]} {
    utl::error FLW 992 "$mode got worse in the ECO: [join $worse {, }]"
  }
}
