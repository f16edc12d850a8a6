# Reduction slice: flow settings by stage

# Libraries
set sram_masters {fakeram_256x128 fakeram7_256x32}

# Floorplan
# The outline is sized so that the routed database lands at the target.
# Cell area grows from the scan netlist to routing by the clock tree,
# repair and hold buffers. The slice grew 10% (run 012), and with 16%
# allowed it came out at 51.7%. Taps and end caps take about half a point
# of the core.
set target_utilization 53.0
set cell_growth 0.10
set tap_allowance 0.005
set core_margin_x 0.864
set core_margin_y 1.08
set macro_halo 2.0
set middle_logic_width 20.0
set sram_orientation {0 MY 1 R0 2 MY 3 R0}
set state_sram_orientation MY
set pin_layers {M4 M5}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set min_row_width 14.0

# Grid
set supply_pin_layer M6

# Placement
set place_density 0.62
set place_routability 1
set picture_width 900

# Spare cells
# A cluster of the mix goes in every region of the grid whose rows are at
# least 15% free. Each entry gives a kind, its cell, the count and the tie
# of its inputs. The pitch keeps an AO22 or NAND2 detour within the
# specification's 100 ps at SS, and the delay cell gives a new register
# stage into an SRAM pin its 50 ps of hold with the cluster's buffers.
set spare_pitch 20.0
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

# Routing
set min_routing_layer M2
set min_clock_layer M4
set route_adjustment 0.25
set max_routing_layer M6
