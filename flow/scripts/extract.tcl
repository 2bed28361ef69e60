source flow/scripts/open.tcl
open_stage $::env(EXTRACT_STAGE)
extract_routed_parasitics $::env(EXTRACT_SPEF)
