# Reduction engine: settings of the ECO on the routed database

# Hold margin
# Run 019 repaired hold to 8 ps on estimates for the nets it changed, and
# the routed, extracted result lost up to 15 ps on the ingress registers
# behind the split clock leaves (-6.9 ps at FF). The top repairs to 15 ps.
set eco_hold_margin 15

# Hold on paths from input ports
# The flow's two-corner session timed these paths at FF 22 ps or more
# better than sign-off (run 018: rst_n into pin_rst_n_reg at -8.7 ps
# against -30.9; run 019: out_ready into the result FIFO's write pointer
# passed in the flow and missed by 17.9 ps in sign-off). flow/port_hold.tcl
# times them one corner a session, as sign-off does, and each endpoint
# short of the hold margin gets HB4xp67 cells of 34 ps each at FF (70 to
# 90 ps at SS). No margin is added on top of the ECO's own.
set eco_port_hold_margin 0
set eco_port_delay_cell HB4xp67_ASAP7_75t_R
set eco_port_delay_step 34

# Slew
# Slew is repaired to 5% under the limits: the slice's ECO without a margin
# left a pin at 320.0 ps against 320 once rerouted (run 012), and with it at
# 301 ps (run 013). The repair judges slew on wires estimated from
# placement, which put the deal nets (an inverter in the north band driving
# the same input of two slices 170 um apart) under the limit. Routed, the
# worst came to 444 ps at SS and 122 pins stayed over 320 (run 019). Nets
# longer than 120 um are cut by repeaters whatever the estimate says.
set eco_slew_margin 5
set eco_max_wire_length 120

# Clock leaves in the bands longer than twice the cluster diameter are split
# (flow/eco_clock.tcl).
set eco_split_clock_leaves 1
