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

# setup at slower input slews
# The model's setup times are scalars, taken at the SDC's driver (about 25 ps
# of slew at SS), while the top's nets reach the bank pins at up to 320 ps,
# where the first cell inside is tens of ps slower. Each slew below is
# assigned to the first cells behind every data input for the late paths
# alone, so early paths and hold keep the fast driver.
set first_cells {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend first_cells [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set view_input_slews {10 40 80 160 320}
file mkdir $build/views/slews
set slew_views {}
foreach slew $view_input_slews {
  set_assigned_transition -rise -fall -max $slew $first_cells
  set file $build/views/slews/${name}_$slew.lib
  write_timing_model -library_name $name -cell_name $top $file
  lappend slew_views $slew $file
}
# Outputs are held to 40 fF, where the port buffers' slew stays near 120 ps
# at SS, so that a long net at the top starts with a buffer beside the pin.
puts [exec python3 flow/scripts/view_slews.py $build/views/$name.lib {*}$slew_views \
  --max-capacitance 40]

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
