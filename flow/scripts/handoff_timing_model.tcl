source flow/scripts/handoff_open.tcl
set corner [string toupper $::env(CORNER)]
read_libraries $corner
open_stage final
set_parasitics
read_view_constraints $build/final.spef

set out $::env(OUT)
set name ${top}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $top $out/$name.lib

# The port budgets count from the mean clock arrival at the registers, which
# the chip balances the cluster's registers against.
set file [open $out/${name}_latency.txt w]
puts $file [format "clk mean arrival at the registers %.1f ps" [mean_clock_arrival clk]]
close $file
