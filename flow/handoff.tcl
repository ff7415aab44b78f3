# Hand-off views of one level, corner and mode

set block $::env(BLOCK)
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT_DIR)
file mkdir $out
source flow/libraries.tcl
source flow/$block/settings.tcl

# physical views, with the partition's abstract at the top
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set block_libs {}
if {[info exists ::env(VIEWS_DIR)]} {
  read_lef $::env(VIEWS_DIR)/$partition_cell.lef
  [[ord::get_db] findMaster $partition_cell] setSymmetryX
  set block_libs [list $::env(VIEWS_DIR)/${partition_cell}_$corner.lib]
}
foreach lib [concat [corner_libs $corner] $block_libs] {
  read_liberty $lib
}
read_db $::env(FROM_DB)

# Read the constraints with the tree built, so that the port budgets follow it, and the routed wires.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Write the timing view where asked, from constraints without drivers, and the mode's constraints otherwise.
if {[info exists ::env(SDC_NO_DRIVERS)]} {
  write_timing_model -library_name ${block}_$corner $out/${block}_$corner.lib
  puts "handoff: wrote $out/${block}_$corner.lib"
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$block.lef
    puts "handoff: wrote $out/$block.lef"
  }
} else {
  write_sdc -no_timestamp -digits 4 $out/$block.$mode.sdc
  puts "handoff: wrote $out/$block.$mode.sdc"
}
