# kit flops and latches
proc guard_register {cell} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [get_property $cell ref_name]]
}

# The rising edge of a clock at a pin, midway between the early and the late
# arrival, by scene and in ps. With the SDC's derates of 5% either way that
# is the underated arrival. A path's tag names its scene and clock, but
# printing it took 3 ms on the top, where the scan exceptions fill it, so
# the tags are read once per tag group and side. guard_tags_clear must run
# after each timing change.
proc guard_tags_clear {} {
  array unset ::guard_tags
}

proc guard_arrivals {pin clock} {
  set edge [[sta::find_clock $clock] time rise]
  # the property brings the arrivals up to date, which the iterator does not
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set group [$vertex tag_group_index]
  set found [dict create]
  foreach side {min max} {
    set tags {}
    if {[info exists ::guard_tags($group,$side)]} {
      set tags $::guard_tags($group,$side)
    }
    set index 0
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[llength $tags] == $index} {
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]} {
          set scene {}
          set name {}
        }
        lappend tags [list $scene $name]
      }
      lassign [lindex $tags $index] scene name
      incr index
      if {$name ne $clock} {
        continue
      }
      set time [expr {1e12 * ([$path arrival] - $edge)}]
      if {[dict exists $found $scene $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $scene $side]]
      }
      dict set found $scene $side $time
    }
    $paths finish
    if {$index != [llength $tags]} {
      error "clock guard: [get_full_name $pin] has $index paths where its tag group has [llength $tags]"
    }
    set ::guard_tags($group,$side) $tags
  }
  set arrivals [dict create]
  dict for {scene sides} $found {
    if {[dict size $sides] != 2} {
      error "clock guard: [get_full_name $pin] has only a [dict keys $sides] arrival of $clock at $scene"
    }
    dict set arrivals $scene [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
  }
  return $arrivals
}

# Clock pins of the registers on paths from the data inputs and to the
# outputs, the level's guard_skipped_ports aside. The tracing stops at
# disabled arcs and constants. On the eco layout of runs/signoff_clean_3.rst
# it found the 3,177 input registers that find_timing_paths found in 15 s,
# and the 703 output registers that path enumeration did not reach within
# 100,000 paths. Banks and macros are no port registers. No data port of the
# top reaches a bank, and a bank's clock pin comes its insertion delay ahead
# of its registers.
proc port_registers {} {
  set skipped [lmap port [get_ports $::guard_skipped_ports] {get_full_name $port}]
  set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $skipped ? [continue] : $port}}]
  set outputs [lmap port [all_outputs] {expr {[get_full_name $port] in $skipped ? [continue] : $port}}]
  set cells [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[guard_register $cell]} {
      dict set cells [get_full_name $cell] $cell
    }
  }
  if {[dict size $cells] == 0} {
    error "clock guard: no register on a port path"
  }
  return [lmap cell [dict values $cells] {get_pins -of_objects $cell -filter "name == CLK"}]
}

# per scene: register count, mean, worst deviation, its register, and the count over the band
proc port_skews {clock band} {
  sta::worst_slack -max
  guard_tags_clear
  set pins [port_registers]
  set arrivals [dict create]
  foreach pin $pins {
    set times [guard_arrivals $pin $clock]
    if {[dict size $times] == 0} {
      error "clock guard: [get_full_name $pin] has no propagated arrival of $clock"
    }
    dict for {scene time} $times {
      dict lappend arrivals $scene [list $time [get_full_name $pin]]
    }
  }
  set result [dict create]
  dict for {scene entries} $arrivals {
    if {[llength $entries] != [llength $pins]} {
      error "clock guard: [llength $entries] of [llength $pins] port registers have an arrival of $clock at $scene"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / [llength $entries]}]
    set worst -1
    set over 0
    foreach entry $entries {
      lassign $entry time name
      set deviation [expr {abs($time - $mean)}]
      if {$deviation > $band} {
        incr over
      }
      if {$deviation > $worst} {
        set worst $deviation
        set worst_name $name
        set worst_time $time
      }
    }
    dict set result $scene [list [llength $entries] $mean $worst $worst_name $worst_time $over]
  }
  return $result
}

# The bank's registers lie between the least and the greatest insertion
# delay in its view's latency file at the scene's corner. Those figures are
# late arrivals under the bank's own 5% derate, so they are scaled back to
# the underated arrival measured here.
proc bank_insertion {scene} {
  set name $::bank_views/prf_bank_${scene}_latency.txt
  set file [open $name]
  set text [string trim [read $file]]
  close $file
  if {![regexp {^registers \d+ min ([0-9.]+) mean [0-9.]+ max ([0-9.]+)$} $text -> least greatest]} {
    error "clock guard: can't read $name"
  }
  return [list [expr {$least / 1.05}] [expr {$greatest / 1.05}]]
}

# Skew of each scan shift group, by scene: the top's registers on the group's
# clock, and the registers of every bank whose clock pin the clock reaches.
# Per group and scene: skew, earliest, latest and their registers, in ps.
proc shift_skews {} {
  sta::worst_slack -max
  guard_tags_clear
  set insertion [dict create]
  set result [dict create]
  for {set group 0} {$group < 5} {incr group} {
    set clock shift_clk$group
    set spans [dict create]
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
      set cell [get_cells -of_objects $pin]
      if {![guard_register $cell]} {
        continue
      }
      set times [guard_arrivals $pin $clock]
      if {[dict size $times] == 0} {
        error "clock guard: [get_full_name $pin] has no propagated arrival of $clock"
      }
      dict for {scene time} $times {
        dict lappend spans $scene [list $time $time [get_full_name $pin] [get_full_name $pin]]
      }
    }
    foreach bank $::scan_banks {
      dict for {scene time} [guard_arrivals [get_pins $bank/clk] $clock] {
        if {![dict exists $insertion $scene]} {
          dict set insertion $scene [bank_insertion $scene]
        }
        lassign [dict get $insertion $scene] least greatest
        dict lappend spans $scene [list [expr {$time + $least}] [expr {$time + $greatest}] $bank $bank]
      }
    }
    if {[dict size $spans] == 0} {
      error "clock guard: no register is clocked by $clock"
    }
    dict for {scene entries} $spans {
      set first [lindex [lsort -real -index 0 $entries] 0]
      set last [lindex [lsort -real -index 1 $entries] end]
      set earliest [lindex $first 0]
      set latest [lindex $last 1]
      dict set result $group $scene [list [expr {$latest - $earliest}] $earliest [lindex $first 2] $latest [lindex $last 3]]
    }
  }
  return $result
}

# One line per scene. The stage stops when a port register leaves the
# level's guard_port_skew about the port mean or, with groups, a shift group
# spreads over guard_shift_skew (both in ps).
proc check_clock_guard {stage {groups 0}} {
  set needed guard_port_skew
  if {$groups} {
    lappend needed guard_shift_skew
  }
  foreach name $needed {
    if {![info exists ::$name]} {
      error "clock guard: $name is not set for $::level"
    }
  }

  set ports [port_skews clk $::guard_port_skew]
  if {$groups} {
    set shifts [shift_skews]
  }
  set misses {}
  dict for {scene figures} $ports {
    lassign $figures count mean worst name time over
    set line [format "%s %s: %d port registers, mean %.1f ps, worst %.1f ps (%s at %.1f ps), %d over %.1f ps" \
      $stage $scene $count $mean $worst $name $time $over $::guard_port_skew]
    if {$worst > $::guard_port_skew} {
      lappend misses [format "%s at %s is %.1f ps from the port mean" $name $scene $worst]
    }
    if {$groups} {
      set widest -1
      dict for {group by_scene} $shifts {
        lassign [dict get $by_scene $scene] skew earliest earliest_name latest latest_name
        if {$skew > $widest} {
          set widest $skew
          set widest_group $group
          set widest_names [list $earliest_name $earliest $latest_name $latest]
        }
        if {$skew > $::guard_shift_skew} {
          lappend misses [format "shift group %d at %s spreads %.1f ps from %s (%.1f ps) to %s (%.1f ps)" \
            $group $scene $skew $earliest_name $earliest $latest_name $latest]
        }
      }
      append line [format ", shift skew %.1f ps in group %d (%s at %.1f to %s at %.1f ps)" \
        $widest $widest_group {*}$widest_names]
    }
    puts "clock guard: $line"
  }
  if {[llength $misses] > 0} {
    error "clock guard: [join $misses {, }]"
  }
}

# The split buffer of clock pins that left their leaf net is tried as each
# cell of eco_clock_split_buffers at points from its input net's driver to
# the pins' centre. The nets that it changes take placement estimates,
# over the extraction that the rest keeps. Of the choices that hold the
# pins under the level's clock slew limit, the one whose worst pin lies
# nearest the port mean of clk is kept, or the one with the least slew
# where clk reaches none of the pins. Returns the cell, the share of the
# way and that worst deviation (-1 without clk), in ps.
proc place_clock_split {buffer pins leaf means} {
  set parent [[$buffer findITerm A] getNet]
  set split [[$buffer findITerm Y] getNet]
  set nets [lmap net [list $parent $split $leaf] {
    set found [get_nets -quiet [$net getName]]
    if {[llength $found] != 1} {
      error "clock guard: no single timing net for [$net getName]"
    }
    set found
  }]
  set sta_pins [lmap name [pin_names $pins] {get_pins $name}]

  lassign [centre $pins] x y
  set driver [net_driver $parent]
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found driver_x driver_y
  } else {
    set box [[lindex [$parent getBTerms] 0] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  set choices {}
  foreach cell $::eco_clock_split_buffers {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "clock guard: no cell $cell"
    }
    $buffer swapMaster $master
    foreach share {1.0 0.75 0.5 0.25} {
      set buffer_x [expr {round($driver_x + $share * ($x - $driver_x) - [$master getWidth] / 2)}]
      set buffer_y [expr {round($driver_y + $share * ($y - $driver_y) - [$master getHeight] / 2)}]
      $buffer setLocation $buffer_x $buffer_y
      $buffer setPlacementStatus PLACED
      # a net's new estimate leaves its old delays valid
      foreach net $nets {
        est::estimate_parasitic_net $net
      }
      sta::delays_invalid

      set slew 0
      foreach pin $sta_pins {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      set worst -1
      set worst_name ""
      guard_tags_clear
      foreach pin $sta_pins {
        dict for {scene time} [guard_arrivals $pin clk] {
          set deviation [expr {abs($time - [dict get $means $scene])}]
          if {$deviation > $worst} {
            set worst $deviation
            set worst_name [get_full_name $pin]
          }
        }
      }
      puts [format "eco: split buffer %s at %.2f of the way, %.1f ps of clock slew%s" $cell $share $slew \
        [expr {$worst < 0 ? "" : [format ", worst pin %.1f ps from the port mean" $worst]}]]
      if {$slew <= $::eco_clock_slew_limit} {
        lappend choices [list [expr {$worst < 0 ? $slew : $worst}] $cell $share $buffer_x $buffer_y $worst $worst_name]
      }
    }
  }
  if {[llength $choices] == 0} {
    error "clock guard: no split buffer holds [join [pin_names $pins] {, }] under $::eco_clock_slew_limit ps of clock slew"
  }

  lassign [lindex [lsort -real -index 0 $choices] 0] rank cell share buffer_x buffer_y worst worst_name
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  $buffer setLocation $buffer_x $buffer_y
  foreach net $nets {
    est::estimate_parasitic_net $net
  }
  sta::delays_invalid
  return [list $cell $share $worst]
}
