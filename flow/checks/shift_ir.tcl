source flow/scripts/open.tcl
source $platform/liberty_suppressions.tcl
set out $::env(OUT)
set supply 0.7

# The kit is read at the typical corner. Macros and banks get no Liberty, so
# that their power is exactly the figure given below.
foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_TT_nldm_$release
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(ODB) holds [$block getName], not $level"
}

# An instance whose supply pin is on no net would draw no current.
check_supplies

set ::clock_tree_built 1
read_sdc $::env(SDC)
# the mode's further SDC files, as the level's sign-off configuration lists
# them: at the top, the clock gates whose enable test mode holds at 0 open on
# SE in shift, so their clocks toggle (constraints/prf_scan_gates.sdc)
source flow/scripts/mode_sdc.tcl
read_mode_sdcs signoff/$level.toml $::env(SIGNOFF_MODE)
if {[info exists ::held_gate_enables]} {
  puts "shift_ir: $level [llength $::held_gate_enables] clock gate enables held by the mode left undecided"
}
# a name that the SPEF and the database spell differently loses its parasitics
utl::teeStringBegin
read_spef $::env(SPEF)
set misses [regexp -all -inline -line {^.*not found.*$} [utl::teeStringEnd]]
if {[llength $misses] > 0} {
  error "[llength $misses] SPEF names are not in the database, such as: [lindex $misses 0]"
}
set_parasitics

# shift clocks of the level, one pulse a frame
if {$level eq "prf_bank"} {
  set shift_clocks {clk}
} else {
  set shift_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3 shift_clk4}
}
sta::update_generated_clks
set frame [get_property [get_clocks [lindex $shift_clocks 0]] period]
if {!($frame > 0)} {
  error "no period for [lindex $shift_clocks 0]"
}
proc random_data {clock} {
  return [expr {0.5 / [get_property [get_clocks $clock] period]}]
}

# scan cells toggle at the rate of random data
set scan_cells 0
foreach clock $shift_clocks {
  set outputs {}
  foreach pin [all_registers -clock [get_clocks $clock] -output_pins] {
    if {[regexp {^(SDFH|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend outputs $pin
    }
  }
  if {[llength $outputs] > 0} {
    set_power_activity -pins $outputs -density [random_data $clock]
    incr scan_cells [llength $outputs]
  }
}
if {$scan_cells == 0} {
  error "no scan cell is clocked by $shift_clocks"
}

# Inputs carry scan data from the other level or the tester. The tester
# holds the top's resets, and case analysis sets the mode pins.
if {$level eq "prf_bank"} {
  set held {}
  set static {clk scan_en}
} else {
  set held {rst_n test_rst_n}
  set static {clk test_clk test_mode scan_en rst_n test_rst_n}
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $static} {
    lappend data_inputs $port
  }
}
set_power_activity -input_ports $data_inputs -density [random_data [lindex $shift_clocks end]]

# Case analysis holds the mode pins and the nets behind them, which power
# analysis does not see by itself.
set constant_pins {}
set constant_ports {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    lappend constant_pins $pin
  }
}
foreach port [all_inputs] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1} || [get_full_name $port] in $held} {
    lappend constant_ports $port
  }
}
if {[llength $constant_pins] > 0} {
  set_power_activity -pins $constant_pins -density 0
}
if {[llength $constant_ports] > 0} {
  set_power_activity -input_ports $constant_ports -density 0
}
puts "shift_ir: static [llength $constant_ports] ports and [llength $constant_pins] cell outputs"

# Power of macros and banks. A macro is accessed at most once a frame, at
# the energy of one access in a core cycle, and idles in between.
set access_mw [dict create fakeregfile_64x64 2.0 fakeram7_64x256 3.5]
set idle_mw 0.1
set core_cycle 1250.0
set blocks_mw 0.0
set bank_clocks [dict create u_bank0 shift_clk0 u_bank1 shift_clk1 u_bank2 shift_clk2 u_bank3 shift_clk3]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $access_mw $master]} {
    set power_mw [expr {$idle_mw + [dict get $access_mw $master] * $core_cycle / $frame}]
    set clock [lindex $shift_clocks end]
  } elseif {$master eq "prf_bank"} {
    set power_mw $::env(BANK_POWER_MW)
    set clock [dict get $bank_clocks $name]
  } else {
    error "no shift power for $name ($master)"
  }
  set_pdnsim_inst_power -inst $name -power [expr {$power_mw * 1e-3}]
  set blocks_mw [expr {$blocks_mw + $power_mw}]
  puts [format "shift_ir: block %s %s %.3f mW" $name $master $power_mw]

  # registered outputs
  set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  if {[llength $outputs] > 0} {
    set_power_activity -pins $outputs -density [random_data $clock]
  }
}

set cells [sta::design_power [sta::cmd_scene]]
lassign $cells internal switching leakage cells_w
set total_mw [expr {1e3 * $cells_w + $blocks_mw}]
puts [format "shift_ir: power cells %.3f mW (internal %.3f, switching %.3f, leakage %.3f), macros and banks %.3f mW, total %.3f mW" \
  [expr {1e3 * $cells_w}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] $blocks_mw $total_mw]
puts [format "shift_ir: scan cells %d, frame %.0f ps" $scan_cells $frame]
report_power > $out/$level.power.rpt

# static drop at 1.0 times the power, fed at the level's pins or at the given sources
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set sources {}
  if {[info exists ::env(SOURCES_$net)] && $::env(SOURCES_$net) ne ""} {
    set sources [list -vsrc $::env(SOURCES_$net)]
  }
  analyze_power_grid -net $net -voltage_file $out/$level.$net.solved.csv {*}$sources
}
puts "shift_ir: solved"
