# One lockup latch moved back onto the trunk above its clock buffers

set latch [$block findInst scan_lockup_0_0]
set pin [$latch findITerm GATE_N]
set net [$pin getNet]
while {[lsearch -glob [lmap iterm [$net getITerms] {[$iterm getInst] getName}] clkbuf_*] < 0} {
  set net [[[$net getFirstOutput] getInst] findITerm A]
  set net [$net getNet]
}
$pin disconnect
$pin connect $net
