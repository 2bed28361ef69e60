source flow/scripts/open.tcl
read_libraries
open_stage final

write_abstract_lef -bloat_occupied_layers $::env(LEF)
