# jsu_sector floorplan

set db [ord::get_db]
set chip [ord::get_db_block]
set dbu [$chip getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc snap {value step} { expr {round($value / $step) * $step} }

# standard-cell area with the scan twins
source flow/scan.tcl
set cell_area 0.0
set flops 0
foreach inst [$chip getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin [scan_twin $master]
  if {$twin ne "" && $twin ne "NULL"} {
    set master $twin
    incr flops
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# SRAM sizes, the table turned by R90
set bank_master [$db findMaster fakeregfile_128x64]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set table_master [$db findMaster fakeram7_64x256]
set table_width [microns [$table_master getHeight]]
set table_height [microns [$table_master getWidth]]
set column_height [expr {3 * $bank_height}]

# Cap the width so that the middle of the core lies within reach of every bank.
set site_width 0.054
set reach [expr {sqrt($engine_reach ** 2 - ($bank_height / 2) ** 2)}]
set widest [snap [expr {2 * ($bank_width + $reach) - 4.0}] $site_width]

# Size the core for the target utilization with taps, in an even number of rows, from the widest core down.
# A strip under 14 um between the table and a column gets no rows, because it would get no tap, and counts with the halos.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
set core_width $widest
while 1 {
  set strip [expr {($core_width - $table_width) / 2 - $bank_width - 2 * $macro_halo}]
  set keepout [expr {2 * ($bank_width + $macro_halo) * ($column_height + $macro_halo)
    + ($table_width + 2 * $macro_halo) * ($table_height + $macro_halo)}]
  if {$strip < 14.0} {
    set keepout [expr {$keepout + 2 * max($strip, 0) * ($table_height + $macro_halo)}]
  }
  set taps 0
  for {set round 0} {$round < 3} {incr round} {
    set core_area [expr {($cell_area + $taps * $tap_area) / $target_utilization + $keepout}]
    set rows [expr {2 * int(ceil($core_area / $core_width / $row_height / 2))}]
    set core_height [expr {$rows * $row_height}]
    set taps [expr {$rows * (int(ceil($core_width / $tap_distance)) + 2)}]
  }
  if {$core_height >= $column_height + $macro_halo || $strip < 0} break
  set core_width [expr {$core_width - 10 * $site_width}]
}
puts [format "floorplan: %d flops, cells %.1f um2, about %d taps, SRAMs with halos %.1f um2" $flops $cell_area $taps $keepout]
puts [format "floorplan: core %.3f x %.3f um, %d rows, %.1f um strips beside the table" $core_width $core_height $rows $strip]

if {$core_height < $column_height + $macro_halo} {
  error "floorplan: core of $core_height um is lower than the bank columns"
}

# Leave a margin of four rows between core and die, so that the straps end short of the pins.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flops
swap_scan_flops $scan_enable $scan_exclude

# Stack the banks in two columns flush with the west, east and north edges, pins facing inward.
# Banks of the frontier queue take the top slots, nearest the fill engine's far corner, and tower-map banks the rest.
set banks {}
foreach name [lsort [lmap inst [$chip getInsts] { if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { $inst getName } else continue }]] {
  lappend banks [$chip findInst $name]
}
if {[llength $banks] != 6} {
  error "floorplan: [llength $banks] register files, 6 expected"
}
set core_top [expr {$margin + $core_height}]
set east_x [expr {$margin + $core_width - $bank_width}]
foreach bank $banks slot {0 1 2 3 4 5} {
  set level [expr {$slot / 2}]
  set y [expr {$core_top - ($level + 1) * $bank_height}]
  if {$slot % 2 == 0} {
    place_macro -macro_name [$bank getName] -location [list $margin $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$bank getName] -location [list $east_x $y] -orientation R0 -exact
  }
}

# Put the cluster table at the middle of the north edge, turned so that its pins face the south pin edge.
set table [lindex [lmap inst [$chip getInsts] { if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { set inst } else continue }] 0]
set table_x [snap [expr {$margin + ($core_width - $table_width) / 2}] $site_width]
place_macro -macro_name [$table getName] -location [list $table_x [expr {$core_top - $table_height}]] -orientation R90 -exact
foreach macro [concat $banks [list $table]] {
  $macro setPlacementStatus FIRM
}

# Hold the fill engine and the seed bitmap in a region under the table, within reach of every bank.
set engine_cells {}
set engine_area 0.0
foreach inst [$chip getInsts] {
  if {[matches_any [$inst getName] $engine_patterns]} {
    lappend engine_cells $inst
    set master [$inst getMaster]
    set engine_area [expr {$engine_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set region_top [expr {$core_top - $table_height - 2 * $macro_halo}]
set region_bottom [expr {$core_top - $column_height + $engine_margin}]
set region_half [expr {$engine_area / $engine_density / ($region_top - $region_bottom) / 2}]
set middle [expr {$margin + $core_width / 2}]
set region [odb::dbRegion_create $chip engine]
odb::dbBox_create $region [expr {round(($middle - $region_half) * $dbu)}] [expr {round($region_bottom * $dbu)}] \
  [expr {round(($middle + $region_half) * $dbu)}] [expr {round($region_top * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region engine]
foreach inst $engine_cells {
  $group addInst $inst
}
puts [format "floorplan: %d engine cells of %.0f um2 in a region %.1f um wide" [llength $engine_cells] $engine_area [expr {2 * $region_half}]]

# taps and end caps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14.0

source flow/pdn.tcl

# Put the signal pins in one order on the south edge, between the bank columns and clear of the M5 straps.
proc bus_bits {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set pins [concat [bus_bits scan_in 4] {scan_en rst_n tower_first tower_valid} [bus_bits tower_data 96] \
  [bus_bits cfg_seed_class 2] [bus_bits cfg_grow_class 2] {clk cluster_ready cluster_valid cluster_end} \
  [bus_bits cluster_status 8] [bus_bits cluster_data 160] [bus_bits scan_out 4]]
if {[llength $pins] != [llength [$chip getBTerms]] - 2} {
  error "floorplan: [llength $pins] pins in the order, [expr {[llength [$chip getBTerms]] - 2}] signal ports"
}
set track_offset 0.012
set track_pitch 0.048
set strap_pitch 5.4
set span [expr {[llength $pins] * $pin_pitch * $strap_pitch / ($strap_pitch - 0.75)}]
set x [expr {$track_offset + [snap [expr {$margin + ($core_width - $span) / 2}] $track_pitch]}]
set west_limit [expr {$margin + $bank_width + $macro_halo}]
set east_limit [expr {$margin + $core_width - $bank_width - $macro_halo}]
foreach pin $pins {
  while {fmod($x - $margin, $strap_pitch) > 0.1 && fmod($x - $margin, $strap_pitch) < 0.85} {
    set x [expr {$x + $track_pitch}]
  }
  if {$x < $west_limit || $x > $east_limit} {
    error "floorplan: pin $pin at x $x lies beside a bank column"
  }
  place_pin -pin_name $pin -layer $pin_layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}
puts "floorplan: [llength $pins] pins on $pin_layer along the south edge"
