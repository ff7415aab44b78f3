# jsu_sector port budgets

# Give the cluster link more of the period outside, because the collector sits at the spine's centre and the
# outer partitions' links cross up to a quarter of the die to reach it. The scan ports likewise cross the top
# from its west edge. The flat run gives the share that each group uses at all eight placements.
set outside_share [dict create tower 0.30 cfg 0.30 reset 0.30 cluster 0.55 cluster_ready 0.45 scan 0.55]
set outside [at_mean_arrival clk]

# inputs
foreach {group ports} {reset rst_n tower tower_* cfg cfg_* cluster_ready cluster_ready scan {scan_en scan_in*}} {
  set budget [expr {[dict get $outside_share $group] * $clk_period}]
  set_input_delay {*}$outside -max $budget [get_ports $ports]
  set_input_delay {*}$outside -min 0 [get_ports $ports]
}

# outputs
foreach {group ports} {cluster {cluster_data* cluster_valid cluster_end cluster_status*} scan scan_out*} {
  set budget [expr {[dict get $outside_share $group] * $clk_period}]
  set_output_delay {*}$outside -max $budget [get_ports $ports]
  set_output_delay {*}$outside -min 0 [get_ports $ports]
}
