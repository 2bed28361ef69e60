# The bank partition's part of the specification. The bank is hardened once
# and placed four times under the top level, prf.

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 24,000 cells of one bank.
cells = 48000

[limits]
# 0.75% of the supply at 1.25 times the functional peak power, held here at
# 1.0 times that power. The top level has the other 2.25% of the 3% budget.
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The bank's one clock port carries the core clock in func and bist, and its
# own staggered shift clock in shift and capture.
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.160]

# Outline at RTL freeze: a 3:2 rectangle at 54% starting utilization with the
# scan flops counted, 103.95 x 70.74 um (7,353 um2).
[[goal]]
figure = "die_area_um2"
max = 7360
