source flow/scripts/open.tcl
read_libraries
open_stage pins

# The two checkpoint macros take the south corners. Their pins are on the
# west edge in R0, so the west one is mirrored to face the entry array too.
set core [[ord::get_db_block] getCoreArea]
set placed [macros]
if {[llength $placed] != 2} {
  error "expected two checkpoint macros, found [llength $placed]"
}
lassign $placed west east

set west_x [microns [$core xMin]]
set east_x [expr {[microns [$core xMax]] - [microns [[$east getMaster] getWidth]]}]
set south_y [microns [$core yMin]]
place_macro -macro_name [$west getName] -location [list $west_x $south_y] -orientation MY
place_macro -macro_name [$east getName] -location [list $east_x $south_y] -orientation R0

foreach inst $placed {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
check_macros
add_keep_outs $macro_halo

save_stage macros
