# jsu_top shift mode

source flow/jsu_top/setup.tcl
set out $::env(OUT_DIR)

# slow-corner timing of the shift paths with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/3_place.shift_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/3_place.shift_hold.txt
set setup_wns [sta::worst_slack -max]
puts "shift: setup wns [format %.1f $setup_wns] ps, hold wns [format %.1f [sta::worst_slack -min]] ps"

# Fail on a setup miss, because the placement repairs setup with scan_en held low and never sees these paths.
if {$setup_wns < 0} {
  error "shift: setup misses by [format %.1f [expr {-$setup_wns}]] ps at the shift clock"
}
