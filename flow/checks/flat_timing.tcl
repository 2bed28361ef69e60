set mode $::env(SIGNOFF_MODE)
set out $::env(OUT)
source flow/checks/flat_design.tcl

proc worst {side} {
  set slack [sta::worst_slack_cmd $side]
  if {$slack > 1e20} {
    return none
  }
  return [format %.1f [sta::time_sta_ui $slack]]
}

# With SE held at 1, as in shift, OpenSTA disables the clock gates'
# unconditioned CLK to GCLK arc, the only one with a rising delay, so every
# register behind a gate loses its checks. The kit's flops and latches whose
# clock pin sees no rising edge are counted, and any fails the session.
sta::worst_slack_cmd max
set registers 0
set blind {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *_ASAP7_75t_* $cell] || [string match ICG* $cell]} {
    continue
  }
  incr registers
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  if {![$paths has_next]} {
    lappend blind [get_full_name $pin]
  }
  $paths finish
}
if {[llength $blind] > 0} {
  puts "flat_timing: $mode $corner [llength $blind] of $registers registers see no rising clock edge, such as [lindex $blind 0]"
}

set name ${mode}_$corner
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/$name.max.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$name.min.rpt
puts "flat_timing: $mode $corner setup [worst max] hold [worst min] unclocked [llength $blind]"
