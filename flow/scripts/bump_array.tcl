# The bump array over the block. Bumps stand on a 50 um pitch and alternate
# VDD and VSS, so each net's bumps form a square grid of bump_pitch * sqrt(2)
# turned by 45 degrees against the other net's. The array is centred on the
# die. The M8 and M9 straps alternate with an odd number of pairs to one grid
# step (strap_pairs), so every bump stands on a crossing of its own net's
# straps.

proc bump_grid_step {} {
  # rounded so that a strap pitch is a whole number of nanometres
  set unit [expr {0.001 * $::strap_pairs}]
  return [expr {round($::bump_pitch * sqrt(2) / $unit) * $unit}]
}

proc strap_pitch {} {
  return [expr {[bump_grid_step] / $::strap_pairs}]
}

# {net x y} of every bump over the die, VDD first
proc bump_array {} {
  set die [[ord::get_db_block] getDieArea]
  set width [microns [$die xMax]]
  set height [microns [$die yMax]]
  set step [bump_grid_step]
  set half [expr {$step / 2}]
  set columns [expr {int(floor(($width - $half) / $step)) + 1}]
  set rows [expr {int(floor(($height - $half) / $step)) + 1}]
  set x0 [expr {round(100 * ($width - ($columns - 1) * $step - $half) / 2) / 100.0}]
  set y0 [expr {round(100 * ($height - ($rows - 1) * $step - $half) / 2) / 100.0}]
  set bumps {}
  foreach net {VDD VSS} shift [list 0 $half] {
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend bumps [list $net \
          [format %.2f [expr {$x0 + $shift + $column * $step}]] \
          [format %.2f [expr {$y0 + $shift + $row * $step}]]]
      }
    }
  }
  return $bumps
}

# {net layer x y} of each [power] source in a sign-off configuration
proc configured_sources {config} {
  set script {
import sys, tomllib
with open(sys.argv[1], "rb") as stream:
    sources = tomllib.load(stream)["power"]["sources"]
for net in ("VDD", "VSS"):
    for layer, x, y in sources[net]:
        print(net, layer, f"{x:.2f}", f"{y:.2f}")
}
  set sources {}
  foreach line [split [string trim [exec python3 -c $script $config]] "\n"] {
    lappend sources $line
  }
  return $sources
}

# Each source must be a bump of the array, on M9, and stand on an M8 and an
# M9 strap of its own net and on none of the other net's.
proc check_bumps {config} {
  set bumps [bump_array]
  set sources [configured_sources $config]
  set expected [lmap bump $bumps {lassign $bump net x y; list $net M9 $x $y}]
  if {[lsort $sources] ne [lsort $expected]} {
    puts "bumps: the array of this floorplan, as sources for $config:"
    foreach net {VDD VSS} {
      puts "sources.$net = \["
      foreach bump $bumps {
        if {[lindex $bump 0] eq $net} {
          puts "  \[\"M9\", [lindex $bump 1], [lindex $bump 2]\],"
        }
      }
      puts "\]"
    }
    error "bumps: the \[power\] sources of $config are not the bump array of this floorplan"
  }
  check_bump_straps $sources
  set counts [lmap net {VDD VSS} {llength [lsearch -all -index 0 $bumps $net]}]
  puts [format "bumps: %d VDD and %d VSS bumps, %.2f um between neighbours, each on a crossing of its own net's M8 and M9 straps" \
    {*}$counts [expr {[bump_grid_step] / sqrt(2)}]]
}

# each {net layer x y} on an M8 and an M9 strap of its net and on none of the other's
proc check_bump_straps {sources} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set failures 0
  foreach source $sources {
    lassign $source net layer_name x y
    set point_x [dbu $x]
    set point_y [dbu $y]
    foreach layer_name {M8 M9} {
      set layer [$tech findLayer $layer_name]
      set own 0
      set other 0
      foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
          foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer || [$box isVia]} {
              continue
            }
            if {$point_x >= [$box xMin] && $point_x <= [$box xMax] && $point_y >= [$box yMin] && $point_y <= [$box yMax]} {
              if {$supply eq $net} {
                incr own
              } else {
                incr other
              }
            }
          }
        }
      }
      if {$own == 0 || $other > 0} {
        puts "bumps: $net bump at ($x, $y) is on $own $layer_name straps of $net and $other of the other net"
        incr failures
      }
    }
  }
  if {$failures > 0} {
    error "bumps: $failures strap crossings missed"
  }
}
