source flow/scripts/open.tcl
read_libraries
open_stage tap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and M5 and M6 straps as in the bank, M7 straps over the whole
# block, and M8 and M9 from the bumps. The bumps alternate VDD and VSS at
# the bump pitch, and the straps alternate five times between a VDD and a
# VSS bump, so that every bump stands on a strap crossing of its net. Top
# straps are pins, for the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
set half_pitch [expr {$bump_pitch / 2}]
set strap_step [expr {$half_pitch / 5}]
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width 1.6 -spacing [expr {$strap_step - 1.6}] \
    -pitch [expr {2 * $strap_step}] -offset [expr {$half_pitch / 2 - 2 * $strap_step}]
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
save_stage pdn
