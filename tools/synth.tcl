# Synthesis of one level

set block $::env(BLOCK)
set out $::env(OUT_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# slow corner, with the SRAM views last because the first library sets the units
source flow/libraries.tcl
source flow/$block/settings.tcl
read_liberty {*}[corner_libs SS]
set_dont_use [concat $dont_use_cells $block_dont_use]

# wires of the kit
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
flow_source $platform/setRC.tcl

# Keep every register of the RTL under its own name and polarity, so that the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_reset_inputs $reset_inputs
set_design_rules -same_polarity -keep_tap_names
set_tie_cells -per_port
set_port_buffer -none

set boxes {}
foreach box $black_boxes {
  lappend boxes -blackbox $box
}
read_rtl -top $block -ignore_assertions {*}$boxes {*}$::env(RTL_FILES)
link_design $block

# Keep instantiated clock gates, also those that are always open.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
puts "synth: wrote $out/synth.v"
