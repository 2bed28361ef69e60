source flow/scripts/handoff_open.tcl
set corner [string toupper $::env(CORNER)]
read_libraries $corner
open_stage final
set_parasitics
read_view_constraints $build/final.spef 0

# The views carry neither derates nor uncertainty nor the loads of the input
# nets outside, so the block is timed the same way here.
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
foreach lib_cell [get_lib_cells -quiet {*/fakeram7_64x256 */fakeregfile_64x64}] {
  set_timing_derate -early -cell_delay 1.0 $lib_cell
  set_timing_derate -late -cell_delay 1.0 $lib_cell
}
set clock_ports {}
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set_load 0 [all_inputs]

# inputs from an edge of the clock at the pin
set data_inputs {}
set constant_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend constant_inputs [get_full_name $port]
  } else {
    lappend data_inputs $port
  }
}
# the functional inputs, which the views time against clk
set clock [get_clocks clk]
set period [get_property $clock period]
set_input_delay 0 -clock $clock $data_inputs
puts "view timing: [llength $data_inputs] inputs from clk, constant: $constant_inputs"

set out [open $::env(OUT) w]
puts $out "port\tcheck\tclock\trise\tfall"
foreach port $data_inputs {
  set name [get_full_name $port]
  set setup {}
  set hold {}
  foreach edge {rise fall} {
    set slack [get_property $port slack_max_$edge]
    lappend setup [expr {$slack eq "INF" ? "-" : $period - $slack}]
    set slack [get_property $port slack_min_$edge]
    lappend hold [expr {$slack eq "INF" ? "-" : -$slack}]
  }
  puts $out "$name\tsetup\t[get_full_name $clock]\t[join $setup \t]"
  puts $out "$name\thold\t[get_full_name $clock]\t[join $hold \t]"
}

# latest arrival at each output for every clock that launches it, at the SDC's load
set timed_outputs 0
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set latest {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> launch mark]} {
        continue
      }
      if {$mark ne "^"} {
        continue
      }
      set key [list $launch $edge]
      set arrival [sta::time_sta_ui [$path arrival]]
      if {![dict exists $latest $key] || $arrival > [dict get $latest $key]} {
        dict set latest $key $arrival
      }
    }
    $paths finish
  }
  set launches [lsort -unique [lmap key [dict keys $latest] {lindex $key 0}]]
  if {[llength $launches] > 0} {
    incr timed_outputs
  }
  foreach launch $launches {
    set values [lmap edge {rise fall} {expr {[dict exists $latest [list $launch $edge]] ? [dict get $latest [list $launch $edge]] : "-"}}]
    puts $out "[get_full_name $port]\tclock_to_output\t$launch\t[join $values \t]"
  }
}
close $out
if {$timed_outputs == 0} {
  error "no clock reaches any output, or the path tags were not read"
}
puts "view timing: $timed_outputs outputs from their clocks"
