set top prf

# libraries, with the bank's own views
set bank_views [file dirname $build]/prf_bank/views
set macro_lefs [list $platform/lef/fakeram7_64x256.lef $bank_views/prf_bank.lef]
# the banks' layout joins the top's GDS
set macro_gds [list $bank_views/prf_bank.gds]
set macro_libs [dict create \
  SS [list $platform/lib/NLDM/fakeram7_64x256.lib $bank_views/prf_bank_ss.lib] \
  TT [list $platform/lib/NLDM/fakeram7_64x256.lib $bank_views/prf_bank_tt.lib] \
  FF [list $platform/lib/NLDM/fakeram7_64x256.lib $bank_views/prf_bank_ff.lib]]

# floorplan
set die_height 130.0
set core_margin 2.16
set bank_channel 10.0
set ram_channel 16.0
set macro_halo 2.16

# pins, every other port on the north edge in the issue cluster's order
set north_layer M5
set west_layer M4
set west_ports {rst_n test_rst_n test_clk test_mode scan_en scan_in scan_out scan_frame}
set north_groups {
  rd0 rd1 wr0 rd2 rd3 wr1
  clk cmd rsp
  rd4 rd5 wr2 rd6 rd7 wr3
}

# routing and power
set max_routing_layer M7
set supply_pin_layer M9
set bump_pitch 50.0
# M8 and M9 straps: the deck's widest (2 um) with 1.21 um between the nets,
# eleven VDD-VSS pairs to one step of a net's bump grid (flow/scripts/bump_array.tcl)
set strap_width 2.0
set strap_pairs 11
# the core grid's straps end this far above a bank's north edge, in um
set bank_strap_clearance 1.08

# check_setup findings accepted at this level: header, items, reason
set accepted_findings {
  "*input ports missing set_input_delay*" {rst_n test_rst_n test_mode}
  "the resets are asynchronous and bound by set_max_delay, and test_mode is static"
  "*register/latch pins with multiple clocks*" {*}
  "behind the clock multiplexers every register sees clk and a shift clock, made exclusive in the flow's mode"
  "*unconstrained endpoints*" {u_reset_sync/stage1* u_shift_clock_gen/u_reset_sync/stage1*}
  "the synchronizers' first stages, timed by the resets' set_max_delay, which check_setup does not count"
}

# placement
set place_density 0.60

# Bank outputs drive the band's long wires against the views' 40 fF limit.
# On the routed top of runs/top_route_10.rst such nets read up to 2.64 times
# their placement estimate (bank 2's read data, nine loads, through the
# router's detours in the band), and 1.9% more at sign-off's FF extraction
# than at the flow's. A bank output whose estimate times that factor passes
# the limit less the margin gets a repeater, in fF and percent.
set bank_output_cap_limit 40.0
set bank_output_route_factor 2.64
set cap_margin 5
set bank_output_repeater BUFx4_ASAP7_75t_R

# scan
# The shift-clock generator runs on test_clk and is not shifted by its own clocks.
set scan_excluded {u_shift_clock_gen/*}
# Chain c: the top's segment c, a lockup latch, bank c/4's segment c%4.
set scan_chains 16
set scan_banks {u_bank0 u_bank1 u_bank2 u_bank3}
set lockup_latch DLLx1_ASAP7_75t_L
set scan_band_height 2.16

# clock tree and repair, in ps
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set top_clock_mux u_top_clock_mux?u_mux
set tree_macros {fakeram7_64x256}
set bank_clock_buffer BUFx4_ASAP7_75t_L
set bank_clock_buffers_max 16
# delay of one such buffer with its wire at SS, for the balance tolerance
set bank_clock_step 25
# registers clocked one buffer early, for the read and write ready outputs
set early_clock_registers {u_cmd_unit/hold_young_reads* u_cmd_unit/hold_young_writes*}
set setup_margin 20
set hold_margin 12
# The clock guard takes its port registers from every port but these, which
# are not timed on clk.
set guard_skipped_ports {clk test_clk rst_n test_rst_n test_mode scan_en scan_in* scan_out* scan_frame}

# routing stops short of detailed routing on overflow or on slack below these, in ps
# Global routing read -64.9 ps on swapin_valid into u_bank0, through a 204 um
# net whose 734 ps slew the routed ECO's slew repair takes up, and -45.5 ps of
# hold at FF, mostly on delay cells sized on placement parasitics. The ECO
# stage repairs both on extracted data.
set route_setup_floor -70
set route_hold_floor -50
# Repair on the global routes keeps the ECO's slew margin, in percent, and
# the capacitance margin above, so that the routed wires' extra load finds
# little to mend.
set route_slew_margin 20

# The top's routing reached 38 M5 spacing markers by its fourth iteration
# and held them through twenty more, 1.5 to 6 minutes each.
set detailed_route_args {-droute_end_iter 8}
set routing_adjustments {M2 0.6 M3 0.45 M4 0.3 M5 0.2 M6 0.2 M7 0.2}

# routed ECO
# The test clock's port drove the shift clock generator's 15 registers and 5
# gates with no tree, 94.3 ps of slew at TT against the 60 ps limit; the ECO
# puts one buffer among them.
set eco_port_clock_nets {test_clk}
set eco_port_clock_buffer BUFx4_ASAP7_75t_L
# The banks' views give their input pins no transition limit. Flat timing
# read 488 ps at u_bank0/wr_data[36] at SS, where the view allowed 83 ps
# more than the bank's own cells took (runs/top_route_4.rst). The ECO holds
# every data pin to the kit's 320 ps, in ps.
set eco_data_slew_limit 320
# Sign-off judges the clock slew at register pins at TT against 60 ps. On
# the top of runs/top_route_9.rst the five registers of one leaf, whose net
# the router took some 30 um around the rows of bank pins, read 87 to 96 ps
# at TT and 102 to 110 ps at SS, and no register within the limit at TT read
# more than 72 ps at SS. The ECO gives registers over this slew at SS, in
# ps, a leaf buffer of their own, one of these cells.
set eco_clock_slew_limit 85
set eco_clock_split_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Flat timing judges the inputs' hold against the mean clock arrival over
# both levels' registers, which lay 8.9 ps before the top's own at FF on the
# top of runs/top_route_9.rst, and read -2.8 ps of hold from wr1_data and
# rd4_req_valid there, where the flow's worst hold was +7.3 ps. The ECO gives
# each register input that a functional input reaches under this hold slack
# a delay buffer of its own, in ps.
set eco_port_hold_margin 20
set eco_port_hold_ports {rd*_req_valid rd*_req_addr* rd*_rsp_ready wr*_valid wr*_addr* wr*_data* cmd_valid cmd_data* rsp_ready}
set eco_port_hold_buffer BUFx2_ASAP7_75t_R
# setup slack, in ps, that such a register input must have for the buffer
# (about 30 ps at SS) and the stage's 10 ps setup margin
set eco_port_setup_room 50
# delay of one such buffer with its wire, in ps: at least 11.4 at FF with
# the early derate, 30 at SS, in the flat timing of runs/top_route_11.rst
set eco_port_hold_step 11
set eco_port_setup_step 30
