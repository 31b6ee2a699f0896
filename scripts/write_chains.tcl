# Scan chain order as built, traced back from each scan output in the database

set database build/flow/results/ihp-sg13g2/kollam_tdoa/base/6_final.odb
if {[info exists ::env(CHAINS_DB)]} {
  set database $::env(CHAINS_DB)
}
set path doc/scan_chains.txt
if {[info exists ::env(CHAINS_FILE)]} {
  set path $::env(CHAINS_FILE)
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pad_pin {block port pin} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "write_chains: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm $pin]
    if {[[$iterm getMTerm] getName] eq "pad" && $core_pin ne "NULL"} {
      return $core_pin
    }
  }
  error "write_chains: no pad on port $port"
}

# Driver of a net past buffers and delay cells, with the number of inverters passed
proc driver_of {net} {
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

# Clock pad and phase that reach a clock pin, through the tree and clock gates
proc clock_of {iterm roots} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL" && ![dict exists $roots [$net getName]]} {
    lassign [driver_of $net] driver flip
    if {$driver eq ""} {
      return {none none}
    }
    set inverted [expr {$inverted ^ $flip}]
    set source [$driver getInst]
    if {[string match sg13g2_*lgcp_* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[dict exists $roots [[$driver getNet] getName]]} {
      set net [$driver getNet]
    } else {
      return [list [$source getName] unknown]
    }
  }
  if {$net eq "NULL"} {
    return {none none}
  }
  return [list [dict get $roots [$net getName]] [expr {$inverted ? "fall" : "rise"}]]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm CLK] ne "NULL"}]
}

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  return [format "%.2f %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Clock roots, as they leave their pads
set roots [dict create]
foreach {port domain} {clk clk fe_clk fe_clk jtag_tck tck} {
  dict set roots [[[pad_pin $block $port p2c] getNet] getName] $domain
}
set test_mode [pad_pin $block test_mode p2c]
set scan_in_ports {fe_data[0] fe_data[1] fe_data[2] fe_data[3] fe_data[4] fe_data[5] fe_data[6] fe_data[7]}
set scan_out_ports {fe_gain[0] fe_gain[1] fe_gain[2] fe_gain[3] fe_rx_en spi_miso spi_irq jtag_tdo}

set summary {}
set segment_lines {}
set lines {}
foreach port_in $scan_in_ports port_out $scan_out_ports chain {0 1 2 3 4 5 6 7} {
  set scan_in [[pad_pin $block $port_in p2c] getNet]
  set cells {}

  # Scan output: the test_mode multiplexer, behind the retiming register on chain 7
  lassign [driver_of [[pad_pin $block $port_out c2p] getNet]] driver inverted
  if {$driver ne "" && [is_flop [$driver getInst]]} {
    set retime [$driver getInst]
    lassign [clock_of [$retime findITerm CLK] $roots] clock edge
    lappend cells [list - [plain [$retime getName]] $clock $edge retime [[$retime getMaster] getName] {*}[location $retime]]
    lassign [driver_of [[$retime findITerm D] getNet]] driver flip
    set inverted [expr {$inverted ^ $flip}]
  }
  if {$driver eq "" || ![string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} {
    error "write_chains: no test_mode multiplexer ahead of $port_out"
  }
  # The select may come through the test_mode buffer tree
  lassign [driver_of [[[$driver getInst] findITerm S] getNet]] select select_inverted
  if {$select ne $test_mode || $select_inverted} {
    error "write_chains: the multiplexer ahead of $port_out is not selected by test_mode"
  }
  set net [[[$driver getInst] findITerm A1] getNet]

  # Back through the chain to its scan input
  set flops 0
  set latches 0
  while {1} {
    lassign [driver_of $net] driver flip
    set inverted [expr {$inverted ^ $flip}]
    if {$driver ne "" && [$driver getNet] eq $scan_in} {
      break
    }
    if {$net eq $scan_in} {
      break
    }
    if {$driver eq ""} {
      error "write_chains: chain $chain is broken at [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop $inst]} {
      lassign [clock_of [$inst findITerm CLK] $roots] clock edge
      set cells [linsert $cells 0 [list flop [plain [$inst getName]] $clock $edge flop $master {*}[location $inst]]]
      set net [[$inst findITerm SCD] getNet]
      incr flops
    } elseif {[string match sg13g2_dl*q_* $master]} {
      set gate [$inst findITerm GATE]
      set phase high
      if {$gate eq "NULL"} {
        set gate [$inst findITerm GATE_N]
        set phase low
      }
      lassign [clock_of $gate $roots] clock edge
      if {$edge eq "fall"} {
        set phase [expr {$phase eq "high" ? "low" : "high"}]
      }
      set cells [linsert $cells 0 [list - [plain [$inst getName]] $clock $phase lockup $master {*}[location $inst]]]
      set net [[$inst findITerm D] getNet]
      incr latches
    } else {
      error "write_chains: chain $chain passes through [$inst getName] ($master)"
    }
    if {$flops > 100000} {
      error "write_chains: chain $chain does not reach $port_in"
    }
  }
  if {$inverted} {
    error "write_chains: chain $chain inverts its data"
  }

  # Positions count flops from the scan input
  set position 0
  set segments {}
  set segment ""
  foreach cell $cells {
    lassign $cell kind name clock edge type master x y
    if {$kind eq "flop"} {
      set kind $position
      incr position
      if {"$clock $edge" ne $segment} {
        set segment "$clock $edge"
        lappend segments [list $clock $edge 0]
      }
      lset segments end 2 [expr {[lindex $segments end 2] + 1}]
    }
    lappend lines [list $chain $kind $name $clock $edge $type $master $x $y]
  }
  set runs {}
  foreach run $segments {
    lappend runs "[lindex $run 2] [lindex $run 0] [lindex $run 1]"
  }
  lappend summary [list $chain $port_in $port_out $flops $latches]
  lappend segment_lines "# chain $chain: [join $runs {, }]"
  puts "write_chains: chain $chain, $port_in to $port_out, $flops flops, $latches lockup latches: [join $runs {, }]"
}

set out [open $path w]
puts $out "# Scan chains of [$block getName] in shift order, from scan input to scan output."
puts $out "# Generated by scripts/write_chains.tcl from [file tail $database]. Do not edit."
puts $out "#"
puts $out "# chain scan_in scan_out flops lockup_latches"
foreach line $summary {
  puts $out "chain [join $line { }]"
}
puts $out "#"
puts $out "# Flops by clock and edge, in shift order"
puts $out [join $segment_lines "\n"]
puts $out "#"
puts $out "# chain position instance clock edge kind cell x_um y_um"
puts $out "# A flop's position counts from 0 at the scan input. A lockup latch names the"
puts $out "# clock that opens it and the phase in which it is transparent. The retiming"
puts $out "# register on chain 7 copies the last flop half a cycle later and adds no"
puts $out "# shift cycle."
foreach line $lines {
  puts $out [join $line { }]
}
close $out
puts "write_chains: [llength $lines] cells in $path"
