# jsu_top port budgets

set core [at_mean_arrival clk]
set bus [at_mean_arrival axi_clk]

# west towers
set_input_delay {*}$core -max 420 [get_ports tower_*]
set_input_delay {*}$core -min 0 [get_ports tower_*]

# east jets
set_input_delay {*}$core -max 500 [get_ports jet_ready]
set_input_delay {*}$core -min 0 [get_ports jet_ready]
set_output_delay {*}$core -max 500 [get_ports {jet_data* jet_valid jet_last}]
set_output_delay {*}$core -min 0 [get_ports {jet_data* jet_valid jet_last}]

# east register bus
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$bus -max 1000 $axi_inputs
set_input_delay {*}$bus -min 0 $axi_inputs
set_output_delay {*}$bus -max 1000 $axi_outputs
set_output_delay {*}$bus -min 0 $axi_outputs

# south to north pass-through
set_input_delay {*}$core -max 470 [get_ports trk_in_*]
set_input_delay {*}$core -min 0 [get_ports trk_in_*]
set_output_delay {*}$core -max 470 [get_ports trk_out_*]
set_output_delay {*}$core -min 0 [get_ports trk_out_*]

# scan ports, 30% of the core period outside
set scan_budget [expr {0.30 * $clk_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Bound the asynchronous resets by one core period into their synchronizers, and drop their hold checks.
# Both are asserted at any time and released through two flops, so only the bound on the wire matters.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports axi_rst_n] $clk_period
set_false_path -hold -from [get_ports axi_rst_n]
