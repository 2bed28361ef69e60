source flow/scripts/open.tcl
read_libraries {SS FF}
open_stage placed
read_constraints
set_parasitics

set block [ord::get_db_block]

proc output_net {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  foreach iterm [[lindex $found 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[[lindex $found 0] getName] drives no net"
}

# The context RAMs' clock pins leave the top's clock net for the build, so
# that the tree builder does not give them a macro tree of their own.
set top_clock [output_net $top_clock_mux]
set ram_pins {}
foreach inst [macros] {
  if {[[$inst getMaster] getName] ni $tree_macros} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $top_clock} {
      $iterm disconnect
      lappend ram_pins $iterm
    }
  }
}
puts "cts: [llength $ram_pins] context RAM clock pins off the tree"

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# ungated part of the top's tree
set free_nets [list $top_clock]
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

# Each context RAM hangs on a buffer of its own, fed from the net two levels
# above the leaf buffer of the nearest ungated flops.
foreach inst [macros] {
  set pins [lmap iterm $ram_pins {expr {[$iterm getInst] eq $inst ? $iterm : [continue]}}]
  if {[llength $pins] == 0} {
    continue
  }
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
  set name [string map {/ _ . _} [$inst getName]]
  insert_buffer -buffer_cell $macro_clock_buffer -net [$feed getName] \
    -load_pins [lmap iterm $pins {format %s/%s [$inst getName] [[$iterm getMTerm] getName]}] \
    -location [list [microns $x] [microns $y]] -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  foreach iterm $pins {
    [$iterm getNet] setSigType CLOCK
  }
  puts [format "cts: %s clocked from %s beside %s, %.1f um from its pins" [$inst getName] \
    [$feed getName] [$nearest getName] [microns $best]]
}

read_clocked_constraints {estimate_parasitics -placement}

# Bank pins against the top's registers
#
# A bank's registers see its clk pin's arrival plus the bank's own insertion
# delay, which its timing view's latency file gives at each corner. Each
# bank's clock net gets buffers after its multiplexer until the bank's
# registers come within half a buffer of the top's mean at SS. The same
# buffers serve clk and the shift clocks, which meet at the multiplexer.
proc bank_latency {corner} {
  global bank_views
  set file [open $bank_views/prf_bank_[string tolower $corner]_latency.txt]
  set text [read $file]
  close $file
  if {![regexp {mean (-?[0-9.]+)} $text -> mean]} {
    error "no mean latency in the bank's $corner latency file"
  }
  return $mean
}

proc top_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]] && ![string match u_shift_clock_gen* [get_full_name $cell]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# measured on the functional side of the multiplexers
set_case_analysis 0 [get_ports test_mode]
set bank_insertion [bank_latency SS]
set step_delay 0
foreach bank $scan_banks {
  set pin [get_pins $bank/clk]
  for {set added 0} {$added <= $bank_clock_buffers_max} {incr added} {
    set target [expr {[top_mean_arrival] - $bank_insertion}]
    set arrival [get_property $pin arrival_max_rise]
    puts [format "cts: %s clk at %.1f ps, target %.1f ps, %d buffers added" $bank $arrival $target $added]
    if {$added > 0 && $step_delay == 0} {
      set step_delay [expr {$arrival - $last_arrival}]
    }
    if {$target - $arrival < max($step_delay, 10.0) / 2} {
      break
    }
    if {$added == $bank_clock_buffers_max} {
      error "$bank needs more than $bank_clock_buffers_max clock buffers to reach the top's latency"
    }
    set net [[[$block findInst $bank] findITerm clk] getNet]
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $bank_clock_buffer -net [$net getName] -load_pins [list $bank/clk] \
      -location [list [microns $x] [microns $y]] -buffer_name ${bank}_clock_delay$added -net_name ${bank}_clock_delay$added
    [[[$block findInst $bank] findITerm clk] getNet] setSigType CLOCK
    set last_arrival $arrival
    estimate_parasitics -placement
  }
}
foreach bank $scan_banks {
  puts [format "cts: %s registers at %.1f ps in func, top registers at %.1f ps" $bank \
    [expr {[get_property [get_pins $bank/clk] arrival_max_rise] + $bank_insertion}] [top_mean_arrival]]
}
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
foreach bank $scan_banks {
  puts [format "cts: %s registers at %.1f ps in the scan modes, top registers at %.1f ps" $bank \
    [expr {[get_property [get_pins $bank/clk] arrival_max_rise] + $bank_insertion}] [top_mean_arrival]]
}
unset_case_analysis [get_ports test_mode]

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
save_stage cts
