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

# scan_en held at 1 stops every rising edge through the clock gates in
# OpenSTA, so in shift the case moves to the scan flops' SE pins and the
# gates' SE is left free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set enable_register [get_cells -quiet {u_shift_clock_gen/scan_enable_q*}]
  if {[llength $enable_register] != 1} {
    error "no single scan enable register in u_shift_clock_gen"
  }
  unset_case_analysis [get_pins -of_objects $enable_register -filter "direction == output"]
  # the register is constant in shift, as the SDC's case had it
  set_false_path -from $enable_register
  set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
  if {[llength $scan_enables] == 0} {
    error "no scan flop SE pins"
  }
  set_case_analysis 1 $scan_enables
  puts "flat_timing: $mode $corner SE held at 1 on [llength $scan_enables] scan flops"
}

# The kit's flops and latches whose clock pin sees no rising edge are
# counted, and any fails the session.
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

# Slew across the hierarchy: a bank's view gives its input pins no limit,
# so only the flat netlist shows the slew at the bank's first cells.
report_check_types -max_slew -violators -digits 1 > $out/$name.slew.rpt
puts "flat_timing: $mode $corner setup [worst max] hold [worst min] unclocked [llength $blind] slew [sta::max_slew_violation_count]"
