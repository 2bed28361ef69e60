source flow/scripts/open.tcl
source flow/scripts/clock_guard.tcl
source flow/scripts/macro_clocks.tcl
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
set top_mux [[lindex [lmap iterm [$top_clock getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]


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
# behind them and strung 100 delay buffers on clk. Only the top's register
# clock and the gated clocks below it get a tree. The nets to the
# multiplexers and from them to the bank pins are buffered for slew, then
# balanced below.
set tree_nets [list [$top_clock getName]]
foreach iterm [$top_clock getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "cts: [expr {[llength $tree_nets] - 1}] gated clocks below [$top_clock getName]"
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

attach_macro_gates $ram_gates $top_clock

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

# Bank pins against the top's registers (bank_clocks.tcl), on the placement
# estimate. Global routing balances them again on its routes.
balance_bank_clocks $bank_muxes $top_mux [expr {$bank_clock_step / 2}] {estimate_parasitics -placement} cts

# The read ready outputs run from hold_young_reads through every bank's
# arbiter to the pins and missed their 560 ps budget by 24 ps after repair,
# and wr1_ready from hold_young_writes by 4 ps after the routed ECO, its
# register clocked 36 ps after the port registers (runs/top_route_4.rst).
# These launching registers take their clock from the net above their leaf
# buffer, about one buffer earlier.
foreach pattern $early_clock_registers {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [[$clock_pin getNet] getName]
    set leaf_buffer [lindex [lmap iterm [[$clock_pin getNet] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      error "[$inst getName] has no clock buffer above it"
    }
    set parent [[lindex [lmap iterm [$leaf_buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    puts "cts: [$inst getName] clocked from [$parent getName] instead of $leaf"
  }
}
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
