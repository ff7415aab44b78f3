# jsu_top scan shift mode

# Run both clocks at the shift period, rising together, so that each chain shifts on one edge.
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $clk_period [get_ports axi_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Hold scan_en high, because every flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# drivers and loads
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  source constraints/jsu_top.drive.sdc
}
set_load 3 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
source constraints/jsu_top.ports.sdc
