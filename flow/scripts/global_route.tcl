source flow/scripts/open.tcl
read_libraries {SS FF}
open_stage stitch
set_parasitics
read_clocked_constraints {estimate_parasitics -placement}
skip_scan_loops

# overflow from the router's closing congestion table
proc route_overflow {args} {
  utl::teeStringBegin
  set status [catch {global_route {*}$args} message]
  set text [utl::teeStringEnd]
  if {$status} {
    error "global route: $message"
  }
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
    error "global route: no congestion table in the router's report"
  }
  return $overflow
}

foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
set overflow [route_overflow -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $build/reports/congestion.rpt -verbose]
puts "global route: overflow $overflow"

estimate_parasitics -global_routing
report_timing_summary global_route_unrepaired

# The top's banks against its registers again, on the routes. On the top of
# runs/top_route_8.rst the tree stage balanced them within 8 ps on the
# placement estimate, and the routes made the top's tree 70 ps later at SS
# (some 5 ps a level) and the banks' pins only 10 to 48 ps later, so that
# the banks' registers came 27 to 58 ps early at SS and up to 59 ps at FF,
# as the final extraction also read. New buffers are routed incrementally.
if {$scan_banks ne {}} {
  source flow/scripts/bank_clocks.tcl
  set top_mux [lindex [lmap inst [[ord::get_db_block] getInsts] {expr {[string match $top_clock_mux [$inst getName]] ? $inst : [continue]}}] 0]
  if {$top_mux eq ""} {
    error "no top clock multiplexer $top_clock_mux"
  }
  # insert_buffer legalises its buffer with the detailed placer, which
  # crashed in pointOffMacro until a detailed_placement had set it up
  detailed_placement
  global_route -start_incremental
  balance_bank_clocks [bank_clock_muxes] $top_mux [expr {$bank_clock_step / 2}] {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } global_route
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_timing_summary global_route_balanced
}

# The incremental router prints no congestion table, and a full route takes
# under a minute here, so the repaired placement is routed again in full.
if {$overflow == 0} {
  if {[info exists cap_margin]} {
    repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
  } else {
    repair_design
  }
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use_cells
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose

  set overflow [route_overflow -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $build/reports/congestion_repaired.rpt -verbose]
  puts "global route: overflow $overflow after repair"
}

# ASAP7 has no antenna rules, so this only counts
check_antennas -report_file $build/reports/global_route_antennas.rpt

estimate_parasitics -global_routing
report_clock_skew -digits 1
report_timing_summary global_route

# figures that detailed routing judges before it starts
set block [ord::get_db_block]
odb::dbIntProperty_create $block global_route_overflow $overflow
foreach scene [sta::scenes] {
  odb::dbDoubleProperty_create $block global_route_setup_$scene [sta::worst_slack -scene $scene -max]
  odb::dbDoubleProperty_create $block global_route_hold_$scene [sta::worst_slack -scene $scene -min]
}
save_stage global_route
