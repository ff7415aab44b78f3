# Design setup

set block $::env(BLOCK)
source flow/libraries.tcl
source flow/$block/settings.tcl

# physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# one corner, the slow one unless a view of another is made
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}

# Start from the netlist or from the stage before.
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
set_dont_use [concat $dont_use_cells $block_dont_use]
set_thread_count $::env(THREADS)
