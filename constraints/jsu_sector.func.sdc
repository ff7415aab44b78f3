# jsu_sector functional mode

# core clock
set clk_period 1039.6
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The flow leaves scan_en free, so that the shift paths get hold repair.
if {![info exists ::env(SDC_SCAN_FREE)]} {
  # Hold scan_en low, because the shift paths belong to the shift mode.
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs twice as much, because their Liberty is a typical view only.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# design rules
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# drivers and loads
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  source constraints/jsu_sector.drive.sdc
}
set_load 3 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
source constraints/jsu_sector.budget.sdc
