# The top level's part of the specification: SanJoaquin-PRF, the block as a
# whole, with the four bank partitions as hardened macros.

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 16,000 cells of the top level's own logic.
cells = 32000

[limits]
# 2.25% of the supply at 1.25 times the functional peak power, held here at
# 1.0 times that power. Each bank has the other 0.75% of the 3% budget.
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "bist", "shift", "capture"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "test_clk"
modes = ["func", "bist", "shift", "capture"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.160]

[[timing.clock]]
name = "shift_clk*"
modes = ["func", "bist", "shift", "capture"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.160]

# Read ports: addresses 500 ps in, data 560 ps out.
[[timing.port]]
name = ["rd*_req_valid", "rd*_req_addr*", "rd*_rsp_ready"]
modes = ["func", "bist"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["rd*_req_ready", "rd*_rsp_valid", "rd*_rsp_data*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.560]

# Write ports: result buses from the far side of the execution cluster.
[[timing.port]]
name = ["wr*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

# Command and response channels.
[[timing.port]]
name = ["cmd_*", "rsp_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

# Scan pins take 3.2 ns of the 8 ns shift period, timed at the pins.
[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
against = "pin"

# On the test clocks the functional pins get the same share of the period.
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
against = "pin"

# Every pin faces an abutting neighbour.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput with reads and writes spread evenly over the banks, from the
# workload run of the top level's bench.
[[goal]]
figure = "bench_reads_per_cycle"
min = 7.99

[[goal]]
figure = "bench_writes_per_cycle"
min = 3.99

# Edge-to-edge read latency and an uncontended checkpoint restore.
[[goal]]
figure = "bench_read_latency_cycles"
max = 5

[[goal]]
figure = "bench_restore_cycles"
max = 14

# Outline at RTL freeze: the four bank outlines in a row with channels of at
# most 12 um, the top's band along the north edge and the context macros at
# the east end, 499.72 x 129.60 um (64,764 um2).
[[goal]]
figure = "die_area_um2"
max = 64800
