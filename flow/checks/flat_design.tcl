set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set check $::env(CHECK)

# kit at one corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$release
  }
}

# the macros have only a typical view, which the SDC derates
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# one bank netlist under every bank instance
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design prf

set banks [get_cells -quiet -filter "ref_name == prf_bank" *]
if {[llength $banks] == 0} {
  error "$::env(TOP_NETLIST) has no instance of prf_bank"
}
set bank_names [lsort [lmap bank $banks {get_full_name $bank}]]
puts "$check: banks $bank_names"

set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]

# The SDC's port budgets count from the mean clock arrival at the port
# registers (specification, Timing budgets), which its at_mean_arrival takes
# over every register that the clock reaches. At the top, where the flow and
# sign-off time the block, the banks and the macros are views and are left
# out of that mean; here the banks' own registers would join it and pull the
# reference early (by 20 ps on the build of runs/signoff_clean_1.rst). While
# the SDC is read, the clock is stopped at the first cells inside each bank
# and at the context macros' clock pins, so that the reference is chosen from
# the same registers as at the top; the stops are then taken off and every
# path is timed.
set clock_stops {}
foreach bank $bank_names {
  set net [get_nets -quiet $bank/clk]
  if {[llength $net] != 1} {
    error "no clock net $bank/clk"
  }
  set stops {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend stops $pin
    }
  }
  if {[llength $stops] == 0} {
    error "$bank/clk reaches no cell inside $bank"
  }
  lappend clock_stops {*}$stops
}
set macro_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeram7_64x256" *] -filter "name == clk"]
if {[llength $macro_clocks] != 2} {
  error "expected the clock pins of two context macros, found [llength $macro_clocks]"
}
lappend clock_stops {*}$macro_clocks
puts "$check: clock stopped at [llength $clock_stops] pins while the SDC chooses its reference registers"

# Reads SPEF files, each given as {PATH FILE} (an empty PATH for the top),
# and returns what the reader printed.
proc read_parasitics {reads} {
  sta::redirect_string_begin
  set status [catch {
    foreach {path file} $reads {
      if {$path eq ""} {
        read_spef $file
      } else {
        read_spef -path $path $file
      }
    }
  } message]
  set text [sta::redirect_string_end]
  if {$status} {
    error "reading parasitics: $message"
  }
  return $text
}

# As in the flow and in sign-off, the reference is chosen on extracted
# arrivals: the top's SPEF is read before the SDC too. A bank's SPEF is read
# only once, after it: with both levels read twice, the banks' first cells
# saw up to 538 ps of slew at SS, against under 320 ps with one read.
if {$::env(TOP_SPEF) ne ""} {
  read_parasitics [list {} $::env(TOP_SPEF)]
}
set_disable_timing $clock_stops
read_sdc $::env(SDC)
unset_disable_timing $clock_stops
# the mode's further SDC files, as signoff/prf.toml lists them
source flow/scripts/mode_sdc.tcl
foreach sdc [read_mode_sdcs signoff/prf.toml $::env(SIGNOFF_MODE)] {
  puts "$check: read $sdc too"
}
if {[info exists ::held_gate_enables]} {
  puts "$check: [llength $::held_gate_enables] clock gate enables held by the mode left undecided"
}
# Every reference must be one of the top's registers.
foreach {name pin} [array get ::clock_arrival::chosen] {
  lassign [split $name ,] clock label
  puts "$check: reference $clock $label"
  foreach bank $bank_names {
    if {[string match $bank/* $label]} {
      error "the reference of $clock lies inside $bank: $label"
    }
  }
}

# The bank's macros have only a typical view too. Their derate is in the
# bank's SDC, which is not read here, so it is repeated.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Parasitics come after the SDC, because a port load set after read_spef is
# not timed until the SPEF is read again.
if {$::env(TOP_SPEF) ne ""} {
  set reads [list {} $::env(TOP_SPEF)]
  foreach bank $bank_names {
    lappend reads $bank $::env(BANK_SPEF)
  }
  set text [read_parasitics $reads]

  # a name that the SPEF and the netlist spell differently leaves its net without parasitics
  set misses [regexp -all -inline -line {^.*not found.*$} $text]
  if {[llength $misses] > 0} {
    error "[llength $misses] SPEF names are not in the netlists, such as: [lindex $misses 0]"
  }

  # A SPEF cut short between two nets reads without an error, so every
  # driver of a load must have parasitics. A port or an output that drives
  # nothing, such as a clock tree's dummy load, has none to miss. Misses are
  # counted by level.
  proc has_load {name} {
    set port [get_ports -quiet $name]
    if {[llength $port] > 0} {
      set net [get_nets -quiet -of_objects [sta::get_port_pin $port]]
    } else {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        return 1
      }
      set net [get_nets -quiet -of_objects $pin]
    }
    if {[llength $net] == 0 || $net eq "NULL"} {
      return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}]
  }

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set unannotated [dict create top 0]
  foreach bank $bank_names {
    dict set unannotated $bank 0
  }
  set examples {}
  set listing 0
  foreach line [split $text \n] {
    if {[string match "Found *unannotated drivers*" $line]} {
      set listing 1
    } elseif {$listing && [string trim $line] ne ""} {
      set name [string trim $line]
      if {![has_load $name]} {
        continue
      }
      set level [lindex [split $name /] 0]
      if {![dict exists $unannotated $level]} {
        set level top
      }
      dict incr unannotated $level
      if {[llength $examples] < 3} {
        lappend examples $name
      }
    }
  }
  puts "$check: drivers without parasitics: [join [lmap {level count} $unannotated {format {%s %d} $level $count}] {, }]"
  set missing [tcl::mathop::+ {*}[dict values $unannotated]]
  if {$missing > 0} {
    error "$missing drivers have no parasitics, such as [join $examples {, }]"
  }
}
