# synthesis at the slow corner, for the 1.25 ns clock
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) is slow at 800 MHz on this kit, so
# adders go to abc too, and synth skips its own abc pass.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# keep module names on the cells
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# equal netlists from equal RTL, so the canonical RTLIL can be hashed
export SYNTH_REPEATABLE_BUILD = 1

# Every register group under an enable is clocked through a gate in place of
# its hold multiplexer.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/synth_clock_gates.tcl
