# Branches outside the balanced tree, constraints read again, timing repair

# Hooks run inside a procedure, so the procedures below share these globally
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu

proc new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Nets get a suffix, because a net and a cell of one name make the netlist
# unreadable
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] ${name}_net]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer beside a pin, between the pin and its net
proc buffer_ahead {iterm master_name name} {
  set net [$iterm getNet]
  set buffer [new_cell $master_name $name {*}[pin_point $iterm]]
  set buffered [new_net $name]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $iterm connect $buffered
  return $buffer
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Groups of at most size points and at most span across, split at the
# median of the longer side. Each point is {x y item}.
proc split_groups {points size {span 1e12}} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $size && $width + $height <= $span)} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set first [expr {round(double($count) * (($groups + 1) / 2) / $groups)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $size $span] [split_groups [lrange $sorted $first end] $size $span]]
}

# Buffer tree from a net to input pins, eight loads at most on each buffer and
# each buffer at the centre of what it drives
proc fanout_tree {source_net loads prefix {masters {sg13g2_buf_4 sg13g2_buf_8}} {min_levels 0}} {
  set points [lmap iterm $loads {list {*}[pin_point $iterm] $iterm}]
  set level 0
  while {[llength $points] > 8 || $level < $min_levels} {
    set next {}
    set index 0
    foreach group [split_groups $points 8] {
      lassign [centre $group] x y
      set buffer [new_cell [lindex $masters [expr {$level ? 1 : 0}]] ${prefix}_${level}_$index $x $y]
      set net [new_net ${prefix}_${level}_$index]
      [$buffer findITerm X] connect $net
      foreach point $group {
        [lindex $point 2] connect $net
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    set points $next
    incr level
  }
  foreach point $points {
    [lindex $point 2] connect $source_net
  }
  return $level
}

# TDO inverters back on the jtag_tck pad net
set tck_root [$block findNet [dict get $::clock_root_net tck]]
foreach name $::tdo_inverters {
  set inverter [$block findInst $name]
  # A strong inverter sharpens the TDO registers' edge, which gains 0.16 ns
  $inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_4]
  [$inverter findITerm A] connect $tck_root
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets [[[$inverter findITerm Y] getNet] getName]]
}

# Radio branch from the fe_clk pad net: leaf buffers for the rising-edge
# registers and leaf inverters for the falling-edge ones, each on at most
# eight registers within 150 um, and buffers above them as needed
set fe_root [$block findNet [dict get $::clock_root_net fe_clk]]
set leaf_inputs {}
foreach {edge names leaf_master} [list rise $::radio_rise sg13g2_buf_8 fall $::radio_fall sg13g2_inv_8] {
  set points [lmap name $names {
    set pin [[$block findInst $name] findITerm CLK]
    list {*}[pin_point $pin] $pin
  }]
  set index 0
  foreach group [split_groups $points 8 [expr {150 * $dbu}]] {
    lassign [centre $group] x y
    set leaf [new_cell $leaf_master radio_${edge}_clkbuf_$index $x $y]
    set leaf_net [new_net radio_${edge}_clk_$index]
    [$leaf findITerm [expr {$edge eq "rise" ? "X" : "Y"}]] connect $leaf_net
    foreach point $group {
      [lindex $point 2] connect $leaf_net
    }
    lappend leaf_inputs [$leaf findITerm A]
    incr index
  }
}
set levels [fanout_tree $fe_root $leaf_inputs radio_clk {sg13g2_buf_8 sg13g2_buf_8} 1]
utl::info FLW 971 "radio branch: [llength $leaf_inputs] leaves under $levels levels of buffers"

# High-fanout data nets. Placement buffers them as chains of small buffers,
# which repair cannot shorten (the BIST data to every SRAM took 7 ns), so
# nets of more than 64 loads get a tree built from their loads' positions.
proc buffered_loads {net} {
  set loads {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers]
}

set rebuilt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s?df} $master]} {
    set output [$inst findITerm Q]
  } elseif {[regexp {^sg13g2_IOPadIn} $master]} {
    set output [$inst findITerm p2c]
  } else {
    continue
  }
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getName] in [dict values $::clock_root_net]} {
    continue
  }
  lassign [buffered_loads $net] loads buffers
  # Pad inputs under case analysis (test_mode) are skipped by port buffering
  # and by repair, so every pad input of more than eight loads gets its tree
  set limit [expr {[string match *IOPadIn* $master] ? 8 : 64}]
  if {[llength $loads] <= $limit} {
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach buffer $buffers {
    set buffered [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffered
  }
  set levels [fanout_tree $net $loads fanout_[incr rebuilt]]
  utl::info FLW 978 "[$net getName]: [llength $loads] loads, [llength $buffers] buffers replaced by a tree of $levels levels"
}

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
source $::env(POST_CTS_SDC_FILE)
global_connect
estimate_parasitics -placement

proc arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# Clock pins of flip-flops and latches, as Liberty marks them, looked up once
# for each master and pin
set ::register_clocks {}
proc register_clock {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::register_clocks $key]} {
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    dict set ::register_clocks $key [expr {$lib_pin ne "" && [get_property $lib_pin is_register_clock]}]
  }
  return [dict get $::register_clocks $key]
}

# Nets below a clock net through buffers, with the clock pins of flip-flops
# and latches and the clock gates that they reach. The SRAM clock pins hang
# on early branches of their own, set below, so they are left out here.
proc walk_tree {root} {
  set nets {}
  set registers {}
  set gates {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match sg13g2_*lgcp* $master]} {
        lappend gates $inst
      } elseif {![[$inst getMaster] isBlock] && [register_clock $iterm]} {
        lappend registers $iterm
      }
    }
  }
  return [list $nets $registers $gates]
}

# Tree nets that can take another load, with the arrival at their driver;
# the early branches' own nets are left out
proc collect_taps {root} {
  global taps free_loads
  set taps {}
  set free_loads {}
  foreach net [lindex [walk_tree $root] 0] {
    if {[string match *_clkbuf [[[$net getFirstOutput] getInst] getName]] || [dict exists $::gate_tree_nets [$net getName]]} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads >= 8} {
      continue
    }
    set points [lmap iterm [$net getITerms] {pin_point $iterm}]
    lappend taps [list [$net getName] [arrival [$net getFirstOutput]] $points]
    dict set free_loads [$net getName] [expr {8 - $loads}]
  }
}

proc tap_arrival {name} {
  global taps
  foreach tap $taps {
    if {[lindex $tap 0] eq $name} {
      return [lindex $tap 1]
    }
  }
  return [arrival [[[ord::get_db_block] findNet $name] getFirstOutput]]
}

proc distance {point points} {
  lassign $point x y
  return [tcl::mathfunc::min {*}[lmap other $points {
    expr {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1])}
  }]]
}

# The tap whose arrival, plus the given delay and 0.25 ns a millimetre of
# wire, comes nearest the target, with a small charge on distance
proc choose_tap {point target delay} {
  global taps dbu free_loads
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap name tap_arrival points
    if {[dict get $free_loads $name] == 0} {
      continue
    }
    set reach [expr {[distance $point $points] / double($dbu)}]
    if {$reach > 600} {
      continue
    }
    set predicted [expr {$tap_arrival + $delay + $reach * 2.5e-4}]
    set cost [expr {abs($predicted - $target) + $reach * 1e-4}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $name $predicted $reach]
    }
  }
  return $best
}

proc move_input {iterm net_name} {
  global free_loads
  set block [ord::get_db_block]
  if {[$iterm getNet] ne "NULL"} {
    if {[dict exists $free_loads [[$iterm getNet] getName]]} {
      dict incr free_loads [[$iterm getNet] getName]
    }
    $iterm disconnect
  }
  $iterm connect [$block findNet $net_name]
  dict incr free_loads $net_name -1
}

# Gated branches of clk. The tree builder puts the clock gates on a tree of
# their own, which reaches every gate at about the same time, so each gated
# branch lags the free registers by its depth below the gate. The gates stay
# where placement put them, beside their registers, and are evened out by
# delay ahead of them once every other change to the tree is made.
set clk_root [$block findNet [dict get $::clock_root_net clk]]
lassign [walk_tree $clk_root] nets free_pins gates
set free_root ""
foreach iterm [$clk_root getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm X] getNet]
    if {[llength [lindex [walk_tree $output] 1]] > [llength $free_pins] / 2} {
      set free_root $inst
    }
  }
}
if {$free_root eq ""} {
  utl::error FLW 972 "no root buffer of the register tree on [$clk_root getName]"
}

# Nets of the gates' own tree, kept out of the taps for the early branches
set ::gate_tree_nets {}
foreach iterm [$clk_root getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst ne $free_root && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    foreach net [lindex [walk_tree [[$inst findITerm X] getNet]] 0] {
      dict set ::gate_tree_nets [$net getName] 1
    }
  }
}

proc arrival_fast {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_min_rise]
}

# Mean arrival of the registers below each gate, less the gate's own, at the
# slow corner and the fast one
proc branch_depths {gates} {
  set depths {}
  foreach gate $gates {
    set gated [lindex [walk_tree [[$gate findITerm GCLK] getNet]] 1]
    set clock_pin [$gate findITerm CLK]
    dict set depths [$gate getName] [list \
      [expr {[mean [lmap pin $gated {arrival $pin}]] - [arrival $clock_pin]}] \
      [expr {[mean [lmap pin $gated {arrival_fast $pin}]] - [arrival_fast $clock_pin]}]]
  }
  return $depths
}

proc free_means {root} {
  set pins [lindex [walk_tree $root] 1]
  return [list [mean [lmap pin $pins {arrival $pin}]] [mean [lmap pin $pins {arrival_fast $pin}]]]
}

# Gated branch against the free registers' mean at the slow corner
proc branch_lag {gate depths free_mean} {
  set depth [lindex [dict get $depths [$gate getName]] 0]
  return [expr {[arrival [$gate findITerm CLK]] + $depth - $free_mean}]
}

# Early branches. Each SRAM gets a buffer beside its clock pins, because the
# read path from DOUT needs the time. The host output registers get one too,
# a little ahead of the mean but inside the 0.3 ns that port registers may
# stand from it, because the output pads take most of the budget.
# They come ahead of the gated branches, because their taps load the free
# tree, and the delay at its root later moves them with it.
estimate_parasitics -placement
set register_mean [lindex [free_means $clk_root] 0]

set early {}
set leads {}
foreach inst_name [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 0}]] {
  set inst [$block findInst $inst_name]
  set pins [lmap entry $::sram_clock_pins {
    if {[lindex $entry 0] ne $inst_name} continue
    $inst findITerm [lindex $entry 1]
  }]
  lappend early [list [lindex [split $inst_name .] end-1] $pins $::env(SRAM_CLOCK_LEAD) [$inst getBBox]]
}

# Only registers on the free tree move. Through the scan-out muxes the
# search also reaches the last register of a chain, which may sit behind a
# clock gate, and moving that one would drop its gate.
set free_pins [lindex [walk_tree $clk_root] 1]
set host_pins {}
foreach port {spi_miso spi_irq} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    foreach pin_name {c2p c2p_en} {
      set pad_pin [[$iterm getInst] findITerm $pin_name]
      if {$pad_pin eq "NULL"} {
        continue
      }
      foreach register [driving_registers $pad_pin 2] {
        set clock_pin [$register findITerm CLK]
        if {[lsearch -exact $free_pins $clock_pin] >= 0 && [lsearch -exact $host_pins $clock_pin] < 0} {
          lappend host_pins $clock_pin
        }
      }
    }
  }
}
foreach pin $host_pins {
  $pin disconnect
}
lappend early [list host_output $host_pins $::env(HOST_OUTPUT_CLOCK_LEAD) ""]

set groups {}
foreach entry $early {
  lassign $entry name pins lead box
  set point [centre [lmap pin $pins {pin_point $pin}]]
  lassign $point x y
  # Beside a macro's pin edge, clear of its halo
  if {$box ne ""} {
    set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 45 * $dbu : [$box yMax] + 45 * $dbu}]
  }
  set buffer [new_cell sg13g2_buf_8 ${name}_clkbuf $x $y]
  set net [new_net ${name}_clk]
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  dict set groups $name [list $buffer $point [lindex $pins 0] [expr {$register_mean - $lead}] 0.18 "" 1e9]
  dict set leads $name $lead
}

# Tap choice, then again with each buffer's delay as measured
collect_taps $clk_root
for {set round 0} {$round < 6} {incr round} {
  dict for {name group} $groups {
    lassign $group buffer point pin target delay
    lassign [choose_tap $point $target $delay] tap predicted reach
    move_input [$buffer findITerm A] $tap
  }
  estimate_parasitics -placement
  collect_taps $clk_root

  # The new loads slow the free tree itself, so its mean is taken again
  set register_mean [lindex [free_means $clk_root] 0]
  set worst 0.0
  dict for {name group} $groups {
    lassign $group buffer point pin target delay best_tap best_error
    set target [expr {$register_mean - [dict get $leads $name]}]
    set tap [[[$buffer findITerm A] getNet] getName]
    set actual [arrival $pin]
    set error [expr {$actual - $target}]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) < $best_error} {
      set best_tap $tap
      set best_error [expr {abs($error)}]
    }
    set others [lmap iterm [[$block findNet $tap] getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      pin_point $iterm
    }]
    set reach [expr {[distance $point $others] / double($dbu)}]
    set delay [expr {$actual - [tap_arrival $tap] - $reach * 2.5e-4}]
    utl::info FLW 975 [format "round %d %-24s tap %-32s %5.0f um  arrival %.3f  target %.3f" \
      $round [$buffer getName] $tap $reach $actual $target]
    dict set groups $name [list $buffer $point $pin $target $delay $best_tap $best_error]
  }
  if {$worst < 0.06} {
    break
  }
}

# Best tap seen for each
dict for {name group} $groups {
  lassign $group buffer point pin target delay best_tap best_error
  if {[[[$buffer findITerm A] getNet] getName] ne $best_tap} {
    move_input [$buffer findITerm A] $best_tap
  }
}
estimate_parasitics -placement
set register_mean [lindex [free_means $clk_root] 0]
dict for {name group} $groups {
  lassign $group buffer point pin target
  set target [expr {$register_mean - [dict get $leads $name]}]
  utl::info FLW 976 [format "%-24s clock pin %.3f ns ahead of the free registers' mean, for %.3f" \
    [$buffer getName] [expr {$register_mean - [arrival $pin]}] [expr {$register_mean - $target}]]
}

# Flip-flops and latches that the tree builder left on a trunk net, or at the
# far end of a long wire, see a slow clock edge. Each gets a buffer of its own
# beside it.
# A trunk's wire grows in routing, so its registers are buffered whatever
# their estimate.
# The edge there is set by the wire more than the cell, so it is about the
# same at the typical corner, where the limit is 150 ps.
estimate_parasitics -placement
# The walk goes on behind each clock gate, since the tree builder leaves
# gated registers on trunks too (first_path store[0][22] on r6, 164 ps).
set index 0
set roots [lmap clock [dict keys $::clock_root_net] {$block findNet [dict get $::clock_root_net $clock]}]
while {[llength $roots]} {
  set root [lindex $roots 0]
  set roots [lrange $roots 1 end]
  lassign [walk_tree $root] nets pins gates
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend roots $gated
    }
  }
  # Trunks as the tree builder left them: nets that feed its own buffers.
  # Its dummy loads (clkload*) are buffers too but mark no trunk.
  set trunks {}
  foreach net $nets {
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [string match clkbuf_* [[$load getInst] getName]]} {
        dict set trunks [$net getName] 1
      }
    }
  }
  foreach pin $pins {
    set sta_pin [get_pins -quiet "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    set slew [get_property $sta_pin slew_max]
    set net [$pin getNet]
    if {$slew <= 0.14 && ![dict exists $trunks [$net getName]]} {
      continue
    }
    buffer_ahead $pin sg13g2_buf_4 clk_edge_buf_$index
    incr index
    utl::info FLW 979 [format "%s: clock edge %.3f ns at the end of %s, buffered" \
      [get_full_name $sta_pin] $slew [$net getName]]
  }
}

# Clock nets of more than eight loads, which the tree builder leaves at the
# roots of small trees (jtag_tck, the configuration gate), get one more level
# of buffers. Every load of such a net moves down by the same level.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  # Held cells (the TDO inverters at the tck pad) stay on the net
  set loads {}
  set held 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst isDoNotTouch]} {
      incr held
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] + $held <= 8} {
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  fanout_tree $net $loads clk_split_[incr split] {sg13g2_buf_8 sg13g2_buf_8} [expr {$held ? 1 : 0}]
  utl::info FLW 982 "[$net getName]: [llength $loads] clock loads split into groups of eight"
}

# Gated branches evened out. The latest branch sets the delay at the free
# tree's root, which every other gate then needs as well. While it lags by
# more than 0.3 ns, its gate takes its clock from the nearest net further up
# the gates' tree that can take a load (first_path's store, 3,520 registers,
# lags about 0.9 ns).
estimate_parasitics -placement
set gates [lindex [walk_tree $clk_root] 2]
set depths [branch_depths $gates]
for {set pass 0} {$pass < 4} {incr pass} {
  set free_mean [lindex [free_means $clk_root] 0]
  set latest [lindex [lsort -real -decreasing -index 1 [lmap gate $gates {
    list $gate [branch_lag $gate $depths $free_mean]
  }]] 0]
  lassign $latest gate lag
  if {$lag < 0.3} {
    break
  }
  set clock_pin [$gate findITerm CLK]
  set upper [$clock_pin getNet]
  while {$upper ne $clk_root} {
    set upper [[[[$upper getFirstOutput] getInst] findITerm A] getNet]
    if {[llength [$upper getITerms]] <= 8} {
      break
    }
  }
  if {$upper eq $clk_root} {
    break
  }
  $clock_pin disconnect
  $clock_pin connect $upper
  utl::info FLW 970 [format "%s: branch %.3f ns behind the free tree, clock from %s" \
    [$gate getName] $lag [$upper getName]]
  estimate_parasitics -placement
}

# Delay at the free tree's root
set delay_count 0
while {1} {
  set free_mean [lindex [free_means $clk_root] 0]
  set late [tcl::mathfunc::max {*}[lmap gate $gates {branch_lag $gate $depths $free_mean}]]
  utl::info FLW 973 [format "free tree mean %.3f ns, latest gated branch %.3f ns behind it" $free_mean $late]
  if {$late < 0.06 || $delay_count == 8} {
    break
  }
  buffer_ahead [$free_root findITerm A] sg13g2_buf_4 clk_free_delay_$delay_count
  incr delay_count
  estimate_parasitics -placement
}

# Earlier gates get chains of buffers, not delay cells, because buffers
# follow the tree from corner to corner
proc add_clock_delay {input {prefix clk_gate_delay}} {
  buffer_ahead $input sg13g2_buf_2 ${prefix}_[incr ::gate_delay_index]
  dict set ::gate_tree_nets [[$input getNet] getName] 1
}

proc remove_clock_delay {input} {
  set buffer [[[$input getNet] getFirstOutput] getInst]
  if {![string match clk_gate_delay_* [$buffer getName]]} {
    return 0
  }
  set delayed [$input getNet]
  set net [[$buffer findITerm A] getNet]
  $input disconnect
  dict unset ::gate_tree_nets [$delayed getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delayed
  $input connect $net
  return 1
}

# Shared part ahead of each leaf buffer that drives only gates, short of the
# least that its gates need. A buffer there also slows the leaf buffer's
# edge, so a leaf with a gate that then lags gives buffers back.
set ::gate_delay_index 0
set depths [branch_depths $gates]
set free_mean [lindex [free_means $clk_root] 0]
set leaves {}
foreach gate $gates {
  dict lappend leaves [[[$gate findITerm CLK] getNet] getName] $gate
}
set shared {}
dict for {net_name members} $leaves {
  set net [$block findNet $net_name]
  if {[llength $members] < 2 || [llength [$net getITerms]] != [llength $members] + 1} {
    continue
  }
  set need [tcl::mathfunc::min {*}[lmap gate $members {expr {-[branch_lag $gate $depths $free_mean]}}]]
  set count [expr {int($need / 0.13 - 0.5)}]
  set leaf_input [[[$net getFirstOutput] getInst] findITerm A]
  for {set index 0} {$index < $count} {incr index} {
    add_clock_delay $leaf_input
  }
  if {$count > 0} {
    dict set shared $net_name [list $leaf_input $members]
  }
}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set depths [branch_depths $gates]
  set free_mean [lindex [free_means $clk_root] 0]
  set removed 0
  dict for {net_name entry} $shared {
    lassign $entry leaf_input members
    set late [tcl::mathfunc::max {*}[lmap gate $members {branch_lag $gate $depths $free_mean}]]
    if {$late > 0.03} {
      incr removed [remove_clock_delay $leaf_input]
    }
  }
  if {$removed == 0} {
    break
  }
}
estimate_parasitics -placement
dict for {net_name entry} $shared {
  lassign $entry leaf_input members
  set count 0
  set net [$leaf_input getNet]
  while {[string match clk_gate_delay_* [[[$net getFirstOutput] getInst] getName]]} {
    incr count
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  utl::info FLW 974 "$net_name: $count buffers shared by [llength $members] gates"
}

# A gate on a trunk or at the end of a long leaf wire sees a slow edge, so it
# gets a buffer of its own beside it, which the chains below leave in place
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  if {[get_property [get_pins [$gate getName]/CLK] slew_max] > 0.14} {
    add_clock_delay $clock_pin clk_gate_edge
  }
}
estimate_parasitics -placement

# Each gate's own chain, sized from its lag and trimmed in a few rounds with
# the delay per buffer as measured
set step {}
for {set round 0} {$round < 5} {incr round} {
  set depths [branch_depths $gates]
  set free_mean [lindex [free_means $clk_root] 0]
  set changed 0
  set last_lag {}
  foreach gate $gates {
    set name [$gate getName]
    set lag [branch_lag $gate $depths $free_mean]
    if {![dict exists $step $name]} {
      dict set step $name 0.1
    }
    # Half a buffer's delay either way is left alone, so that no chain swings
    set ratio [expr {-$lag / [dict get $step $name]}]
    set count [expr {$ratio >= 0 ? int($ratio + 0.45) : -int(0.45 - $ratio)}]
    for {set index 0} {$index < $count} {incr index} {
      add_clock_delay [$gate findITerm CLK]
    }
    set removed 0
    while {$removed < -$count && [remove_clock_delay [$gate findITerm CLK]]} {
      incr removed
    }
    set count [expr {$count > 0 ? $count : -$removed}]
    if {$count != 0} {
      dict set last_lag $name [list $lag $count]
      incr changed [expr {abs($count)}]
    }
  }
  utl::info FLW 974 "gate clock delays, round $round: $changed buffers added or removed"
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement

  set depths [branch_depths $gates]
  set free_mean [lindex [free_means $clk_root] 0]
  dict for {name change} $last_lag {
    lassign $change lag count
    set measured [expr {([branch_lag [$block findInst $name] $depths $free_mean] - $lag) / $count}]
    if {$measured > 0.05 && $measured < 0.25} {
      dict set step $name $measured
    }
  }
}

# Gated branches as built
lassign [free_means $clk_root] free_mean free_fast
set depths [branch_depths $gates]
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  lassign [dict get $depths [$gate getName]] depth depth_fast
  set buffers 0
  set net [$clock_pin getNet]
  while {[string match clk_gate_delay_* [[[$net getFirstOutput] getInst] getName]]} {
    incr buffers
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  utl::info FLW 974 [format "%s: clock pin %.3f ns for %.3f, %d buffers, branch %+.3f ns slow %+.3f fast" \
    [$gate getName] [arrival $clock_pin] [expr {$free_mean - $depth}] $buffers \
    [expr {[arrival $clock_pin] + $depth - $free_mean}] \
    [expr {[arrival_fast $clock_pin] + $depth_fast - $free_fast}]]
}

# Radio capture delays. Each radio register takes its data through a chain
# of delay cells beside it, chosen from its own setup slack at the slow
# corner and hold slack at the fast corner so that both keep equal margins.
# Hold repair would add cells until hold alone is met and overshoot at the
# slow corner, where the same chain is 2.7 times slower.
proc pin_slack {pin scene side} {
  set path [find_timing_paths -to $pin -path_delay $side -scenes $scene]
  if {$path eq ""} {
    utl::error FLW 985 "no $side path to [get_full_name $pin] at $scene"
  }
  return [get_property $path slack]
}

# A buffer or delay cell taken out, its loads moved to its input net
proc bypass_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Buffers that placement put between a pad and its capture registers go,
# so that every register of a class sees the pad the same way
proc pad_of {iterm} {
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadIn"} {
      return $inst
    }
    if {![string match sg13g2_buf_* $master] || [$inst isDoNotTouch]} {
      return ""
    }
    bypass_cell $inst
  }
}

set classes {}
foreach {edge names} [list rise $::radio_rise fall $::radio_fall] {
  foreach name $names {
    set pad [pad_of [[$block findInst $name] findITerm D]]
    if {$pad eq ""} {
      continue
    }
    regexp {^u_pad_([a-z])_} [$pad getName] -> side
    dict lappend classes ${edge}_$side $name
  }
}
estimate_parasitics -placement

# Cell delays in a chain as built here, for falling data at the slow corner
# and rising data at the fast corner, which are the edges that bind
set ::chain_delay {
  sg13g2_dlygate4sd3_1 {slow 0.66 fast 0.24}
  sg13g2_dlygate4sd1_1 {slow 0.26 fast 0.085}
}
proc best_chain {setup hold} {
  set best {}
  set best_margin -1e9
  for {set long_cells 0} {$long_cells <= 5} {incr long_cells} {
    for {set short_cells 0} {$short_cells <= 3} {incr short_cells} {
      set chain [concat [lrepeat $long_cells sg13g2_dlygate4sd3_1] [lrepeat $short_cells sg13g2_dlygate4sd1_1]]
      set slow_delay 0.0
      set fast_delay 0.0
      foreach cell $chain {
        set slow_delay [expr {$slow_delay + [dict get $::chain_delay $cell slow]}]
        set fast_delay [expr {$fast_delay + [dict get $::chain_delay $cell fast]}]
      }
      set margin [expr {min($setup - $slow_delay, $hold + $fast_delay)}]
      if {$margin > $best_margin + 0.01} {
        set best $chain
        set best_margin $margin
      }
    }
  }
  return [list $best $best_margin]
}

proc chain_start {iterm} {
  set first ""
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match radio_delay_* [[$driver getInst] getName]]} {
      return $first
    }
    set first [$driver getInst]
    set iterm [$first findITerm A]
  }
}

set pad_nets {}
set index 0
dict for {class names} $classes {
  set chains {}
  set worst 1e9
  foreach name $names {
    set pin [get_pins $name/D]
    lassign [best_chain [pin_slack $pin slow max] [pin_slack $pin fast min]] chain margin
    dict set chains $name $chain
    set worst [expr {min($worst, $margin)}]
  }
  set lengths [lsort -integer -unique [lmap name $names {llength [dict get $chains $name]}]]
  utl::info FLW 983 [format "radio %s registers (%d): chains of %s cells, predicted worst margin %.3f ns" \
    $class [llength $names] [join $lengths {, }] $worst]

  foreach name $names {
    set register [$block findInst $name]
    set iterm [$register findITerm D]
    set location [$register getLocation]
    set pad_net [$iterm getNet]
    lappend pad_nets [$pad_net getName]
    $iterm disconnect
    set source $pad_net
    foreach cell [dict get $chains $name] {
      set delay [new_cell $cell radio_delay_$index {*}$location]
      [$delay findITerm A] connect $source
      set source [new_net radio_delay_$index]
      [$delay findITerm X] connect $source
      incr index
    }
    $iterm connect $source

    # A chain head's scan input on the same pad takes the same delay, since
    # outside shift it has the data's hold check
    set scan_in [$register findITerm SCD]
    if {[$scan_in getNet] eq $pad_net} {
      $scan_in disconnect
      $scan_in connect $source
    }
  }
}

# Chain 0 starts at fe_data[0] on a falling-edge radio register, whose scan
# input has the data's hold check outside shift. It takes the delayed data of
# that pad's own falling-edge register.
dict for {class names} $classes {
  if {![string match fall_* $class]} {
    continue
  }
  foreach name $names {
    set data [[$block findInst $name] findITerm D]
    set start [chain_start $data]
    if {$start eq ""} {
      continue
    }
    set pad_net [[[$start findITerm A] getNet] getName]
    foreach iterm [[$block findNet $pad_net] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" && [lsearch -exact $::radio_fall [[$iterm getInst] getName]] >= 0} {
        $iterm disconnect
        $iterm connect [$data getNet]
        utl::info FLW 988 "[[$iterm getInst] getName]/SCD takes $pad_net through the chain of $name"
      }
    }
  }
}

# The Liberty-based choice is off by a cell or so, mostly at the chain's
# first cell after the pad's slow edge, so each chain is trimmed on its
# measured slacks. A step adds, drops or exchanges the last cell, and is taken
# when its predicted smaller margin beats the present one by 20 ps.
set ::trim_delay {
  sg13g2_dlygate4sd3_1 {0.66 0.24}
  sg13g2_dlygate4sd1_1 {0.26 0.085}
  sg13g2_buf_1 {0.15 0.05}
}
proc chain_end {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match radio_delay_* [[$driver getInst] getName]]} {
    return ""
  }
  return [$driver getInst]
}
proc trim_chain {name} {
  set register [[ord::get_db_block] findInst $name]
  set pin [get_pins $name/D]
  set setup [pin_slack $pin slow max]
  set hold [pin_slack $pin fast min]
  set last [chain_end [$register findITerm D]]
  set last_master [expr {$last eq "" ? "" : [[$last getMaster] getName]}]

  # Steps as {action master slow_change fast_change}
  set steps {}
  foreach master {sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
    lassign [dict get $::trim_delay $master] slow fast
    lappend steps [list add $master $slow $fast]
  }
  if {$last ne ""} {
    lassign [dict get $::trim_delay $last_master] slow fast
    lappend steps [list drop "" [expr {-$slow}] [expr {-$fast}]]
    foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
      if {$master eq $last_master} {
        continue
      }
      lassign [dict get $::trim_delay $master] new_slow new_fast
      lappend steps [list swap $master [expr {$new_slow - $slow}] [expr {$new_fast - $fast}]]
    }
  }
  set best ""
  set best_margin [expr {min($setup, $hold) + 0.02}]
  foreach step $steps {
    lassign $step action master slow fast
    set margin [expr {min($setup - $slow, $hold + $fast)}]
    if {$margin > $best_margin} {
      set best $step
      set best_margin $margin
    }
  }
  if {$best eq ""} {
    return 0
  }

  lassign $best action master
  if {$action eq "swap"} {
    $last swapMaster [[ord::get_db] findMaster $master]
  } elseif {$action eq "add"} {
    set delay [new_cell $master radio_delay_$::index {*}[$register getLocation]]
    set net [new_net radio_delay_$::index]
    incr ::index
    set data [$register findITerm D]
    set input [$data getNet]
    foreach iterm [list $data [$register findITerm SCD]] {
      if {[$iterm getNet] eq $input} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$delay findITerm A] connect $input
    [$delay findITerm X] connect $net
  } else {
    bypass_cell $last
  }
  return 1
}
set ::index $index
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set changed 0
  dict for {class names} $classes {
    foreach name $names {
      incr changed [trim_chain $name]
    }
  }
  utl::info FLW 986 "radio chains, round $round: $changed trimmed"
  if {$changed == 0} {
    break
  }
}

# Chains and pad nets held, so that repair adds nothing to them
foreach inst [$block getInsts] {
  if {[string match radio_delay_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
  }
}
foreach name [lsort -unique $pad_nets] {
  set_dont_touch [get_nets $name]
}

# Legal sites for the new cells. Repair follows in a session of its own
# (cts_repair.tcl), because repair_design in this one stops on a pin that the
# edits above left in the timer (signal 11 or ORD-2018), while the same
# database read afresh repairs cleanly.
detailed_placement
check_placement -verbose

# Radio classes for the margins that the repair session reports
set file [open $::env(RESULTS_DIR)/radio_classes.txt w]
puts $file $classes
close $file
