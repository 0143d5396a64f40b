# Repair margins, a stage input from the floorplan on

# The flow's extraction of the routed database reads every endpoint within
# 1.6 ps of sign-off (runs/README.rst, Correlation), so setup needs no margin
# of its own. A setup margin of 10 ps also kept hold repair off paths that
# needed it: after the tree 2,915 endpoints missed hold, worst -128.6 ps, and
# repair stopped at 588 buffers with -54.9 ps left (run12).
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# run10's flow left a BUFx3 into 62 loads at 0.364 ns against 0.32 after
# routing, from an estimate within the limit at global route
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
