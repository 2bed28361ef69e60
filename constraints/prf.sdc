set mode impl
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {impl func bist shift capture}} {
  error "prf.sdc: unknown mode '$mode'"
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
  error "prf.sdc: no single match for $kind $path"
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

# core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# test clock and shift clocks
# Every clock exists in every mode. The static test_mode pin selects one side
# of each clock multiplexer, and its case analysis below stops the other.
create_clock -name test_clk -period 1600 [get_ports test_clk]
set_clock_uncertainty -setup 160 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

for {set group 0} {$group < 5} {incr group} {
  if {$mode eq "shift"} {
    set first_edge [expr {2 * $group + 1}]
  } else {
    set first_edge 1
  }
  set gate_output [find_one pins u_shift_clock_gen/u_shift_gate$group/u_icg/GCLK]
  # Shift clock of group k (banks 0 to 3, then the top) at its gate. In
  # shift, gate k passes the test clock's pulse of state k, 1.6k ns into the
  # 8 ns frame. In capture all five pulse at the frame start, and the flow
  # takes that waveform too, because hold between the levels is hardest on
  # one common edge.
  create_generated_clock -name shift_clk$group -source [get_ports test_clk] \
    -edges [list $first_edge [expr {$first_edge + 1}] [expr {$first_edge + 10}]] $gate_output
  set_clock_uncertainty -setup 160 [get_clocks shift_clk$group]
  set_clock_uncertainty -hold 10 [get_clocks shift_clk$group]
}

# the tester's frame strobe, at the start of every 8 ns frame
create_clock -name shift_clk_frame -period 8000
set_clock_uncertainty -setup 160 [get_clocks shift_clk_frame]
set_clock_uncertainty -hold 10 [get_clocks shift_clk_frame]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clock multiplexers
if {$mode eq "impl"} {
  # The flow leaves test_mode free, so both sides of every clock multiplexer
  # are live. No data passes between the core clock and the test clocks,
  # because test_mode is static and selects one side for every register.
  set_clock_groups -logically_exclusive -group [get_clocks clk] \
    -group [get_clocks {test_clk shift_clk*}]
}

# mode pins
if {$mode in {func bist}} {
  # functional modes select clk at every clock multiplexer
  set_case_analysis 0 [get_ports test_mode]
  # scan is off in the functional modes
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode in $scan_modes} {
  # scan modes select the shift clocks at every clock multiplexer
  set_case_analysis 1 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # every flop and clock gate shifts in a shift frame
  set_case_analysis 1 [get_ports scan_en]
  lassign [register_output {u_shift_clock_gen/scan_enable_q$*} 1] value pin
  # The generator registers scan_en at each frame start and drives the scan
  # enables from that register, where a case on the pin would stop. Hold it
  # at 1 too.
  set_case_analysis $value $pin
}
if {$mode eq "bist"} {
  lassign [register_output {u_bist_ctrl/bist_en$*} 1] value pin
  # Hold the BIST controller's bist_en register at 1, so the macro inputs
  # are timed as the BIST sequence drives them. A case on a port can't reach
  # past the register.
  set_case_analysis $value $pin
}

# environment
set_load 4.0 [all_outputs]
set_load 4.0 [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the context macros have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl

# functional ports
set read_requests [get_ports {rd*_req_valid rd*_req_addr* rd*_rsp_ready}]
set read_responses [get_ports {rd*_req_ready rd*_rsp_valid rd*_rsp_data*}]
set write_inputs [get_ports {wr*_valid wr*_addr* wr*_data*}]
set write_outputs [get_ports {wr*_ready}]
set command_inputs [get_ports {cmd_valid cmd_data* rsp_ready}]
set command_outputs [get_ports {cmd_ready rsp_valid rsp_data*}]

if {$mode in $scan_modes} {
  # In shift and capture the functional pins belong to the top's group and
  # get 3.2 ns of the 8 ns frame at the pin.
  set functional_inputs [concat $read_requests $write_inputs $command_inputs]
  set functional_outputs [concat $read_responses $write_outputs $command_outputs]
  set_input_delay -clock shift_clk4 -max 3200 $functional_inputs
  set_input_delay -clock shift_clk4 -min 0 $functional_inputs
  set_output_delay -clock shift_clk4 -max 3200 $functional_outputs
  set_output_delay -clock shift_clk4 -min 0 $functional_outputs
} else {
  set outside [at_mean_arrival clk]

  # read ports
  set_input_delay {*}$outside -max 500 $read_requests
  set_input_delay {*}$outside -min 0 $read_requests
  set_output_delay {*}$outside -max 560 $read_responses
  set_output_delay {*}$outside -min 0 $read_responses

  # write ports
  set_input_delay {*}$outside -max 680 $write_inputs
  set_input_delay {*}$outside -min 0 $write_inputs
  set_output_delay {*}$outside -max 680 $write_outputs
  set_output_delay {*}$outside -min 0 $write_outputs

  # command and response channels
  set_input_delay {*}$outside -max 440 $command_inputs
  set_input_delay {*}$outside -min 0 $command_inputs
  set_output_delay {*}$outside -max 440 $command_outputs
  set_output_delay {*}$outside -min 0 $command_outputs
}

# scan ports
# Chain c starts in the top's segment c and ends in bank c/4, whose group
# pulses before the top's, so the first shift after a capture unloads every
# bit. Each pin gets 3.2 ns of the 8 ns frame against its group's shift
# clock. In the functional modes the chains hold functional values that
# nothing samples, so the pins ask nothing of the outside. A 40% share of the
# core cycle left bank 3's scan_out 186 ps short across the block. Sign-off
# wants a clocked output to leave the outside some time against the mean
# clock arrival, so scan_out keeps 100 ps of the core cycle.
if {$mode in {func bist}} {
  set_input_delay {*}$outside -max 0 [get_ports scan_in*]
  set_input_delay {*}$outside -min 0 [get_ports scan_in*]
  set_output_delay {*}$outside -max 100 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
} else {
  set_input_delay -clock shift_clk4 -max 3200 [get_ports scan_in*]
  set_input_delay -clock shift_clk4 -min 0 [get_ports scan_in*]
  for {set chain 0} {$chain < 16} {incr chain} {
    set group [expr {$chain / 4}]
    set_output_delay -clock shift_clk$group -max 3200 [get_ports "scan_out\[$chain\]"]
    set_output_delay -clock shift_clk$group -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# scan enable and frame marker
# The tester changes scan_en within 3.2 ns of a frame start. The generator
# samples it only as its counter wraps, at the next frame start.
if {$mode in {capture impl}} {
  set_input_delay -clock shift_clk_frame -max 3200 [get_ports scan_en]
  set_input_delay -clock shift_clk_frame -min 0 [get_ports scan_en]
  # scan_en is sampled five test_clk cycles after the frame start, proved by
  # tests/formal/scan_en_sampling.sby
  set_multicycle_path -setup -end 5 -from [get_ports scan_en]
  # hold stays on the frame start, proved by tests/formal/scan_en_sampling.sby
  set_multicycle_path -hold -end 4 -from [get_ports scan_en]
  # The internal scan enable changes only at the start of a blank frame, in
  # which no group pulses, so its hold check moves to the previous frame's
  # edge. Without this, the shift clocks' 500 ps more latency than the
  # generator's flop read as a hold miss of that size. Proved by
  # tests/formal/frame_rules.sby.
  set_multicycle_path -hold -end 1 -from [find_one cells {u_shift_clock_gen/scan_enable_q$*}] \
    -to [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3 shift_clk4}]
}

# The tester aligns to scan_frame only in the scan modes. It rises at a
# frame start and falls one test_clk cycle later, so every change comes at
# least four test_clk cycles before the next frame start.
if {$mode in {func bist}} {
  set_output_delay {*}[at_mean_arrival test_clk] -max 640 [get_ports scan_frame]
  set_output_delay {*}[at_mean_arrival test_clk] -min 0 [get_ports scan_frame]
} else {
  set_output_delay -clock shift_clk_frame -max 3200 [get_ports scan_frame]
  set_output_delay -clock shift_clk_frame -min 0 [get_ports scan_frame]
  # each change is four test_clk cycles ahead of the next frame start, proved
  # by tests/formal/scan_frame_edges.sby
  set_multicycle_path -setup -start 4 -to [get_ports scan_frame]
  # hold stays on the frame start, proved by tests/formal/scan_frame_edges.sby
  set_multicycle_path -hold -start 3 -to [get_ports scan_frame]
}

if {$mode eq "impl"} {
  # test_mode is static and held by case analysis in every sign-off mode,
  # so the flow need not time it
  set_false_path -from [get_ports test_mode]
}

# resets
# rst_n is asynchronous and enters a two-flop synchronizer on clk_top. The
# bound keeps its path to the first stage within one core cycle.
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
# an asynchronous input has no hold check
set_false_path -hold -from [get_ports rst_n]
# test_rst_n enters the generator's synchronizer on test_clk, within one
# test_clk cycle
set_max_delay -ignore_clock_latency 1600 -from [get_ports test_rst_n]
# an asynchronous input has no hold check
set_false_path -hold -from [get_ports test_rst_n]

# scan paths on clk
# These come last, after every at_mean_arrival, whose timing update on the
# flat hierarchy did not end in 15 minutes behind 22,000 SI exceptions.
# The lockup latches pass the top's segments into the banks' scan inputs,
# which matter only while scan_enable is high. That needs test_mode, which
# selects the shift clocks, so on clk the banks never sample scan_in. The
# generator holds scan_enable low without test_mode, proved by
# tests/formal/frame_rules.sby. Timed on clk, the latch path read 398 ps
# short of the 1.25 ns cycle.
# The synthesized netlist has neither chains nor scan flops yet.
set scan_inputs [get_pins -quiet -hierarchical */SI]
if {$mode in {func bist impl} && [llength $scan_inputs] > 0} {
  set_false_path -from [get_clocks clk] -to [get_pins {u_bank*/scan_in[*]}]
}
# For the same reason no scan flop samples SI on clk. The chains hop between
# leaf clock nets and run from the west-edge scan pins to the east strips,
# which read 413 ps short of the cycle.
if {$mode in {func bist impl} && [llength $scan_inputs] > 0} {
  set_false_path -from [get_clocks clk] -to $scan_inputs
}
