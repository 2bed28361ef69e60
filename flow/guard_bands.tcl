# Guard bands, in ps, that the flow closes to inside sign-off's limits.
# Each is a margin on the flow's own figures at the end of a stage, so that
# sign-off and the project's checks pass on another layout of the same
# commit. doc/guard_bands.rst derives them.

# setup and hold slack on the ECO's extraction, at SS and FF, both levels.
# Between the release 1.1 layout and its rebuild, sign-off's hold moved by
# 6.5 ps in the bank and the top's setup by 6.9 ps, and the flow's figures
# have read up to 4.9 ps below sign-off's and flat timing up to 2.0 ps
# below sign-off's setup.
set guard_setup 10
set guard_hold 10

# each port register's clock arrival from the port registers' mean, at SS
# and FF, against sign-off's 62.5 ps (5% of the period)
set guard_port_skew 50

# clock skew within each shift group across both levels, at SS and FF,
# against the 100 ps of the scan specification
set guard_shift_skew 85
