# Clock tree stage

set stage cts
source flow/setup_corners.tcl

# tree
# The SRAMs' clock pins stay on the clock, because the builder gives each a buffer of its own, timed to the flops' mean.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree "after the tree"
check_macro_clocks

# timing repair, setup at the slow corner and hold at the fast one
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_tree "after repair"
report_stage $out/4_cts
check_macro_clocks
check_slvt_share

write_db $out/4_cts.odb
write_def $out/4_cts.def
puts "cts: wrote $out/4_cts.odb"
