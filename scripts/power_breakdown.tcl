# Power of a simulated window by class, by unit and per macro

source scripts/power_report.tcl

set scene [sta::cmd_scene]

# Macros and pads from the database
set kinds [dict create]
set clock_ports [dict create]
set register_clock [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      dict set kinds [$master getName] macro
    } elseif {[string match PAD* [$master getType]]} {
      dict set kinds [$master getName] pad
    }
  }
}

# Clock pins of every cell, and the kind of every other cell from its
# Liberty. The kit's latches are its dlh and dll cells, and its clock gates
# the lgcp and slgcp cells.
proc cell_kind {cell} {
  global kinds clock_ports register_clock
  set name [$cell name]
  if {[dict exists $clock_ports $name]} {
    return [dict get $kinds $name]
  }
  dict set clock_ports $name {}
  dict set register_clock $name ""
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[get_property $port is_clock]} {
      dict lappend clock_ports $name [$port name]
    }
    if {[get_property $port is_register_clock]} {
      dict set register_clock $name [$port name]
    }
  }
  $ports finish
  if {[dict exists $kinds $name]} {
    return [dict get $kinds $name]
  }
  if {[string match sg13g2_*lgcp_* $name]} {
    set kind gate
  } elseif {[dict get $register_clock $name] ne ""} {
    set kind [expr {[regexp {^sg13g2_dl[hl]} $name] ? "latch" : "flop"}]
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict set kinds $name $kind
  return $kind
}

# Activity of a pin's net as the simulation gave it, with the full duty
# that get_property would round to three digits
proc pin_activity {pin} {
  global rates
  set net [$pin net]
  if {$net eq "NULL"} {
    return {0.0 0.0}
  }
  set name [string map {\\ {}} [get_full_name $net]]
  if {[dict exists $rates $name]} {
    return [dict get $rates $name]
  }
  return [lrange [get_property $pin activity] 0 1]
}

proc driver {net} {
  set pins [$net pin_iterator]
  set found ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_driver]} {
      set found $pin
      break
    }
  }
  $pins finish
  return $found
}

proc milliwatts {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

# Power of every cell at the activity of the window
set leaf_names {}
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  set name [get_full_name $inst]
  lappend leaf_names $name
  set instance($name) $inst
  set kind($name) [cell_kind $cell]
  set cell_name($name) [$cell name]
  set power($name) [lrange [sta::instance_power $inst $scene] 0 2]
  set outputs($name) 0
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && [$pin net] ne "NULL"} {
      incr outputs($name)
    }
  }
  $pins finish
}

# Clock network: from every clock pin back through buffers, inverters and
# clock gates to the pad or register that drives it
set clock_tree [dict create]
set clock_roots [dict create]
set clock_nets [dict create]
set pending {}
foreach name $leaf_names {
  foreach port [dict get $clock_ports $cell_name($name)] {
    set pin [$instance($name) find_pin $port]
    if {$pin ne "NULL" && [$pin net] ne "NULL"} {
      lappend pending [$pin net]
    }
  }
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  set net_name [get_full_name $net]
  if {[dict exists $clock_nets $net_name]} {
    continue
  }
  dict set clock_nets $net_name $net
  set pin [driver $net]
  if {$pin eq ""} {
    continue
  }
  set name [get_full_name [$pin instance]]
  if {![info exists kind($name)]} {
    continue
  }
  if {$kind($name) eq "buffer"} {
    dict set clock_tree $name driver
    set inputs [$instance($name) pin_iterator]
    while {[$inputs has_next]} {
      set input [$inputs next]
      if {[$input is_load] && [$input net] ne "NULL"} {
        lappend pending [$input net]
      }
    }
    $inputs finish
  } elseif {$kind($name) ne "gate"} {
    dict set clock_roots $name $net_name
  }
}

# Dummy loads that clock tree synthesis hangs on a clock net
dict for {net_name net} $clock_nets {
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load]} {
      set name [get_full_name [$pin instance]]
      if {[info exists kind($name)] && $kind($name) eq "buffer" && ![dict exists $clock_tree $name]} {
        dict set clock_tree $name load
      }
    }
  }
  $pins finish
}

# Clock gate behind each clock net, if any
proc clock_gate {net} {
  global gate_of kind instance
  set net_name [get_full_name $net]
  if {[info exists gate_of($net_name)]} {
    return $gate_of($net_name)
  }
  set gate_of($net_name) ""
  set pin [driver $net]
  if {$pin ne ""} {
    set name [get_full_name [$pin instance]]
    if {[info exists kind($name)] && $kind($name) eq "gate"} {
      set gate_of($net_name) $name
    } elseif {[info exists kind($name)] && $kind($name) eq "buffer"} {
      set inputs [$instance($name) pin_iterator]
      while {[$inputs has_next]} {
        set input [$inputs next]
        if {[$input is_load] && [$input net] ne "NULL"} {
          set gate_of($net_name) [clock_gate [$input net]]
        }
      }
      $inputs finish
    }
  }
  return $gate_of($net_name)
}

# Unit of a cell by its name. Synthesis keeps the hierarchy in the names of
# registers, clock gates and macros only, and the flow adds buffers without
# it. Every other cell goes to the unit that holds most of its loads, where
# a load without a unit counts by the shares of its own loads.
proc name_unit {name} {
  set parts [split $name .]
  if {[lindex $parts 0] eq "u_core"} {
    return [expr {[llength $parts] > 2 ? "u_core.[lindex $parts 1]" : "u_core"}]
  }
  if {[string match u_pad_* $name]} {
    return pads
  }
  return ""
}

proc load_shares {name} {
  global shares_of instance
  if {[info exists shares_of($name)]} {
    return $shares_of($name)
  }
  set shares_of($name) {}
  array set sums {}
  set count 0
  set pins [$instance($name) pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_driver] || [$pin net] eq "NULL"} {
      continue
    }
    set loads [[$pin net] pin_iterator]
    while {[$loads has_next]} {
      set load [$loads next]
      if {![$load is_leaf] || ![$load is_load]} {
        continue
      }
      set load_name [get_full_name [$load instance]]
      set unit [name_unit $load_name]
      if {$unit ne ""} {
        set load_shares [list $unit 1.0]
      } elseif {[info exists instance($load_name)]} {
        set load_shares [load_shares $load_name]
      } else {
        continue
      }
      if {[llength $load_shares] > 0} {
        incr count
      }
      foreach {unit share} $load_shares {
        if {![info exists sums($unit)]} {
          set sums($unit) 0.0
        }
        set sums($unit) [expr {$sums($unit) + $share}]
      }
    }
    $loads finish
  }
  $pins finish
  set shares {}
  foreach {unit sum} [array get sums] {
    lappend shares $unit [expr {$sum / $count}]
  }
  set shares_of($name) $shares
  return $shares
}

set units {}
foreach name $leaf_names {
  set unit [name_unit $name]
  if {$unit eq "" && $outputs($name) == 0} {
    set unit [expr {[dict exists $clock_tree $name] ? "clock tree" : "physical cells"}]
  } elseif {$unit eq ""} {
    if {[dict exists $clock_tree $name]} {
      set unit "clock tree"
    } elseif {$kind($name) eq "buffer"} {
      set unit "repair buffers"
    } else {
      set unit "shared logic"
    }
    dict for {candidate share} [load_shares $name] {
      if {$share > 0.5} {
        set unit $candidate
      }
    }
  }
  set unit_of($name) $unit
  if {$unit ni $units} {
    lappend units $unit
    foreach key {cells flop latch gated} {
      set figure($unit,$key) 0
    }
    foreach key {dynamic macros leakage off} {
      set figure($unit,$key) 0.0
    }
    set figure($unit,gates) {}
  }
  lassign $power($name) internal switching leakage
  incr figure($unit,cells)
  set figure($unit,dynamic) [expr {$figure($unit,dynamic) + $internal + $switching}]
  set figure($unit,leakage) [expr {$figure($unit,leakage) + $leakage}]
  if {$kind($name) eq "macro"} {
    set figure($unit,macros) [expr {$figure($unit,macros) + $internal + $switching}]
  }
}

# Clock gates: duty of the enable in the window, and the flops behind each
set gates {}
foreach name $leaf_names {
  if {$kind($name) ne "gate"} {
    continue
  }
  lappend gates $name
  set enable_duty [lindex [pin_activity [$instance($name) find_pin GATE]] 1]
  set scan [$instance($name) find_pin SCE]
  set scan_duty [expr {$scan eq "NULL" ? 0.0 : [lindex [pin_activity $scan] 1]}]
  set gate_enable($name) $enable_duty
  set gate_scan($name) $scan_duty
  set gate_off($name) [expr {(1.0 - $enable_duty) * (1.0 - $scan_duty)}]
  set gate_flops($name) 0
}
foreach name $leaf_names {
  if {$kind($name) ni {flop latch}} {
    continue
  }
  set unit $unit_of($name)
  incr figure($unit,$kind($name))
  set clock [$instance($name) find_pin [dict get $register_clock $cell_name($name)]]
  if {$kind($name) eq "latch" || [$clock net] eq "NULL"} {
    continue
  }
  set gate [clock_gate [$clock net]]
  if {$gate ne ""} {
    incr figure($unit,gated)
    set figure($unit,off) [expr {$figure($unit,off) + $gate_off($gate)}]
    if {$gate ni $figure($unit,gates)} {
      lappend figure($unit,gates) $gate
    }
    incr gate_flops($gate)
  }
}

# Macro ports: enables per cycle from the duty of each registered enable.
# The wrappers drive MEN as the OR of REN and WEN, so a read is a cycle with
# REN and a write one with WEN. OpenSTA weighs the access energies by the
# product of the pin duties instead, which counts a read on a port whose MEN
# and REN are one net only with the square of its duty. The counted figure
# takes the clock pin's energy of each enable state from the macro's Liberty
# with the accesses as counted, and replaces OpenSTA's weighting of the same
# energies; the macros' other pins stay as OpenSTA has them.
proc clock_energies {master port} {
  global kit names clock_energy
  set key $master/$port
  if {[info exists clock_energy($key)]} {
    return $clock_energy($key)
  }
  set path $kit/sg13g2_sram/lib/${master}_[dict get $names sram].lib
  set stream [open $path]
  set text [read $stream]
  close $stream
  set start [string first "pin(${port}_CLK)" $text]
  if {$start < 0} {
    utl::error FLW 959 "no pin ${port}_CLK in $path"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set energies {}
  foreach {all when rise fall} [regexp -all -inline \
      {when\s*:\s*"([^"]*)";\s*rise_power\("scalar"\)\{\s*values \(([^)]*)\);\s*\}\s*fall_power\("scalar"\)\{\s*values \(([^)]*)\);} $body] {
    set state [lmap enable {MEN WEN REN} {expr {[regexp "!${port}_$enable\\M" $when] ? 0 : 1}}]
    dict set energies $state [expr {($rise + $fall) * 1e-12}]
  }
  if {[dict size $energies] != 8} {
    utl::error FLW 959 "[dict size $energies] of 8 enable states of ${port}_CLK in $path"
  }
  set clock_energy($key) $energies
  return $energies
}

set stream [open $out/breakdown_macros_$corner.txt w]
puts $stream "Macro accesses and power at the $corner corner ($supply_volts V), activity $activity"
puts $stream ""
puts $stream [format "%-40s %-7s %9s %8s %8s %8s %10s %10s %12s %12s %12s" macro port "clock MHz" MEN reads writes \
  "STA reads" "STA writes" "dynamic mW" "counted mW" "leakage mW"]
set counted_macros 0.0
set sta_macros 0.0
foreach name $leaf_names {
  if {$kind($name) ne "macro"} {
    continue
  }
  lassign $power($name) internal switching leakage
  set counted [expr {$internal + $switching}]
  set rows {}
  foreach port {A B A_BIST B_BIST} {
    set clock [$instance($name) find_pin ${port}_CLK]
    if {$clock eq "NULL"} {
      continue
    }
    lassign [lmap enable {MEN REN WEN} {lindex [pin_activity [$instance($name) find_pin ${port}_$enable]] 1}] \
      men ren wen
    if {$men + 0.001 < max($ren, $wen) || $men > $ren + $wen + 0.001} {
      utl::warn FLW 956 "$name $port: MEN duty $men does not fit REN $ren and WEN $wen"
    }
    set reads [expr {min($men, $ren)}]
    set writes [expr {min($men, $wen)}]
    set edges [expr {[lindex [pin_activity $clock] 0] / 2.0}]
    dict for {state energy} [clock_energies $cell_name($name) $port] {
      lassign $state m w r
      set sta_share [expr {($m ? $men : 1.0 - $men) * ($w ? $wen : 1.0 - $wen) * ($r ? $ren : 1.0 - $ren)}]
      switch $state {
        {1 0 1} {set share $reads}
        {1 1 0} {set share $writes}
        {1 0 0} {set share [expr {max(0.0, $men - $reads - $writes)}]}
        {0 0 0} {set share [expr {1.0 - $men}]}
        default {set share 0.0}
      }
      set counted [expr {$counted + $edges * $energy * ($share - $sta_share)}]
    }
    lappend rows [format "%-40s %-7s %9.2f %8.4f %8.4f %8.4f %10.4f %10.4f" "" $port \
      [expr {$edges / 1e6}] $men $reads $writes \
      [expr {$men * $ren * (1.0 - $wen)}] [expr {$men * $wen * (1.0 - $ren)}]]
  }
  set row [lindex $rows 0]
  puts $stream [format "%-40s%s %12s %12s %12s" $name [string range $row 40 end] \
    [milliwatts [expr {$internal + $switching}]] [milliwatts $counted] [milliwatts $leakage]]
  puts $stream [join [lrange $rows 1 end] \n]
  set counted_macros [expr {$counted_macros + $counted}]
  set sta_macros [expr {$sta_macros + $internal + $switching}]
}
puts $stream ""
puts $stream [format "macros %s mW by OpenSTA, %s mW with counted accesses" [milliwatts $sta_macros] [milliwatts $counted_macros]]
close $stream
puts [format "power_breakdown: macros with counted accesses %s mW, OpenSTA %s mW" \
  [milliwatts $counted_macros] [milliwatts $sta_macros]]

# The clock pins' own share of each register. A second evaluation stops
# every other pin of the registers but keeps its duty, so that the clock
# pin's state-dependent energies stay as they were, and the register's
# internal power is then exactly that of its clock pin. Nothing after this
# reads the other pins.
set registers {}
set stopped {}
foreach name $leaf_names {
  if {$kind($name) ni {flop latch}} {
    continue
  }
  lappend registers $name
  set clock [dict get $register_clock $cell_name($name)]
  set pins [$instance($name) pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$pin port_name] eq $clock} {
      continue
    }
    lappend stopped $pin [lindex [pin_activity $pin] 1]
  }
  $pins finish
}
foreach {pin duty} $stopped {
  sta::set_power_pin_activity $pin 0.0 $duty
}
foreach name $registers {
  set clock_pin($name) [lindex [sta::instance_power $instance($name) $scene] 0]
}

# Unit table, largest first, with the clock gates below it. The clock
# column holds the unit's clock buffers and gates and its register clock
# pins.
foreach name $leaf_names {
  set unit $unit_of($name)
  if {![info exists figure($unit,clock)]} {
    set figure($unit,clock) 0.0
  }
  if {$kind($name) in {flop latch}} {
    set figure($unit,clock) [expr {$figure($unit,clock) + $clock_pin($name)}]
  } elseif {$kind($name) eq "gate" || [dict exists $clock_tree $name]} {
    set figure($unit,clock) [expr {$figure($unit,clock) + [tcl::mathop::+ {*}[lrange $power($name) 0 1]]}]
  }
}

set ranked {}
foreach unit $units {
  lappend ranked [list $unit [expr {$figure($unit,dynamic) + $figure($unit,leakage)}]]
}
set stream [open $out/breakdown_units_$corner.txt w]
puts $stream "Power by unit at the $corner corner ($supply_volts V), activity $activity"
puts $stream ""
puts $stream [format "%-28s %7s %11s %11s %11s %11s %11s %7s %7s %8s %6s %11s" unit cells "dynamic mW" \
  "clock mW" "macros mW" "leakage mW" "total mW" flops latches "gated %" gates "gate off %"]
foreach key {cells flop latch dynamic clock macros leakage} {
  set all($key) 0
}
foreach row [lsort -real -decreasing -index 1 $ranked] {
  lassign $row unit unit_total
  foreach key {cells flop latch dynamic clock macros leakage} {
    set all($key) [expr {$all($key) + $figure($unit,$key)}]
  }
  set flops $figure($unit,flop)
  set gated $figure($unit,gated)
  set gated_share -
  set mean_off -
  if {$flops > 0} {
    set gated_share [format %.1f [expr {100.0 * $gated / $flops}]]
  }
  if {$gated > 0} {
    set mean_off [format %.1f [expr {100.0 * $figure($unit,off) / $gated}]]
  }
  puts $stream [format "%-28s %7d %11s %11s %11s %11s %11s %7d %7d %8s %6d %11s" $unit $figure($unit,cells) \
    [milliwatts $figure($unit,dynamic)] [milliwatts $figure($unit,clock)] [milliwatts $figure($unit,macros)] \
    [milliwatts $figure($unit,leakage)] [milliwatts $unit_total] $flops $figure($unit,latch) $gated_share \
    [llength $figure($unit,gates)] $mean_off]
}
puts $stream [format "%-28s %7d %11s %11s %11s %11s %11s %7d %7d" all $all(cells) [milliwatts $all(dynamic)] \
  [milliwatts $all(clock)] [milliwatts $all(macros)] [milliwatts $all(leakage)] \
  [milliwatts [expr {$all(dynamic) + $all(leakage)}]] $all(flop) $all(latch)]
puts $stream ""
puts $stream [format "%-64s %-26s %7s %10s %10s %8s" "clock gate" unit flops "GATE duty" "SCE duty" "off %"]
foreach gate $gates {
  puts $stream [format "%-64s %-26s %7d %10.4f %10.4f %8.1f" $gate $unit_of($gate) $gate_flops($gate) \
    $gate_enable($gate) $gate_scan($gate) [expr {100.0 * $gate_off($gate)}]]
}
close $stream

# Classes: dynamic power by kind of cell, and all leakage on its own
set classes {clock sequential combinational macros pads leakage}
set parts {clock_tree clock_loads clock_gates clock_pins clock_roots flop latch}
foreach key [concat $classes $parts] {
  set class($key) 0.0
}
foreach name $leaf_names {
  lassign $power($name) internal switching leakage
  set class(leakage) [expr {$class(leakage) + $leakage}]
  set dynamic [expr {$internal + $switching}]
  switch $kind($name) {
    macro {
      set class(macros) [expr {$class(macros) + $dynamic}]
    }
    gate {
      set class(clock_gates) [expr {$class(clock_gates) + $dynamic}]
    }
    flop -
    latch {
      set class(clock_pins) [expr {$class(clock_pins) + $clock_pin($name)}]
      set class($kind($name)) [expr {$class($kind($name)) + $dynamic - $clock_pin($name)}]
    }
    default {
      if {[dict exists $clock_tree $name]} {
        set part [expr {[dict get $clock_tree $name] eq "driver" ? "clock_tree" : "clock_loads"}]
        set class($part) [expr {$class($part) + $dynamic}]
      } elseif {$kind($name) eq "pad"} {
        set class(pads) [expr {$class(pads) + $dynamic}]
      } else {
        set class(combinational) [expr {$class(combinational) + $dynamic}]
      }
    }
  }
}

# Switching power of the nets from the clock pads, and from any register
# or gate that drives a clock, moves from its driver to the clock class
set root_lines {}
dict for {name net_name} $clock_roots {
  if {$outputs($name) != 1} {
    utl::warn FLW 957 "$name drives the clock net $net_name and $outputs($name) nets in all, so its switching power stays with it"
    continue
  }
  set switching [lindex $power($name) 1]
  set class(clock_roots) [expr {$class(clock_roots) + $switching}]
  lappend root_lines [format "%-40s %-40s %10s" $name $net_name [milliwatts $switching]]
  switch $kind($name) {
    pad {
      set class(pads) [expr {$class(pads) - $switching}]
    }
    flop -
    latch {
      set class($kind($name)) [expr {$class($kind($name)) - $switching}]
    }
    default {
      set class(combinational) [expr {$class(combinational) - $switching}]
    }
  }
}
set class(clock) [expr {$class(clock_tree) + $class(clock_loads) + $class(clock_gates) + $class(clock_pins) + $class(clock_roots)}]
set class(sequential) [expr {$class(flop) + $class(latch)}]

# Class table, and a check that the classes add up to the total. Leaving
# one class out of the sum (POWER_BREAKDOWN_OMIT) makes the failing case.
set omitted [setting POWER_BREAKDOWN_OMIT ""]
set labels {
  clock "clock network" clock_tree "  clock buffers and inverters" clock_loads "  dummy loads on clock nets"
  clock_gates "  clock gates"
  clock_pins "  register clock pins" clock_roots "  clock nets from pads and registers"
  sequential "sequential" flop "  flip-flops" latch "  latches" combinational "combinational"
  macros "macros" pads "pads" leakage "leakage"
}
set sum 0.0
set stream [open $out/breakdown_classes_$corner.txt w]
puts $stream "Power by class at the $corner corner ($supply_volts V), activity $activity"
puts $stream ""
puts $stream [format "%-40s %10s %8s" class mW "share %"]
foreach key {clock clock_tree clock_loads clock_gates clock_pins clock_roots sequential flop latch combinational macros pads leakage} {
  puts $stream [format "%-40s %10s %8.2f" [dict get $labels $key] [milliwatts $class($key)] [expr {100.0 * $class($key) / $total}]]
}
foreach key $classes {
  if {$key ne $omitted} {
    set sum [expr {$sum + $class($key)}]
  }
  puts [format "power_breakdown: %-16s %10s mW %6.2f%%" $key [milliwatts $class($key)] [expr {100.0 * $class($key) / $total}]]
}
puts $stream ""
puts $stream [format "%-40s %-40s %10s" "clock root" net "switching mW"]
puts $stream [join $root_lines \n]
set difference [expr {100.0 * ($sum - $total) / $total}]
set check [format "classes add up to %s mW, report_power gives %s mW, difference %.4f%%" \
  [milliwatts $sum] [milliwatts $total] $difference]
set core [expr {$total - $class(pads) - $sta_macros + $counted_macros}]
set core_line [format "core power, cells and macros with counted accesses: %s mW" [milliwatts $core]]
puts $stream ""
puts $stream $check
puts $stream $core_line
close $stream
puts "power_breakdown: $check"
puts "power_breakdown: $core_line"
if {abs($difference) > 0.1} {
  utl::error FLW 958 "the classes miss the total by [format %.4f $difference]%, over 0.1%"
}
