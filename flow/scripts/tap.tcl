source flow/scripts/open.tcl
read_libraries
open_stage macros

# rows stop a halo short of every macro
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage tap
