# Scan chains from placement, with lockup latches and scan-out multiplexers

set block [ord::get_db_block]
if {[$block findInst scan_out_mux_0] ne "NULL"} {
  error "scan_stitch: the chains are already stitched"
}

proc scan_pad_pin {block port pin} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm $pin]
    if {[[$iterm getMTerm] getName] eq "pad" && $core_pin ne "NULL"} {
      return $core_pin
    }
  }
  error "scan_stitch: no pad on port $port"
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm CLK] ne "NULL"}]
}

# Walk back from a net through buffers, delay cells and inverters
proc scan_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $inverted]
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set net [[$inst findITerm A] getNet]
      }
      default {
        return [list $driver $inverted]
      }
    }
  }
  return [list "" $inverted]
}

# Clock domain and active edge of a flop, through clock gates
proc scan_clock {inst roots} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {![dict exists $roots [$net getName]]} {
    lassign [scan_source $net] driver flip
    if {$driver eq ""} {
      error "scan_stitch: no clock source for [$inst getName]"
    }
    set inverted [expr {$inverted ^ $flip}]
    set source [$driver getInst]
    if {[string match sg13g2_*lgcp_* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[dict exists $roots [[$driver getNet] getName]]} {
      set net [$driver getNet]
    } else {
      error "scan_stitch: [$inst getName] is clocked from [$source getName]"
    }
  }
  return [list [dict get $roots [$net getName]] [expr {$inverted ? "fall" : "rise"}]]
}

# A chain may end only on a flop whose data comes from logic. This keeps
# synchronizer stages, whose data comes from another flop, a pad or a tie, off
# the scan outputs, where capture mode would turn them into crossings.
proc scan_can_end {inst} {
  lassign [scan_source [[$inst findITerm D] getNet]] driver flip
  if {$driver eq ""} {
    return 0
  }
  set source [$driver getInst]
  if {[scan_is_flop $source] || [$source isPad]} {
    return 0
  }
  return [expr {![string match sg13g2_tie* [[$source getMaster] getName]]}]
}

# Serpentine over vertical strips. The strip width of sqrt(3 A / n) gives
# the shortest such route through n scattered points on an area A.
proc scan_snake {cells} {
  set xs {}
  set ys {}
  foreach cell $cells {
    lappend xs [lindex $cell 1]
    lappend ys [lindex $cell 2]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set strips [expr {max(1, round($width / sqrt(3.0 * $width * $height / [llength $cells])))}]
  set keyed {}
  foreach cell $cells {
    lassign $cell inst x y
    set strip [expr {min($strips - 1, int(($x - $x0) * $strips / $width))}]
    set along [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $along $cell]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Undo crossings between nearby hops (2-opt within 20 places), which takes
# about a sixth off the serpentine. The segment's ends stay where they are.
proc scan_untangle {segment} {
  set count [llength $segment]
  set points {}
  foreach cell $segment {
    lappend points [lrange $cell 1 2]
  }
  for {set pass 0} {$pass < 5} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set a [lindex $points $i]
      set b [lindex $points [expr {$i + 1}]]
      set ab [scan_distance $a $b]
      set last [expr {min($count - 2, $i + 20)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set c [lindex $points $j]
        set e [lindex $points [expr {$j + 1}]]
        if {[scan_distance $a $c] + [scan_distance $b $e] < $ab + [scan_distance $c $e]} {
          set from [expr {$i + 1}]
          set points [lreplace $points $from $j {*}[lreverse [lrange $points $from $j]]]
          set segment [lreplace $segment $from $j {*}[lreverse [lrange $segment $from $j]]]
          set b [lindex $points $from]
          set ab [scan_distance $a $b]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $segment
}

proc scan_ends {segment} {
  set first [lindex $segment 0]
  set last [lindex $segment end]
  return [list [lrange $first 1 2] [lrange $last 1 2]]
}

# Route length from the scan input through the segments to the scan output
proc scan_route_length {start segments finish} {
  set length 0
  set point $start
  foreach segment $segments {
    lassign [scan_ends $segment] head tail
    set length [expr {$length + [scan_distance $point $head]}]
    set point $tail
  }
  return [expr {$length + [scan_distance $point $finish]}]
}

# Each segment runs forwards or backwards, whichever gives the shorter route
proc scan_orient {start segments finish} {
  set best ""
  set best_length 0
  set count [llength $segments]
  for {set mask 0} {$mask < (1 << $count)} {incr mask} {
    set trial {}
    for {set i 0} {$i < $count} {incr i} {
      set segment [lindex $segments $i]
      lappend trial [expr {($mask >> $i) & 1 ? [lreverse $segment] : $segment}]
    }
    set length [scan_route_length $start $trial $finish]
    if {$best eq "" || $length < $best_length} {
      set best $trial
      set best_length $length
    }
  }
  return $best
}

# Returns the net that the pin leaves
proc scan_rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  return $old
}

proc scan_add {block master name point} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
  return $inst
}

# Ports and clocks
set scan_en [[scan_pad_pin $block scan_en p2c] getNet]
set test_mode [[scan_pad_pin $block test_mode p2c] getNet]
set roots [dict create]
set root_nets [dict create]
foreach {port domain} {clk clk fe_clk fe_clk jtag_tck tck} {
  set net [[scan_pad_pin $block $port p2c] getNet]
  dict set roots [$net getName] $domain
  dict set root_nets $domain $net
}
set chain_count 8
set scan_in_ports {fe_data[0] fe_data[1] fe_data[2] fe_data[3] fe_data[4] fe_data[5] fe_data[6] fe_data[7]}
set scan_out_ports {fe_gain[0] fe_gain[1] fe_gain[2] fe_gain[3] fe_rx_en spi_miso spi_irq jtag_tdo}

# The jtag_tdo register retimes chain 7 and is not part of it
lassign [scan_source [[scan_pad_pin $block jtag_tdo c2p] getNet]] tdo_driver flip
if {$tdo_driver eq "" || ![scan_is_flop [$tdo_driver getInst]] || $flip} {
  error "scan_stitch: jtag_tdo is not driven by a scan flop"
}
set retime [$tdo_driver getInst]
if {[scan_clock $retime $roots] ne {tck fall}} {
  error "scan_stitch: the jtag_tdo register is not on the falling edge of tck"
}

# Flops by clock domain and edge
set groups [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master] || [string match sg13g2_dfbbp* $master]} {
    error "scan_stitch: [$inst getName] is not a scan flop ($master)"
  }
  if {![scan_is_flop $inst] || $inst eq $retime} {
    continue
  }
  dict lappend groups [scan_clock $inst $roots] [list $inst {*}[scan_center $inst]]
  incr flop_count
}
foreach key [dict keys $groups] {
  if {$key ni {{clk rise} {fe_clk rise} {fe_clk fall} {tck rise} {tck fall}}} {
    error "scan_stitch: no place in the chains for flops on $key"
  }
  puts "scan_stitch: [llength [dict get $groups $key]] flops on $key"
}

# Chain lengths within one flop
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend lengths [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count)}]
}

# Falling-edge flops head their chain. The radio's flops open chain 0, beside
# its scan input, and the TAP's close chain 7 ahead of the jtag_tdo register.
proc scan_group {groups key} {
  if {[dict exists $groups $key]} {
    return [scan_snake [dict get $groups $key]]
  }
  return {}
}
set heads [dict create]
set tails [dict create]
for {set k 0} {$k < $chain_count} {incr k} {
  dict set heads $k {}
  dict set tails $k {}
}
foreach key {{fe_clk fall} {fe_clk rise}} {
  set segment [scan_group $groups $key]
  if {[llength $segment]} {
    dict lappend heads 0 $segment
  }
}
set segment [scan_group $groups {tck fall}]
if {[llength $segment]} {
  dict lappend heads 7 $segment
}
set segment [scan_group $groups {tck rise}]
if {![llength $segment]} {
  error "scan_stitch: no tck flop to end chain 7"
}
dict lappend tails 7 $segment

set pinned [dict create]
for {set k 0} {$k < $chain_count} {incr k} {
  set count 0
  foreach segment [concat [dict get $heads $k] [dict get $tails $k]] {
    incr count [llength $segment]
  }
  dict set pinned $k $count
  if {$count >= [lindex $lengths $k]} {
    error "scan_stitch: chain $k cannot hold its $count pinned flops"
  }
}

# Pad positions, brought onto the core's edge
set core [$block getCoreArea]
proc scan_clamp {point core} {
  lassign $point x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  return [list $x $y]
}
set pad_in {}
set pad_out {}
for {set k 0} {$k < $chain_count} {incr k} {
  set pad [[scan_pad_pin $block [lindex $scan_in_ports $k] p2c] getInst]
  lappend pad_in [scan_clamp [scan_center $pad] $core]
  set pad [[scan_pad_pin $block [lindex $scan_out_ports $k] pad] getInst]
  lappend pad_out [scan_clamp [scan_center $pad] $core]
}

# One serpentine through the core's clk flops, from west to east, cut into
# pieces. Chain 0 takes the west end, by the radio, and chain 7 the east
# end, by the TAP. Chains 1 to 6 take the middle pieces in the order that
# gives the shortest runs from and to their pads.
set snake [scan_snake [dict get $groups {clk rise}]]
proc scan_cut {snake sizes} {
  set pieces {}
  set start 0
  foreach size $sizes {
    lappend pieces [lrange $snake $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $pieces
}
proc scan_permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [scan_permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [list $item {*}$rest]
    }
  }
  return $result
}
set sizes {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend sizes [expr {[lindex $lengths $k] - [dict get $pinned $k]}]
}
set middle {1 2 3 4 5 6}
set pieces [scan_cut $snake $sizes]
set best_order ""
set best_cost 0
foreach order [scan_permutations $middle] {
  set cost 0
  foreach k $order position $middle {
    set piece [lindex $pieces $position]
    set cost [expr {$cost + [scan_route_length [lindex $pad_in $k] [scan_orient [lindex $pad_in $k] [list $piece] [lindex $pad_out $k]] [lindex $pad_out $k]]}]
  }
  if {$best_order eq "" || $cost < $best_cost} {
    set best_order $order
    set best_cost $cost
  }
}
set order [list 0 {*}$best_order 7]
set ordered_sizes {}
foreach k $order {
  lappend ordered_sizes [lindex $sizes $k]
}
set piece_of [dict create]
foreach k $order piece [scan_cut $snake $ordered_sizes] {
  dict set piece_of $k $piece
}

# Chain order: heads, own piece, tails
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set segments {}
  foreach segment [concat [dict get $heads $k] [list [dict get $piece_of $k]] [dict get $tails $k]] {
    lappend segments [scan_untangle $segment]
  }
  set segments [scan_orient [lindex $pad_in $k] $segments [lindex $pad_out $k]]

  # Move the nearest flop that may end the chain to its end
  set last [lindex $segments end]
  set end_index [llength $last]
  for {set i [expr {[llength $last] - 1}]} {$i >= 0} {incr i -1} {
    if {[scan_can_end [lindex $last $i 0]]} {
      set end_index $i
      break
    }
  }
  if {$end_index == [llength $last]} {
    error "scan_stitch: no flop can end chain $k"
  }
  set last [concat [lreplace $last $end_index $end_index] [list [lindex $last $end_index]]]
  lset segments end $last

  set cells {}
  foreach segment $segments {
    lappend cells {*}$segment
  }
  lappend chains $cells
}

# Stitch
set old_nets {}
set report {}
set report_lines {}
set latch_count 0
for {set k 0} {$k < $chain_count} {incr k} {
  set previous [[scan_pad_pin $block [lindex $scan_in_ports $k] p2c] getNet]
  set previous_domain ""
  set previous_point [lindex $pad_in $k]
  set position 0
  set latches 0
  set route 0
  set lines {}
  foreach cell [lindex $chains $k] {
    set inst [lindex $cell 0]
    set point [lrange $cell 1 2]
    lassign [scan_clock $inst $roots] domain edge

    # Lockup latch at each change of clock domain, closed on the edge at which
    # the next flop captures
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set name scan_lockup_${k}_$latches
      set middle_point [list [expr {([lindex $previous_point 0] + [lindex $point 0]) / 2}] \
        [expr {([lindex $previous_point 1] + [lindex $point 1]) / 2}]]
      set source_clock [dict get $root_nets $previous_domain]
      if {$edge eq "fall"} {
        set latch [scan_add $block sg13g2_dlhq_1 $name $middle_point]
        [$latch findITerm GATE] connect $source_clock
        set phase high
      } else {
        set latch [scan_add $block sg13g2_dllrq_1 $name $middle_point]
        [$latch findITerm GATE_N] connect $source_clock
        set tie [scan_add $block sg13g2_tiehi scan_tie_${k}_$latches $middle_point]
        set tie_net [odb::dbNet_create $block scan_tie_${k}_${latches}_hi]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        set phase low
      }
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous
      lappend lines [list $k - $name $previous_domain $phase lockup]
      incr latches
      incr latch_count
    }

    lappend old_nets [scan_rewire [$inst findITerm SCE] $scan_en]
    lappend old_nets [scan_rewire [$inst findITerm SCD] $previous]
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_q_${k}_$position]
      [$inst findITerm Q] connect $previous
    }
    lappend lines [list $k $position [string map {\\ {}} [$inst getName]] $domain $edge flop]
    set route [expr {$route + [scan_distance $previous_point $point]}]
    set previous_domain $domain
    set previous_point $point
    incr position
  }

  # Scan output, selected by test_mode
  set mux [scan_add $block sg13g2_mux2_1 scan_out_mux_$k [lindex $pad_out $k]]
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $test_mode
  set mux_net [odb::dbNet_create $block scan_out_$k]
  if {$k == 7} {
    set target [$retime findITerm D]
    $mux setLocation {*}[scan_center $retime]
    lappend lines [list $k - [string map {\\ {}} [$retime getName]] tck fall retime]
  } else {
    set target [scan_pad_pin $block [lindex $scan_out_ports $k] c2p]
    set driver [[$target getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      $mux setLocation {*}[scan_center [$driver getInst]]
    }
  }
  [$mux findITerm A0] connect [$target getNet]
  $target disconnect
  $target connect $mux_net
  [$mux findITerm X] connect $mux_net

  lappend report [list $k [lindex $scan_in_ports $k] [lindex $scan_out_ports $k] $position $latches]
  lappend report_lines {*}$lines
  set route [expr {$route + [scan_distance $previous_point [lindex $pad_out $k]]}]
  puts [format "scan_stitch: chain %d, %s to %s, %d flops, %d lockup latches, %.1f mm" $k \
    [lindex $scan_in_ports $k] [lindex $scan_out_ports $k] $position $latches [expr {$route / 1000.0 / [$block getDbUnitsPerMicron]}]]
}

# The jtag_tdo register keeps its own scan input off
set tie [scan_add $block sg13g2_tielo scan_tie_retime [scan_center $retime]]
set tie_net [odb::dbNet_create $block scan_tie_retime_lo]
[$tie findITerm L_LO] connect $tie_net
lappend old_nets [scan_rewire [$retime findITerm SCE] $tie_net]
lappend old_nets [scan_rewire [$retime findITerm SCD] $tie_net]

# Ties that held the scan pins and now drive nothing
foreach name [lsort -unique [lmap net [lsearch -all -inline -not -exact $old_nets NULL] {$net getName}]] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {[$net getITermCount] == 1 && [$net getBTermCount] == 0 && $driver ne "NULL" &&
      [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# Balance
set counts {}
set stitched 0
foreach line $report {
  lappend counts [lindex $line 3]
  incr stitched [lindex $line 3]
}
if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1 || $stitched != $flop_count} {
  error "scan_stitch: chains of $counts do not hold the $flop_count flops in balance"
}
puts "scan_stitch: $flop_count flops in $chain_count chains of $counts, $latch_count lockup latches"

# Legalize and power the new cells
global_connect
detailed_placement

# Chain description
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set path $::env(SCAN_CHAINS_FILE)
} else {
  set path $::env(RESULTS_DIR)/scan_chains.txt
}
file mkdir [file dirname $path]
set out [open $path w]
puts $out "# Scan chains of [$block getName], in shift order from scan input to scan output"
puts $out "# chain scan_in scan_out flops lockup_latches"
foreach line $report {
  puts $out "chain [join $line { }]"
}
puts $out "# chain position instance clock edge kind"
puts $out "# A lockup latch names the clock that opens it and its transparent phase."
puts $out "# The retiming register copies the chain's last flop half a cycle later."
foreach line $report_lines {
  puts $out [join $line { }]
}
close $out
puts "scan_stitch: chain description in $path"
