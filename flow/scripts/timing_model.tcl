source flow/scripts/open.tcl
set corner [string toupper $::env(CORNER)]
read_libraries $corner
open_stage placed

# the SDC leaves the driver off the clock port for views
set ::writing_views 1
read_constraints
set_parasitics
estimate_parasitics -placement

file mkdir $build/views
set name ${top}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $top $build/views/$name.lib
