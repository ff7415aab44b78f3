# jsu_top floorplan

source flow/jsu_top/setup.tcl
source flow/scan.tcl

set db [ord::get_db]
set chip [ord::get_db_block]
set dbu [$chip getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# partitions
set partition_master [$db findMaster $partition_cell]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set partitions [concat $north_row $south_row]
foreach name $partitions {
  if {[$chip findInst $name] eq "NULL"} {
    error "floorplan: no partition $name"
  }
}
set found [llength [lmap inst [$chip getInsts] { if {[[$inst getMaster] getName] eq $partition_cell} { set inst } else continue }]]
if {$found != [llength $partitions]} {
  error "floorplan: $found partitions in the netlist, [llength $partitions] in the settings"
}

# standard-cell area with the scan twins
set cell_area 0.0
foreach inst [$chip getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin [scan_twin $master]
  if {$twin ne "" && $twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Count the horizontal wires east of the collector: the links of the east partitions from the netlist, the jet path and register bus from their ports.
set east_partitions [concat [lrange $north_row 2 end] [lrange $south_row 2 end]]
set link_wires 0
foreach name $east_partitions {
  foreach iterm [[$chip findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    if {[[$iterm getMTerm] getName] in {clk scan_en}} continue
    set local 1
    foreach other [$net getITerms] {
      if {[[$other getInst] getName] ne $name} {
        set local 0
      }
    }
    if {!$local} {
      incr link_wires
    }
  }
}
set spine_wires [expr {$link_wires + $path_wires + $bus_wires}]
puts [format "floorplan: %d wires east of the collector (%d partition links, %d jet path, %d register bus)" \
  $spine_wires $link_wires $path_wires $bus_wires]

# Size the channel for the pass-through and round the column pitch up to the strap pitch, so that the straps line up in every column.
set track_bits [llength [lsearch -all -inline [lmap bterm [$chip getBTerms] { $bterm getName }] trk_in_*]]
set channel_need [expr {double($track_bits) / $channel_tracks + 2 * $partition_halo}]
set column_pitch [snap_up [expr {$partition_width + $channel_need}] $strap_pitch]

# Put the partitions' pins on the top's tracks. The pins stand on the tracks of the partition's own die, whose
# tracks start as the top's do, so each partition's x must be a whole number of its pin layer's pitches.
set pin_layers [lsort -unique [lmap mterm [$partition_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName
}]]
if {[llength $pin_layers] != 1} {
  error "floorplan: the partition's signal pins stand on [llength $pin_layers] layers ($pin_layers), not one"
}
set pin_pitch [microns [[[$db getTech] findLayer $pin_layers] getPitch]]
set column_west [expr {[snap_up $core_margin $pin_pitch] - $core_margin}]

# Take each column's origin on the pin tracks at or below its place on the strap pitch. Where the column pitch is an
# odd number of half pin pitches, the columns alternate between two pitches, one pin pitch apart, and the pin order
# of the partition keeps a track clear on both sides of the spine's M5 straps.
proc column_offset {column} {
  expr {floor($column * $::column_pitch / $::pin_pitch + 1e-6) * $::pin_pitch}
}
set channels {}
for {set column 0} {$column < 3} {incr column} {
  lappend channels [expr {[column_offset [expr {$column + 1}]] - [column_offset $column] - $partition_width}]
}
set channel [tcl::mathfunc::min {*}$channels]
puts [format "floorplan: %d pass-through bits need %.2f um of channel, column pitch %.3f um, channels %s um" \
  $track_bits $channel_need $column_pitch [join [lmap width $channels { format %.3f $width }] " "]]
if {[tcl::mathfunc::max {*}$channels] > $channel_limit} {
  error "floorplan: a channel is wider than $channel_limit um"
}
if {$channel < $channel_need} {
  error "floorplan: a channel of $channel um is narrower than the pass-through needs"
}
puts [format "floorplan: partitions %.3f um east of the core edge, on the %s tracks" $column_west $pin_layers]

# Size the spine for its wires and for its cells, whichever is higher, in whole rows.
foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_width [snap_up [expr {[column_offset 3] + $partition_width + $column_west}] $site_width]
set spine_for_wires [expr {$spine_wires / $spine_tracks}]
set spine_for_cells [expr {$cell_area / $spine_utilization / $row_width}]
set spine [snap_up [tcl::mathfunc::max $spine_min $spine_for_wires $spine_for_cells] [expr {2 * $row_height}]]
puts [format "floorplan: cells %.0f um2, spine %.2f um for wires, %.2f um for cells, %.2f um (%d rows)" \
  $cell_area $spine_for_wires $spine_for_cells $spine [expr {round($spine / $row_height)}]]

# Widen the core east of the partitions to the die's aspect. The jet path and the AXI slave take that end, beside their pins.
set core_height [expr {2 * $partition_height + $spine}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [snap_up [expr {max($row_width, $die_aspect * $die_height - 2 * $core_margin)}] $site_width]
puts [format "floorplan: partition rows %.2f um wide, core %.2f um wide for a %.1f:1 die" $row_width $core_width $die_aspect]

# die
set die_width [expr {$core_width + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# scan flops
swap_scan_flops $scan_enable $scan_exclude

# North partitions upright, south ones mirrored, so that every pin edge faces the spine.
set spine_bottom [expr {$core_margin + $partition_height}]
set spine_top [expr {$spine_bottom + $spine}]
proc column_x {column} { expr {$::core_margin + $::column_west + [column_offset $column]} }
proc channel_middle {column} { expr {([column_x $column] + $::partition_width + [column_x [expr {$column + 1}]]) / 2} }
foreach north $north_row south $south_row column {0 1 2 3} {
  place_macro -macro_name $north -location [list [column_x $column] $spine_top] -orientation R0 -exact
  place_macro -macro_name $south -location [list [column_x $column] $core_margin] -orientation MX -exact
}
foreach name $partitions {
  [$chip findInst $name] setPlacementStatus FIRM
}

# Keep the logic out of the channels beside the partitions, so that the spine holds all of it.
# The blockages are soft, because the channels' rows keep their taps and end caps.
for {set column 0} {$column < 3} {incr column} {
  set left [expr {[column_x $column] + $partition_width}]
  set right [column_x [expr {$column + 1}]]
  create_blockage -soft -region [list $left $core_margin $right $spine_bottom]
  create_blockage -soft -region [list $left $spine_top $right [expr {$core_margin + $core_height}]]
}

# taps and end caps, also in the channels
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width 2.0

source flow/jsu_top/pdn.tcl

# Make an inclusive region of the given box that holds the named cells.
proc hold_in_region {name box cells} {
  set region [odb::dbRegion_create $::chip $name]
  lassign [lmap value $box { expr {round($value * $::dbu)} }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "floorplan: region %s holds %d cells in %.1f x %.1f um" $name [llength $cells] \
    [expr {($x1 - $x0) / double($::dbu)}] [expr {($y1 - $y0) / double($::dbu)}]]
}

# Return the instances whose names match a regular expression, and their area with the scan twins.
proc cells_matching {pattern} {
  set cells {}
  set area 0.0
  foreach inst [$::chip getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set master [$inst getMaster]
    lappend cells $inst
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return [list $cells $area]
}

# Put the pass-through stages in the spine at the channel east of the track column, as wide as their area needs.
lassign [cells_matching {^u_passthrough\.}] track_cells track_area
set middle [channel_middle $track_channel]
set half [expr {max($channel, $track_area / $region_density / $spine) / 2}]
hold_in_region passthrough [list [expr {$middle - $half}] $spine_bottom [expr {$middle + $half}] $spine_top] $track_cells
source flow/jsu_top/passthrough.tcl
join_passthrough

# Put the collector at the middle of the spine.
lassign [cells_matching {^u_collector\.}] collector_cells collector_area
set middle [channel_middle $clock_channel]
set half [expr {$collector_area / $region_density / ($spine - 2 * $stream_depth) / 2}]
hold_in_region collector [list [expr {$middle - $half}] [expr {$spine_bottom + $stream_depth}] \
  [expr {$middle + $half}] [expr {$spine_top - $stream_depth}]] $collector_cells

# Put the clk reset synchronizers beside the collector, so that the reset reaches both ends of the spine in one cycle.
lassign [cells_matching {^u_(core|config)_reset\.}] reset_cells reset_area
set reset_east [expr {$middle - $half - 1.0}]
set centre [expr {($spine_bottom + $spine_top) / 2}]
hold_in_region resets [list [expr {$reset_east - 5.0}] [expr {$centre - 2.5}] $reset_east [expr {$centre + 2.5}]] $reset_cells

# Put the stream register of each partition beside its tower pins, its bits counted by the partition's ports.
set ports [lmap mterm [$partition_master getMTerms] { $mterm getName }]
set stream_bits [llength [lsearch -all $ports tower_data*]]
set class_bits [llength [lsearch -all $ports cfg_seed_class*]]
set stream_cells [dict create]
set stream_area [dict create]
foreach inst [$chip getInsts] {
  set name [$inst getName]
  if {[regexp {^u_tower_dist\.sector_data\\?\[(\d+)\\?\]} $name -> bit]} {
    set sector [expr {$bit / $stream_bits}]
  } elseif {[regexp {^u_tower_dist\.sector_(?:seed|grow)_class\\?\[(\d+)\\?\]} $name -> bit]} {
    set sector [expr {$bit / $class_bits}]
  } elseif {![regexp {^(?:u_tower_dist\.sector_(?:valid|first)|sector_rst_n)\\?\[(\d+)\\?\]} $name -> sector]} {
    continue
  }
  set master [$inst getMaster]
  dict lappend stream_cells $sector $inst
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[dict exists $stream_area $sector]} {
    set area [expr {$area + [dict get $stream_area $sector]}]
  }
  dict set stream_area $sector $area
}
foreach name $partitions {
  set sector [string range $name [string length u_sector_] end]
  set inst [$chip findInst $name]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {![string match tower_data* [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] ok x y
    lappend xs [microns $x]
  }
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set middle [expr {($west + $east) / 2}]
  set half [expr {max($east - $west, [dict get $stream_area $sector] / $region_density / $stream_depth) / 2}]
  if {$name in $north_row} {
    set box [list [expr {$middle - $half}] [expr {$spine_top - $stream_depth}] [expr {$middle + $half}] $spine_top]
  } else {
    set box [list [expr {$middle - $half}] $spine_bottom [expr {$middle + $half}] [expr {$spine_bottom + $stream_depth}]]
  }
  hold_in_region stream_$sector $box [dict get $stream_cells $sector]
}

source flow/jsu_top/pins.tcl

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

set out $::env(OUT_DIR)
write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
write_verilog $out/2_floorplan.v
puts "floorplan: wrote $out/2_floorplan.odb"
