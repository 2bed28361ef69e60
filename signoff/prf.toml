include = "signoff/prf.limits.toml"
design = "designs/prf.json"

[files]
synth = "build/prf/1_synth.v"
odb = "build/prf/final.odb"
gds = "build/prf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prf.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/prf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf.sdc", "constraints/prf_scan_gates.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prf.sdc", "constraints/prf_scan_gates.sdc"]

# Pins that the specification budgets only in the scan modes. In the
# functional modes the chains carry functional values that nothing samples,
# so the scan pins ask nothing of the outside. A clocked output still leaves
# the outside 100 ps. The frame marker is a plain test_clk output there, with
# 40% of the test_clk cycle.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "bist"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_frame"]
modes = ["func", "bist"]
output_ns = [0.0, 0.640]

[vars]
peak = "checkpoint"

# Power and IR drop are judged on a peak window of the workload run, not on its
# whole length. The window with a checkpoint every 16 cycles and no restore
# gives the block its highest power. The two windows with restores run with
# -D peak=background or -D peak=foreground (runs/power_peak.rst).
#
# The peak parks no context, so the context macros' clock gates stay shut and
# the Liberty view of fakeram7_64x256 gives each 0.13 mW at TT, its leakage.
# Each is raised to the specification's 3.5 mW for a macro accessed every
# cycle, as if the swap engine used it in every cycle of the window.
#
# Bumps on a 50 um pitch, alternating VDD and VSS: each net's bumps form a
# 70.71 um grid, the two grids offset by half a step in x and y. The pdn stage
# derives the array from the floorplan (flow/scripts/bump_array.tcl), stops
# if these sources differ from it, and checks that each stands on a crossing
# of its own net's M8 and M9 straps.
[power]
workload = "test=workload"
from_ns = "peak_${peak}_start_ns"
to_ns = "peak_${peak}_end_ns"
macro_mw.fakeram7_64x256 = 3.37
sources.VDD = [
  ["M9", 16.47, 11.77], ["M9", 87.18, 11.77], ["M9", 157.89, 11.77], ["M9", 228.59, 11.77], ["M9", 299.30, 11.77], ["M9", 370.01, 11.77], ["M9", 440.72, 11.77],
  ["M9", 16.47, 82.48], ["M9", 87.18, 82.48], ["M9", 157.89, 82.48], ["M9", 228.59, 82.48], ["M9", 299.30, 82.48], ["M9", 370.01, 82.48], ["M9", 440.72, 82.48],
]
sources.VSS = [
  ["M9", 51.82, 47.12], ["M9", 122.53, 47.12], ["M9", 193.24, 47.12], ["M9", 263.95, 47.12], ["M9", 334.66, 47.12], ["M9", 405.36, 47.12], ["M9", 476.07, 47.12],
  ["M9", 51.82, 117.83], ["M9", 122.53, 117.83], ["M9", 193.24, 117.83], ["M9", 263.95, 117.83], ["M9", 334.66, 117.83], ["M9", 405.36, 117.83], ["M9", 476.07, 117.83],
]

# the banks are hardened once and placed four times
[[macro]]
name = "prf_bank"
lef = "build/prf_bank/views/prf_bank.lef"
gds = "build/prf_bank/views/prf_bank.gds"
lib = { slow = "build/prf_bank/views/prf_bank_ss.lib", typical = "build/prf_bank/views/prf_bank_tt.lib", fast = "build/prf_bank/views/prf_bank_ff.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "core reset pin, asynchronous to clk, into the two-flop synchronizer on clk_top"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in the scan modes the synchronizer flops are scan flops on a chain, shifted and captured like any other"

[[crossing]]
scheme = "reset"
from = ["test_rst_n"]
reason = "generator reset pin, asynchronous to test_clk, into the two-flop synchronizer on test_clk"

[[inserted]]
hold = { test_mode = 0, scan_en = 0, "prf_bank/scan_in" = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and test_mode and scan_en are low in functional mode; the banks' scan inputs, tied low at synthesis, carry the chains afterwards and are read only while scan_en is high"

# netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches, one at each chain's crossing from the top's segment into a bank's"

[[allow]]
what = "unread_input"
names = ["cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]", "cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]",
  "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]"]
reason = "bits of the command word that no field uses, ignored as doc/interface.rst states"

[[allow]]
what = "constant_output"
names = ["rsp_data[22]", "rsp_data[23]", "rsp_data[27]"]
reason = "status codes end at 0x6, so bit 27 stays low, and no response sets data bits 22 and 23"
