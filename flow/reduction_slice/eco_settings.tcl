# Reduction slice: settings of the ECO on the routed database

# Clock leaves longer than twice the cluster diameter are split
# (flow/eco_clock.tcl). The control registers' leaf reached out_valid_reg
# at the south edge 74 um from its buffer, at 69.2 ps of clock slew at TT
# against 60 (run 020).
set eco_split_clock_leaves 1
