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
# short of the hold margin gets delay cells for what it lacks. No margin is
# added on top of the ECO's own. Most of them lack a few picoseconds (run
# 020: 268 of 297 were in_data paths, most under 10 ps short), and an
# HB4xp67 on each (34 ps at FF, 70 to 90 at SS) took setup at SS to -151
# ps, so the shortest cell that covers the deficit is used. The delays at
# FF are HB4xp67's as placed (34 ps) and the others' in the same ratio as
# their Liberty delays into 1.5 fF.
set eco_port_hold_margin 0
set eco_port_delay_cells {
    {HB1xp67_ASAP7_75t_R 15}
    {HB2xp67_ASAP7_75t_R 21}
    {HB3xp67_ASAP7_75t_R 27}
    {HB4xp67_ASAP7_75t_R 34}
}

# Slew
# Slew is repaired under the limits with a margin: the slice's ECO without a margin
# left a pin at 320.0 ps against 320 once rerouted (run 012), and with it at
# 301 ps (run 013). The repair judges slew on wires estimated from
# placement, which put the deal nets (an inverter in the north band driving
# the same input of two slices 170 um apart) under the limit. Routed, the
# worst came to 444 ps at SS and 122 pins stayed over 320 (run 019). Nets
# longer than 200 um are cut by repeaters whatever the estimate says. At
# 120 um the repair warned that wires under 203 um gain delay from it, and
# put 1,170 buffers on 640 nets (run 020).
# The ECO's whole reroute lengthens some nets again. In run 027 a placement
# buffer's net of 12 loads over 138 um came to 295 ps on the routed wires,
# took a larger driver, and after the reroute had 8% more wire and 335 ps,
# since its slew is set by the wire and not by the driver. The repair
# therefore works to 20% under the limit on the extracted wires, where it
# cuts such nets with buffers.
set eco_slew_margin 20
set eco_max_wire_length 200

# Clock leaves in the bands longer than twice the cluster diameter are split
# (flow/eco_clock.tcl).
set eco_split_clock_leaves 1

# Setup on port paths
# Delay cells on port paths that miss setup at SS by this margin are made
# smaller while hold at FF keeps the ECO's margin (flow/eco.tcl). The
# margin covers what the ECO's whole reroute takes from these paths (run
# 035: +5.2 ps before it, -15.7 ps after it on in_data[105]).
set eco_port_setup_margin 20
