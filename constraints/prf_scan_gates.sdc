# Scan modes only (signoff/prf.toml reads this file after constraints/prf.sdc
# in shift and capture; the flow's stages do not read it).
#
# In test mode the top holds its functional inputs at 0, so the enables of
# the clock gates of the port registers that load on a request (the read and
# write ports' address and data registers) are constant 0 in shift and
# capture. In shift each such gate's SE, on the internal scan enable, opens
# it, and the registers behind it shift; but OpenSTA takes a gate whose ENA
# is a constant 0 as shut whatever its SE holds, so those registers would
# see no shift clock, and their scan paths, the chains' first cells behind
# scan_in and the cells after them would go untimed. These ENA pins are left
# undecided in both scan modes. In shift that is the gate as its SE opens
# it. In capture, where SE is 0 and the hardware keeps these gates shut, it
# times paths that the hardware does not use, which adds checks and removes
# none.
set ::held_gate_enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set pin [get_pins [get_full_name $gate]/ENA]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    lappend ::held_gate_enables $pin
  }
}
if {[llength $::held_gate_enables] > 0} {
  # ENA of the gates above: undecided, as SE opens them in shift
  set_logic_dc $::held_gate_enables
}
