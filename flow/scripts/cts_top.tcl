source flow/scripts/open.tcl
source flow/scripts/clock_guard.tcl
source flow/scripts/gated_clocks.tcl
source flow/scripts/bank_clocks.tcl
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

# the context RAMs' clock gates
set top_clock [output_net $top_clock_mux]
set ram_gates [detach_macro_gates \
  [lmap inst [macros] {expr {[[$inst getMaster] getName] in $tree_macros ? $inst : [continue]}}] $top_clock]
puts "cts: [llength [concat {*}[dict values $ram_gates]]] context RAM clock gates off the tree"

# the clock multiplexers of the banks and of the top
set bank_muxes [bank_clock_muxes]
set top_mux [[net_driver $top_clock] getInst]


# Each bank's multiplexer stands beside the bank's clk pin, so that its
# output wire is short and the nets into it carry the distance.
foreach bank $scan_banks mux $bank_muxes {
  lassign [[[$block findInst $bank] findITerm clk] getAvgXY] found x y
  set cell [$block findInst $mux]
  $cell setLocation [expr {$x - [[$cell getMaster] getWidth] - [dbu 1.0]}] $y
  $cell setPlacementStatus PLACED
}

# The shift clock generator's registers on test_clk stand beside its clock
# gates. The placer left three of them at the die's west edge, 110 um from
# the other twelve, and the ECO's one test clock buffer then gave them 122 ps
# of clock slew at TT against the 60 ps limit (runs/top_route_7.rst).
set test_clock [$block findNet test_clk]
set gates {}
set registers {}
foreach iterm [$test_clock getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates [$iterm getInst]
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    lappend registers [$iterm getInst]
  }
}
if {[llength $gates] == 0} {
  error "no clock gate on test_clk"
}
set gate_x 0
set gate_y 0
foreach gate $gates {
  lassign [$gate getLocation] x y
  incr gate_x $x
  incr gate_y $y
}
set gate_x [expr {$gate_x / [llength $gates]}]
set gate_y [expr {$gate_y / [llength $gates]}]
foreach register $registers {
  lassign [$register getLocation] x y
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$distance > [dbu 20.0]} {
    $register setLocation $gate_x $gate_y
    $register setPlacementStatus PLACED
    puts [format "cts: %s moved %.1f um to the test clock's gates" [$register getName] [microns $distance]]
  }
}
detailed_placement

# The tree builder balanced the five multiplexer inputs against the trees
# behind them and strung 100 delay buffers on clk, so only the top's
# register clock gets a tree. With -clk_nets it builds each gated clock
# apart and leaves it 100 to 170 ps behind the free registers, so the build
# runs instead on a clock of its own at the top's multiplexer output, from
# which it traces and balances the gated clocks itself. The SDC's clocks are
# set aside for it and read again below. The nets to the multiplexers and
# from them to the bank pins are buffered for slew, then balanced below.
delete_generated_clock -all
delete_clock -all
set top_mux_output [net_driver $top_clock]
create_clock -name top_tree -period 1250 \
  [get_pins [[$top_mux_output getInst] getName]/[[$top_mux_output getMTerm] getName]]
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets
delete_clock -all

attach_macro_gates $ram_gates $top_clock
drop_gated_tree_rules

# Each shift clock leaves its gate through a buffer beside the gate. On the
# top of runs/top_route_7.rst an ICGx1 drove bank 2's 114 um net alone, which
# the clock-net repair below left unbuffered: 411 ps of slew at SS, and an
# arrival bound by the wire that was balanced at SS but came 32 to 68 ps
# earlier than the other shift clocks at FF, so that hold repair for capture
# paths out of bank 2 took some 3,000 buffers at global routing.
foreach mux [concat $bank_muxes [list [$top_mux getName]]] {
  set load [[$block findInst $mux] findITerm B1]
  set net [$load getNet]
  delay_net [list $load] [string map {/ _ ? _} $mux]_shift_drive
  puts "cts: [$net getName] drives $mux/B1 through [[$load getNet] getName]"
}
detailed_placement

read_clocked_constraints {estimate_parasitics -placement}

repair_clock_nets
estimate_parasitics -placement

# gated registers against the free ones (gated_clocks.tcl)
balance_gated_clocks $top_clock [lmap pin [concat {*}[dict values $ram_gates]] {[$pin getInst] getName}] \
  $bank_clock_buffer $bank_clock_step 4

# Bank pins against the top's registers (bank_clocks.tcl), on the placement
# estimate. Global routing balances them again on its routes.
balance_bank_clocks $bank_muxes $top_mux [expr {$bank_clock_step / 2}] {estimate_parasitics -placement} cts

# The read ready outputs run from hold_young_reads through every bank's
# arbiter to the pins and missed their 560 ps budget by 24 ps after repair,
# and wr1_ready from hold_young_writes by 4 ps after the routed ECO, its
# register clocked 36 ps after the port registers (runs/top_route_4.rst).
# These launching registers take their clock from the nearest net up the
# tree that comes one buffer earlier. Where that net comes more than one and
# a half buffers earlier, a buffer beside the register takes the difference
# back: on the first top with gates the net above the leaf buffer came
# 54 ps earlier at SS, past the 50 ps port guard.
set_case_analysis 0 [get_ports test_mode]
foreach pattern $early_clock_registers {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [[$clock_pin getNet] getName]
    set before [pin_arrival $clock_pin]
    # up the tree until a net comes one buffer earlier
    set net [$clock_pin getNet]
    for {set level 0} {$level < 4} {incr level} {
      set input [buffer_above $net]
      if {$input eq ""} {
        break
      }
      set net [$input getNet]
      if {$before - [pin_arrival $input] >= $bank_clock_step} {
        break
      }
    }
    if {$net eq [$clock_pin getNet]} {
      error "[$inst getName] has no clock buffer above it"
    }
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set early [expr {$before - [pin_arrival $clock_pin]}]
    if {$early > 1.5 * $bank_clock_step} {
      delay_clock_pin $clock_pin $net $bank_clock_buffer clock_delay
      estimate_parasitics -placement
    }
    puts [format "cts: %s clocked from %s instead of %s, %.1f ps earlier" [$inst getName] [$net getName] $leaf \
      [expr {$before - [pin_arrival $clock_pin]}]]
  }
}
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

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
check_clock_guard cts 1
save_stage cts
