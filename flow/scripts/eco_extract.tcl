# Parasitics of the routed database for the timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)

# Capacitance corners
# Sign-off times the slow corner with the extracted capacitance 12% up and
# the fast corner 12% down (the units of its SPEF), and on r6 the ECO's
# typical figures read a 222 fF net as 198 fF, so a 0.42 ns miss looked met.
# Each corner gets its own copy with the unit scaled.
set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
set file [open $spef]
set text [read $file]
close $file
set unit [string first "*C_UNIT 1 PF" $text]
if {$unit < 0} {
  utl::error FLW 987 "no *C_UNIT 1 PF line in $spef"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [open [file rootname $spef]_$corner.spef w]
  puts -nonewline $file [string replace $text $unit [expr {$unit + 11}] "*C_UNIT $scale PF"]
  close $file
}
