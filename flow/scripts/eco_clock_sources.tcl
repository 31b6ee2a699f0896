# Clock sources of every clock pin, against the placed database
#
# The tree's hook moves clock pins between nets: SRAM and host output
# registers onto early branches, pins at the end of a long net behind a
# buffer of their own. Such a move may change a pin's timing but never its
# clock source: the first driver ahead of it that is neither a buffer nor an
# inverter (the clock pad or a clock gate's GCLK), with the parity of the
# inverters on the way. On r16 the host output branch took every register
# within two cells of the spi_miso and spi_irq pads, and through the
# scan-out muxes that reached the report queue's SRAM read register
# dout[14] and the tracker's ctx_last[30], which sit behind clock gates.
# Sign-off's equivalence check found the first one's next state changed.
# The hook now moves only registers of the free tree, and this stage
# guards every other move.
#
# CLOCK_SOURCES_STEP = write: the sources of ECO_INPUT go to CLOCK_SOURCES.
# CLOCK_SOURCES_STEP = repair: each pin of ECO_INPUT whose source differs
# from the one written goes back to a net of its own source's tree, the one
# whose driver is nearest; a buffer that drives that pin alone moves with it.
# The changed nets go to eco_changed.txt, and the result to ECO_OUTPUT.
# A pin that still differs afterwards stops the step.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]

set clock_pin_names {CLK GATE GATE_N A_CLK B_CLK}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# The first driver ahead of a pin that is neither a buffer nor an inverter,
# as INSTANCE/PIN or port/NAME, with "inverted" after it behind an odd number
# of inverters; "none" for a pin without a net
proc clock_source {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver [driver_of $net]
    set suffix [expr {$inverted ? " inverted" : ""}]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports]} {
        return port/[[lindex $ports 0] getName]$suffix
      }
      return none
    }
    set inst [$driver getInst]
    if {[is_inverter $inst]} {
      set inverted [expr {!$inverted}]
    } elseif {![is_buffer $inst]} {
      return [$inst getName]/[[$driver getMTerm] getName]$suffix
    }
    set iterm [$inst findITerm A]
  }
  utl::error FLW 933 "no clock source within 64 buffers of [[$iterm getInst] getName]"
}

proc clock_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    foreach name $::clock_pin_names {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

set sources {}
foreach iterm [clock_pins] {
  dict set sources [pin_name $iterm] [clock_source $iterm]
}

if {$::env(CLOCK_SOURCES_STEP) eq "write"} {
  set file [open $::env(CLOCK_SOURCES) w]
  dict for {name source} $sources {
    puts $file [list $name $source]
  }
  close $file
  utl::info FLW 934 "[dict size $sources] clock pins and their sources written"
  exit 0
}

set reference {}
set file [open $::env(CLOCK_SOURCES)]
foreach line [split [string trim [read $file]] \n] {
  dict set reference {*}$line
}
close $file

# Pins whose source changed; a pin that the placed database lacks is new
# (lockup latches are there already) and keeps its source
set moved {}
dict for {name source} $sources {
  if {[dict exists $reference $name] && [dict get $reference $name] ne $source} {
    lappend moved $name
    puts "  $name: $source, placed [dict get $reference $name]"
  }
}
utl::info FLW 935 "[llength $moved] of [dict size $sources] clock pins away from their source"

# Nets that carry each source's clock, by the pins on them
proc source_nets {source} {
  set nets {}
  dict for {name pin_source} $::sources {
    if {$pin_source eq $source} {
      lassign [split $name /] inst_name pin
      set iterm [[$::block findInst $inst_name] findITerm $pin]
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  return [dict values $nets]
}

proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}

set changed {}
foreach name $moved {
  lassign [split $name /] inst_name pin
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set wanted [dict get $reference $name]
  set was [dict get $sources $name]

  # A buffer that drives this pin alone moves with it
  set mover $iterm
  set driver [driver_of [$iterm getNet]]
  if {$driver ne "" && [is_buffer [$driver getInst]] } {
    set loads [lmap other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} { set other } else { continue }
    }]
    if {[llength $loads] == 1} {
      set mover [[$driver getInst] findITerm A]
    }
  }

  set best ""
  set best_distance 1e18
  foreach net [source_nets $wanted] {
    set net_driver [driver_of $net]
    if {$net_driver eq "" || $net eq [$mover getNet]} continue
    set d [distance [$net_driver getInst] [$mover getInst]]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::error FLW 936 "no net carries $wanted for $name"
  }
  set old [$mover getNet]
  $mover disconnect
  $mover connect $best
  dict set changed [$old getName] 1
  dict set changed [$best getName] 1
  dict set sources $name [clock_source $iterm]
  utl::info FLW 937 [format "%s: from %s back to %s on %s, driver %.1f um away" $name $was $wanted [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

set wrong {}
foreach name $moved {
  lassign [split $name /] inst_name pin
  set source [clock_source [[$block findInst $inst_name] findITerm $pin]]
  if {$source ne [dict get $reference $name]} {
    lappend wrong "$name ($source)"
  }
}
if {[llength $wrong]} {
  utl::error FLW 938 "clock pins still away from their source: [join $wrong {, }]"
}

set file [open $::env(RESULTS_DIR)/eco_changed.txt a]
foreach name [dict keys $changed] {
  puts $file $name
}
close $file
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
