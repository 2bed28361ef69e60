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
} elseif {$stage in {placed resize global_place}} {
  read_constraints
  estimate_parasitics -placement
} else {
  # early views from a built tree, for work at the top before the bank is routed
  read_clocked_constraints {estimate_parasitics -placement}
}

file mkdir $build/views
set name ${top}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $top $build/views/$name.lib

# The top balances its tree against the mean arrival at the bank's registers.
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[regexp {^(SDF|DFF|DHL|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
if {[llength $arrivals] == 0} {
  error "no register clock pins"
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $build/views/${name}_latency.txt w]
puts $file [format "registers %d min %.1f mean %.1f max %.1f" [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end]]
close $file
