set mode impl
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {impl func bist shift capture}} {
  error "prf_bank.sdc: unknown mode '$mode'"
}
set scan_modes {shift capture}

# Synthesis may keep or flatten each level of hierarchy, so an inner name
# is tried with every mix of '/' and '.' between its levels.
proc find_one {kind path} {
  set levels [split $path /]
  set names [list [lindex $levels 0]]
  foreach level [lrange $levels 1 end] {
    set longer {}
    foreach name $names {
      lappend longer $name/$level $name.$level
    }
    set names $longer
  }
  foreach name $names {
    set found [get_$kind -quiet $name]
    if {[llength $found] == 1} {
      return $found
    }
  }
  error "prf_bank.sdc: no single match for $kind $path"
}

# output pin of a register, with the case value that holds the register at value
proc register_output {path value} {
  set cells [find_one cells $path]
  set pin [get_pins -quiet -of_objects $cells -filter "name == QN"]
  if {[llength $pin]} {
    return [list [expr {!$value}] $pin]
  }
  return [list $value [get_pins -of_objects $cells -filter "name == Q"]]
}

# clock
# The one clock port carries the core clock in func and bist, and the bank's
# own shift clock (8 ns) in shift and capture.
if {$mode in $scan_modes} {
  set period 8000
  set setup_uncertainty 160
} else {
  set period 1250
  set setup_uncertainty 40
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode pins
if {$mode in {func bist}} {
  # scan is off in the functional modes
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # every flop and clock gate shifts in a shift frame
  set_case_analysis 1 [get_ports scan_en]
}
if {$mode eq "bist"} {
  lassign [register_output {u_bist/active$*} 1] value pin
  # Hold the registered bist_en at 1, so the macro inputs are timed as the
  # BIST sequence drives them. The select is a register at the bank's edge,
  # where a case on the bist_en port would stop.
  set_case_analysis $value $pin
}

# environment
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_load 4.0 [all_outputs]
set_load 4.0 [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
# Views for the top are written without a driver on clk, because
# write_timing_model would add its delay to every arc.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the checkpoint macros have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# port budgets
# Every bank pin faces the top band, and every budget counts from the mean
# clock arrival at the bank's registers. Of the 1250 ps cycle, 40 ps is
# setup uncertainty, which leaves 1210 ps from a register at one level to a
# register at the other.
#
# Inputs come from top registers through the read and write arbiters and
# crossbars, then about 100 um of wire. The top needs about 60 ps of
# clock-to-output, 400 ps of logic (15 levels) and 150 ps of wire and
# buffers. It is given 850 ps, which leaves 240 ps for skew between the
# levels. The bank keeps 360 ps for its input buffer, the wire to the edge
# register and that register's setup.
#
# Outputs leave bank registers and cross up to 400 um of the top band, to
# the read port registers at the north edge through the read data crossbar,
# to the swap engine at the east end and to the command unit. The bank needs
# about 150 ps of clock-to-output and buffering and keeps 360 ps. The top is
# given 850 ps, against about 250 ps of wire, 120 ps of crossbar and 130 ps
# of response buffer select and setup.
#
# In shift and capture every port gets 3.2 ns of the 8 ns frame, as at the
# top's pins. In capture the top launches on the bank's edge, and in shift
# the top's group pulses at least 1.6 ns before or after the bank's.
#
# Hold assumes a top that changes its outputs right at the mean arrival.
if {$mode in $scan_modes} {
  set budget 3200
} else {
  set budget 850
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set scan_enable [get_ports scan_en]
set data_inputs [lsearch -all -inline -not -exact $inputs $scan_enable]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan enable
# In the flow scan_en is free, and its fanout to every flop and clock gate
# gets the whole cycle. In capture it settles within the 8 ns frame like
# every other input.
if {$mode eq "impl"} {
  set_input_delay {*}$outside -max 0 $scan_enable
} else {
  set_input_delay {*}$outside -max $budget $scan_enable
}
set_input_delay {*}$outside -min 0 $scan_enable
