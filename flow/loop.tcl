# Frontier-to-visited loop slack of one corner

# Read the constraints with the tree built when the layout is routed, as sign-off does.
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
}
source flow/setup.tcl
set out $::env(OUT_DIR)
file mkdir $out

if {[info exists ::env(SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  set wires "extracted, propagated clocks"
} else {
  estimate_parasitics -placement
  set wires "placement estimate, ideal clocks"
}

# Setup is judged at the slow corner and hold at the fast one.
set check [expr {$corner eq "FF" ? "min" : "max"}]
set report $out/loop_$corner.txt
report_checks -path_delay $check -to [get_pins $loop_endpoints] -group_path_count 5 -digits 1 > $report
set slack [tcl::mathfunc::min {*}[lmap pin [get_pins $loop_endpoints] { get_property $pin slack_$check }]]
set handle [open $report a]
puts $handle "loop: $check slack [format %.1f $slack] ps at $corner over [llength [get_pins $loop_endpoints]] endpoints, $wires"
close $handle
puts "loop: $check slack [format %.1f $slack] ps at $corner ($wires)"
