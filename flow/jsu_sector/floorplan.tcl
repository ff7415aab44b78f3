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
set column_height [expr {2 * $bank_height}]

# Take the core width from the side margins, and keep the table's channel wide enough for rows with taps.
set site_width 0.054
set core_width [snap [expr {$die_width - 2 * $side_margin}] $site_width]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
if {$bank_channel < 14.0} {
  error "floorplan: bank channel of $bank_channel um is narrower than the 14 um rows that get taps"
}

# Count the keep-out of the arrangement: a column on the west edge, a back-to-back pair and the table in the
# south-east corner, each with its halo on the edges that face the core.
set exposed [expr {($column_height + $bank_width) + (2 * $column_height + 2 * $bank_width) + ($table_height + $table_width)}]
set keepout [expr {($bank_width + $macro_halo) * ($column_height + $macro_halo)
  + (2 * $bank_width + 2 * $macro_halo) * ($column_height + $macro_halo)
  + ($table_width + $macro_halo) * ($table_height + $macro_halo)}]

# Size the core for the target utilization with taps, in an even number of rows, with equal margins north and south.
set die_rows [expr {round($die_height / $row_height)}]
set taps 0
for {set round 0} {$round < 3} {incr round} {
  set core_area [expr {($cell_area + $taps * $tap_area) / $target_utilization + $keepout}]
  set exact_rows [expr {$core_area / $core_width / $row_height}]
  set rows [expr {2 * round($exact_rows / 2)}]
  if {$rows > $die_rows} {
    error "floorplan: $exact_rows rows wanted, the die holds $die_rows"
  }
  set core_height [expr {$rows * $row_height}]
  set taps [expr {$rows * (int(ceil($core_width / $tap_distance)) + 2)}]
}
set core_margin [expr {($die_rows - $rows) / 2 * $row_height}]
puts [format "floorplan: %d flops, cells %.1f um2, about %d taps, SRAMs with halos %.1f um2, %.1f um of exposed macro edge" \
  $flops $cell_area $taps $keepout $exposed]
puts [format "floorplan: core %.3f x %.3f um, %d rows for %.1f, margins %.2f um east and west, %.2f um north and south" \
  $core_width $core_height $rows $exact_rows $side_margin $core_margin]
if {$core_height < $column_height + 2 * $macro_halo} {
  error "floorplan: core of $core_height um is lower than the bank columns"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $core_margin [expr {$side_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flops
swap_scan_flops $scan_enable $scan_exclude

# Put a macro's M4 pins on the M4 tracks. The pins lie one track above the origin, so the origin goes on the
# 0.048 um grid, moved into the core by less than a track where the core edge is off that grid.
set m4_pitch 0.048
proc on_grid {y inward} {
  set steps [expr {$y / $::m4_pitch}]
  if {$inward eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  expr {$steps * $::m4_pitch}
}

# Find the register files, the frontier queue's two banks first and the tower map's four after them.
set banks {}
foreach name [lsort [lmap inst [$chip getInsts] { if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { $inst getName } else continue }]] {
  lappend banks [$chip findInst $name]
}
if {[llength $banks] != 6} {
  error "floorplan: [llength $banks] register files, 6 expected"
}
set table [lindex [lmap inst [$chip getInsts] { if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { set inst } else continue }] 0]

# Stand the table in the south-east corner with its pins facing west, so that its read data, on the lowest 12 um
# of the pin edge, ends beside the cluster_data pins.
set core_west $side_margin
set core_east [expr {$side_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set table_x [expr {$core_east - $table_width}]
place_macro -macro_name [$table getName] -location [list $table_x [on_grid $core_margin up]] -orientation R0 -exact

# Stand one column on the west edge and a back-to-back pair east of it, all three flush with the north edge. The
# west column and the pair's west half face a channel between them, where the loader writes the tower map; the
# pair's east half faces the fill engine, which has the core east of the pair to itself.
# The router leaves corner-spacing errors at a bank's M4 pins unless its pin edge sits at the right place on the
# 0.144 um common pitch of the M3 and M5 tracks: 0.080 um for pins facing east, as on the west edge, and 0.136 um
# for pins facing west. The pair's halves therefore stand 0.072 um apart.
set access_pitch 0.144
proc edge_on_access {x residue} {
  expr {ceil(($x - $residue) / $::access_pitch - 1e-6) * $::access_pitch + $residue}
}
# A bank draws its supply from the M5 straps that cross its M4 supply bars (0.048 um to 8.312 um across it), and one
# whose second strap pair runs off the bars' end dropped 0.9% where the others dropped 0.55%. Move the pair east
# in steps of the common pitch until both halves lie under two whole pairs of straps, as flow/pdn.tcl lays them.
set strap_offset 0.3
set strap_span 0.312
set strap_pitch 5.4
proc straps_over {x} {
  set count 0
  for {set strap [expr {$::core_west + $::strap_offset}]} {$strap < $x + $::bank_width} {set strap [expr {$strap + $::strap_pitch}]} {
    if {$strap >= $x + 0.1 && $strap + $::strap_span <= $x + $::bank_width - 0.1} {
      incr count
    }
  }
  return $count
}
set pair_x [edge_on_access [expr {$core_west + $bank_width + 2 * $macro_halo + $bank_channel}] 0.136]
for {set step 0} {$step < 40} {incr step} {
  set east_half [expr {[edge_on_access [expr {$pair_x + 2 * $bank_width}] 0.080] - $bank_width}]
  if {[straps_over $pair_x] >= 2 && [straps_over $east_half] >= 2} break
  set pair_x [expr {$pair_x + $access_pitch}]
}
if {[straps_over $pair_x] < 2 || [straps_over $east_half] < 2 || [straps_over $core_west] < 2} {
  error "floorplan: no place for the pair under two strap pairs"
}
set engine_west [expr {$east_half + $bank_width + $macro_halo}]
if {$table_x - $macro_halo - $engine_west < 14.0} {
  error "floorplan: no room for the fill engine between the pair and the table"
}
set columns [list [list $core_west MY] [list $pair_x R0] [list $east_half MY]]

# Give the frontier queue's banks the pair's east half, and the tower map's banks the channel.
set slots {{2 0} {2 1} {0 0} {1 0} {0 1} {1 1}}
foreach bank $banks slot $slots {
  lassign $slot column level
  lassign [lindex $columns $column] x orient
  set y [on_grid [expr {$core_top - ($level + 1) * $bank_height}] down]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient -exact
}
foreach macro [concat $banks [list $table]] {
  $macro setPlacementStatus FIRM
}
puts [format "floorplan: west column at %.3f, pair at %.3f and %.3f, table at %.3f um; bank channel %.2f um, fill engine %.2f um wide beside the table" \
  $core_west $pair_x $east_half $table_x [expr {$pair_x - $core_west - $bank_width - 2 * $macro_halo}] \
  [expr {$table_x - $macro_halo - $engine_west}]]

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

# Put the signal pins in one order on the south edge, ending at the table's halo, so that cluster_data is nearest
# the table's read data, and keep them clear of the M5 straps of this grid and of the top's spine.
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
set east_limit [expr {$table_x - $macro_halo}]
set x [expr {$track_offset + [snap [expr {$east_limit - 1.0 - $span}] $track_pitch]}]
if {$x < $core_west} {
  error "floorplan: the pins start at x $x, west of the core"
}
foreach pin $pins {
  while {fmod($x - $side_margin, $strap_pitch) > 0.1 && fmod($x - $side_margin, $strap_pitch) < 0.85} {
    set x [expr {$x + $track_pitch}]
  }
  if {$x > $east_limit} {
    error "floorplan: pin $pin at x $x lies under the table's halo"
  }
  place_pin -pin_name $pin -layer $pin_layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}
puts "floorplan: [llength $pins] pins on $pin_layer along the south edge, ending at x [format %.3f [expr {$x - $pin_pitch}]] um"
