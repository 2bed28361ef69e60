# Moves every [power] source of the top by half a strap pitch in x and y,
# onto the other net's straps, and checks the moved points against the
# straps of the database in ODB (default build/prf/pdn.odb). The check must fail.
# LEVEL=prf BUILD_DIR=build/prf PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 \
#   openroad -exit tests/cases/bumps_half_pitch.tcl
source flow/scripts/open.tcl
source flow/scripts/bump_array.tcl
read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/prf/pdn.odb"}]
set half [expr {[strap_pitch] / 2}]
set moved {}
foreach source [configured_sources signoff/prf.toml] {
  lassign $source net layer x y
  lappend moved [list $net $layer [format %.2f [expr {$x + $half}]] [format %.2f [expr {$y + $half}]]]
}
check_bump_straps $moved
