# jsu_top stage checks

set faults {}

# Gaps in the constraints, but for the reset inputs, which set_max_delay alone bounds.
check_setup -verbose > $out/check_setup.txt
set report [read [set handle [open $out/check_setup.txt]]][close $handle]
set gap ""
foreach line [split $report \n] {
  if {[string trim $line] eq ""} continue
  if {[string match Warning:* $line]} {
    set gap $line
    if {![string match "*missing set_input_delay*" $gap]} {
      lappend faults "constraints: $gap"
    }
  } elseif {[string match "*missing set_input_delay*" $gap] && [string trim $line] ni $reset_inputs} {
    lappend faults "constraints: [string trim $line] has no input delay"
  }
}

# partitions inside the core, on the manufacturing grid, fixed, in an orientation that their LEF allows, and apart
set chip [ord::get_db_block]
set core [$chip getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set blocks [lmap inst [$chip getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $blocks {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "partition $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "partition $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "partition $name is not fixed"
  }
  set allowed [concat R0 [expr {[$master getSymmetryX] ? {MX} : {}}] [expr {[$master getSymmetryY] ? {MY} : {}}] \
    [expr {[$master getSymmetryX] && [$master getSymmetryY] ? {R180} : {}}]]
  if {[$inst getOrient] ni $allowed} {
    lappend faults "partition $name in [$inst getOrient], which its LEF does not allow"
  }
  foreach other $blocks {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend faults "partition $name overlaps [$other getName]"
    }
  }
}

# every supply pin on a net
set open_supply 0
foreach inst [$chip getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [$iterm getNet] eq "")} {
      incr open_supply
    }
  }
}
if {$open_supply} {
  lappend faults "$open_supply supply pins unconnected"
}

foreach fault $faults {
  puts "check: $fault"
}
if {[llength $faults]} {
  error "check: [llength $faults] faults"
}
puts "check: constraints, partitions and supplies clean"
