source flow/scripts/open.tcl
read_libraries
open_stage resize
read_constraints
set_parasitics

detailed_placement

# Cells are mirrored here rather than by optimize_mirroring, which visits
# nets of equal length in the order of their memory addresses (OpenROAD
# pull request 10573), so that two runs from one database mirrored 7,765
# and 7,767 cells (runs/signoff_clean_2.rst). Each cell, in name order,
# flips about its vertical axis when that narrows the boxes of its nets.
# Nets of more than mirror_fanout pins are left out.
set block [ord::get_db_block]
set mirror_fanout 64

proc widen {box x y} {
  if {$box eq {}} {
    return [list $x $y $x $y]
  }
  lassign $box left bottom right top
  return [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] [expr {max($right, $x)}] [expr {max($top, $y)}]]
}

# a net's pin box without one instance's pins
proc net_box {net skipped} {
  set box {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skipped} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set box [widen $box $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set rect [$bterm getBBox]
    set box [widen $box [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
  }
  return $box
}

proc box_width {box xs} {
  foreach x $xs {
    set box [widen $box $x 0]
  }
  lassign $box left bottom right top
  return [expr {$right - $left}]
}

proc total_wire_length {} {
  set total 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      set box [net_box $net NULL]
      if {$box ne {}} {
        lassign $box left bottom right top
        incr total [expr {$right - $left + $top - $bottom}]
      }
    }
  }
  return [microns $total]
}

set names {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] && [[$inst getMaster] isCore]} {
    lappend names [$inst getName]
  }
}
set flipped {R0 MY MY R0 MX R180 R180 MX}
set before [total_wire_length]
set mirrored 0
foreach name [lsort $names] {
  set inst [$block findInst $name]
  set rect [$inst getBBox]
  set left [$rect xMin]
  set bottom [$rect yMin]
  set axis [expr {$left + [$rect xMax]}]
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] <= $mirror_fanout} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        dict lappend pins [$net getName] $x
      }
    }
  }
  set gain 0
  dict for {net_name xs} $pins {
    set box [net_box [$block findNet $net_name] $inst]
    incr gain [expr {[box_width $box $xs] - [box_width $box [lmap x $xs {expr {$axis - $x}}]]}]
  }
  if {$gain > 0} {
    # setOrient keeps the origin, so the box goes back to its place
    $inst setOrient [dict get $flipped [$inst getOrient]]
    $inst setLocation $left $bottom
    incr mirrored
  }
}
puts [format "mirror: %d cells mirrored, HPWL %.1f um before and %.1f um after" $mirrored $before [total_wire_length]]
check_placement -verbose

estimate_parasitics -placement
report_timing_summary placed
save_stage placed
