set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source flow/$level/settings.tcl
source flow/guard_bands.tcl

# One corner, or several as scenes named in lower case. Repair after the
# tree loads SS and FF together, so setup and hold are fixed in one pass.
proc read_libraries {{corners SS}} {
  global platform macro_lefs macro_libs
  source $platform/liberty_suppressions.tcl

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }

  set scene {}
  if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set scene [list -corner [string tolower $corner]]
    }
    foreach vt {RVT LVT SLVT} {
      foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
        lassign [split $group _] kind release
        read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$release
      }
    }
    foreach lib [dict get $macro_libs $corner] {
      read_liberty {*}$scene $lib
    }
  }
}

proc set_dont_use_cells {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
}

proc open_stage {name} {
  global build
  read_db $build/$name.odb
  set_dont_use_cells
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# a net's input pins, its driving pin (or ""), and pin names for insert_buffer
proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
proc net_driver {net} {
  return [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
}
# STA reports an unclocked pin's arrival as INF or -INF
proc clocked_arrival {arrival} {
  return [expr {[string is double -strict $arrival] && abs($arrival) < 1e6}]
}
proc pin_names {iterms} {
  return [lmap iterm $iterms {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

# a port or the bits of a bus, lowest bit first
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list 0 $port]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} {
      lappend bits [list $index $port]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Pins sit on the layer's tracks, spread evenly over the core span of the
# edge, so none lands over the corner rows.
proc place_edge {names layer side low high fixed} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set tracks [[ord::get_db_block] findTrackGrid $tech_layer]
  if {$side in {north south}} {
    lassign [$tracks getGridPatternX 0] origin count pitch
  } else {
    lassign [$tracks getGridPatternY 0] origin count pitch
  }
  set origin [microns $origin]
  set pitch [microns $pitch]
  set step [expr {($high - $low) / [llength $names]}]
  if {$step < 2 * $pitch} {
    error "[llength $names] pins do not fit on the $side edge"
  }
  set width [microns [$tech_layer getWidth]]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    set track [expr {$origin + $pitch * round(($position - $origin) / $pitch)}]
    if {$side in {north south}} {
      set center [expr {$side eq "north" ? $fixed - 0.144 : $fixed + 0.144}]
      place_pin -pin_name $name -layer $layer -location [list $track $center] -pin_size [list $width 0.288]
    } else {
      set center [expr {$side eq "east" ? $fixed - 0.144 : $fixed + 0.144}]
      place_pin -pin_name $name -layer $layer -location [list $center $track] -pin_size [list 0.288 $width]
    }
    set position [expr {$position + $step}]
  }
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# The SDC must name only what exists. OpenSTA only warns about a pattern
# that matches nothing, so its messages are caught and any miss stops here.
proc read_constraints {} {
  utl::teeStringBegin
  set status [catch {read_sdc $::env(SDC)} message]
  set text [utl::teeStringEnd]
  if {$status} {
    error "reading $::env(SDC): $message"
  }
  set misses [regexp -all -inline -line {^.*(?:not found|matched no|matches no).*$} $text]
  if {[llength $misses] > 0} {
    error "constraints name objects that do not exist:\n[join $misses \n]"
  }
}

proc set_parasitics {} {
  global platform max_routing_layer
  source $platform/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops drop analysis
  # (PSM-0021). These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
}

# Unconstrained endpoints, unclocked registers, loops and the like. A level
# can accept a finding in its settings, with the items it covers and why.
proc check_constraints {} {
  global accepted_findings
  utl::teeStringBegin
  check_setup -verbose
  set text [string trim [utl::teeStringEnd]]
  set findings {}
  foreach line [split $text \n] {
    if {[regexp {^Warning: (.*)$} $line -> header]} {
      lappend findings [list $header {}]
    } elseif {[string trim $line] ne "" && [llength $findings] > 0} {
      lset findings end 1 [concat [lindex $findings end 1] [list [string trim $line]]]
    }
  }
  set failed 0
  foreach finding $findings {
    lassign $finding header items
    set accepted 0
    foreach {header_pattern item_patterns reason} $accepted_findings {
      if {![string match $header_pattern $header]} {
        continue
      }
      set accepted 1
      foreach item $items {
        set covered 0
        foreach pattern $item_patterns {
          if {[string match $pattern $item]} {
            set covered 1
          }
        }
        if {!$covered} {
          set accepted 0
        }
      }
    }
    if {$accepted} {
      puts "check_setup: accepted: $header"
    } else {
      puts "check_setup: not accepted: $header"
      set failed 1
    }
  }
  if {$failed} {
    error "check_setup is not clean"
  }
}

proc check_macros {} {
  set core [[ord::get_db_block] getCoreArea]
  set placed [macros]
  foreach inst $placed {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
  }
  for {set i 0} {$i < [llength $placed]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $placed]} {incr j} {
      set a [[lindex $placed $i] getBBox]
      set b [[lindex $placed $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        error "macros [[lindex $placed $i] getName] and [[lindex $placed $j] getName] overlap"
      }
    }
  }
}

# every supply pin on a net, and every net reaches the grid's pins
proc check_supplies {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose] > 0} {
    error "[llength $loose] supply pins unconnected, such as [lrange $loose 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# each macro and its halo become a placement blockage
proc add_keep_outs {halo} {
  set block [ord::get_db_block]
  set margin [dbu $halo]
  foreach inst [macros] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
}

# After the tree the SDC counts the port budgets from the registers' mean
# clock arrival, so it is read over parasitics, and they are loaded again
# once it has set the port loads.
proc read_clocked_constraints {parasitics} {
  set ::clock_tree_built 1
  uplevel #0 $parasitics
  read_constraints
  uplevel #0 $parasitics
}

# The database and DEF must be written first, because extraction drops the
# router's patches.
proc extract_routed_parasitics {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

# Each corner reads the SPEF on its own. One read for all of them left FF
# hold a few ps off.
proc read_extracted_parasitics {spef} {
  set scenes [sta::scenes]
  if {[llength $scenes] == 1} {
    read_spef $spef
    return
  }
  foreach scene $scenes {
    read_spef -corner $scene $spef
  }
}

# Until the chains are stitched, every SI is tied to its own flop's QN, at
# most through a buffer. Hold repair leaves those loops alone, because it
# would put in some 4,000 buffers that stitching then takes out.
proc skip_scan_loops {} {
  set loops {}
  foreach pin [get_pins -hierarchical */SI] {
    set cell [get_cells -of_objects $pin]
    set output [get_pins -quiet -of_objects $cell -filter "name == QN"]
    if {[llength $output] == 0} {
      continue
    }
    set loop_net [get_full_name [get_nets -of_objects $output]]
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 4} {incr depth} {
      if {[get_full_name $net] eq $loop_net} {
        lappend loops $pin
        break
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1 || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
        break
      }
      set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    }
  }
  if {[llength $loops] > 0} {
    set_false_path -hold -to $loops
  }
  puts "scan loops left out of hold repair: [llength $loops]"
}

proc report_timing_summary {stage} {
  global build
  file mkdir $build/reports
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  set scenes [sta::scenes]
  if {[llength $scenes] > 1} {
    foreach scene $scenes {
      puts [format "%s %s: setup %.1f ps, hold %.1f ps" $stage $scene \
        [sta::worst_slack -scene $scene -max] [sta::worst_slack -scene $scene -min]]
    }
  }
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
    -format full_clock_expanded -digits 1 > $build/reports/$stage.max.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/$stage.min.rpt
  report_design_area
}
