source flow/scripts/open.tcl
read_libraries
open_stage scan

# core area from the scan netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {[$master isBlock]} {
    # each macro sits in a core corner, so only two of its sides need a halo
    set macro_area [expr {$macro_area + ($width + $macro_halo) * ($height + $macro_halo)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set core_area [expr {$cell_area / $utilization + $macro_area}]

# rows are 0.27 um and sites 0.054 um
set core_height [expr {0.27 * round(sqrt($core_area / $aspect_ratio) / 0.27)}]
set core_width [expr {0.054 * round($core_height * $aspect_ratio / 0.054)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros with halo %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

save_stage floorplan
