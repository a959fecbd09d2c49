# ------------------------------------------------------------------
# settings.tcl   top-level layout settings by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set aspect_ratio        1.6
set core_margin         10.08
set cluster_edge        50.0
set cluster_channel     30.0
set cluster_lift        20.0
set interface_band      250.0
set store_channel       120.0
set store_pair_gap      30.0
set macro_halo          5.0

# Utilization of the cells over the core outside the blocks, for the check
set target_utilization  0.52
set layout_growth       0.12

set pin_layers_vertical   {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}
set pin_pitch           2.0
set clock_pin_height    60.0
set south_pin_start     60.0

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set signal_layers       Metal1-TopMetal1
set global_route_layers Metal2-TopMetal1

# Share of each layer's tracks kept from the global router, and of slew
# and capacitance limits kept in hand on routed wires. The top keeps 70%
# of the limits, because weak cells on millimetre wires to the clusters
# were 0.6 ns slower at sign-off than in the flow.
set routing_adjustments {Metal2 0.65 Metal3 0.50 Metal4-TopMetal1 0.15}
set channel_limit       200.0
set channel_adjustments {}
set memory_adjustments  {Metal5 0.6}
set limit_margin        70

# Slew held on the top's data nets in every repair, against 2.5 ns in the
# library: routed wires to the clusters were up to 1.8 times slower at
# sign-off than in the flow
set data_slew_limit     1.0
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

# Narrower TopMetal1 straps between the main ones feed the Metal1 rails,
# so that no rail carries current more than 33.6 um to its via stack. Each
# stays clear of the other net's TopMetal2 spines, which stand on the main
# straps and take out the other net's TopVia2 arrays beneath them.
# Nets and offsets from the VDD strap, in pairs of neighbours.
set feeder_width_tm1    2.0
set feeder_spacing_tm1  2.2
set feeder_straps       {VSS 16.8 VDD 21.0 VDD 54.6 VSS 58.8}

# Rails that end at a memory's halo carry the memories' neighbours, the
# densest loads of the top, and reach only the stacks that the pattern
# happens to put near them. Further feeders go there until no point of such
# a rail lies farther than this from a stack of its net.
set halo_rail_reach     12.0

# TopMetal2 straps across the die, and a spine on every third column
# line through the clusters and the logic
set strap_width_tm2     16.0
set strap_pitch_tm2     60.0
set strap_offset_tm2    20.0
set spine_step          3
set spine_via_pitch     20.0

# Where no cells stand, TopMetal1 straps run east to west and TopMetal2
# columns north to south. Each net takes a third of a layer, which keeps
# both layers under their 70% density limit, and no line reaches the
# 30 um above which the kit asks for slits.
set open_width_tm1      25.0
set open_pitch_tm1      75.6
set column_width        25.0

# TopMetal2 lines over 5 um wide keep 5 um apart beside each other
set wide_space_tm2      5.0

# Top-metal supply shapes other than the taps stay this far from the edges
set edge_clearance      5.0
set north_taps          3
set south_taps          2

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Chains by clock, in the order of their scan ports. Chains 0 to 79 of
# clk each run through one cluster chain, cluster by cluster.
set scan_domains        {clk rest host_clk 1}
set scan_blocks         {u_cluster0 u_cluster1 u_cluster2 u_cluster3}
set scan_block_report   build/hbs_cluster/scan_chains.rpt
set scan_chain_limit    450
set scan_out_buffer     sg13g2_buf_2

# ------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------

# Depth of the channel strip before a memory's pin edge that holds its
# read registers
set read_register_depth 55.0

set placement_density   0.55
set setup_margin        0.05

# Setup slack kept in hand on routed wires, because sign-off extracts them
# with 12% more capacitance at the slow corner than the flow's rules give
set routed_setup_margin 0.70

# ------------------------------------------------------------------
# Clock trunk and trees
# ------------------------------------------------------------------

# The trunk's repeaters stand one step apart on Metal5 at four times and
# TopMetal1 at twice their width, the riser just inside the west edge and
# each leaf repeater just under its cluster's clock pin. Steps of 500 um
# gave a trunk of 2.7 ns, mostly the repeaters' own delay, and steps of
# 2 mm on double-width Metal5 gave edges of 0.47 ns at sign-off.
set trunk_buffer         sg13g2_buf_16
set trunk_step           1500.0
set trunk_widths         {Metal5 0.80 TopMetal1 3.28}
set trunk_spacings       {Metal5 0.42 TopMetal1 3.28}
set trunk_layers         Metal5-TopMetal1
set trunk_riser_offset   20.0
set trunk_leaf_drop      10.0

# The reset spine runs this far under the midline, clear of the trunk
set reset_spine_drop     30.0
set reset_step           500.0

# Top sinks into the clusters' window
set window_tolerance     0.10
set window_delay_limit   20
set window_latest_sink   4.8
set memory_delay_cell    sg13g2_buf_4
set memory_tolerance     0.05
set memory_lead          0.30

set clock_gate_cell      sg13g2_slgcp_1
set gate_group_size      48
set gate_group_span      400.0
set clock_leaf_fanout    8
set clock_leaf_span      300.0
set clock_tree_skew      0.30
set clock_route_stretch  2.0
set clock_slew_aim       0.22
set clock_buffers        {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Clock nets whose loads see a slower edge on the routed tree get a
# stronger driver
set routed_clock_slew    0.20

# The fast corner's extraction at sign-off takes 12% off the flow's wire
# capacitance, which took 0.09 ns of hold from short scan paths
set hold_margin          0.12
set memory_hold_margin   0.10

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Every function cell stands within the spare radius of an island. The
# islands' grid covers the radius less the margin, which is how far an
# island may stand from its grid point.
set spare_radius        200.0
set spare_margin        10.0
# The top's cells are spread thin over a band 1 mm high, so its islands
# are about 2.7% of its function cells against 1.8% in the cluster
set spare_share         {0.010 0.030}
set spare_sample        40.0
set spare_other_clocks  {host_clk}

# Cells of even and odd islands, by kind, and the island's own ties
set spare_cells         {flop sg13g2_sdfrbpq_1 flop sg13g2_sdfrbpq_1 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1
                         nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 inv sg13g2_inv_1
                         mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1 buf sg13g2_buf_4}
set spare_odd_cells     [string map {"a21oi sg13g2_a21oi_1" "o21ai sg13g2_o21ai_1"} $spare_cells]
set spare_ties          {tie_high sg13g2_tiehi tie_low sg13g2_tielo}
