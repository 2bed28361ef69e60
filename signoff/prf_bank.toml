include = "signoff/prf_bank.limits.toml"
design = "designs/prf_bank.json"

[files]
synth = "build/prf_bank/1_synth.v"
odb = "build/prf_bank/final.odb"
gds = "build/prf_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prf_bank.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/prf_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_bank.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prf_bank.sdc"]

# The top takes 850 ps of every core cycle that crosses the bank's edge, as
# derived in constraints/prf_bank.sdc.
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[vars]
peak = "checkpoint"

# The top's peak window, in signoff/prf.toml, with u_bank0's activity alone.
# Each fakeregfile_64x64 counts with the power that Liberty gives its gated
# clock pins and its leakage for the window's own spills and restores, with
# no macro power added.
[power]
workload = "test=workload"
from_ns = "peak_${peak}_start_ns"
to_ns = "peak_${peak}_end_ns"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# the context macros sit in the top's RTL, which the bench runs around the bank
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and scan_en is low in functional mode"
