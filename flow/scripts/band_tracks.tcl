source flow/scripts/open.tcl
read_libraries
read_db $::env(ODB)

# East-west tracks and signal demand at north-south cuts through the band
# above the banks. Demand is the number of nets with pins on both sides of
# the cut, so a net that turns back counts once. Tracks are those of M2, M4
# and M6 in the band, less the ones that supply straps on that layer cover.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_top [microns [$core yMax]]

set banks {}
set rams {}
foreach inst [macros] {
  if {[[$inst getMaster] getName] eq "prf_bank"} {
    lappend banks $inst
  } else {
    lappend rams $inst
  }
}

# cuts at each channel, at each bank's middle, and west of the RAM column
set cuts {}
set previous ""
foreach bank $banks {
  set box [$bank getBBox]
  if {$previous ne ""} {
    lappend cuts [list "channel west of [$bank getName]" [expr {([microns $previous] + [microns [$box xMin]]) / 2}] [microns [$box yMax]]]
  }
  lappend cuts [list "middle of [$bank getName]" [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}] [microns [$box yMax]]]
  set previous [$box xMax]
}
set ram_top 0.0
set ram_west 1e9
foreach ram $rams {
  set ram_top [expr {max($ram_top, [microns [[$ram getBBox] yMax]])}]
  set ram_west [expr {min($ram_west, [microns [[$ram getBBox] xMin]])}]
}
lappend cuts [list "over the RAM column" [expr {$ram_west + 1.0}] $ram_top]

# pin positions of every signal net
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs [microns $x]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  if {[llength $xs] > 1} {
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}

proc tracks_in {layer low high cut} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $tech_layer
            && [microns [$wire xMin]] <= $cut && [microns [$wire xMax]] >= $cut} {
          lappend straps [list [microns [$wire yMin]] [microns [$wire yMax]]]
        }
      }
    }
  }
  set half_width [expr {[microns [$tech_layer getWidth]] / 2 + [microns [$tech_layer getSpacing]]}]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set count 0
  foreach y [$grid getGridY] {
    set y [microns $y]
    if {$y < $low || $y > $high} {
      continue
    }
    set blocked 0
    foreach strap $straps {
      if {[lindex $strap 0] < $y + $half_width && [lindex $strap 1] > $y - $half_width} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr count
    }
  }
  return $count
}

puts [format "%-28s %8s %8s %6s %6s %6s %7s %7s" cut x height M2 M4 M6 tracks demand]
foreach cut $cuts {
  lassign $cut name x low
  set demand 0
  foreach span $spans {
    if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
      incr demand
    }
  }
  set counts [lmap layer {M2 M4 M6} {tracks_in $layer $low $core_top $x}]
  puts [format "%-28s %8.2f %8.2f %6d %6d %6d %7d %7d" $name $x [expr {$core_top - $low}] {*}$counts \
    [tcl::mathfunc::round [expr [join $counts +]]] $demand]
}
