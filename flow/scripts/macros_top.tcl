source flow/scripts/open.tcl
read_libraries
open_stage pins

set core [[ord::get_db_block] getCoreArea]
set banks {}
set rams {}
foreach inst [macros] {
  if {[[$inst getMaster] getName] eq "prf_bank"} {
    lappend banks $inst
  } else {
    lappend rams $inst
  }
}
if {[llength $banks] != 4 || [llength $rams] != 2} {
  error "expected four banks and two context RAMs, found [llength $banks] and [llength $rams]"
}

# banks in name order from the west, all R0 so their pins face the band
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_pitch [expr {0.432 * ceil(($bank_width + $bank_channel) / 0.432 - 1e-9)}]
set x [microns [$core xMin]]
set south_y [microns [$core yMin]]
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list $x $south_y] -orientation R0
  set x [expr {$x + $bank_pitch}]
}

# The context RAMs stand one above the other, flush with the east edge. In
# R0 their pins face west, to the swap engine in the band.
set ram_width [microns [[[lindex $rams 0] getMaster] getWidth]]
set ram_height [microns [[[lindex $rams 0] getMaster] getHeight]]
set ram_x [expr {[microns [$core xMax]] - $ram_width}]
set y $south_y
foreach ram $rams {
  place_macro -macro_name [$ram getName] -location [list $ram_x $y] -orientation R0
  set y [expr {2.16 * ceil(($y + $ram_height + $macro_halo) / 2.16 - 1e-9)}]
}

foreach inst [concat $banks $rams] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
check_macros
add_keep_outs $macro_halo

save_stage macros
