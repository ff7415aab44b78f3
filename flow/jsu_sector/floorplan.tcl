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

# SRAM sizes, the table upright
set bank_master [$db findMaster fakeregfile_128x64]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set table_master [$db findMaster fakeram7_64x256]
set table_width [microns [$table_master getWidth]]
set table_height [microns [$table_master getHeight]]
set column_height [expr {3 * $bank_height}]

# Return the centre height of the lowest M4 signal pin of a macro, from its origin.
proc m4_pin_centre {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  microns [tcl::mathfunc::min {*}$centres]
}

# Tell whether the M4 pins of a macro with its origin at this height lie on the M4 tracks.
# The pins are 24 nm high, one track wide, so the router reaches none that lies between two tracks.
set m4_offset 0.012
set m4_pitch 0.048
proc pins_on_track {master y} {
  set miss [expr {fmod($y + [m4_pin_centre $master] - $::m4_offset, $::m4_pitch)}]
  expr {abs($miss) < 0.001 || abs($miss - $::m4_pitch) < 0.001}
}

# Take the width that the top's column pitch leaves, and check that the middle of the core lies within reach of every bank.
set site_width 0.054
set margin [expr {4 * $row_height}]
set core_width [snap [expr {$die_width - 2 * $margin}] $site_width]
set reach [expr {sqrt($engine_reach ** 2 - ($bank_height / 2) ** 2)}]
set widest [expr {2 * ($bank_width + $reach) - 4.0}]
if {$core_width > $widest} {
  error "floorplan: core of $core_width um is wider than the $widest um that keeps every bank within reach"
}

# Size the core for the target utilization with taps, in an even number of rows.
# A strip under 14 um between the table and a column gets no rows, because it would get no tap, and counts with the halos.
# The row count is the one nearest the target that puts the SRAMs, flush with the north edge, on the M4 tracks.
# A column may end less than its halo above the south edge, where the halo only blocks the lowest rows beside it.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
set strip [expr {($core_width - $table_width) / 2 - $bank_width - 2 * $macro_halo}]
set keepout [expr {2 * ($bank_width + $macro_halo) * ($column_height + $macro_halo)
  + ($table_width + 2 * $macro_halo) * ($table_height + $macro_halo)}]
if {$strip < 14.0} {
  set keepout [expr {$keepout + 2 * max($strip, 0) * ($table_height + $macro_halo)}]
}
set taps 0
for {set round 0} {$round < 3} {incr round} {
  set core_area [expr {($cell_area + $taps * $tap_area) / $target_utilization + $keepout}]
  set exact_rows [expr {$core_area / $core_width / $row_height}]
  set rows ""
  set nearest 1e9
  for {set candidate [expr {2 * int(floor($exact_rows / 2)) - 4}]} {$candidate <= $exact_rows + 6} {incr candidate 2} {
    set top [expr {$margin + $candidate * $row_height}]
    if {![pins_on_track $bank_master [expr {$top - $bank_height}]] || ![pins_on_track $table_master [expr {$top - $table_height}]]} continue
    if {abs($candidate - $exact_rows) < $nearest} {
      set rows $candidate
      set nearest [expr {abs($candidate - $exact_rows)}]
    }
  }
  if {$rows eq ""} {
    error "floorplan: no row count near $exact_rows puts the SRAM pins on the M4 tracks"
  }
  set core_height [expr {$rows * $row_height}]
  set taps [expr {$rows * (int(ceil($core_width / $tap_distance)) + 2)}]
}
puts [format "floorplan: %d flops, cells %.1f um2, about %d taps, SRAMs with halos %.1f um2" $flops $cell_area $taps $keepout]
puts [format "floorplan: core %.3f x %.3f um, %d rows for %.1f, %.1f um strips beside the table" $core_width $core_height $rows $exact_rows $strip]

if {$core_height < $column_height} {
  error "floorplan: core of $core_height um is lower than the bank columns"
}
if {$strip < 0} {
  error "floorplan: core of $core_width um leaves no room between the table and the bank columns"
}

# Leave a margin of four rows between core and die, so that the straps end short of the pins.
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

# Stand the cluster table at the middle of the north edge, mirrored so that its pin edge faces east.
# Turned by R90 its M4 pins would face south, where the M4 obstruction over the whole macro leaves them no access.
set table [lindex [lmap inst [$chip getInsts] { if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { set inst } else continue }] 0]
set table_x [snap [expr {$margin + ($core_width - $table_width) / 2}] $site_width]
place_macro -macro_name [$table getName] -location [list $table_x [expr {$core_top - $table_height}]] -orientation MY -exact
foreach macro [concat $banks [list $table]] {
  $macro setPlacementStatus FIRM
}

# Check that every M4 pin of the SRAMs lies on an M4 track.
set m4_grid [$chip findTrackGrid [[$db getTech] findLayer M4]]
set m4_tracks [lsort -integer [$m4_grid getGridY]]
set off_track 0
foreach macro [concat $banks [list $table]] {
  set master [$macro getMaster]
  set origin [lindex [$macro getLocation] 1]
  set flipped [expr {[$macro getOrient] in {MX R180}}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$flipped} {
          set centre [expr {[$master getHeight] - $centre}]
        }
        if {[lsearch -sorted -integer $m4_tracks [expr {$origin + $centre}]] < 0} {
          incr off_track
        }
      }
    }
  }
}
if {$off_track} {
  error "floorplan: $off_track SRAM pins lie between the M4 tracks"
}
puts "floorplan: every SRAM pin on an M4 track"

# The fill engine and the seed bitmaps are placed without a region, because the placer closes a region to every cell
# outside its group, clock buffers and the engine's unnamed logic included, and cells then pile up along its edges.
# check_floorplan.py holds the engine's centre within reach of every bank.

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
