source flow/scripts/open.tcl
read_libraries
open_stage resize
read_constraints
set_parasitics

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_summary placed
save_stage placed
