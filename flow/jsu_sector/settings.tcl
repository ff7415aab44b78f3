# jsu_sector settings

# synthesis
# Bar the asynchronous-reset flop too, because the partition's reset is synchronous and the flop has no scan twin.
set block_dont_use {DFFASRHQNx1*}
set reset_inputs {rst_n}
set black_boxes {}

# floorplan
set target_utilization 0.52
# The outline is fixed for the release, 112.32 by 89.64 um, so that the top's two partition rows give 2:1.
set die_width 112.32
set die_height 89.64
set side_margin 1.08
set row_height 0.27
set macro_halo 2.0
# The rows between the west column and the bank pair face the pins of both and must be wide enough to take taps.
set bank_channel 14.5
set tap_distance 25
set pin_layer M5
set pin_pitch 0.192

# The fill engine, its visited bitmap and the seed bitmap sit east of the bank pair.
set engine_patterns {u_fill_engine.* u_seed_finder.*}
set engine_reach 50.0

# The frontier-to-visited loop ends at the visited bitmap and closes in one cycle.
set loop_endpoints {u_fill_engine.visited*/D}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_chains 4
set scan_enable scan_en
set scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_exclude {}
set scan_last_exclude {}

# placement
set place_density 0.62

# Setup repair may swap cells to SLVT, which leaks the most, so its share of the cells is held under a quarter.
set slvt_limit 0.25
