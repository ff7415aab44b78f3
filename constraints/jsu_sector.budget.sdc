# jsu_sector port budgets

# outside share of the period
set outside_share 0.30
set budget [expr {$outside_share * $clk_period}]
set outside [at_mean_arrival clk]

# inputs
set inputs [get_ports {rst_n tower_* cfg_* cluster_ready scan_en scan_in*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# outputs
set outputs [get_ports {cluster_data* cluster_valid cluster_end cluster_status* scan_out*}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
