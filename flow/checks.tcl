# Stage checks

set faults {}

# gaps in the constraints
check_setup -verbose > $out/check_setup.txt
set report [read [set handle [open $out/check_setup.txt]]][close $handle]
if {[string trim $report] ne ""} {
  lappend faults "constraints: [lindex [split [string trim $report] \n] 0]"
}

# macros inside the core, on the manufacturing grid, fixed and in an orientation that their LEF allows
set chip [ord::get_db_block]
set core [$chip getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst [$chip getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  set orient [$inst getOrient]
  set symmetry [concat R0 [expr {[$master getSymmetryX] ? {MX} : {}}] [expr {[$master getSymmetryY] ? {MY} : {}}] \
    [expr {[$master getSymmetryX] && [$master getSymmetryY] ? {R180} : {}}] [expr {[$master getSymmetryR90] ? {R90 R270 MXR90 MYR90} : {}}]]
  if {$orient ni $symmetry} {
    lappend faults "macro $name in $orient, which its LEF does not allow"
  }
  foreach other [$chip getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# every supply pin on a net
set open_supply 0
foreach inst [$chip getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [$iterm getNet] eq "")} {
      incr open_supply
      if {$open_supply <= 5} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supply > 5} {
  lappend faults "$open_supply supply pins unconnected in all"
}

foreach fault $faults {
  puts "check: $fault"
}
if {[llength $faults]} {
  error "check: [llength $faults] faults"
}
puts "check: constraints, macros and supplies clean"
