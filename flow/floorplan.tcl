# Floorplan stage

source flow/setup.tcl
source flow/$block/floorplan.tcl

# Check the supply of every cell and SRAM.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

set out $::env(OUT_DIR)
write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
write_verilog $out/2_floorplan.v
puts "floorplan: wrote $out/2_floorplan.odb"
