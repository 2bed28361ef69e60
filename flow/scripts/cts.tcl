source flow/scripts/open.tcl
source flow/scripts/clock_guard.tcl
source flow/scripts/gated_clocks.tcl
read_libraries {SS FF}
open_stage placed
read_constraints
set_parasitics

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_gates [detach_macro_gates [macros] $clock_net]
puts "cts: [llength [concat {*}[dict values $macro_gates]]] macro clock gates off the tree"

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

attach_macro_gates $macro_gates $clock_net
drop_gated_tree_rules

read_clocked_constraints {estimate_parasitics -placement}
skip_scan_loops
report_clock_skew -digits 1
report_timing_summary cts_built

# setup first with SLVT allowed, then hold with LVT and RVT only
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use_cells
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_timing_summary cts
check_clock_guard cts
save_stage cts
