# Clock pins left on a trunk net after the timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]

# The tree's hook gives every register on a trunk its own buffer, but it
# knows registers by their CLK pin, so the lockup latches (GATE, GATE_N)
# stayed on the trunk. On r11 scan_lockup_0_0 took a 152 ps edge at the
# typical corner (limit 150 ps) from 700 um of fe_clk trunk wire. Each such
# pin gets a buffer beside it, as the hook does for registers.
set trunks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      lappend trunks $net
      break
    }
  }
}

set pins {}
foreach net $trunks {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GATE GATE_N}
        && ![string match sg13g2_*lgcp* [$master getName]]} {
      lappend pins $iterm
    }
  }
}

# Buffers go where the pins are, and only they move in legalization
remove_fillers
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set changed {}
set index 0
foreach pin $pins {
  set inst [$pin getInst]
  set net [$pin getNet]
  set buffer [odb::dbInst_create $block $buffer_master clk_pin_buf_$index]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block clk_pin_$index]
  $buffered setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $pin connect $buffered
  lappend changed [$net getName] [$buffered getName]
  utl::info FLW 945 "[$inst getName]/[[$pin getMTerm] getName] on trunk [$net getName], buffered by clk_pin_buf_$index"
  incr index
}
utl::info FLW 946 "$index clock pins on trunk nets buffered"

if {$index > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clk_pin_buf_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {60 20}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set file [open $::env(RESULTS_DIR)/eco_changed.txt w]
puts $file [join [lsort -unique $changed] \n]
close $file

set held [lmap inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  $inst setDoNotTouch 0
  set inst
}]
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
