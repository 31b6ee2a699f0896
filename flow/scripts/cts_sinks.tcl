# Clock sinks that the tree builder leaves alone

set block [ord::get_db_block]

# Core-side net of an input pad
proc pad_core_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set core_pin [$inst findITerm p2c]
    if {[[$inst getMaster] isPad] && $core_pin ne "NULL"} {
      return [$core_pin getNet]
    }
  }
  utl::error FLW 960 "no input pad drives the core from $port"
}

# Registers within two gates ahead of a pin
proc driving_registers {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isPad]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[driving_registers $input [expr {$depth - 1}]]
        }
      }
    }
  }
  # Sorted by name, because a handle's text holds its address and
  # differs from run to run
  set block [ord::get_db_block]
  return [lmap name [lsort -unique [lmap inst $found {$inst getName}]] {$block findInst $name}]
}

# Root nets, kept by name because the tree builder renames nothing upstream of its root buffer
set ::clock_root_net {}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  dict set ::clock_root_net [get_name $clock] [[pad_core_net $port] getName]
}

# SRAM clock pins. They get an early branch once the register tree is built,
# because the tree builder would balance them with the registers.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![get_property $pin is_clock]} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 961 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"

# Radio registers: the capture registers on fe_data and the output registers
# of fe_gain and fe_rx_en. Both edges get a short branch of their own from the
# fe_clk pad, built after the tree, because the pin budgets leave no room for
# tree latency.
# Registers that take a net on their D pin, directly or through buffers and
# delay cells. The pad nets of fe_data also carry the scan input to a chain
# head far away, which placement buffers, and a chain head is no radio register.
proc capture_registers {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master] && [[$load getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[capture_registers $output]
      }
    }
  }
  return $found
}

set fe_root [$block findNet [dict get $::clock_root_net fe_clk]]
set radio_registers {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[string match {fe_data\[*\]} $port]} {
    lappend radio_registers {*}[capture_registers [pad_core_net $port]]
  } elseif {[string match {fe_gain\[*\]} $port] || $port eq "fe_rx_en"} {
    foreach iterm [[$bterm getNet] getITerms] {
      set pad_pin [[$iterm getInst] findITerm c2p]
      if {$pad_pin eq "NULL"} {
        continue
      }
      # The scan-out multiplexer also brings a chain's last register, which
      # stays on its own tree unless fe_clk clocks it directly
      foreach register [driving_registers $pad_pin 2] {
        if {[[$register findITerm CLK] getNet] eq $fe_root} {
          lappend radio_registers $register
        }
      }
    }
  }
}

set ::radio_rise {}
set ::radio_fall {}
set fall_nets {}
foreach name [lsort -unique [lmap inst $radio_registers {$inst getName}]] {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  set clock_net [$clock_pin getNet]
  if {$clock_net eq $fe_root} {
    lappend ::radio_rise [$inst getName]
  } else {
    set driver [$clock_net getFirstOutput]
    set inverter_input [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] findITerm A]}]
    if {$inverter_input eq "NULL" || [$inverter_input getNet] ne $fe_root} {
      utl::error FLW 965 "[$inst getName] takes radio data but is not clocked by fe_clk or its inverse"
    }
    lappend ::radio_fall [$inst getName]
    lappend fall_nets $clock_net
  }
  $clock_pin disconnect
}

# The inverters that clocked the falling-edge registers are left without loads
foreach name [lsort -unique [lmap net $fall_nets {$net getName}]] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
  }
}
utl::info FLW 962 "[llength $::radio_rise] rising-edge and [llength $::radio_fall] falling-edge radio registers taken off fe_clk"

# TDO registers. They stay on one inverter at the jtag_tck pad, with no tree,
# because the pin budget leaves no room for tree latency.
set tck_root [$block findNet [dict get $::clock_root_net tck]]
set tdo_pad [[[$block findBTerm jtag_tdo] getNet] getITerms]
set ::tdo_inverters {}
foreach iterm $tdo_pad {
  foreach pin_name {c2p c2p_en} {
    set pad_pin [[$iterm getInst] findITerm $pin_name]
    if {$pad_pin eq "NULL"} {
      continue
    }
    foreach register [driving_registers $pad_pin 2] {
      set driver [[[$register findITerm CLK] getNet] getFirstOutput]
      set inverter [$driver getInst]
      if {[$inverter getName] in $::tdo_inverters} {
        continue
      }
      set input [$inverter findITerm A]
      if {![string match sg13g2_inv* [[$inverter getMaster] getName]] || [$input getNet] ne $tck_root} {
        utl::error FLW 963 "[$register getName] is not clocked through one inverter from the jtag_tck pad"
      }
      lappend ::tdo_inverters [$inverter getName]
      $input disconnect
    }
  }
}
utl::info FLW 964 "TDO register inverters kept out of the tree: $::tdo_inverters"
