# Balance of the banks' clock pins against the top's registers, used by the
# top's tree stage on the placement estimate and again by global routing on
# the routed estimate.
#
# A bank's registers see its clk pin's arrival plus the bank's own insertion
# delay, which its timing view's latency files give at SS and FF. The SDC
# derates cell delays by 5% each way, which the bank's own cells take too,
# so the late arrival counts the SS insertion times 1.05 and the early one
# the FF insertion times 0.95. The error of a bank is the mean of the two:
# on the top of runs/top_route_8.rst, balanced at SS alone, bank 2 came out
# 58 ps early at SS and 59 ps early at FF, bank 3 27 and 20 ps.
#
# In the functional modes each bank net gets buffers after its multiplexer,
# or the top's root one, until every bank's registers lie within half a
# buffer of the top's mean. In the scan modes the shift clock nets ahead of
# the multiplexers get buffers the same way.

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

# The top's registers' mean clock arrival, late (max) or early (min). In
# the scan modes the functional inputs read as 0, so the gates whose enables
# come only from them pass no edge in capture, and STA gives their registers
# no arrival. Those are left out of the mean.
proc top_mean_arrival {side} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]] && ![string match u_shift_clock_gen* [get_full_name $cell]]} {
      set arrival [get_property $pin arrival_${side}_rise]
      if {[clocked_arrival $arrival]} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no register of the top has a clock arrival"
  }
  return [expr {$total / $count}]
}

# the top's late and early means, and per bank its error, late error and
# early error: positive where the bank's registers come before the top's
proc bank_errors {} {
  set late_insertion [expr {1.05 * [bank_latency SS]}]
  set early_insertion [expr {0.95 * [bank_latency FF]}]
  set top_late [top_mean_arrival max]
  set top_early [top_mean_arrival min]
  set errors {}
  foreach bank $::scan_banks {
    set pin [get_pins $bank/clk]
    set late [expr {$top_late - [get_property $pin arrival_max_rise] - $late_insertion}]
    set early [expr {$top_early - [get_property $pin arrival_min_rise] - $early_insertion}]
    lappend errors [list [expr {($late + $early) / 2}] $late $early]
  }
  return [list $top_late $top_early $errors]
}

# one buffer ahead of the given load pins, at their driver
proc delay_net {iterms name} {
  global bank_clock_buffer
  set net [[lindex $iterms 0] getNet]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {$driver ne ""} {
    lassign [$driver getLocation] x y
  } else {
    set pin_box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [$pin_box xMin]
    set y [$pin_box yMin]
  }
  set loads [lmap iterm $iterms {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $bank_clock_buffer -net [$net getName] -load_pins $loads \
    -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
  set new_net [[lindex $iterms 0] getNet]
  if {$new_net eq $net} {
    error "insert_buffer left [lindex $loads 0] on [$net getName]"
  }
  $new_net setSigType CLOCK
  estimate_parasitics -placement
}

# the clock multiplexer ahead of each bank's clk pin, through buffers
proc bank_clock_muxes {} {
  set block [ord::get_db_block]
  set muxes {}
  foreach bank $::scan_banks {
    set net [[[$block findInst $bank] findITerm clk] getNet]
    while {1} {
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne "AO22x2_ASAP7_75t_R"} {
      error "$bank clk does not come from a clock multiplexer"
    }
    lappend muxes [$driver getName]
  }
  return $muxes
}

# Buffers in each mode until the banks lie within the tolerance. After each
# round of buffers, the script 'refresh' brings the parasitics up to date;
# 'tag' keeps the buffers' names apart between stages.
proc balance_bank_clocks {bank_muxes top_mux tolerance refresh tag} {
  global bank_clock_buffers_max scan_banks
  set block [ord::get_db_block]
  foreach {mode case} {func 0 scan 1} {
    set_case_analysis $case [get_ports test_mode]
    for {set round 0} {$round <= $bank_clock_buffers_max} {incr round} {
      lassign [bank_errors] top_late top_early entries
      set errors [lmap entry $entries {lindex $entry 0}]
      puts [format "%s: %s round %d, top registers at %.1f ps late and %.1f ps early, banks off by %s ps (late/early %s)" \
        $tag $mode $round $top_late $top_early [join [lmap error $errors {format %.1f $error}] " "] \
        [join [lmap entry $entries {format %.1f/%.1f [lindex $entry 1] [lindex $entry 2]}] " "]]
      if {[tcl::mathfunc::min {*}$errors] < -$tolerance} {
        # the top's registers are early: delay the top's side
        if {$mode eq "func"} {
          set loads [lmap iterm [[[$top_mux findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        } else {
          set loads [list [$top_mux findITerm B1]]
        }
        delay_net $loads top_clock_${mode}_${tag}_delay$round
      } elseif {[tcl::mathfunc::max {*}$errors] > $tolerance} {
        foreach bank $scan_banks mux $bank_muxes error $errors {
          if {$error > $tolerance} {
            if {$mode eq "func"} {
              delay_net [list [[$block findInst $bank] findITerm clk]] ${bank}_clock_${mode}_${tag}_delay$round
            } else {
              delay_net [list [[$block findInst $mux] findITerm B1]] ${bank}_clock_${mode}_${tag}_delay$round
            }
          }
        }
      } else {
        break
      }
      if {$round == $bank_clock_buffers_max} {
        error "the bank clocks need more than $bank_clock_buffers_max delay buffers in $mode"
      }
      uplevel #0 $refresh
    }
    unset_case_analysis [get_ports test_mode]
  }
}
