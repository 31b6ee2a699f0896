# JTAG: TMS and TDI sampled on the rising edge of TCK, TDO launched on its falling edge

set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set jtag_outputs [get_ports jtag_tdo]

if {$::constraint_mode in {func bist flow}} {
  # 40% of the TCK period outside the pins. The tester, or the device ahead
  # of us in a chain, changes TMS and TDI on the falling edge of TCK (IEEE
  # 1149.1), so their delay counts from that edge and leaves half a period,
  # less the 20 ns, to the rising edge that samples them.
  set_input_delay -clock tck -clock_fall -max 20.0 $jtag_inputs
  set_input_delay -clock tck -clock_fall -min 0.0 $jtag_inputs
  set_output_delay -clock tck -max 20.0 $jtag_outputs
  set_output_delay -clock tck -min 0.0 $jtag_outputs
}
