source flow/scripts/open.tcl
read_libraries
open_stage final
set_parasitics
read_clocked_constraints [list read_extracted_parasitics $build/final.spef]
# the mode's further SDC files, as the level's sign-off configuration lists them
source flow/scripts/mode_sdc.tcl
read_mode_sdcs signoff/$level.toml $::env(SIGNOFF_MODE)

write_sdc -no_timestamp $::env(OUT)
