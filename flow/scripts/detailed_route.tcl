source flow/scripts/open.tcl
read_libraries {SS FF}
open_stage global_route
set_parasitics

# Detailed routing takes most of the flow's time, so a global route that
# overflowed or left timing far from met stops here.
set block [ord::get_db_block]
set refusals {}
set overflow [odb::dbIntProperty_find $block global_route_overflow]
if {$overflow eq "NULL"} {
  lappend refusals "no overflow figure from global route"
} elseif {[$overflow getValue] > 0} {
  lappend refusals "global route overflow [$overflow getValue]"
}
foreach scene {ss ff} {
  foreach {check floor} [list setup $route_setup_floor hold $route_hold_floor] {
    set slack [odb::dbDoubleProperty_find $block global_route_${check}_$scene]
    if {$slack eq "NULL"} {
      lappend refusals "no $check slack at $scene from global route"
    } elseif {[$slack getValue] < $floor} {
      lappend refusals [format "%s slack at %s %.1f ps, below %s ps" $check $scene [$slack getValue] $floor]
    }
  }
}
if {[llength $refusals] > 0} {
  error "detailed route refused:\n[join $refusals \n]"
}

# a level may bound the router's iterations
if {![info exists detailed_route_args]} {
  set detailed_route_args {}
}
detailed_route -output_drc $build/reports/detailed_route.drc -verbose 1 {*}$detailed_route_args
set markers [regexp -all -line {^\s*violation type:} [read [set drc [open $build/reports/detailed_route.drc]]]]
close $drc
puts "detailed route: $markers violations"

check_antennas -report_file $build/reports/detailed_route_antennas.rpt
save_stage detailed_route

extract_routed_parasitics $build/detailed_route.spef
read_clocked_constraints [list read_extracted_parasitics $build/detailed_route.spef]
report_clock_skew -digits 1
report_timing_summary detailed_route
