set top prf_bank

# libraries
set macro_lefs [list $platform/lef/fakeregfile_64x64.lef]
set macro_libs [dict create \
  SS [list $platform/lib/NLDM/fakeregfile_64x64.lib] \
  TT [list $platform/lib/NLDM/fakeregfile_64x64.lib] \
  FF [list $platform/lib/NLDM/fakeregfile_64x64.lib]]

# floorplan
set utilization 0.54
set aspect_ratio 1.5
set core_margin 2.16
set macro_halo 2.16

# pins, every other port on the north edge
set north_layer M5
set west_layer M4
set west_ports {scan_in scan_en clk scan_out}

# routing and power
set max_routing_layer M6
set supply_pin_layer M6
# M5 strap pitch over the register files, in um
set macro_strap_pitch 1.08

# check_setup findings accepted at this level
set accepted_findings {}

# placement
set place_density 0.62

# scan: four segments on the bank's one clock, stitched by location after
# placement (flow/scripts/scan_stitch.tcl); the top adds the lockup latches
set scan_excluded {}
set scan_chains 4
set scan_banks {}
set lockup_latch DLLx1_ASAP7_75t_L
set scan_band_height 2.16

# clock tree and repair, in ps
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set setup_margin 20
set hold_margin 12
# The clock guard takes its port registers from every port but these, which
# are not timed on clk.
set guard_skipped_ports {clk scan_en}

# routing stops short of detailed routing on overflow or on slack below these, in ps
set route_setup_floor -62
set route_hold_floor -15

# Global routing keeps M2 and M3 well short of full. At the stock 0.25 on
# every layer, detailed routing spent over an hour on M2 and M3 markers. The
# gated bank needs some 20% more routing, and at 0.6 and 0.45 kept overflow
# (runs/clock_gating_1.rst).
set routing_adjustments {M2 0.5 M3 0.35 M4 0.3 M5 0.2 M6 0.2}
