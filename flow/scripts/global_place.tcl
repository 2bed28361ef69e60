source flow/scripts/open.tcl
read_libraries
open_stage pdn
read_constraints
set_parasitics

check_constraints
check_macros
check_supplies

# synthesis buffers go, the placer's timing mode rebuffers from placement
remove_buffers

# Synthesis leaves over a third of the cells in SLVT against a limit of 25%.
# Every SLVT cell goes to its LVT twin here, and timing repair may take back
# the few that need it.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} {
    $inst swapMaster [$db findMaster $twin]
    incr swapped
  }
}
puts "global place: $swapped SLVT cells to LVT"
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

global_placement -density $place_density -timing_driven -routability_driven

estimate_parasitics -placement
report_timing_summary global_place
save_stage global_place
