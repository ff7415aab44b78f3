# jsu_top pins

# Return the ports whose names match a pattern, in bus order, the highest bit first.
proc ports_matching {pattern} {
  set names [lmap bterm [$::chip getBTerms] { set name [$bterm getName]; if {[string match $pattern $name]} { set name } else continue }]
  lsort -dictionary -decreasing $names
}

# Place pins along a side, taking two layers in turn and spreading each layer's share evenly over the span.
# A pin that would sit under a strap of the skip layer moves on to the next track clear of it.
proc place_side {pins side layers low high {skip {}}} {
  set die [$::chip getDieArea]
  set count [llength $pins]
  set step [expr {2.0 * ($high - $low) / $count}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % 2}]]
    set along [expr {$low + $step * ($index / 2) + ($index % 2) * $step / 2}]
    if {$layer eq [lindex $skip 0]} {
      lassign $skip -> origin first last
      while {[set offset [expr {fmod($along - $origin + 10 * $::strap_pitch, $::strap_pitch)}]] > $first + $::strap_pitch
             || $offset < $last} {
        set along [expr {$along + 0.064}]
      }
    }
    switch $side {
      west { set location [list 0 $along] }
      east { set location [list [microns [$die xMax]] $along] }
      south { set location [list $along 0] }
      north { set location [list $along [microns [$die yMax]]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "floorplan: %d pins on the %s edge, %.2f to %.2f um" $count $side $low $high]
}

# Keep a margin of one strap pitch inside the spine for the edge pins.
set spine_low [expr {$spine_bottom + $strap_pitch}]
set spine_high [expr {$spine_top - $strap_pitch}]
set m6_straps [list M6 [expr {$core_margin + 0.513}] -0.25 0.65]
set m5_straps [list M5 [expr {$core_margin + 1.38}] -0.15 0.35]

# west: links, resets and scan
set west [concat [ports_matching tower_data*] {tower_valid tower_first rst_n scan_en} [ports_matching scan_in*] [ports_matching scan_out*]]
place_side $west west $edge_layers $spine_low $spine_high $m6_straps

# east: jets and the register bus
set east [concat [ports_matching jet_*] [ports_matching s_axi_*] {axi_rst_n}]
place_side $east east $edge_layers [expr {($spine_low + $spine_high) / 2 - [llength $east] * 0.064}] \
  [expr {($spine_low + $spine_high) / 2 + [llength $east] * 0.064}] $m6_straps

# Put both clocks side by side on M7 at the middle of the clock channel.
set middle [channel_middle $clock_channel]
place_pin -pin_name clk -layer M7 -location [list [expr {$middle - 0.32}] 0] -force_to_die_boundary
place_pin -pin_name axi_clk -layer M7 -location [list [expr {$middle + 0.32}] 0] -force_to_die_boundary

# pass-through, in on the south edge and out on the north edge of the track channel
set left [expr {[column_x $track_channel] + $partition_width + $partition_halo}]
set right [expr {[column_x [expr {$track_channel + 1}]] - $partition_halo}]
place_side [ports_matching trk_in_*] south $crossing_layers $left $right $m5_straps
place_side [ports_matching trk_out_*] north $crossing_layers $left $right $m5_straps

set placed 0
foreach bterm [$chip getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no pin"
  }
  incr placed
}
puts "floorplan: $placed signal pins placed"
