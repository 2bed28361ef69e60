source flow/scripts/open.tcl
read_libraries
open_stage global_place
read_constraints
set_parasitics
estimate_parasitics -placement

# repeaters beside the bank outputs
# An output whose estimated load, scaled by the level's routing factor,
# passes the views' limit less the capacitance margin drives only the
# repeater's input, and the repeater drives the long wire.
if {[info exists bank_output_repeater]} {
  set budget [expr {$bank_output_cap_limit * (1 - $cap_margin / 100.0) / $bank_output_route_factor}]
  set block [ord::get_db_block]
  set repeated 0
  foreach bank $scan_banks {
    set inst [$block findInst $bank]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set pin [get_pins $bank/[[$iterm getMTerm] getName]]
      # farads, from the placement estimate
      set load [expr {[sta::Net_capacitance [get_nets -of_objects $pin] [sta::cmd_scene] max] * 1e15}]
      if {$load <= $budget} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $bank_output_repeater -net [$net getName] \
        -load_pins [pin_names [net_loads $net]] \
        -location [list [microns $x] [microns $y]] -buffer_name bank_repeater -net_name bank_repeater_net
      incr repeated
    }
  }
  puts [format "resize: %d bank outputs over %.1f fF on the estimate get a repeater" $repeated $budget]
  estimate_parasitics -placement
}

set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_design
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use_cells
repair_timing -setup -skip_last_gasp

estimate_parasitics -placement
report_timing_summary resize
save_stage resize
