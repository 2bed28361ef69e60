source flow/scripts/open.tcl
set corner [string toupper $::env(CORNER)]
read_libraries $corner
set stage $::env(VIEW_STAGE)
open_stage $stage

# the SDC leaves the driver off the clock port for views
set ::writing_views 1
set_parasitics
if {$stage eq "final"} {
  read_clocked_constraints [list read_extracted_parasitics $build/final.spef]
} else {
  read_constraints
  estimate_parasitics -placement
}

file mkdir $build/views
set name ${top}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $top $build/views/$name.lib
