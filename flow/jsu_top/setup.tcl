# jsu_top setup with the partition views

set block $::env(BLOCK)
set views $::env(VIEWS_DIR)
source flow/libraries.tcl
source flow/$block/settings.tcl

# physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $views/$partition_cell.lef]] {
  read_lef $lef
}

# Let the partition be mirrored about the x axis, as the south row needs, because its abstract states no symmetry.
[[ord::get_db] findMaster $partition_cell] setSymmetryX

# slow corner, the partition's view last
foreach lib [concat [corner_libs SS] [list $views/${partition_cell}_SS.lib]] {
  read_liberty $lib
}

if {[info exists ::env(FROM_DB)]} {
  read_db $::env(FROM_DB)
  set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
  read_verilog $::env(NETLIST)
  link_design $block
}

# constraints and wires
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which the grid's drop analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use [concat $dont_use_cells $block_dont_use]
set_thread_count $::env(THREADS)
