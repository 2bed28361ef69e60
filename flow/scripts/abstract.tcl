source flow/scripts/open.tcl
read_libraries
open_stage $::env(VIEW_STAGE)

file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
