# ------------------------------------------------------------------
# settings.tcl   hash cluster layout settings by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set aspect_ratio        1.5
set target_utilization  0.52

# Cell area that placement repair, the clock tree and hold repair add to
# the scan netlist, as a share of it
set layout_growth       0.12

set core_margin         {7.56 7.56 7.68 7.68}
set macro_halo          5.0
# The memory channel is 40 um wider than the 80 um that its registers
# need, because about 540 wires leave it through its east mouth on Metal3
# and Metal5. At 100 um the global route runs short of free tracks there.
set sram_channel        120.0
set pin_strip_gap       20.0
set pin_corner_gap      10.0
set pin_layers          {Metal2 Metal4}
set pin_pitch           0.96

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set signal_layers       Metal1-Metal5
set global_route_layers Metal2-Metal5

# Share of each layer's tracks kept from the global router, most on the
# layers that carry the pins and the rails' vias, and less in the memory
# channel, which holds few cells. Slew and capacitance limits keep a
# share in hand on routed wires.
set routing_adjustments {Metal2 0.65 Metal3 0.50 Metal4-Metal5 0.15}
set channel_limit       200.0
set channel_adjustments {Metal3 0.20}
set limit_margin        15
set antenna_cell        sg13g2_antennanp
set antenna_margin      30
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set rail_width          0.44
set strap_width_tm1     2.2
set strap_pitch_tm1     75.6
set strap_offset_tm1    13.6
set macro_strap_width   2.0
set macro_strap_pitch   20.0
set macro_strap_offset  4.0

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Chains by clock, and the cell that drives a scan output
set scan_domains        {clk rest}
set scan_blocks         {}
set scan_chain_limit    450
set scan_out_buffer     sg13g2_buf_2

# ------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------

# Depth of the channel strip before a memory's pin edge that holds its
# read registers
set read_register_depth 35.0

# Every held memory pin gets a tie cell of its own, because the design
# repair splits a tie shared by two pins 5.6 um apart once more.
set memory_tie_span     0.0

set placement_density   0.62
set setup_margin        0.05

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

set clock_leaf_fanout   8
set clock_leaf_span     300.0
set clock_tree_skew     0.30
set clock_slew_aim      0.22

# Hold slack left at register inputs, and the further margin at the
# memories' inputs for their 1 ns hold time
set hold_margin         0.03
set memory_hold_margin  0.10

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Every function cell stands within the spare radius of an island. The
# islands' grid covers the radius less the margin, which is how far an
# island may stand from its grid point.
set spare_radius        150.0
set spare_margin        15.0
set spare_share         {0.010 0.025}
set spare_sample        40.0
set spare_other_clocks  {}

# Cells of even and odd islands, by kind, and the island's own ties
set spare_cells         {flop sg13g2_sdfrbpq_1 flop sg13g2_sdfrbpq_1 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1
                         nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 inv sg13g2_inv_1
                         mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1 buf sg13g2_buf_4}
set spare_odd_cells     [string map {"a21oi sg13g2_a21oi_1" "o21ai sg13g2_o21ai_1"} $spare_cells]
set spare_ties          {tie_high sg13g2_tiehi tie_low sg13g2_tielo}
