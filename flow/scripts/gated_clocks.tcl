# Macro clock pins are driven by clock gates of their own. The gates' clock
# pins leave the tree for the build, because the tree builder would give
# them a tree of their own, clocked well before the flops, and join it after.

# the gates in front of the given macros, with their clock pins, which are
# taken off the clock net
proc detach_macro_gates {insts clock_net} {
  set gates {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      foreach driver [$net getITerms] {
        set gate [$driver getInst]
        if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
          set clock_pin [$gate findITerm CLK]
          if {[$clock_pin getNet] ne $clock_net} {
            error "[$gate getName] in front of [$inst getName] is not on [$clock_net getName]"
          }
          $clock_pin disconnect
          dict lappend gates [$inst getName] $clock_pin
        }
      }
    }
    if {![dict exists $gates [$inst getName]]} {
      error "no clock gate drives [$inst getName]"
    }
  }
  return $gates
}

# The ungated part of a built tree, from its root net through buffers and
# inverters.
proc free_tree_nets {root} {
  set free_nets [list $root]
  for {set index 0} {$index < [llength $free_nets]} {incr index} {
    foreach iterm [[lindex $free_nets $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend free_nets [$output getNet]
          }
        }
      }
    }
  }
  return $free_nets
}

proc cell_inputs {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# the input pin of the buffer that drives a clock net, or "" at the root
proc buffer_above {net} {
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [lindex [cell_inputs [$driver getInst]] 0]
}

# A delay buffer of the given cell beside a clock pin, between it and net.
proc delay_clock_pin {clock_pin net cell name} {
  set inst [$clock_pin getInst]
  set name [string map {/ _ \\ {} [ _ ] _ . _ $ _} [$inst getName]]_$name
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [pin_names [list $clock_pin]] \
    -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
  [$clock_pin getNet] setSigType CLOCK
}

# Each macro's gates hang on the net two levels above the leaf buffer of the
# nearest ungated flops, which the gate's own delay brings level with them.
proc attach_macro_gates {gates root} {
  set free_nets [free_tree_nets $root]
  dict for {name clock_pins} $gates {
    set gate [[lindex $clock_pins 0] getInst]
    lassign [$gate getLocation] gate_x gate_y
    set nearest {}
    set best 1e30
    foreach net [lrange $free_nets 1 end] {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          set leaf 1
        }
      }
      set driver [net_driver $net]
      if {!$leaf || $driver eq ""} {
        continue
      }
      set driver [$driver getInst]
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $driver
      }
    }
    if {$nearest eq ""} {
      error "no ungated leaf buffer for $name"
    }
    set feed [[lindex [cell_inputs $nearest] 0] getNet]
    set input [buffer_above $feed]
    if {$input ne ""} {
      set feed [$input getNet]
    }
    foreach clock_pin $clock_pins {
      $clock_pin connect $feed
    }
    puts [format "cts: %s gates clocked from %s beside %s, %.1f um from the first gate" $name \
      [$feed getName] [$nearest getName] [microns $best]]
  }
}

# Gated registers at the top. The tree builder balances each gate's own
# tree against the free registers coarsely: on the first top with gates the
# 256-bit groups came 45 ps before the free registers and the one-bit gates
# 20 ps after them. Each gate whose registers come early by more than half
# a buffer gets delay buffers at its clock pin, and each that comes late
# moves up one level of the free tree when that brings it nearer. Arrivals
# are late ones on clk, with the free registers' mean as the target, and
# the gates are measured again after each pass.
proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc net_registers {net} {
  set pins {}
  foreach subnet [free_tree_nets $net] {
    foreach iterm [$subnet getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [pin_arrival $iterm]
    if {[clocked_arrival $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

proc balance_gated_clocks {root skipped buffer step passes} {
  set_case_analysis 0 [get_ports test_mode]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set target [mean_arrival [net_registers $root]]
    if {$target eq ""} {
      error "no free register on [$root getName] has an arrival"
    }
    set delayed 0
    set lifted 0
    set worst 0.0
    foreach net [free_tree_nets $root] {
      foreach iterm [$net getITerms] {
        set gate [$iterm getInst]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"
          || ![string match ICG* [[$gate getMaster] getName]] || [$gate getName] in $skipped} {
          continue
        }
        set late [mean_arrival [net_registers [[$gate findITerm GCLK] getNet]]]
        if {$late eq ""} {
          continue
        }
        set error [expr {$target - $late}]
        set worst [expr {max($worst, abs($error))}]
        if {$error > $step / 2} {
          delay_clock_pin $iterm $net $buffer clock_delay$pass
          incr delayed
        } elseif {$error < -$step / 2} {
          set input [buffer_above $net]
          if {$input ne ""} {
            set gain [expr {[pin_arrival $iterm] - [pin_arrival $input]}]
            if {abs($error + $gain) < abs($error)} {
              $iterm disconnect
              $iterm connect [$input getNet]
              incr lifted
            }
          }
        }
      }
    }
    estimate_parasitics -placement
    puts [format "cts: gated clocks pass %d, free registers at %.1f ps, worst gate %.1f ps off, %d gates delayed, %d moved up" \
      $pass $target $worst $delayed $lifted]
    if {$delayed + $lifted == 0} {
      break
    }
  }
  unset_case_analysis [get_ports test_mode]
}

# The tree builder gives the root net of every gated clock's tree the
# double-spacing rule of a clock root. On the gated bank 148 such nets held
# global routing in its congestion iterations for over 17 minutes, where it
# ended in two with the rule only on the free tree (runs/clock_gating_1.rst),
# so the trees below the gates route at the layers' own spacing.
proc drop_gated_tree_rules {} {
  set dropped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    foreach net [free_tree_nets $gated] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr dropped
      }
    }
  }
  puts "cts: spacing rule taken off $dropped nets below clock gates"
}
