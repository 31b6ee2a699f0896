# Static IR drop of the core supplies at the power of a simulated window

source scripts/power_report.tcl

# The limit at the measured power: 2% at 1.25 times peak power
set limit_pct 1.6

# Each net is fed at its block pins, which are exactly the bond pads over
# its six core supply pads (scripts/power_sources.tcl checks that)
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The pads' own current is left out, as they draw on the I/O supplies too.
# We stop their pins after the power report rather than zero their power,
# because set_pdnsim_inst_power adds to the cell's own power. Their leakage
# (under 0.1 uW) stays in.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    foreach pin [get_pins -quiet -of_objects [sta::find_instance [$inst getName]]] {
      sta::set_power_pin_activity $pin 0.0 0.0
    }
  }
}

# Grid resistance goes back to the kit's technology LEF, because the flow's
# setRC.tcl, a fit for signal wires, is also written into the database's
# layers by set_layer_rc (Metal1 1.37 ohm per square against 0.135, vias 2
# ohm against 20). PDNSim reads the estimator's figure first, so that one is
# cleared.
set kit_db [odb::dbDatabase_create]
odb::read_lef $kit_db $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
foreach kit_layer [[$kit_db getTech] getLayers] {
  if {[$kit_layer getType] ni {ROUTING CUT}} {
    continue
  }
  set layer [[ord::get_db_tech] findLayer [$kit_layer getName]]
  $layer setResistance [$kit_layer getResistance]
  foreach scene [sta::scenes] {
    est::set_layer_rc_cmd $layer $scene 0.0 [est::layer_capacitance $layer $scene]
  }
}

# Without a display, OpenROAD aborts in save_image unless Qt renders
# off screen, and the setting must come before the first image.
if {![info exists ::env(DISPLAY)] || $::env(DISPLAY) eq ""} {
  set ::env(QT_QPA_PLATFORM) offscreen
}

set failed 0
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  analyze_power_grid -net $net -voltage_file $out/ir_${net}_$corner.csv \
    -enable_em -em_outfile $out/ir_${net}_${corner}_current.csv

  # Drop map on the Metal1 rails, with the outlines of macros and pads
  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop Layer Metal1
  gui::set_heatmap IRDrop ShowLegend 1
  save_image -resolution 5 -display_option {Layers/* false} -display_option {Nets/* false} \
    -display_option {{Heat Maps/IR Drop} true} $out/ir_${net}_$corner.png

  # Worst cell, and the five worst 200 um tiles to show where the grid is weak
  set stream [open $out/ir_${net}_$corner.csv]
  gets $stream header
  set worst 0.0
  set worst_at ""
  set unknown 0
  array unset tiles
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    if {$inst eq "" || ![string is double -strict $voltage]} {
      continue
    }
    set found [$block findInst $inst]
    if {$found eq "NULL"} {
      set found [$block findInst [string map {\\ {}} $inst]]
    }
    if {$found eq "NULL"} {
      incr unknown
      continue
    }
    if {![string match CORE* [[$found getMaster] getType]] && ![[$found getMaster] isBlock]} {
      continue
    }
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [format "%s (%.0f, %.0f)" $inst $x $y]
    }
    set tile "[expr {int($x / 200) * 200}] [expr {int($y / 200) * 200}]"
    if {![info exists tiles($tile)] || $drop > $tiles($tile)} {
      set tiles($tile) $drop
    }
  }
  close $stream
  if {$unknown > 0} {
    utl::error FLW 963 "$unknown rows of the voltage file name no instance of the database"
  }

  set pct [expr {100.0 * $worst / $supply_volts}]
  set verdict [expr {$pct <= $limit_pct ? "within" : "over"}]
  if {$pct > $limit_pct} {
    set failed 1
  }
  puts [format "power_ir: %s drop %.2f mV, %.3f%% of %.2f V (%s %.1f%%), worst at %s" \
    $net [expr {$worst * 1e3}] $pct $supply_volts $verdict $limit_pct $worst_at]
  set ranked [lsort -stride 2 -index 1 -real -decreasing [array get tiles]]
  foreach {tile drop} [lrange $ranked 0 9] {
    puts [format "power_ir: %s tile at %s um: %.2f mV" $net $tile [expr {$drop * 1e3}]]
  }
}

if {$failed} {
  utl::error FLW 962 "static IR drop over $limit_pct% on a core supply"
}
