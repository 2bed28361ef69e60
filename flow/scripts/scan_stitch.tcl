# Scan stitching on the built clock tree, by leaf clock net and location.
#
# The bank carries four segments on its one clock: scan_in[k], segment k,
# scan_out[k]. The top carries sixteen. Chain c runs from the top's
# scan_in[c] through the top's segment c and a DLLx1 lockup latch on the top
# flops' clock into bank c/4's scan_in[c%4], and from that bank's
# scan_out[c%4] to the top's scan_out[c].
#
# The top's group (shift_clk4) pulses last in every shift frame, so a bank
# samples the latch's output before the top's last flop changes, and the
# first shift after a capture moves the top's captured bit into the bank
# instead of over it. The latch, transparent while the top's clock is low,
# holds the bit while that clock is high in the common capture edge and in
# the top's own pulse (doc/specification.rst, "Scan chains").
#
# SDFHx1 has only QN, so every flop inverts: the chain description lists the
# cells in shift order with the inversion after each.
source flow/scripts/open.tcl
read_libraries {SS FF}
open_stage cts
set_parasitics
read_clocked_constraints {estimate_parasitics -placement}

set db [ord::get_db]
set block [ord::get_db_block]

proc excluded {name} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

# The cell or port that a register's clock comes from, through buffers,
# inverters and clock gates, with the net that leaves it.
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list "port [$bterm getName]" $net]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "undriven [$net getName]" $net]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set previous [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set previous [[input_of $inst] getNet]
    } else {
      return [list "cell [$inst getName]" $net]
    }
    # an inverting root is not a group clock; none is expected
    if {[string match INV* $master]} {
      error "clock of [$net getName] passes the inverter [$inst getName]"
    }
    set net $previous
  }
}

# The net that a scan input enters the level on, past the input buffer.
proc scan_input_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${port}_net"]
    $bterm connect $net
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set out [$iterm getNet]
          if {$out eq "NULL"} {
            set out [odb::dbNet_create $::block "[$inst getName]_out"]
            $iterm connect $out
          }
          return $out
        }
      }
    }
  }
  if {[llength $loads] > 0} {
    error "scan input $port already has [llength $loads] loads"
  }
  return $net
}

# The input pin or port that a scan output is to be driven at: the output
# buffer's input where there is one, else the port, parted from its tie.
proc scan_output_sink {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set in [input_of $inst]
        set tie [$in getNet]
        if {$tie ne "NULL"} {
          set tie_driver [driver_of $tie]
          if {$tie_driver eq "" || ![string match TIE* [[[$tie_driver getInst] getMaster] getName]]} {
            error "scan output $port is driven through [$inst getName] by a signal, not a tie"
          }
        }
        $in disconnect
        return [list iterm $in]
      } elseif {[string match TIE* $master]} {
        # the port gets a buffer of its own, as every switching port has
        $bterm disconnect
        # brackets in a cell's name broke the SPEF's instance names
        set base [string map {[ _ ] {}} $port]
        set buffer [odb::dbInst_create $::block [$::db findMaster $::scan_port_buffer] "${base}_buffer"]
        set out [odb::dbNet_create $::block "${base}_buffered"]
        [$buffer findITerm Y] connect $out
        $bterm connect $out
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        return [list iterm [$buffer findITerm A]]
      }
      error "scan output $port is driven by [$inst getName] ($master)"
    }
    $bterm disconnect
  }
  return [list bterm $bterm]
}

proc connect_sink {sink net} {
  lassign $sink kind object
  $object connect $net
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Snake through a set of cells in bands of rows, north to south.
proc snake {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign [location $flop] x y
    set band [expr {int(floor(-$y / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$flop getName] $flop]
  }
  set sorted [lsort -index 2 $keyed]
  set sorted [lsort -real -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 3}]
}

# Stitched by location alone, neighbours on different branches of the tree
# missed hold by up to 33 ps at FF and took 4,837 hold buffers. A segment
# therefore takes the flops of one leaf net after another, the latest
# clocked first, so that a shift path never runs from an early clock into a
# later one. Inside a leaf net the skew is a few ps.
proc order_by_leaf {flops band_height} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set total 0.0
    foreach flop $members {
      set total [expr {$total + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
    }
    lappend keyed [list [expr {$total / [llength $members]}] $leaf $members]
  }
  set ordered {}
  foreach item [lsort -real -decreasing -index 0 [lsort -index 1 $keyed]] {
    lappend ordered {*}[snake [lindex $item 2] $band_height]
  }
  return $ordered
}

# No segment ends on a synchronizer's first stage.
proc keep_synchronizer_inside {segment} {
  set last [lindex $segment end]
  if {[string match *sync*stage1* [$last getName]] && [llength $segment] > 1} {
    set segment [lreplace $segment end-1 end [lindex $segment end] [lindex $segment end-1]]
  }
  return $segment
}

# --- the level's flops and their clock ---
set flops {}
set skipped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match {SDF*} $master] && ![string match {DFF*} $master] && ![string match {DHL*} $master] && ![string match {DLL*} $master]} {
    continue
  }
  if {[excluded [$inst getName]]} {
    lappend skipped [$inst getName]
    continue
  }
  if {![string match SDFH* $master]} {
    error "[$inst getName] ($master) is a storage cell without scan"
  }
  lappend flops $inst
}
set roots [dict create]
foreach flop $flops {
  lassign [clock_root [[$flop findITerm CLK] getNet]] root root_net
  dict lappend roots $root $flop
  set root_nets($root) $root_net
}
dict for {root members} $roots {
  puts "scan stitch: [llength $members] flops clocked from $root"
}
if {[dict size $roots] != 1} {
  error "the scan flops of one level must share one group clock, found [dict size $roots]"
}
set group_clock $root_nets([lindex [dict keys $roots] 0])
puts "scan stitch: [llength $flops] flops on $scan_chains segments, [llength $skipped] left out ($scan_excluded)"

# --- segments: strips by x, snakes inside them ---
set by_x {}
foreach flop $flops {
  lappend by_x [list [lindex [location $flop] 0] [$flop getName] $flop]
}
set by_x [lmap item [lsort -real -index 0 [lsort -index 1 $by_x]] {lindex $item 2}]
set total [llength $by_x]
set segments {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set first [expr {$k * $total / $scan_chains}]
  set last [expr {($k + 1) * $total / $scan_chains - 1}]
  lappend segments [keep_synchronizer_inside [order_by_leaf [lrange $by_x $first $last] $scan_band_height]]
}

# leaf clock nets of the level's flops, with their buffers
set leaf_nets [lsort -unique [lmap flop $flops {[[$flop findITerm CLK] getNet] getName}]]
proc nearest_leaf {names location} {
  lassign $location found x y
  set best {}
  set distance 1e30
  foreach name $names {
    set net [$::block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lassign [[$iterm getInst] getLocation] bx by
        set d [expr {abs($bx - $x) + abs($by - $y)}]
        if {$d < $distance} {
          set distance $d
          set best $net
        }
      }
    }
  }
  if {$best eq {}} {
    error "no buffered leaf clock net"
  }
  return $best
}

# --- stitching ---
set latch_master [$db findMaster $lockup_latch]
set scan_port_buffer BUFx4_ASAP7_75t_L
if {![info exists early_clock_registers]} {
  set early_clock_registers {}
}
set scan_input_buffer HB4xp67_ASAP7_75t_R
set scan_input_buffers_max 24
if {$scan_banks ne {} && $latch_master eq "NULL"} {
  error "no master $lockup_latch"
}
set description {}
lappend description "# Scan chains of $top, written by flow/scripts/scan_stitch.tcl after the clock tree."
lappend description "# Each 'cell' line is one scan cell in shift order, from the scan input: SDFHx1 takes SI and drives QN,"
lappend description "# so the bit inverts at every cell. A 'latch' line is a lockup latch, which does not invert."
set ties {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set segment [lindex $segments $k]
  set net [scan_input_net "scan_in\[$k\]"]
  lappend description "segment $k from scan_in\[$k\] cells [llength $segment]"
  foreach flop $segment {
    set si [$flop findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect $net
    lappend description "  cell [$flop getName]"
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $net
    }
    # A register clocked early for a port path drives the chain through a
    # buffer, so that the next scan input and its hold buffers stay off its
    # output, which a SDFHx1 drives weakly.
    foreach pattern $early_clock_registers {
      if {[string match $pattern [$flop getName]]} {
        set buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer] "[$flop getName]_scan_buffer"]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
        [$buffer findITerm Y] connect $net
        lassign [location $flop] x y
        $buffer setLocation [dbu $x] [dbu $y]
        $buffer setPlacementStatus PLACED
      }
    }
  }
  if {$scan_banks eq {}} {
    connect_sink [scan_output_sink "scan_out\[$k\]"] $net
    lappend description "  to scan_out\[$k\]"
    continue
  }
  # top: a lockup latch, into the bank's segment
  set bank [$block findInst [lindex $scan_banks [expr {$k / 4}]]]
  if {$bank eq "NULL"} {
    error "no bank instance [lindex $scan_banks [expr {$k / 4}]]"
  }
  set bank_in [$bank findITerm "scan_in\[[expr {$k % 4}]\]"]
  set bank_out [$bank findITerm "scan_out\[[expr {$k % 4}]\]"]
  set tie [$bank_in getNet]
  if {$tie ne "NULL"} {
    lappend ties $tie
    $bank_in disconnect
  }
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$k"]
  [$latch findITerm D] connect $net
  # The latch is one more sink of the leaf clock net whose buffer stands
  # nearest the bank's scan input, and stands beside that buffer, so that
  # its clock comes as the top's registers' does and the distance to the
  # bank is data wire. On the leaf net of the flop that feeds it, at the far
  # end of a long wire, the latches came up to 100 ps after the top's flops;
  # at the bank's pin on the nearest leaf, 80 um from its buffer, they read
  # 69 ps of clock slew at TT against the 60 ps limit (runs/top_route_4.rst);
  # there through a buffer of their own, they came 129.5 ps after the
  # earliest register of their group at SS against the 100 ps limit, and
  # the branch to that buffer slowed a tree net, whose leaf's registers read
  # 113.65 ps of clock slew at TT (runs/top_route_8.rst).
  set latch_clock [nearest_leaf $leaf_nets [$bank_in getAvgXY]]
  [$latch findITerm CLK] connect $latch_clock
  set latched [odb::dbNet_create $block "scan_lockup_${k}_q"]
  [$latch findITerm Q] connect $latched
  $bank_in connect $latched
  lassign [[[driver_of $latch_clock] getInst] getLocation] lx ly
  $latch setLocation $lx $ly
  $latch setPlacementStatus PLACED
  lappend description "  latch scan_lockup_$k $lockup_latch on [$latch_clock getName]"
  lappend description "  bank [$bank getName] segment [expr {$k % 4}]"
  set out [$bank_out getNet]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $block "[$bank getName]_scan_out_[expr {$k % 4}]"]
    $bank_out connect $out
  }
  foreach iterm [$out getITerms] {
    if {$iterm ne $bank_out} {
      error "bank scan output [$bank getName]/scan_out\[[expr {$k % 4}]\] already drives [[$iterm getInst] getName]"
    }
  }
  connect_sink [scan_output_sink "scan_out\[$k\]"] $out
  lappend description "  to scan_out\[$k\]"
}

# ties and nets left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# every flop's SI now comes from a chain, none from its own QN
set loops 0
foreach flop $flops {
  if {[[$flop findITerm SI] getNet] eq [[$flop findITerm QN] getNet]} {
    incr loops
  }
}
if {$loops > 0} {
  error "$loops flops still feed their own scan input"
}
set lengths [lmap segment $segments {llength $segment}]
puts "scan stitch: segment lengths $lengths"

# the lockup latches' clock arrival against the top's registers' mean
estimate_parasitics -placement
if {$scan_banks ne {}} {
  source flow/scripts/bank_clocks.tcl
  set mean [top_mean_arrival max]
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      puts [format "scan stitch: %s on %s, %.1f ps from the top's mean register arrival %.1f ps" [$inst getName] \
        [[[$inst findITerm CLK] getNet] getName] [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $mean}] $mean]
    }
  }
}

# long chain wires get buffers, shift paths their hold repair
estimate_parasitics -placement
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
# Routed, four chain hops read 0.38 ns of slew against 0.32, so the chains
# get a slew margin here.
repair_design -slew_margin 20 -cap_margin 10
report_timing_summary stitch_unrepaired

# The tester may change scan_in at its shift clock's edge at the pin, which
# reaches the top's registers some 700 ps later at SS, and hold repair left
# those paths 470 ps short. Each scan input gets delay cells ahead of its
# first cell, a round at a time, until every one holds. Twenty-four BUFx2
# were not enough.
if {$scan_banks ne {}} {
  set firsts [lmap segment $segments {format %s/SI [[lindex $segment 0] getName]}]
  for {set round 0} {1} {incr round} {
    set short {}
    foreach pin $firsts {
      if {[get_property [get_pins $pin] slack_min] < $hold_margin} {
        lappend short $pin
      }
    }
    puts "scan stitch: round $round, [llength $short] scan inputs short of hold"
    if {[llength $short] == 0} {
      break
    }
    if {$round == $scan_input_buffers_max} {
      error "scan inputs need more than $scan_input_buffers_max hold buffers"
    }
    foreach pin $short {
      set k [lsearch -exact $firsts $pin]
      set name scan_in_delay_${k}_$round
      set flop [$block findInst [string range $pin 0 end-3]]
      lassign [location $flop] x y
      insert_buffer -buffer_cell $scan_input_buffer -net [[[$flop findITerm SI] getNet] getName] -load_pins [list $pin] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    }
    estimate_parasitics -placement
  }
}
# Five ps more margin here took the bank from 381 to 2,872 hold buffers and
# 8.8% of its cell area, for one shift path 2 ps short after routing. The
# routed ECO stage mends such paths instead.
repair_timing -hold -hold_margin $hold_margin
set_dont_use_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_timing_summary stitch

# The description is written last, with each latch's cell as the repairs
# left it: repair_design made bank 0's four latches DLLx2 for their wires to
# the bank, against the DLLx1 of a description written before it
# (runs/top_route_9.rst).
set lines {}
foreach line $description {
  if {[regexp {^  latch (\S+) \S+ (on .*)$} $line -> name rest]} {
    set line "  latch $name [[[$block findInst $name] getMaster] getName] $rest"
  }
  lappend lines $line
}
set file [open $build/scan_chains.txt w]
puts $file [join $lines \n]
close $file
save_stage stitch
