# jsu_top functional mode

# core clock
set clk_period 1039.6
create_clock -name clk -period $clk_period [get_ports clk]

# Create axi_clk on its own port at twice the core period with aligned rising edges, and time it with clk.
# Every crossing is then one core period, the nearest pair of edges, with no exception.
set axi_period [expr {2 * $clk_period}]
create_clock -name axi_clk -period $axi_period -waveform [list 0 $clk_period] [get_ports axi_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Time every crossing with 50 ps more uncertainty, either way, because the chip may leave that much skew between
# the clk and axi_clk pins (a lag of axi_clk takes it from the hold of clk to axi_clk and the setup of axi_clk to
# clk, a lead from the other two). The hand-off constraints carry the same bound.
set pin_skew 50
foreach {from to} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -setup [expr {30 + $pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
}

# The flow leaves scan_en free, so that the shift paths get hold repair.
if {![info exists ::env(SDC_SCAN_FREE)]} {
  # Hold scan_en low, because the shift paths belong to the shift mode.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Keep setup repair off the scan enable's wires, because scan_en is held at 0 in this mode and only changes in
  # the shift mode, whose constraints time it at 10 ns. Its hold checks stay.
  set_false_path -setup -from [get_ports scan_en]
}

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
