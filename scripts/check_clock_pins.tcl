# Clock pins of flip-flops, latches and macros left on a clock tree's trunk

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(CLOCK_PINS_DB)
set block [ord::get_db_block]

# A database with one latch moved back onto its trunk, for the check's own
# failing case
if {[info exists ::env(CLOCK_PINS_CASE)]} {
  source $::env(CLOCK_PINS_CASE)
}

# Trunks are the nets that feed the tree builder's own buffers. Its dummy
# loads (clkload*) are buffers too but mark no trunk.
set trunks 0
set found 0
set missing {}
foreach net [$block getNets] {
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[lsearch -glob [lmap iterm $loads {[$iterm getInst] getName}] clkbuf_*] < 0} {
    continue
  }
  incr trunks
  foreach iterm $loads {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    if {$lib_pin eq ""} {
      lappend missing $key
    } elseif {[get_property $lib_pin is_register_clock]} {
      puts "FAIL  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on trunk [$net getName]"
      incr found
    }
  }
}

if {[llength $missing]} {
  utl::error FLW 955 "no Liberty pin for [lsort -unique $missing]"
}
if {$trunks == 0} {
  utl::error FLW 956 "no clock trunk in $::env(CLOCK_PINS_DB)"
}
if {$found} {
  utl::error FLW 957 "$found clock pins on $trunks trunk nets"
}
puts "PASS  no clock pin on $trunks trunk nets"
