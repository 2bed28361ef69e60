source flow/scripts/open.tcl

# The SDC drives every input with a BUFx4, the clock ports too, and
# write_timing_model would count that driver into every arc. While the views
# read it, the clock ports are left without a driver. The view check times
# every port from an edge at the pin, and OpenSTA can neither replace nor
# unset a delay with a reference pin, so it reads the SDC without port delays.
proc read_view_constraints {spef {port_delays 1}} {
  if {!$port_delays} {
    foreach command {set_input_delay set_output_delay} {
      rename ::$command ::sdc_$command
      proc ::$command {args} {}
    }
  }
  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] in $clock_ports} {
        incr ::undriven_clock_ports
      } else {
        lappend ports $port
      }
    }
    ::sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
  set ::undriven_clock_ports 0
  read_clocked_constraints [list read_extracted_parasitics $spef]
  foreach command {set_driving_cell set_input_delay set_output_delay} {
    if {[info commands ::sdc_$command] ne ""} {
      rename ::$command {}
      rename ::sdc_$command ::$command
    }
  }
  puts "views: $::undriven_clock_ports clock port drivers left out of the SDC"
}
