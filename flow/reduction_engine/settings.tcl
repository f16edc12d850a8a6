# Reduction engine: flow settings by stage

# Libraries
set sram_masters {fakeram7_128x64 fakeram7_64x256}

# Floorplan
# The strip is measured between die edges. The slice outline is solved for
# these numbers, so the center column comes out near its nominal width.
set strip_aspect 5.0
set west_margin 18.0
set channel_width 8.0
set max_channel_width 12.0
set center_width 90.0
set min_center_width 84.0
set north_band 16.0
set south_band 22.0
set core_margin_x 0.864
set core_margin_y 1.08
set macro_halo 2.0
set fifo_orientation {0 MY 1 R0}
set bitmap_orientation R0
set pin_layers {M4 M5}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set min_row_width 14.0

# Grid
set supply_pin_layer M9

# Placement
set place_density 0.60
# The abstract blocks M1 to M6 over the slices, so the placer's congestion
# estimate counts most of the strip as overflowed whatever it does. The
# bands are judged by the global router instead.
set place_routability 0
set picture_width 1600

# Spare cells
# A cluster of the mix goes in every region of the grid whose rows are at
# least 15% free. Each entry gives a kind, its cell, the count and the tie
# of its inputs. The pitch keeps an AO22 or NAND2 detour within the
# specification's 100 ps at SS, and the delay cell gives a new register
# stage into an SRAM pin its 50 ps of hold with the cluster's buffers.
set spare_pitch 22.0
set spare_min_free 0.15
set spare_mix {
    inverter INVx2_ASAP7_75t_R 2 low
    buffer BUFx4_ASAP7_75t_R 1 low
    nand NAND2x1_ASAP7_75t_R 2 high
    nor NOR2x1_ASAP7_75t_R 2 low
    aoi AOI22x1_ASAP7_75t_R 1 high
    oai OAI22x1_ASAP7_75t_R 1 low
    mux AO22x1_ASAP7_75t_R 1 low
    xor XOR2x2_ASAP7_75t_R 1 low
    flop SDFHx1_ASAP7_75t_R 1 low
    fast_buffer BUFx4_ASAP7_75t_L 1 low
    fast_nand NAND2x1_ASAP7_75t_L 1 high
    delay HB4xp67_ASAP7_75t_R 1 low
}

# Long nets
# Deal nets reach two slices 170 um apart, and the estimate from placement
# put them under the slew limit, but routed they reached 444 ps at SS (run
# 019). An unbuffered wire on M4 or M5 (about 20 ohm and 0.18 fF per um)
# takes about 0.9 RC of slew, 130 ps at 200 um and 290 ps at 300 um, so
# nets are cut by repeaters every 200 um, which leaves the driver 200 ps of
# the 320 ps limit.
set max_wire_length 200

# Slew at global route
# A deal net under 200 um keeps its INVx2 driver, which the estimate from
# placement held under the limit. On the global route's layers 51 such
# pins stayed 5 to 27 ps over 320 ps after repair at global route (run
# 023), so that repair works to 10% under the limit.
set grt_slew_margin 10
# repair_design judges slew on wires that it estimates from placement again,
# so the global route stage and the ECO also size drivers by the timer's
# slew on the session's own wires, to 10% under the limit
# (flow/slew_resize.tcl). On run 023's extracted top this took 94 drivers
# (mostly INVx2 to INVx3) and left no pin over the limit but three scan
# chain nets driven by a slice, which no size of a driver reaches.
set slew_resize_margin 10

# Guides
# The detailed router takes the guides of one full global route in a stage
# of its own (flow/guides.tcl), since the incremental round after the
# repairs gave other guides from run to run (run 032).
set guides_stage 1

# Scan enable tree
set fanout_buffer BUFx4_ASAP7_75t_R
set fanout_limit 24

# Clock tree
# LVT buffers keep the insertion delay short. Clusters stay within one
# lane's width, so a leaf buffer serves the flops of one lane.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30

# Repair after the tree
# Hold is repaired with a margin for the block's own flat timing at the top
# (4 to 6 ps worse than alone) and the extraction after routing.
set setup_margin 10
set hold_margin 15

# Setup into the slices
# The slice's timing model read the reset input 49.5 ps better than flat
# timing did (run 024: +14.8 ps against -34.7 ps on core_rst_n_reg into
# u_slice0). Its arcs are single figures taken at an ideal input edge, and
# the top drove that pin with a 103 ps edge into the slice's 157 ps hold
# cell. Repair therefore takes the slices' clock pins with 70 ps more setup
# uncertainty than the SDC's 30 ps. Every other slice input had 159 ps or
# more to spare on the model, so only the reset paths are touched.
set slice_clock_setup_uncertainty 100

# Routing
set min_routing_layer M2
set min_clock_layer M4
set route_adjustment 0.25
set max_routing_layer M7
