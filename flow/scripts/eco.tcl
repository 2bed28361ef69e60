source flow/scripts/open.tcl
source flow/scripts/clock_guard.tcl
# The stage runs each round in an OpenROAD process of its own, which starts
# from the saved database of the round before. On the top, a second round
# run on in the first round's session stopped in detailed routing on a pin
# without an access point (DRT-1231) and its retry left 212 markers; the same
# round started from the saved database routed to 0 (runs/top_route_6.rst).
# A retry of the router in the round's own session fared the same in the
# clean make signoff of a7360d4: the first round stopped on
# u_swap_engine/swapin_data[97]$_DFFE_PP_/SE, and the second detailed_route
# in that session ended with 193 markers (runs/signoff_clean_2.rst). So the
# round now ends with the status 'retry' and the pin's net in
# eco_reroute_nets.txt, and runs again from the same saved database in a new
# process, where that net loses its wires with the round's own nets.
set eco_rounds 4
set eco_round_retries 3
if {![info exists ::env(ECO_ROUND)]} {
  file delete $build/eco_status.txt $build/eco_reroute_nets.txt
  set retries 0
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    exec env ECO_ROUND=$round openroad -no_init -no_splash -threads [ord::thread_count] \
      -exit flow/scripts/eco.tcl >@stdout 2>@stderr
    set file [open $build/eco_status.txt]
    set status [string trim [read $file]]
    close $file
    if {$status ni {done more retry}} {
      error "eco: round $round ended with the status '$status'"
    }
    if {$status eq "retry"} {
      incr retries
      if {$retries > $eco_round_retries} {
        error "eco: round $round stopped on a pin without an access point $retries times"
      }
      puts "eco: round $round runs again from its saved database (retry $retries)"
      incr round -1
      continue
    }
    set retries 0
    if {$status eq "done"} {
      break
    }
  }
  if {$status ne "done"} {
    error "eco: round $eco_rounds asked for another round"
  }
  exit
}
set round $::env(ECO_ROUND)
proc eco_status {status} {
  global build
  set file [open $build/eco_status.txt w]
  puts $file $status
  close $file
}
eco_status running

read_libraries {SS FF}
if {$round == 1} {
  set spef $build/detailed_route.spef
  open_stage detailed_route
} else {
  set spef $build/eco.spef
  open_stage eco
}
set_parasitics
read_clocked_constraints [list read_extracted_parasitics $spef]
# A hardened block's timing view gives its input pins no transition limit,
# so the level's settings can set one on every data pin through the clocks.
proc limit_data_slew {} {
  if {[info exists ::eco_data_slew_limit]} {
    set_max_transition -data_path $::eco_data_slew_limit [all_clocks]
  }
}
limit_data_slew
if {$round == 1} {
  report_timing_summary eco_before
}

set block [ord::get_db_block]
# The router's new wires can cost the repaired paths some of their margin,
# and new hold buffers have no parasitics until they are routed, so the
# stage repeats on the new extraction while slack or slew misses, up to
# four rounds. The first round runs in any case.
# Sign-off's slow extraction read chain hops at 0.366 ns against the 0.32 ns
# limit where this extraction saw no miss (runs/bank_signoff_3.rst), so
# repair_design runs in every round with a 20% slew margin; a round routes
# again only if it or the timing repair changed a cell.
set slew_margin 20
# Repair aims a few ps past the guard bands, since the router's new wires
# take some of it back.
set eco_setup_margin [expr {$guard_setup + 5}]
set eco_hold_margin [expr {$guard_hold + 4}]
# buffer for the loads over the slew limit
set eco_slew_buffer BUFx4_ASAP7_75t_R

# an instance pin by its name, INSTANCE/PIN. The database keeps the brackets
# of instance names escaped, as the router prints them, and sta's reports
# print them bare (escape 1). A hardened block's pin names keep their
# brackets bare in the database.
proc database_iterm {name {escape 0}} {
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  if {$escape} {
    set inst_name [string map [list {[} {\[} {]} {\]}] $inst_name]
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance for the pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin for $name"
  }
  return $iterm
}

# Drivers over their capacitance limit on the extraction, by pin name: the
# bank outputs against the views' limit less the level's margin, and any
# other pin that the limit check reports. With two scenes loaded that check
# reported no pin and sta::max_capacitance_violation_count gave 0, while one
# scene alone read u_bank0/mnt_swap_data[61] at 40.02 fF against its 40 fF
# (final extraction of runs/top_route_10.rst), so bank outputs are summed here.
proc capacitance_misses {} {
  global build
  set pins {}
  if {[info exists ::cap_margin]} {
    set limit [expr {$::bank_output_cap_limit * (1 - $::cap_margin / 100.0) * 1e-15}]
    foreach pin [get_pins -of_objects [get_cells $::scan_banks] -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach scene [sta::scenes] {
        if {[sta::Net_capacitance $net $scene max] > $limit} {
          lappend pins [get_full_name $pin]
          break
        }
      }
    }
  }
  report_check_types -max_capacitance -violators > $build/reports/eco_capacitance.rpt
  set file [open $build/reports/eco_capacitance.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  close $file
  return [lsort -unique $pins]
}

# inputs under the level's port hold margin
proc port_hold_short {} {
  if {![info exists ::eco_port_hold_margin]} {
    return 0
  }
  set count 0
  foreach port [get_ports $::eco_port_hold_ports] {
    if {[get_property $port slack_min] < $::eco_port_hold_margin} {
      incr count
    }
  }
  return $count
}

# mean location of some pins, in database units
proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# port nets that the tree left unbuffered, from the level's settings
if {![info exists eco_port_clock_nets]} {
  set eco_port_clock_nets {}
}
# worst slack over both scenes, max for setup or min for hold, and slack
# under the guard bands, in ps
proc level_slack {side} {
  expr {min([sta::worst_slack -scene ss -$side], [sta::worst_slack -scene ff -$side])}
}
proc setup_short {} {
  expr {[level_slack max] < $::guard_setup}
}
proc hold_short {} {
  expr {[level_slack min] < $::guard_hold}
}

# one pass, which the breaks below leave early
while 1 {
  set setup_misses [setup_short]
  set hold_misses [hold_short]
  set slew_misses [sta::max_slew_violation_count]
  # The bank views' 40 fF output limit counts too: on the top of
  # runs/top_route_8.rst the second round began with 6 capacitance misses,
  # which the stage did not count after it, and sign-off found 4 to 6 bank
  # outputs over.
  set cap_pins [capacitance_misses]
  set cap_misses [llength $cap_pins]
  # A round's routing moves the slack of the inputs that it delayed, so the
  # inputs still under the port hold margin get another round.
  set port_misses [port_hold_short]
  if {$round > 1 && !$setup_misses && !$hold_misses && $slew_misses == 0 && $cap_misses == 0
      && ($port_misses == 0 || $round == $eco_rounds)} {
    break
  }
  puts "eco: round $round, setup misses $setup_misses, hold misses $hold_misses, $slew_misses slew and $cap_misses capacitance misses at the limits, $port_misses inputs under the port hold margin"
  # Loads over the slew limit, on the extraction. After three rounds 16
  # loads stayed over it at sign-off, on nets of a hold buffer, a repair
  # buffer and three bank outputs, which repair_design left as they were on
  # its own wire estimate (runs/top_route_4.rst). Each round buffers them
  # below, and the last round repairs slew and capacitance only.
  set slew_nets [dict create]
  if {$slew_misses > 0} {
    report_check_types -max_slew -violators > $build/reports/eco_slew.rpt
    set file [open $build/reports/eco_slew.rpt]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        if {[string first / $pin_name] < 0} {
          # a port: repair_design drives it
          puts "eco: port $pin_name over the slew limit"
          continue
        }
        set iterm [database_iterm $pin_name 1]
        if {[$iterm isInputSignal] && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          dict lappend slew_nets [[$iterm getNet] getName] $iterm
        }
      }
    }
    close $file
  }
  # Drivers over their capacitance limit, on the extraction. The bank
  # views' outputs allow 40 fF, and repair_design, which judges its own
  # wire estimate, left bank outputs at up to 45.7 fF on routed nets of
  # 80 um to six loads (runs/top_route_8.rst). Each such driver gets a
  # buffer near it that takes all its loads, so the driver sees one short
  # wire and the buffer drives the long one.
  set cap_nets [dict create]
  if {$cap_misses > 0} {
    foreach pin_name $cap_pins {
      if {[string first / $pin_name] < 0} {
        puts "eco: port $pin_name over the capacitance limit"
        continue
      }
      set iterm [database_iterm $pin_name 1]
      if {[$iterm isOutputSignal] && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set cap_nets [[$iterm getNet] getName] $iterm
      }
    }
    # the driver's buffer takes the loads over the slew limit too
    foreach name [dict keys $cap_nets] {
      dict unset slew_nets $name
    }
  }
  if {$round == $eco_rounds} {
    if {$slew_misses == 0 && $cap_misses == 0} {
      break
    }
    set setup_misses 0
    set hold_misses 0
    puts "eco: round $round repairs slew and capacitance only"
  }

  # Only new and resized cells move, and only their nets are routed again.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  set clock_nets [dict create]
  if {$round == 1} {
    foreach port $eco_port_clock_nets {
      set net [$block findNet $port]
      set loads [net_loads $net]
      if {[llength $loads] < 2} {
        continue
      }
      # one buffer at the loads' centre, so that the port drives a single pin
      lassign [centre $loads] x y
      insert_buffer -buffer_cell $eco_port_clock_buffer -net $port \
        -load_pins [pin_names $loads] \
        -location [list [microns $x] [microns $y]] -buffer_name ${port}_buffer -net_name ${port}_buffered
      # insert_buffer can append a number to the names it is given
      set buffered [[lindex $loads 0] getNet]
      if {$buffered eq $net} {
        error "eco: insert_buffer left the loads of $port on the port"
      }
      $buffered setSigType CLOCK
      dict set clock_nets $port $net
      dict set clock_nets [$buffered getName] $buffered
      puts "eco: $port drives [llength $loads] pins through [$buffered getName]"
    }
  }

  # Registers over the level's clock slew limit at SS leave their leaf
  # net: each cluster of them (runs of sinks less than 10 um apart in x)
  # gets a buffer of its own, fed from the net above the leaf buffer, so
  # that the long wire is on that net's stronger driver. That wire and the
  # new buffer can bring a cluster well after the port registers' mean, so
  # the buffer is sized and placed against the mean (place_clock_split),
  # and the stage stops if no choice holds the guard band.
  if {$round == 1 && [info exists eco_clock_slew_limit]} {
    set split_sinks [dict create]
    foreach pin [all_registers -clock_pins] {
      if {![regexp {^(SDF|DFF|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      if {[get_property $pin slew_max] > $eco_clock_slew_limit} {
        set iterm [database_iterm [get_full_name $pin] 1]
        dict lappend split_sinks [[$iterm getNet] getName] $iterm
      }
    }
    if {[dict size $split_sinks] > 0} {
      if {![info exists guard_port_skew]} {
        error "eco: guard_port_skew is not set for $level"
      }
      set port_means [dict map {scene figures} [port_skews clk $guard_port_skew] {lindex $figures 1}]
    }
    dict for {name sinks} $split_sinks {
      set net [$block findNet $name]
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "eco: [llength $sinks] clock pins over the clock slew limit on $name, which no buffer drives"
      }
      set parent [[[$driver getInst] findITerm A] getNet]
      set ordered [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
      }}} $sinks]
      set clusters [list [list [lindex $ordered 0]]]
      foreach iterm [lrange $ordered 1 end] {
        set last [lindex $clusters end end]
        if {[lindex [$iterm getAvgXY] 1] - [lindex [$last getAvgXY] 1] > [dbu 10.0]} {
          lappend clusters [list $iterm]
        } else {
          lset clusters end [concat [lindex $clusters end] [list $iterm]]
        }
      }
      foreach cluster $clusters {
        lassign [centre $cluster] x y
        foreach iterm $cluster {
          $iterm disconnect
          $iterm connect $parent
        }
        insert_buffer -buffer_cell [lindex $eco_clock_split_buffers 0] -net [$parent getName] \
          -load_pins [pin_names $cluster] \
          -location [list [microns $x] [microns $y]] -buffer_name clock_split -net_name clock_split_net
        set split [[lindex $cluster 0] getNet]
        if {$split eq $parent} {
          error "eco: insert_buffer left the clock pins of $name on [$parent getName]"
        }
        $split setSigType CLOCK
        lassign [place_clock_split [[net_driver $split] getInst] $cluster $net $port_means] cell share worst
        dict set clock_nets [$split getName] $split
        puts [format "eco: %d clock pins of %s over the clock slew limit on %s from %s, through %s at %.2f of the way from the driver%s" \
          [llength $cluster] $name [$split getName] [$parent getName] $cell $share \
          [expr {$worst < 0 ? "" : [format ", %.1f ps from the port mean" $worst]}]]
      }
      dict set clock_nets $name $net
      dict set clock_nets [$parent getName] $parent
    }
    # The moved pins are read once every split is in, because later splits
    # load the same parent nets.
    guard_tags_clear
    set misses {}
    foreach iterm [concat {*}[dict values $split_sinks]] {
      set pin [get_pins [lindex [pin_names [list $iterm]] 0]]
      dict for {scene time} [guard_arrivals $pin clk] {
        set deviation [expr {abs($time - [dict get $port_means $scene])}]
        if {$deviation > $guard_port_skew} {
          lappend misses [format "%s %.1f ps at %s" [get_full_name $pin] $deviation $scene]
        }
      }
    }
    if {[llength $misses] > 0} {
      error "eco: no split buffer holds these clock pins within $guard_port_skew ps of the port mean: [join $misses {, }]"
    }
  }

  # The loads over the limit get a buffer of their own, halfway between
  # their driver and their centre, which splits the long wire.
  dict for {name loads} $slew_nets {
    set net [$block findNet $name]
    set loads [lsort -unique $loads]
    lassign [centre $loads] x y
    set driver [net_driver $net]
    if {$driver ne ""} {
      lassign [$driver getAvgXY] found driver_x driver_y
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    insert_buffer -buffer_cell $eco_slew_buffer -net $name \
      -load_pins [pin_names $loads] \
      -location [list [microns $x] [microns $y]] -buffer_name slew_buffer -net_name slew_buffer_net
  }
  dict for {name driver} $cap_nets {
    set net [$block findNet $name]
    set loads [net_loads $net]
    if {[llength $loads] == 0} {
      continue
    }
    # a quarter of the way from the driver to the loads' centre
    lassign [centre $loads] x y
    lassign [$driver getAvgXY] found driver_x driver_y
    set x [expr {$driver_x + ($x - $driver_x) / 4}]
    set y [expr {$driver_y + ($y - $driver_y) / 4}]
    insert_buffer -buffer_cell $eco_slew_buffer -net $name \
      -load_pins [pin_names $loads] \
      -location [list [microns $x] [microns $y]] -buffer_name cap_buffer -net_name cap_buffer_net
    puts "eco: [[$driver getInst] getName]/[[$driver getMTerm] getName] drives [llength $loads] loads through a buffer"
  }
  if {[dict size $slew_nets] + [dict size $cap_nets] > 0} {
    # sharper edges can cost hold, in the last round too
    set hold_after [level_slack min]
    puts [format "eco: %d nets buffered for slew and %d for capacitance, hold %.1f ps before routing" \
      [dict size $slew_nets] [dict size $cap_nets] $hold_after]
    if {$hold_after < 0} {
      set hold_misses 1
    }
  }

  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_design -slew_margin $slew_margin -cap_margin 10

  # setup with SLVT allowed, as after the tree; hold with LVT and RVT only
  if {$setup_misses} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use_cells
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  }
  # Inputs under the level's port hold margin get delay on the branch that
  # needs it: at the input pin nearest the register along the short path
  # whose own setup slack has room. A buffer at the port delays every
  # branch: on the top of runs/top_route_10.rst two of them took
  # wr2_addr[4]'s compare into g_port[2].waiting to -11.4 ps of setup at SS,
  # and only the address register had needed the delay. A data register's D
  # pin can carry a long enable path too, so the buffer may sit ahead of the
  # register's input multiplexer.
  if {[info exists eco_port_hold_margin] && $round < $eco_rounds} {
    set short_ends [dict create]
    foreach port [get_ports $eco_port_hold_ports] {
      if {[get_property $port slack_min] >= $eco_port_hold_margin} {
        continue
      }
      foreach path [find_timing_paths -from $port -path_delay min -slack_max $eco_port_hold_margin \
          -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pins {}
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] eq "input" && [string first / [get_full_name $pin]] >= 0} {
            lappend pins [get_full_name $pin]
          }
        }
        dict set short_ends [get_full_name [get_property $path endpoint]] \
          [list [get_full_name $port] [get_property $path slack] $pins]
      }
    }
    # A path end is freed by the next timing update, so every path is read
    # before any pin's setup slack. Each pin gets as many buffers as the
    # deficit needs and its setup slack has room for: on the top of
    # runs/top_route_11.rst one buffer each left wr1_data[32] and four more
    # inputs of g_port[1] under the margin, and flat timing read -2.8 ps.
    set chains [dict create]
    dict for {end_name found} $short_ends {
      lassign $found port hold pins
      set needed [expr {max(1, int(ceil(($eco_port_hold_margin - $hold) / $eco_port_hold_step)))}]
      set chosen ""
      foreach pin_name [lreverse $pins] {
        set setup [get_property [get_pins $pin_name] slack_max]
        if {$setup > $eco_port_setup_room} {
          set chosen $pin_name
          break
        }
      }
      if {$chosen eq ""} {
        puts "eco: $end_name is short of the port hold margin from $port and no pin on its path has setup room"
        continue
      }
      set room [expr {int(floor(($setup - $eco_port_setup_room) / $eco_port_setup_step)) + 1}]
      set count [expr {min($needed, $room)}]
      if {![dict exists $chains $chosen] || [dict get $chains $chosen] < $count} {
        dict set chains $chosen $count
      }
    }
    set buffers 0
    dict for {pin_name count} $chains {
      set iterm [database_iterm $pin_name 1]
      lassign [$iterm getAvgXY] found x y
      for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell $eco_port_hold_buffer -net [[$iterm getNet] getName] \
          -load_pins [pin_names [list $iterm]] \
          -location [list [microns $x] [microns $y]] -buffer_name port_hold -net_name port_hold_net
        incr buffers
      }
    }
    puts "eco: [dict size $short_ends] register inputs under the port hold margin, $buffers delay buffers at [dict size $chains] pins"
  }
  # Hold repair comes after the port hold step, so that an input's short
  # branches already have their delay and repair_timing puts none on a net
  # that the input's other branches share (runs/signoff_clean_4.rst). At
  # the top it keeps setup at the stage's margin, since it judges setup on
  # nets that have lost their extraction and on unrouted new buffers. The
  # bank keeps the tool's default of 0, with which its ECO closed in that
  # run; a change there would change the bank views that the top is laid
  # out on.
  set hold_args [list -hold_margin $eco_hold_margin]
  if {$level eq "prf"} {
    lappend hold_args -setup_margin $eco_setup_margin
  }
  if {$setup_misses || $hold_misses} {
    repair_timing -hold {*}$hold_args
  }
  set_dont_use_cells

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  set nets $clock_nets
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  # nets whose pins stopped an earlier attempt of this round (below)
  if {[file exists $build/eco_reroute_nets.txt]} {
    set file [open $build/eco_reroute_nets.txt]
    foreach name [split [string trim [read $file]] "\n"] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        puts "eco: net $name of an earlier attempt is not in this round's database"
        continue
      }
      dict set nets $name $net
    }
    close $file
  }
  if {[llength $changed] == 0} {
    puts "eco: round $round, 0 cells added or resized, 0 nets routed again"
    break
  }

  # Old wires that end inside one of their own pins on a gcell line. A
  # router worker whose box starts on that line takes the pin from the
  # wire's end but finds none of its access points, and stops with
  # DRT-1231. Such nets are routed again with the round's own nets. On the
  # top, net11503 ends on the M2 of u_swap_engine/swapin_data[97] SE at x
  # 340.290 um, a worker edge of the third iteration, and the pin's access
  # point is at 340.281 um (runs/eco_route_1.rst).
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || [llength [$grid getGridX]] == 0 || [llength [$grid getGridY]] == 0} {
    error "eco: the database has no gcell grid"
  }
  set lines_x [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  set lines_y [dict create]
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $nets [$net getName]]} {
      continue
    }
    set ends {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode <= $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
          lappend ends [list $layer $x $y]
        }
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
    }
    if {$ends eq {}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      foreach shape [$iterm getGeometries] {
        lassign $shape pin_layer rect
        foreach end $ends {
          lassign $end layer x y
          if {$layer eq [$pin_layer getName] && $x >= [$rect xMin] && $x <= [$rect xMax]
              && $y >= [$rect yMin] && $y <= [$rect yMax]} {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
    }
    if {$pins ne {}} {
      dict set nets [$net getName] $net
      puts "eco: [$net getName] ends on a gcell line inside [join [lsort -unique $pins] {, }]"
    }
  }

  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, [llength $changed] cells added or resized, [dict size $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

  # The router reads old wires back without the taper that it gave them at
  # their pins, so it holds the clock nets' pin stubs to their rule's double
  # spacing and marks them against the rails and their neighbours (301 of
  # the bank's 335 markers after the second iteration, runs/eco_route_1.rst).
  # Its first three iterations never rip up an old wire, so such markers,
  # spread wherever a clock net reaches a pin, keep every worker of the die
  # busy until the fourth. The rules of the nets that keep their wires are
  # set aside while routing and put back after it, so new wires may pass an
  # old clock wire at the layer's own spacing.
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $nets [$net getName]]} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }

  # The router can still stop on a pin without an access point in its worker
  # (DRT-1231), on a net the ECO did not touch. The round then ends, and runs
  # again in a new process with that net's wires destroyed too (above). The
  # top's routing kept 38 markers through its later iterations, and an ECO's
  # router would work on them again, so it gets a few iterations.
  utl::teeStringBegin
  set status [catch {detailed_route -output_drc $build/reports/eco_route.drc -verbose 1 -droute_end_iter 8} message]
  set text [utl::teeStringEnd]
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  if {$status} {
    if {![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      error "eco: detailed routing stopped: $message"
    }
    # the router prints the database's own name, brackets escaped
    set net [[database_iterm $pin_name] getNet]
    puts "eco: $pin_name has no access point; round $round runs again with net [$net getName] routed again too"
    set file [open $build/eco_reroute_nets.txt a]
    puts $file [$net getName]
    close $file
    eco_status retry
    exit
  }
  file delete $build/eco_reroute_nets.txt
  set markers [regexp -all -line {^\s*violation type:} [read [set drc [open $build/reports/eco_route.drc]]]]
  close $drc
  set routed [regexp -all -line {^\s*violation type:} [read [set drc [open $build/reports/detailed_route.drc]]]]
  close $drc
  puts "eco: $markers violations after routing, $routed before"
  if {$markers > $routed} {
    error "eco: detailed routing left $markers violations, more than the $routed before"
  }

  # Extraction drops the router's patches from the session's database, so
  # the saved stage is extracted in a process of its own (23,436 M2
  # minimum-area markers at sign-off where a later save lost them).
  save_stage eco
  set saved 1
  set spef $build/eco.spef
  exec env EXTRACT_STAGE=eco EXTRACT_SPEF=$spef openroad -no_init -no_splash -threads [ord::thread_count] \
    -exit flow/scripts/extract.tcl >@stdout 2>@stderr
  read_clocked_constraints [list read_extracted_parasitics $spef]
  limit_data_slew
  report_timing_summary eco_round$round
  check_clock_guard eco_round$round [expr {$scan_banks ne {}}]
  set setup_misses [setup_short]
  set hold_misses [hold_short]
  if {$round < $eco_rounds && ($setup_misses || $hold_misses || [sta::max_slew_violation_count] > 0
      || [llength [capacitance_misses]] > 0 || [port_hold_short] > 0)} {
    eco_status more
    exit
  }
  break
}

if {$round == 1 && ![info exists saved]} {
  check_clock_guard eco [expr {$scan_banks ne {}}]
  save_stage eco
  file copy -force $spef $build/eco.spef
}
report_timing_summary eco
if {[setup_short] || [hold_short]} {
  report_checks -path_delay min_max -group_path_count 1 -format end
  error [format "eco: setup %.1f ps or hold %.1f ps under the guard bands of %s and %s ps" \
    [level_slack max] \
    [level_slack min] \
    $guard_setup $guard_hold]
}
eco_status done
