# Reduction engine: settings of the ECO on the routed database
#
# Sign-off timed hold on paths from input ports about 22 ps worse at FF than
# the flow's two-corner session did on the same database (run 018: rst_n
# into pin_rst_n_reg at -30.9 ps against the flow's -8.7; out_ready into
# the result FIFO SRAMs' chip and write enables at -28.4 ps), while the
# paths between registers agreed. Those endpoints have setup slack to spare
# at SS (the SRAM enables +106 ps, run 018), so they get 15 ps more margin
# than the ECO's hold margin, in HB4xp67 cells of 34 ps each at FF. At SS
# the flow timed those setup paths 118 ps worse than sign-off, and the cell
# gives about 72 ps there: with a margin of 25, two cells on each SRAM
# enable took the flow's setup slack to -157 ps, which sign-off would have
# read as about -39.
set eco_port_hold_margin 15
set eco_port_delay_cell HB4xp67_ASAP7_75t_R
set eco_port_delay_step 34

# Slew is repaired to 5% under the limits: the slice's ECO without a margin
# left a pin at 320.0 ps against 320 once rerouted (run 012), and with it at
# 301 ps (run 013). At the top the deal nets reached 485 ps (run 018).
set eco_slew_margin 5
