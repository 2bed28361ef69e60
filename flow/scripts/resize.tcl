source flow/scripts/open.tcl
read_libraries
open_stage global_place
read_constraints
set_parasitics
estimate_parasitics -placement

set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_design
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use_cells
repair_timing -setup -skip_last_gasp

estimate_parasitics -placement
report_timing_summary resize
save_stage resize
