source flow/scripts/open.tcl
read_libraries
open_stage final
set_parasitics
read_clocked_constraints [list read_extracted_parasitics $build/final.spef]
# the top's scan modes read a second SDC, as signoff/prf.toml lists it
if {$level eq "prf" && $::env(SIGNOFF_MODE) in {shift capture}} {
  read_sdc constraints/prf_scan_gates.sdc
}

write_sdc -no_timestamp $::env(OUT)
