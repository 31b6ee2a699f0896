# Power of a simulated window on the routed chip, at one corner

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set results build/flow/results/ihp-sg13g2/kollam_tdoa/base
set odb [setting POWER_ODB $results/6_final.odb]
set activity [setting POWER_ACTIVITY build/power/bist.nets]
set corner [setting POWER_CORNER fast]
set out [setting POWER_OUT build/power]
foreach {input path} [list database $odb activity $activity] {
  if {![file exists $path]} {
    utl::error FLW 952 "no $input $path"
  }
}
file mkdir $out

# Liberty of the corner: cells, pads and SRAMs
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set corner_names {
  slow {signoff slow_1p08V_125C stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C volts 1.08}
  typ {signoff typ_1p20V_25C stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C volts 1.20}
  fast {signoff fast_1p32V_m40C stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C volts 1.32}
}
if {![dict exists $corner_names $corner]} {
  utl::error FLW 961 "POWER_CORNER is slow, typ or fast, not $corner"
}
set names [dict get $corner_names $corner]

# Cells from the flow's own Liberty, as in synthesis and timing. The kit's
# newer release gives the same nominal pin capacitance but a range whose top
# is typically 15% above it, and OpenSTA takes the power of a net there.
read_liberty $platform/lib/sg13g2_stdcell_[dict get $names stdcell].lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_[dict get $names io].lib

# The SRAM Liberty gives the read data a rising_edge arc from the clock, and
# OpenSTA then drops the activity that we set on those nets. We read a copy
# in which that arc is combinational, since power uses no delay.
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  set stream [open $kit/sg13g2_sram/lib/${sram}_[dict get $names sram].lib]
  set copy [open $out/${sram}_[dict get $names sram].lib w]
  set read_data 0
  set changed 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*bus\s*\(\s*(\w+)\s*\)} $line -> bus]} {
      set read_data [string match {[AB]_DOUT} $bus]
    }
    if {$read_data && [regsub {(timing_type\s*:\s*)rising_edge} $line {\1combinational} line]} {
      incr changed
    }
    puts $copy $line
  }
  close $stream
  close $copy
  if {$changed == 0} {
    utl::error FLW 968 "no read data arc in the Liberty of $sram"
  }
  read_liberty $out/${sram}_[dict get $names sram].lib
}
set supply_volts [dict get $names volts]

# Layout and parasitics: for the final database sign-off's own extraction
# of the corner where it has run, else the flow's; for another database
# (POWER_ODB) only a file named in POWER_SPEF. A routed database must have
# them. A database without detailed routing gets an estimate from its global
# routes, or from placement where it has none, which serves to judge a
# change before routing.
set spef ""
if {![info exists ::env(POWER_ODB)]} {
  set spef build/signoff/kollam_tdoa/parasitics/[dict get $names signoff].spef
  if {![file exists $spef]} {
    set spef $results/6_final.spef
  }
}
set spef [setting POWER_SPEF $spef]
if {[info exists ::env(POWER_SPEF)] && ![file exists $spef]} {
  utl::error FLW 953 "no parasitics $spef"
}
read_db $odb
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  puts "power_report: parasitics from $spef"
} elseif {[grt::have_detailed_routes]} {
  utl::error FLW 954 "$odb is routed, but there are no parasitics $spef"
} else {
  source [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/setRC.tcl
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    puts "power_report: no extracted parasitics, estimated from global routes"
  } else {
    estimate_parasitics -placement
    puts "power_report: no extracted parasitics and no global routes, estimated from placement"
  }
}

# Board loads and edge rates only. With the clocks of the constraints
# defined, OpenSTA would run every clock at its full rate even where the
# bench stops or gates it.
source flow/constraints/board.sdc

# Activity of every net from the simulation, on all of its pins. The table
# comes from the SAIF, whose nets read_saif would not take to the cells.
# POWER_ACTIVITY_SCALE multiplies every toggle rate, for the failing case.
set scale [setting POWER_ACTIVITY_SCALE 1.0]
set stream [open $activity]
set rates [dict create]
while {[gets $stream line] >= 0} {
  lassign $line name density duty
  dict set rates $name [list [expr {$density * $scale}] $duty]
}
close $stream
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {[dict exists $rates $name]} {
    lassign [dict get $rates $name] density duty
    foreach pin [get_pins -quiet -of_objects $net] {
      sta::set_power_pin_activity $pin $density $duty
    }
  }
}

# Pins whose activity the simulation did not give
set pins 0
set missed {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      lappend missed [get_full_name $pin]
    }
  }
}
set annotated [expr {100.0 * ($pins - [llength $missed]) / max(1, $pins)}]
puts [format "power_report: %d of %d pins annotated (%.2f%%)" [expr {$pins - [llength $missed]}] $pins $annotated]
set stream [open $out/unannotated_$corner.txt w]
puts $stream [join $missed \n]
close $stream
if {$annotated < 95.0} {
  utl::error FLW 955 "$activity annotates only [format %.2f $annotated]% of the pins"
}

# Totals by group
report_power > $out/power_$corner.rpt
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "power_report: corner %s, %.3f mW from %s" $corner [expr {$total * 1e3}] $activity]
