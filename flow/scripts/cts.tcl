source flow/scripts/open.tcl
source flow/scripts/clock_guard.tcl
read_libraries {SS FF}
open_stage placed
read_constraints
set_parasitics

# The macros' clock pins leave the clock net for the build. The tree builder
# would give them a macro tree of their own, clocked well before the flops.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [macros] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      $iterm disconnect
      lappend macro_clock_pins $iterm
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins off the tree"

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# ungated part of the tree, from the port through buffers and inverters
set free_nets [list $clock_net]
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

# Each macro hangs on a buffer of its own, fed from the net two levels above
# the leaf buffer of the nearest ungated flops. Its two 25 fF clock pins
# make that buffer slow, and one level up it still came 40 ps after the
# flops at SS.
foreach inst [macros] {
  set pins [lmap iterm $macro_clock_pins {expr {[$iterm getInst] eq $inst ? $iterm : [continue]}}]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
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
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  if {$nearest eq ""} {
    error "no ungated leaf buffer for [$inst getName]"
  }
  set feed {}
  set buffer $nearest
  for {set level 0} {$level < 2} {incr level} {
    set feed [[lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    set buffer [lindex [lmap iterm [$feed getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$buffer eq "" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
      break
    }
  }
  foreach iterm $pins {
    $iterm connect $feed
  }
  lassign [$nearest getLocation] x y
  # The buffer and its net need names apart. One name for both stops Yosys
  # on the final netlist and leaves the net out of the SPEF.
  insert_buffer -buffer_cell $macro_clock_buffer -net [$feed getName] \
    -load_pins [lmap iterm $pins {format %s/%s [$inst getName] [[$iterm getMTerm] getName]}] \
    -location [list [microns $x] [microns $y]] -buffer_name macro_clock_buffer -net_name macro_clock
  foreach iterm $pins {
    [$iterm getNet] setSigType CLOCK
  }
  puts [format "cts: %s clocked from %s beside %s, %.1f um from its pins" [$inst getName] \
    [$feed getName] [$nearest getName] [microns $best]]
}

read_clocked_constraints {estimate_parasitics -placement}
skip_scan_loops
report_clock_skew -digits 1
report_timing_summary cts_built

# setup first with SLVT allowed, then hold with LVT and RVT only
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use_cells
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_timing_summary cts
check_clock_guard cts
save_stage cts
