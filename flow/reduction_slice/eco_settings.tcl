# Reduction slice: settings of the ECO on the routed database

# Hold margin
# Inside the flat design the slice's hold came out 7.7 ps worse than alone
# (run 024: +5.0 ps alone, -2.7 ps flat at FF, on write data into mantissa
# SRAM 2), so the ECO repairs hold to 18 ps instead of the flow's 8.
set eco_hold_margin 18

# Clock leaves longer than twice the cluster diameter are split
# (flow/eco_clock.tcl). The control registers' leaf reached out_valid_reg
# at the south edge 74 um from its buffer, at 69.2 ps of clock slew at TT
# against 60 (run 020).
set eco_split_clock_leaves 1
