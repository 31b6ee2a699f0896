# Drive and radio chain repair on extracted parasitics, ahead of the
# resizer's own repair in each ECO session

# A strong buffer beside a net's driver takes all of its loads
set driven {}
set names [lmap inst [$block getInsts] {$inst getName}]
set drive_master [[ord::get_db] findMaster sg13g2_buf_8]
# Numbered on from the highest, since an earlier session may have taken
# some of its buffers out again
set drive_index 0
foreach name $names {
  if {[regexp {^eco_drive_([0-9]+)$} $name -> number]} {
    set drive_index [expr {max($drive_index, $number)}]
  }
}
proc buffer_driver {iterm {master ""}} {
  global block driven drive_master drive_index
  if {$master eq ""} {
    set master $drive_master
  }
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {[[$inst getMaster] isPad] || [string match radio_delay_* [$inst getName]]
      || [regexp {^sg13g2_buf_(8|16)$} [[$inst getMaster] getName]]
      || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0
      || [dict exists $driven [$net getName]]} {
    return
  }

  # Nets into a pad stay as they are. The rows beside the pad ring are full,
  # and on r5 the buffer for the jtag_tdo enable was placed 280 um from its
  # driver, which a later session then buffered again (-1.25 to -1.82 ns).
  # Nor is a drive buffer itself buffered again.
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ([[[$load getInst] getMaster] isPad]
                                  || [string match eco_drive_* [[$load getInst] getName]])} {
      return
    }
  }
  set index [incr drive_index]
  set buffer [odb::dbInst_create $block $master eco_drive_$index]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block eco_drive_${index}_net]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  dict set driven [$net getName] [list $net $output]
}

# Macro inputs over their slew limit
# The SRAM Liberty allows 0.595 ns at an input at the slow corner, and nets
# that run along a macro channel reach up to 1.9 ns there from small
# drivers. The channel's wire alone adds little to the edge, so the driver
# gets the strong buffer. A buffer beside the pin does not serve, since the
# band beside the pins is full by now.
set pin_slew 0.5
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$macro getName]]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] < $pin_slew} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      buffer_driver [$net getFirstOutput]
    }
  }
}
set buffered [dict size $driven]
utl::info FLW 989 "$mode: $buffered drivers of macro inputs over [format %.2f $pin_slew] ns buffered"

# Weak drivers of long nets
# Logic split by a macro and its halo leaves nets of 200 to 400 um that
# placement gave to small gates, such as a nand3_1 with 0.19 pF and a 2.6 ns
# edge. The kit has few sizes of complex gates, and buffering by the resizer
# strings small buffers in series on routed nets, so each such driver on a
# failing path gets one strong buffer beside it that takes the whole net.
set drive_slew 0.5
foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 5000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $drive_slew} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      buffer_driver $iterm
    }
  }
}
utl::info FLW 996 "$mode: [expr {[dict size $driven] - $buffered}] weak drivers of long nets buffered"

# Slow edges anywhere
# Sign-off holds every pin to its Liberty limits, 2.5 ns of slew and 300 fF
# for the small cells at the slow corner. Small gates and flops that drive
# 200 to 400 fF of wire reach them whether or not a path fails, so every
# driver whose edge passes 1.5 ns gets a buffer beside it. On r6's final
# layout that was 137 drivers, the seven capacitance misses among them,
# many in the densest rows of the first-path unit, so the buffer is the
# smaller buf_4.
set edge_slew 1.5
set edge_master [[ord::get_db] findMaster sg13g2_buf_4]
set weak [dict size $driven]
foreach net [$block getNets] {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL" || [$net getSigType] ne "SIGNAL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin ne "" && [get_property $pin slew_max] > $edge_slew} {
    buffer_driver $iterm $edge_master
  }
}
utl::info FLW 966 "$mode: [expr {[dict size $driven] - $weak}] drivers of edges over [format %.1f $edge_slew] ns buffered"

# Radio capture chains
# The chains were chosen and trimmed on placement estimates after the tree.
# On the routed layout a register that misses setup at the slow corner or
# hold at the fast one has cells of its chain exchanged, one at a time, each
# time the exchange that best balances the two, by the same cell delays as
# at the tree. On r5 the last cell alone could not close setup misses of up
# to 0.32 ns with 0.49 ns of fast hold beside them. Only cells with a single
# load are exchanged, so that no other register's chain changes, except that
# the last cell of fe_data[0]'s chain also feeds scan chain 0's input, whose
# path then counts as well.
set trim_delay {
  sg13g2_dlygate4sd3_1 {0.66 0.24}
  sg13g2_dlygate4sd1_1 {0.26 0.085}
  sg13g2_buf_1 {0.15 0.05}
}
set trimmed 0
foreach register [$block getInsts] {
  set data [$register findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  set chain {}
  set ends {}
  set driver [[$data getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match radio_delay_* [[$driver getInst] getName]]} {
    set loads [lmap load [[$driver getNet] getITerms] {
      if {$load eq $driver || [[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      set load
    }]
    if {[llength $chain] == 0} {
      set ends [lmap load $loads {
        if {![string match u_core.u_fe_capture.* [[$load getInst] getName]]} {
          continue
        }
        set load
      }]
      if {[llength $ends] != [llength $loads]} {
        break
      }
    } elseif {[llength $loads] != 1} {
      break
    }
    set cell [$driver getInst]
    lappend chain $cell
    set input_net [[$cell findITerm A] getNet]
    set driver [expr {$input_net eq "NULL" ? "NULL" : [$input_net getFirstOutput]}]
  }
  if {[llength $chain] == 0} {
    continue
  }
  set setup 1e9
  set hold 1e9
  foreach end $ends {
    set pin [get_pins [[$end getInst] getName]/[[$end getMTerm] getName]]
    set setup [expr {min($setup, [get_property [find_timing_paths -to $pin -path_delay max -scenes slow] slack])}]
    set hold [expr {min($hold, [get_property [find_timing_paths -to $pin -path_delay min -scenes fast] slack])}]
  }
  if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN)} {
    continue
  }
  while 1 {
    set best ""
    set best_margin [expr {min($setup, $hold) + 0.02}]
    foreach cell $chain {
      set cell_master [[$cell getMaster] getName]
      if {![dict exists $trim_delay $cell_master]} {
        continue
      }
      lassign [dict get $trim_delay $cell_master] slow fast
      dict for {master delays} $trim_delay {
        lassign $delays new_slow new_fast
        set new_setup [expr {$setup - ($new_slow - $slow)}]
        set new_hold [expr {$hold + ($new_fast - $fast)}]
        if {$master ne $cell_master && min($new_setup, $new_hold) > $best_margin} {
          set best [list $cell $master $new_setup $new_hold]
          set best_margin [expr {min($new_setup, $new_hold)}]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best cell master new_setup new_hold
    set old_master [[$cell getMaster] getName]
    set held [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $cell swapMaster [[ord::get_db] findMaster $master]
    $cell setDoNotTouch $held
    utl::info FLW 997 [format "%s: %s from %s to %s (setup %.3f to %.3f, hold %.3f to %.3f ns, estimated)" \
      [$register getName] [$cell getName] $old_master $master $setup $new_setup $hold $new_hold]
    set setup $new_setup
    set hold $new_hold
    incr trimmed
  }
}
utl::info FLW 998 "$mode: $trimmed radio chain cells exchanged"
