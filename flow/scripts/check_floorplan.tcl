source flow/scripts/open.tcl
read_libraries
read_db $::env(ODB)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {ok message} {
  global failures
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc near {a b {tolerance 0.001}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# the side of an instance or a die that a set of pin shapes lies on
proc side_of {shapes box} {
  lassign $box x_low y_low x_high y_high
  set x 0.0
  set y 0.0
  foreach shape $shapes {
    lassign $shape a b c d
    set x [expr {$x + ($a + $c) / 2}]
    set y [expr {$y + ($b + $d) / 2}]
  }
  set x [expr {$x / [llength $shapes]}]
  set y [expr {$y / [llength $shapes]}]
  set distances [dict create west [expr {$x - $x_low}] east [expr {$x_high - $x}] \
    south [expr {$y - $y_low}] north [expr {$y_high - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc macro_pin_side {inst} {
  set shapes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lappend shapes [box_microns [lindex $geometry 1]]
    }
  }
  return [side_of $shapes [box_microns [$inst getBBox]]]
}

proc port_side {bterm} {
  global die
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach geometry [$bpin getBoxes] {
      lappend shapes [box_microns $geometry]
    }
  }
  if {[llength $shapes] == 0} {
    return none
  }
  return [side_of $shapes [box_microns $die]]
}

proc port_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach geometry [$bpin getBoxes] {
      return [[$geometry getTechLayer] getName]
    }
  }
  return none
}

# the driver of a net, looking through buffers: a port or an instance pin
proc source_of {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName] [[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "none"
}

proc port_base {name} {
  regsub {\[\d+\]$} $name {} base
  return $base
}

lassign [box_microns $die] die_x_low die_y_low die_x_high die_y_high
lassign [box_microns $core] core_x_low core_y_low core_x_high core_y_high
set measured_width [expr {$die_x_high - $die_x_low}]
set measured_height [expr {$die_y_high - $die_y_low}]
set core_width [expr {$core_x_high - $core_x_low}]
set core_height [expr {$core_y_high - $core_y_low}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $measured_width $measured_height $core_width $core_height]

# utilization of the free core, macros and their halos taken out
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + $macro_halo) * ($height + $macro_halo)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
    lappend cells $inst
  }
}
set placed_utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "cells %d, %.1f um2, utilization %.1f%%" [llength $cells] $cell_area [expr {100 * $placed_utilization}]]

# outline, utilization and macro placement by level
set placed [macros]
if {$level eq "prf_bank"} {
  result [near [expr {$core_width / $core_height}] $aspect_ratio 0.02] \
    [format "core aspect %.3f against %.2f" [expr {$core_width / $core_height}] $aspect_ratio]
  # repair and taps add up to ten points to the floorplan's figure
  result [expr {$placed_utilization >= $utilization - 0.005 && $placed_utilization <= $utilization + 0.10}] \
    [format "utilization %.1f%% within %.0f%% and ten points more" [expr {100 * $placed_utilization}] [expr {100 * $utilization}]]

  result [expr {[llength $placed] == 2}] "two checkpoint macros"
  lassign $placed west east
  foreach inst $placed side {west east} edge [list $core_x_low $core_x_high] {
    lassign [box_microns [$inst getBBox]] x_low y_low x_high y_high
    set flush_x [expr {$side eq "west" ? [near $x_low $edge 0.06] : [near $x_high $edge 0.06]}]
    result [expr {[near $y_low $core_y_low] && $flush_x}] "[$inst getName] in the core's south $side corner"
    set facing [expr {$side eq "west" ? "east" : "west"}]
    result [expr {[macro_pin_side $inst] eq $facing}] "[$inst getName] pins face $facing, to the entry array"
  }
} else {
  result [near $measured_height $die_height 3.0] [format "die height %.2f um against %.1f" $measured_height $die_height]
  set banks {}
  set rams {}
  foreach inst $placed {
    if {[[$inst getMaster] getName] eq "prf_bank"} {
      lappend banks $inst
    } else {
      lappend rams $inst
    }
  }
  result [expr {[llength $banks] == 4 && [llength $rams] == 2}] "four banks and two context RAMs"
  set previous ""
  foreach bank $banks {
    lassign [box_microns [$bank getBBox]] x_low y_low x_high y_high
    result [near $y_low $core_y_low] "[$bank getName] on the core's south edge"
    result [expr {[$bank getOrient] eq "R0" && [macro_pin_side $bank] eq "north"}] "[$bank getName] R0 with its pins north"
    if {$previous ne ""} {
      set channel [expr {$x_low - $previous}]
      result [expr {$channel > 0 && $channel <= 12.0}] [format "channel west of %s %.2f um, at most 12" [$bank getName] $channel]
    } else {
      result [near $x_low $core_x_low] "[$bank getName] at the core's west edge"
    }
    set previous $x_high
  }
  set ram_x ""
  foreach ram $rams {
    lassign [box_microns [$ram getBBox]] x_low y_low x_high y_high
    result [expr {$x_low > $previous && [near $x_high $core_x_high 0.06]}] "[$ram getName] east of the last bank, flush with the core's east edge"
    result [expr {[macro_pin_side $ram] eq "west"}] "[$ram getName] pins face west"
    if {$ram_x ne ""} {
      result [near $x_low $ram_x] "context RAMs one above the other"
    }
    set ram_x $x_low
  }
}

# macros fixed, inside the core, apart, and no cell in a halo
result [expr {![catch check_macros message]}] "macros fixed, inside the core and apart"
# keep-outs: a placement blockage over each macro and its halo, and no row
# inside it
set uncovered {}
set rows_inside 0
foreach inst $placed {
  lassign [box_microns [$inst getBBox]] x_low y_low x_high y_high
  set x_low [expr {$x_low - $macro_halo}]
  set y_low [expr {$y_low - $macro_halo}]
  set x_high [expr {$x_high + $macro_halo}]
  set y_high [expr {$y_high + $macro_halo}]
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_microns [$blockage getBBox]] a b c d
    if {$a <= $x_low + 0.001 && $b <= $y_low + 0.001 && $c >= $x_high - 0.001 && $d >= $y_high - 0.001} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend uncovered [$inst getName]
  }
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] a b c d
    if {$a < $x_high - 0.001 && $c > $x_low + 0.001 && $b < $y_high - 0.001 && $d > $y_low + 0.001} {
      incr rows_inside
    }
  }
}
result [expr {[llength $uncovered] == 0}] "a blockage over every macro and its $macro_halo um halo ([llength $uncovered] without)"
result [expr {$rows_inside == 0}] "no row within a halo ($rows_inside found)"

# A global placement leaves small cells, such as ties at the macros' pins,
# inside a halo until legalization moves them out along the cut rows.
if {[info exists ::env(PLACEMENT)] && $::env(PLACEMENT) eq "global"} {
  puts "skip: cells in a halo, not judged before legalization"
} else {
  set intruders 0
  foreach inst $placed {
    lassign [box_microns [$inst getBBox]] x_low y_low x_high y_high
    set x_low [expr {$x_low - $macro_halo}]
    set y_low [expr {$y_low - $macro_halo}]
    set x_high [expr {$x_high + $macro_halo}]
    set y_high [expr {$y_high + $macro_halo}]
    foreach cell $cells {
      lassign [box_microns [$cell getBBox]] a b c d
      if {$a < $x_high - 0.001 && $c > $x_low + 0.001 && $b < $y_high - 0.001 && $d > $y_low + 0.001} {
        incr intruders
      }
    }
  }
  result [expr {$intruders == 0}] "no cell within $macro_halo um of a macro ($intruders found)"
}

# pin sides and layers
set wrong {}
set north_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set base [port_base $name]
  set expected [expr {$base in $west_ports ? "west" : "north"}]
  set layer [port_layer $bterm]
  set expected_layer [expr {$expected eq "west" ? $west_layer : $north_layer}]
  if {[port_side $bterm] ne $expected || $layer ne $expected_layer} {
    lappend wrong "$name ([port_side $bterm] $layer)"
  }
  if {$expected eq "north"} {
    set box [box_microns [[lindex [$bterm getBPins] 0] getBBox]]
    lappend north_x [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] $name]
  }
}
result [expr {[llength $wrong] == 0}] "ports on their edges and layers ([llength $wrong] wrong: [lrange $wrong 0 4])"

# top: north groups in the issue cluster's order, each contiguous
if {[info exists north_groups]} {
  set sequence {}
  foreach item [lsort -real -index 0 $north_x] {
    set name [lindex $item 1]
    set group $name
    foreach candidate $north_groups {
      if {$name eq $candidate || [string match "${candidate}_*" $name]} {
        set group $candidate
      }
    }
    if {[lindex $sequence end] ne $group} {
      lappend sequence $group
    }
  }
  result [expr {[join $sequence] eq [join $north_groups]}] "north groups west to east: $sequence"
}

# routing layers against the level's limits
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer = "(\w+)"} $limits -> limit_layer
regexp {top_supply_layer = "(\w+)"} $limits -> limit_supply_layer
result [expr {$max_routing_layer eq $limit_layer}] "signals route up to $max_routing_layer, the limit's $limit_layer"
result [expr {$supply_pin_layer eq $limit_supply_layer}] "supply pins on $supply_pin_layer, the limit's $limit_supply_layer"
set tech [ord::get_db_tech]
set supply_top [[$tech findLayer $limit_supply_layer] getRoutingLevel]
set signal_top [[$tech findLayer $limit_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [$wire getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_top} {
          incr high_wires
        }
      }
    }
  }
}
result [expr {$high_wires == 0}] "no supply wire above $limit_supply_layer ($high_wires found)"
set supply_layers {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    lappend supply_layers none
  } else {
    lappend supply_layers [port_layer $bterm]
  }
}
result [expr {$supply_layers eq [list $supply_pin_layer $supply_pin_layer]}] "VDD and VSS pins on $supply_pin_layer ($supply_layers)"
set high_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [port_layer $bterm] ne "none"
      && [[$tech findLayer [port_layer $bterm]] getRoutingLevel] > $signal_top} {
    incr high_ports
  }
}
result [expr {$high_ports == 0}] "no signal port above $limit_layer ($high_ports found)"

# threshold voltage share, at most a quarter SLVT
set slvt 0
foreach cell $cells {
  if {[string match *_ASAP7_75t_SL [[$cell getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {double($slvt) / [llength $cells]}]
result [expr {$share <= 0.25}] [format "SLVT %d of %d cells, %.1f%%, at most 25%%" $slvt [llength $cells] [expr {100 * $share}]]

# scan: every flop a scan flop on the level's scan enable, chains as stitched
set flops 0
set plain {}
set enables {}
set scan_flops {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
    lappend scan_flops $cell
    dict incr enables [source_of [[$cell findITerm SE] getNet]]
  } elseif {[string match DFF* $master] || [string match SDFL* $master]} {
    set excluded 0
    foreach pattern $scan_excluded {
      if {[string match $pattern [$cell getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend plain [$cell getName]
    }
  }
}
result [expr {[llength $plain] == 0}] "$flops scan flops, [llength $plain] flops without scan"
result [expr {[dict size $enables] == 1}] "scan enables from one source ([lrange [dict keys $enables] 0 4])"

set stitched 0
foreach cell $scan_flops {
  if {[source_of [[$cell findITerm SI] getNet]] ne "[$cell getName] QN"} {
    incr stitched
  }
}
# Chains are stitched after placement (flow/scripts/scan_stitch.tcl), and
# traced on the final netlist by flow/checks/chains.sh. Here a database holds
# either no chain or every flop on one.
if {$stitched == 0} {
  result 1 "scan not stitched yet at this stage"
} else {
  result [expr {$stitched == [llength $scan_flops]}] "$stitched of [llength $scan_flops] scan flops stitched"
}

if {$failures > 0} {
  error "$failures floorplan checks failed on $::env(ODB)"
}
puts "floorplan checks passed on $::env(ODB)"
