set odb $::env(ODB)
set limit_pct 8.0

read_db $odb
set block [ord::get_db_block]
set level [$block getName]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# standard cells, without macros, blocks, fill, decaps and taps
set cell_area 0.0
set hold_area 0.0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]

  # repair_timing -hold names its buffers hold1, hold2 and so on; the flow's
  # own delay cells for hold are the scan inputs' (scan_in_delay_K_ROUND, in
  # stitching) and the functional inputs' (port_hold, in the routed ECO)
  if {[regexp {(^|/)(hold[0-9]+|port_hold[0-9]*|scan_in_delay_[0-9_]+)$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
}

if {$cell_area <= 0.0} {
  error "$odb holds no standard cells"
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffers: %s: %d hold buffers %s, %.1f of %.1f um2 of standard cells" \
  $level $hold_count [list $hold_masters] $hold_area $cell_area]

set verdict [expr {$share < $limit_pct ? "PASS" : "FAIL"}]
puts [format "hold_buffers: %s %s %.2f%% of standard-cell area in hold buffers (limit %.0f%%)" \
  $verdict $level $share $limit_pct]
