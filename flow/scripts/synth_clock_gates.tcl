# black boxes first, so that the gates land only in this level's own logic
if {[env_var_exists_and_non_empty SYNTH_BLACKBOXES]} {
  source [file join [file dirname [info script]] synth_blackboxes.tcl]
}

# register groups under an enable
# Synchronous resets become multiplexers first, so that a register with a
# reset and an enable loads under (enable or reset) and is gated as well.
yosys proc
opt -nosdff
dffunmap -srst-only
opt_expr
opt_merge
opt_dff -nosdff

# One gate for each enable. SE is tied low here and joins the internal scan
# enable at scan insertion (flow/scripts/scan_swap.tcl).
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE
opt_clean
