# Timing view and abstract of one corner

source flow/setup.tcl
set out $::env(OUT_DIR)
file mkdir $out

estimate_parasitics -placement
write_timing_model -library_name ${block}_$corner $out/${block}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$block.lef
}
puts "views: wrote $out/${block}_$corner.lib"
