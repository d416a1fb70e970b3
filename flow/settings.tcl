# vmem flow settings

# Floorplan
set core_utilization 0.48
set core_size {1847.04 2404.08}
set core_margin_side 10.0
set core_margin_edge 60.0
set keepout_size 200.0
set band_width 520.0
set channel_height 130.0
set channel_min_height 60.0
set macro_halo 4.0
set fence_density 0.3
set mouth_length 40.0
set mouth_density 50

# Power grid
set rail_width 0.44
set strap_tm1_width 6.0
set strap_tm1_pitch 75.6
set strap_m5_width 2.0
set strap_m5_pitch 25.2
set bar_width 20.0
set bar_gap 5.0
set tap_width 10.0
set tap_vss_offset 40.0
set taps_north {0.2 0.5 0.8}
set taps_south {0.35 0.65}

# Routing
set signal_layers Metal2-TopMetal1

# Placement
# At 0.6 the hub packed the band's middle and left its Metal2 to pin
# access, so the vertical crossbar wires overflowed there.
set place_density 0.45
# One percent of the logic instances, with room for the clock tree, gate
# copies and buffers that come after the groups are made. With gate copies
# the logic instances grew by 30% from placement to the end (run 025), so
# 1.2% at placement left 412 spares for 43,695 instances.
set spare_share 0.015
set spare_radius 150.0

# Scan
set scan_chains 10
set scan_domains {core_clk {0 1 2 3 4 5 6 7} dma_clk {8} ring_clk {9}}

# Clock trunk
# The core clock's pin lies on the south edge, over 1 mm from most of its
# sinks, so a trunk of strong repeaters carries it to their centre.
set clock_trunks {core_clk}
set clock_trunk_cell sg13g2_buf_16
# Three repeaters about 490 um apart put the tap 0.9 ns earlier than five
# about 300 um apart (core clock at the slow corner, clock tree stage).
set clock_trunk_spacing 500.0
set clock_trunk_layers Metal4-Metal5
set clock_trunk_scale 2

# Clock trees
# The cell library's fanout limit of 8 holds on clock nets too, so the
# leaf clusters take at most 8 sinks. The hub holds about 1,930 registers
# in 0.65 mm2 (x 0 to 500 um, y 600 to 1,900 um of the core), 336 um2 each,
# so 8 of them fill a square of 52 um on a side.
set cts_root_cell sg13g2_buf_16
# Weak leaves and inverters cost least power: with buffers of drive 4 and
# up only, the core tree took 11.5 mW against 8.5 at the same arrival.
set cts_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set cts_cluster_size 8
set cts_cluster_diameter 50.0
# Tree cells up to 600 um apart: at 150 um the tree below the tap took 11 to
# 15 levels of two to four loads, and the padding behind the gates put the
# core registers at 2.69 ns; at 600 um they arrived at 1.93 ns on the same
# placement.
set cts_buffer_distance 600.0
# Each macro port's clock lead over its DOUT registers aimed at by the tree
# step; the clock report fails a routed lead under 0.02 ns
set macro_lead_aim(slow) 0.10
set macro_lead_aim(fast) 0.05

# Timing repair
# The SRAM inputs need up to 1.05 ns of hold at the slow corner, and a
# margin of 0.1 ns leaves room for the extracted wires.
set setup_margin 0.05
set hold_margin 0.1
# The repair after routing extracts both corners as sign-off does, so its
# margins cover only metal fill and the nets that it routes again.
set corner_cap_scale {slow 1.12 fast 0.88}
# The repair after routing aims every path at this setup slack. Detailed
# routing took run 039's worst path from +0.649 ns at global route to
# -0.500 ns, and the repair aimed at setup_margin ended at +0.222 ns (sign-off
# +0.238), short of the release target of +0.347 ns, with the write
# crossbar's one-drive gates on bank 6's data pins. Aimed at 0.45 ns on the
# same routed layout (trial run 041) it ended at +0.507 ns (sign-off
# +0.694) for 0.14 mW more.
set eco_setup_margin 0.45
set eco_slew_margin 10
set eco_cap_margin 10
set eco_hold_margin 0.05
set pin_buffer_cell sg13g2_buf_8
# Longest way from an input pin to a load of its port net, in um
set port_wire_limit 100.0
# Each round's routing can push a few new macro pins over the fast
# corner's slew limit of 0.38 ns; three rounds left one pin 10 ps over on
# release 1.2's sources built by the full flow.
set eco_rounds 5
# Passes that route the nets of the router's markers again
set eco_reroute_passes 3
# Longest gap in um between a repair buffer and the buffer that is its
# only load, for the repair after routing to take it out
set series_buffer_gap 10.0

# Routing
# Pin access takes much of Metal2 and Metal3 in the rows, but a cut of
# two thirds there starves the band's vertical crossbar wires.
set route_adjustments {Metal2-Metal3 0.3 Metal4-TopMetal1 0.15}
set route_congestion_iterations 100
set route_iterations 40
set antenna_cell sg13g2_antennanp
set antenna_margin 15

# Decap and fill
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
