# jsu_top global route

source flow/jsu_top/setup.tcl
set out $::env(OUT_DIR)

# Remove the last report, because the router writes none when nothing overflows.
file delete -force $out/4_congestion.rpt
global_route -guide_file $out/4_groute.guide -congestion_report_file $out/4_congestion.rpt -allow_congestion -verbose

# slow-corner setup on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $out/4_groute.setup.txt
puts "groute: setup wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
set_case_analysis 0 [get_ports $scan_enable]
puts "groute: functional setup wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"

write_db $out/4_groute.odb
puts "groute: wrote $out/4_groute.odb"
