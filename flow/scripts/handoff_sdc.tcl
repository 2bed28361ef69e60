source flow/scripts/open.tcl
read_libraries
open_stage final
set_parasitics
read_clocked_constraints [list read_extracted_parasitics $build/final.spef]

write_sdc -no_timestamp $::env(OUT)
