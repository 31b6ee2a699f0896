# Nets of the jtag_tdo path, from the pad's data and enable pins back
# through at most two gates to the registers that drive them

proc register_path_nets {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return {}
  }
  set master [[[$net getFirstOutput] getInst] getMaster]
  if {[$master isSequential]} {
    return [list $net]
  }
  if {[$master isPad] || $depth == 0} {
    return {}
  }
  set nets {}
  foreach input [[[$net getFirstOutput] getInst] getITerms] {
    if {[$input isInputSignal]} {
      lappend nets {*}[register_path_nets $input [expr {$depth - 1}]]
    }
  }
  if {[llength $nets]} {
    lappend nets $net
  }
  return $nets
}

proc tdo_path_nets {} {
  set pad [[ord::get_db_block] findInst u_pad_e_jtag_tdo]
  set nets {}
  foreach pin_name {c2p c2p_en} {
    lappend nets {*}[register_path_nets [$pad findITerm $pin_name] 2]
  }
  if {[llength $nets] == 0} {
    utl::error FLW 958 "no register drives the jtag_tdo pad"
  }
  set block [ord::get_db_block]
  return [lmap name [lsort -unique [lmap net $nets {$net getName}]] {$block findNet $name}]
}
