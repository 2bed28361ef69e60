source flow/scripts/open.tcl
read_libraries
open_stage scan

# The banks stand in a row along the south edge and the two context RAMs in
# a column flush with the east edge, so the die width follows from their
# sizes. Bank origins sit on a 0.432 um grid in x (M5 tracks and sites) and
# 2.16 um in y (M4 tracks and rows), so the blocks' pins stay on the top's
# tracks.
proc snap {value step} {
  return [expr {$step * ceil($value / $step - 1e-9)}]
}

set banks {}
set rams {}
foreach inst [macros] {
  if {[[$inst getMaster] getName] eq "prf_bank"} {
    lappend banks $inst
  } else {
    lappend rams $inst
  }
}
set bank_master [[lindex $banks 0] getMaster]
set ram_master [[lindex $rams 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set ram_width [microns [$ram_master getWidth]]

set bank_pitch [snap [expr {$bank_width + $bank_channel}] 0.432]
set ram_x [expr {$core_margin + ([llength $banks] - 1) * $bank_pitch + $bank_width + $ram_channel}]
set core_right [expr {$core_margin + [snap [expr {$ram_x + $ram_width - $core_margin}] 0.054]}]
set die_width [expr {$core_right + $core_margin}]
set core_top [expr {$core_margin + 2.16 * floor(($die_height - 2 * $core_margin) / 2.16)}]
set die_top [expr {$core_top + $core_margin}]
puts [format "floorplan: bank pitch %.3f um (channel %.3f um), context RAMs at x %.3f um, die %.3f x %.3f um, band %.2f um high" \
  $bank_pitch [expr {$bank_pitch - $bank_width}] $ram_x $die_width $die_top [expr {$core_top - $core_margin - $bank_height}]]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_top] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

save_stage floorplan
