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
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      if {!$leaf || $driver eq ""} {
        continue
      }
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
    set buffer $nearest
    for {set level 0} {$level < 2} {incr level} {
      set feed [[lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
      set buffer [lindex [lmap iterm [$feed getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      if {$buffer eq "" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
        break
      }
    }
    foreach clock_pin $clock_pins {
      $clock_pin connect $feed
    }
    puts [format "cts: %s gates clocked from %s beside %s, %.1f um from the first gate" $name \
      [$feed getName] [$nearest getName] [microns $best]]
  }
}
