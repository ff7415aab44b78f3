# Fill and final layout

set ::clock_tree_built 1
set stage finish
source flow/setup_corners.tcl

# fillers, with their supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Write the layout before extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
puts "finish: wrote $out/6_final.odb"

# extraction, read back for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}

# reports on extracted wires
report_tree "on extracted wires"
report_stage $out/6_final
report_clock_latency -digits 1 > $out/6_final.latency.txt
check_macro_clocks
check_slvt_share
