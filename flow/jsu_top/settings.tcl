# jsu_top settings

# synthesis
# The reset synchronizers assert asynchronously, so the top keeps the asynchronous-reset flop; it joins no chain.
set block_dont_use {}
set reset_inputs {rst_n axi_rst_n}
set black_boxes {jsu_sector}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# partitions, west to east in each row
set partition_cell jsu_sector
set north_row {u_sector_0 u_sector_2 u_sector_4 u_sector_6}
set south_row {u_sector_1 u_sector_3 u_sector_5 u_sector_7}
set partition_halo 1.08

# floorplan
set row_height 0.27
set core_margin 1.08
set strap_pitch 5.4
set channel_limit 12.0
set spine_min 60.0
set die_aspect 2.0
set spine_utilization 0.5
set tap_distance 25

# Wires that cross the spine east of the collector besides the partition links: the jet path's inputs and the register bus.
set path_wires 235
set bus_wires 136

# Usable tracks per um: 80% of M4 and M6 for the spine, less the M6 straps, and of M5 and M7 for a channel, less the M5 straps.
set spine_tracks 26.0
set channel_tracks 27.0

# The pass-through crosses the south row in the channel east of column 2, the clocks rise in the channel east of column 1.
set track_channel 2
set clock_channel 1
set region_density 0.5
set stream_depth 5.4

# pins
set edge_layers {M4 M6}
set crossing_layers {M5 M7}

# scan: chains 8 to 10 on clk, chain 11 on axi_clk
set scan_enable scan_en
set scan_inputs {scan_in[8] scan_in[9] scan_in[10] scan_in[11]}
set scan_outputs {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}
set scan_clocks {clk clk clk axi_clk}
set scan_exclude {}
set scan_last_exclude {}
set scan_column 5.4

# placement
set place_density 0.7
