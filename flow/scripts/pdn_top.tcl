source flow/scripts/open.tcl
source flow/scripts/bump_array.tcl
read_libraries
open_stage tap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and M5 and M6 straps as in the bank, M7 straps over the whole
# block, and M8 and M9 from the bumps (flow/scripts/bump_array.tcl). pdngen
# starts each layer's straps with VSS, centred at the offset from the core's
# corner, so the offsets put a VDD strap under the first VDD bump. Top straps
# are pins, for the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
set strap_pitch [strap_pitch]
set core [[ord::get_db_block] getCoreArea]
lassign [lindex [bump_array] 0] net first_x first_y
foreach layer {M8 M9} origin [list [expr {$first_y - [microns [$core yMin]]}] [expr {$first_x - [microns [$core xMin]]}]] {
  set offset [expr {fmod($origin - $strap_pitch / 2 + 10 * $strap_pitch, $strap_pitch)}]
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset [format %.3f $offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the deck's cut spacing above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# bank supply pins on M6 join the M7 straps. The core grid's M5 straps stop
# short of each bank's north edge: ending at the edge, each one left a
# spacing marker against a net into a bank pin beside it
# (runs/top_route_1.rst).
# Sign-off's analysis feeds each bank's current into the middle of its M6
# pins, which are 0.288 um wide. With the core's M7 straps 10.8 um apart
# that current ran 5 um along each pin, and the bank read 13.3 mV of drop
# against 7.3 mV at the top's cells (runs/top_route_4.rst). Over the banks
# the M7 straps stand twice as dense.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells prf_bank \
  -halo [list 0 0 0 $bank_strap_clearance]
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 0.7
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid banks -layers {M7 M8}

# the context RAMs' M4 rails join the M5 straps that cross them
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

check_supplies
check_bumps signoff/prf.toml
save_stage pdn
