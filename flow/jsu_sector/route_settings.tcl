# jsu_sector settings after placement

# corners
set corners {SS FF}
set setup_corner SS

# clock tree
set clock_wire_layer M5
set clock_max_skew 30
set macro_clock_pins {clk wclk rclk}

# timing repair
set setup_margin 5
# Pad hold by 10 ps, because flat timing at the top reads hold inside the partition 4 to 6 ps worse than here.
set hold_margin 10
set slvt_limit 0.25

# routing and fill
# Fill with each threshold's own fillers, because the filler placer matches the implant of the cells beside a gap.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set top_routing_layer M6
