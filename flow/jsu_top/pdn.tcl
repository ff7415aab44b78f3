# jsu_top power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6 in the spine and channels, as in the partition
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Line the M5 straps up with the partition's own, because its pins keep clear of those.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.38
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# Put five groups of M7 straps on each partition and none in the channels, which the pass-through and clocks cross
# on M7: two VSS straps and two VDD straps a group, each 0.608 um, under the deck's widest M7 of 0.64 um. The drop
# analysis feeds a partition's current in at the middle of each of its M6 supply pins, so one group stands astride
# the partitions' centre line, the VSS straps west of it and the VDD straps east.
set m7_pitch [expr {$column_pitch / 5}]
set m7_width 0.608
set m7_gap 0.256
set m7_space 0.2
set core_west [expr {[[$chip getCoreArea] xMin] / double($dbu)}]
set centres [lmap inst [$chip getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  set box [$inst getBBox]
  expr {fmod(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $core_west, $m7_pitch)}
}]
# Columns on alternating pitches stand up to a pin pitch apart on the M7 pitch, well inside a strap's width.
set spread [expr {[tcl::mathfunc::max {*}$centres] - [tcl::mathfunc::min {*}$centres]}]
if {$spread > 0.1} {
  error "pdn: the partitions' centres spread over $spread um of the M7 pitch"
}
set centres [list [expr {([tcl::mathfunc::max {*}$centres] + [tcl::mathfunc::min {*}$centres]) / 2}]]
# Each add_pdn_stripe lays a VSS strap and then a VDD strap; the inner pair first, then the outer.
foreach half [list [expr {($m7_gap + $m7_width) / 2}] [expr {($m7_gap + $m7_width) / 2 + $m7_width + $m7_space}]] {
  set offset [expr {fmod([lindex $centres 0] - $half + $m7_pitch, $m7_pitch)}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {2 * $half - $m7_width}] -pitch $m7_pitch \
    -offset $offset
}

# M8 and M9 over the whole die, VDD and VSS in turn every 2.7 um, with the supply pins on the M9 straps under the bumps
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$strap_pitch / 2 - 1.6}] -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$strap_pitch / 2 - 1.6}] -pitch $strap_pitch -offset 2.0

# Space the V6 and V8 cuts wider than pdngen's default, which breaks the kit's via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions, joined from their M6 supply pins to the M7 straps above
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_cell \
  -halo [lrepeat 4 $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
