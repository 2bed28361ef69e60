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
sdc = ["constraints/prf.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prf.sdc"]

# Pins that the specification budgets only in the scan modes. In the
# functional modes the chains carry functional values that nothing samples,
# so the scan pins ask nothing of the outside. The frame marker is a plain
# test_clk output there, with 40% of the test_clk cycle.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "bist"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_frame"]
modes = ["func", "bist"]
output_ns = [0.0, 0.640]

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
hold = { test_mode = 0, scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and test_mode and scan_en are low in functional mode"
