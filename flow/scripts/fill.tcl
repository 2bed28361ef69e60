source flow/scripts/open.tcl
read_libraries
open_stage detailed_route

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
check_supplies

save_stage fill
