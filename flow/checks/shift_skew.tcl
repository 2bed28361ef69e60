set out $::env(OUT)
source flow/checks/flat_design.tcl

# With SE held at 1 OpenSTA disables the clock gates' unconditioned CLK to
# GCLK arc, the only one with a rising delay, so no rising edge would pass a
# gate. The scan enable, at its pin and at the generator's register, is left
# free here, which changes no clock path.
unset_case_analysis [get_ports scan_en]
set enable_register [get_cells -quiet {u_shift_clock_gen/scan_enable_q*}]
if {[llength $enable_register] != 1} {
  error "no single scan enable register in u_shift_clock_gen"
}
unset_case_analysis [get_pins -of_objects $enable_register -filter "direction == output"]

sta::worst_slack_cmd max
sta::worst_slack_cmd min

# The arrival of a clock's rising edge at a pin, midway between the early
# and the late arrival. With the SDC's derates of 5% either way that is the
# underated arrival.
proc arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
        lappend found [$path arrival]
      }
    }
    $paths finish
    if {[llength $found] == 0} {
      return ""
    }
    lappend times [tcl::mathfunc::$side {*}$found]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc level_of {name} {
  set level [lindex [split $name /] 0]
  return [expr {$level in $::bank_names ? $level : "top"}]
}

# flops and latches of the kit; clock gates and macros are no sinks here
proc sinks {pins} {
  set found {}
  foreach pin $pins {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *_ASAP7_75t_* $cell] && ![string match ICG* $cell]} {
      lappend found $pin
    }
  }
  return $found
}

set grouped 0
for {set group 0} {$group < 5} {incr group} {
  set clock shift_clk$group
  set edge [[sta::find_clock $clock] time rise]
  set pins [sinks [all_registers -clock_pins -clock [get_clocks $clock]]]
  if {[llength $pins] == 0} {
    error "no register is clocked by $clock"
  }
  incr grouped [llength $pins]

  set levels [dict create]
  set arrivals {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set time [arrival $pin $clock]
    if {$time eq ""} {
      error "$name has no propagated arrival of the rising edge of $clock"
    }
    dict incr levels [level_of $name]
    lappend arrivals [list [expr {1e12 * ($time - $edge)}] $name]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]

  set where [join [lmap {level count} $levels {format {%s %d} $level $count}] {, }]
  puts [format "shift_skew: %s group %d (%s): %d pins (%s), latency %.1f to %.1f ps, skew %.1f ps" \
    $corner $group $clock [llength $pins] $where $earliest $latest $skew]
  puts [format "shift_skew: %s group %d earliest %.1f ps %s" $corner $group $earliest $earliest_pin]
  puts [format "shift_skew: %s group %d latest %.1f ps %s" $corner $group $latest $latest_pin]

  set file [open $out/${corner}_group$group.txt w]
  foreach entry $arrivals {
    puts $file [format "%.1f %s" {*}$entry]
  }
  close $file
}

set others {}
foreach pin [sinks [all_registers -clock_pins]] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength [lsearch -all -inline -glob $clocks shift_clk*]] == 0} {
    lappend others [get_full_name $pin]
  }
}
puts [format "shift_skew: %s %d register clock pins in the groups, %d on no shift clock%s" $corner $grouped [llength $others] \
  [expr {[llength $others] ? ", such as [lindex $others 0]" : ""}]]
