source flow/scripts/open.tcl
read_libraries
open_stage eco

# the placer fills each gap with its neighbours' flavour, so all three are offered
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose

# power straps between the bump straps
# M8 carries no signal, so straps added after routing leave every wire as
# it is, and the ECO's router never sees them.
if {[info exists m8_fill_straps]} {
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name straps -voltage_domains CORE
  add_pdn_stripe -grid straps -layer M8 {*}$m8_fill_straps
  add_pdn_connect -grid straps -layers {M7 M8}
  add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch 0.114
  pdngen
}
global_connect
check_supplies

save_stage fill
