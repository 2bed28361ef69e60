source flow/scripts/open.tcl
read_libraries
open_stage eco

# the placer fills each gap with its neighbours' flavour, so all three are offered
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose

global_connect
check_supplies

save_stage fill
