# Macro placement from the data flow
#
# North: CIR1 over CIR0 on the west, RPQ1 over RPQ0 on the east, pins down.
# Middle: CTX at the west end of the control row, pins down.
# South half: ACC2 and ACC3 with pins down, ACC0 and ACC1 mirrored with pins up,
# all four facing one channel that holds the read-modify-write adders and the
# lag array. ACC0 sits clear of the west edge, so that the front end in the
# south-west reaches the channel from its west end.

set block [ord::get_db_block]
set core [$block getCoreArea]
set ::core_x0 [ord::dbu_to_microns [$core xMin]]
set ::core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x0 $::core_x0
set core_y0 $::core_y0
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set halo 40.0
set ::site_width 0.48
set ::row_height 3.78

proc find_macro {suffix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "${suffix}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "expected one macro ending in $suffix, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Lower-left corner on the site grid below and left of the given point
proc place_on_grid {inst x y orientation} {
  global core_x0 core_y0 site_width row_height
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

set acc0 [find_macro acc_ram0]
set acc1 [find_macro acc_ram1]
set acc2 [find_macro acc_ram2]
set acc3 [find_macro acc_ram3]
set rpq0 [find_macro rpq_ram0]
set rpq1 [find_macro rpq_ram1]
set cir0 [find_macro cir_ram0]
set cir1 [find_macro cir_ram1]
set ctx [find_macro ctx_ram]

lassign [macro_size $acc0] acc_width acc_height
lassign [macro_size $cir0] cir_width cir_height
lassign [macro_size $rpq0] rpq_width rpq_height
lassign [macro_size $ctx] ctx_width ctx_height

# North stacks, flush with the top edge, a routing channel of two halos between
# and a band of seven rows in its middle for the antenna diodes of the pins that
# face it (channels.tcl). The band also holds the SRAM output registers, and
# with four rows the CIR band had no room left for the ECO's buffers (r7).
set diode_band [expr {7 * $::row_height}]
set stack_gap [expr {2 * $halo + $diode_band}]
place_on_grid $cir1 $core_x0 [expr {$core_y1 - $cir_height}] R0
place_on_grid $cir0 $core_x0 [expr {$core_y1 - 2 * $cir_height - $stack_gap}] R0
place_on_grid $rpq1 [expr {$core_x1 - $rpq_width}] [expr {$core_y1 - $rpq_height}] R0
place_on_grid $rpq0 [expr {$core_x1 - $rpq_width}] [expr {$core_y1 - 2 * $rpq_height - $stack_gap}] R0
set stack_bottom [expr {$core_y1 - 2 * $rpq_height - $stack_gap}]

# CTX under CIR0, facing the tracker below it
place_on_grid $ctx $core_x0 [expr {$core_y1 - 2 * $cir_height - 2 * $stack_gap - $ctx_height}] R0

# Height left below the north stacks: front end 27%, channel 35%, control row 38%
set free_height [expr {$stack_bottom - $core_y0 - 2 * $acc_height}]
set front_end_height [expr {0.27 * $free_height}]
set channel_height [expr {0.35 * $free_height}]
set acc_low_y [expr {$core_y0 + $front_end_height}]
set acc_high_y [expr {$acc_low_y + $acc_height + $channel_height}]

# Lower pair mirrored (pins up), halos touching, with the front end's passage
# on the west
set passage [expr {$core_x1 - $core_x0 - 2 * $acc_width - 2 * $halo}]
place_on_grid $acc0 [expr {$core_x0 + $passage}] $acc_low_y MX
place_on_grid $acc1 [expr {$core_x1 - $acc_width}] $acc_low_y MX

# Upper pair (pins down), flush with both edges, the gap between them in the middle
place_on_grid $acc2 $core_x0 $acc_high_y R0
place_on_grid $acc3 [expr {$core_x1 - $acc_width}] $acc_high_y R0
