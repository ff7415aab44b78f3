# Scan insertion by database edits

# Return the SDFH twin of a plain rising-edge flop, or an empty string.
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

# Tell whether a name matches one of the patterns.
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Return the net of a port, made if the netlist left the port without one.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap every plain flop for its scan twin, with the scan enable on SE.
proc swap_scan_flops {enable exclude} {
  set block [ord::get_db_block]
  set enable_net [port_net $enable]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "" || $twin eq "NULL"} continue
    set name [$inst getName]
    if {[matches_any $name $exclude]} {
      incr kept
      continue
    }
    # Remake the flop under its own name, because the twin has more pins than a swap allows.
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL" && $net ne ""} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, $kept left out"
  return $swapped
}

# Return the clock gate that drives a flop's clock, through buffers and inverters, or the clock net's name.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || $input eq ""} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return ""
}

# Split flops {x y inst} by clock gate, the groups in order of their mean position along the given index.
# A chain then joins flops of different gates only once a group, because the tree balances gated against free
# branches coarsely and each such link otherwise needs hold buffers.
proc clock_groups {flops index} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_group [lindex $flop 2]] $flop
  }
  set keyed {}
  dict for {group members} $groups {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop $index]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }
}

# Order flops {x y inst} in a snake by rows, south to north, alternating west and east.
proc row_snake {flops} {
  set ordered {}
  set row {}
  set row_y ""
  set flip 0
  foreach flop [lsort -integer -index 1 $flops] {
    set y [lindex $flop 1]
    if {$row_y ne "" && $y != $row_y} {
      lappend ordered {*}[lsort -integer -index 0 {*}[expr {$flip ? "-decreasing" : ""}] $row]
      set flip [expr {!$flip}]
      set row {}
    }
    set row_y $y
    lappend row $flop
  }
  lappend ordered {*}[lsort -integer -index 0 {*}[expr {$flip ? "-decreasing" : ""}] $row]
  return $ordered
}

# Stitch the scan flops into chains of equal length, each in its own vertical strip, by clock group and snaking by rows.
proc stitch_scan_chains {inputs outputs last_exclude} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFHx* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set count [llength $inputs]
  set total [llength $flops]
  if {$total < $count} {
    error "scan: $total scan flops for $count chains"
  }

  # strips by x, then rows by y
  set flops [lsort -integer -index 0 $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set ordered {}
    set groups [clock_groups [lrange $flops $first $last] 1]
    foreach group $groups {
      lappend ordered {*}[row_snake $group]
    }
    puts "scan: chain $chain takes [llength $groups] clock groups"

    # Keep a synchronizer's first stage off the end of a chain.
    set index [expr {[llength $ordered] - 1}]
    while {$index > 0 && [matches_any [[lindex $ordered end 2] getName] $last_exclude]} {
      set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
      incr index -1
    }
    lappend chains [lmap flop $ordered { lindex $flop 2 }]
  }

  # wire each chain from its input port through the flops to its output port
  foreach chain $chains input $inputs output $outputs {
    set net [port_net $input]
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        [$inst findITerm QN] connect $net
      }
    }
    set bterm [$block findBTerm $output]
    set old [$bterm getNet]
    if {$old ne "NULL" && $old ne ""} {
      $bterm disconnect
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $bterm connect $net
    puts "scan: chain $input to $output with [llength $chain] flops"
  }
  return $chains
}
