# jsu_top scan chains by clock

# Return the clock port that reaches a pin, through clock gates and buffers, or an empty string.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL" || $input eq ""} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || $input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order flops in a snake by columns of the given width, south to north and back.
# Columns suit the low, wide spine: the chain then crosses each column once, where rows would cross the strip once a row.
proc snake_order {flops width} {
  set step [expr {round($width * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set columns [dict create]
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 0] / $step}] $flop
  }
  set ordered {}
  set flip 0
  foreach column [lsort -integer [dict keys $columns]] {
    lappend ordered {*}[lsort -integer -index 1 {*}[expr {$flip ? "-decreasing" : ""}] [dict get $columns $column]]
    set flip [expr {!$flip}]
  }
  lmap flop $ordered { lindex $flop 2 }
}

# Stitch the scan flops into chains by clock, and by clock gate within each chain. The chains of one clock share its flops equally, each in its own strip of x.
proc stitch_clock_chains {inputs outputs clocks last_exclude column_width} {
  set block [ord::get_db_block]
  set by_clock [dict create]
  foreach clock [lsort -unique $clocks] {
    dict set by_clock $clock {}
  }
  foreach inst [$block getInsts] {
    if {![string match SDFHx* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $by_clock $clock]} {
      error "scan: flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend by_clock $clock [list $x $y $inst]
  }

  # split each clock's flops into strips by x, one a chain
  set chains {}
  dict for {clock flops} $by_clock {
    set count [llength [lsearch -all $clocks $clock]]
    set total [llength $flops]
    if {$total < $count} {
      error "scan: $total scan flops on $clock for $count chains"
    }
    set flops [lsort -integer -index 0 $flops]
    set strip 0
    foreach chain [lsearch -all $clocks $clock] {
      set first [expr {$strip * $total / $count}]
      set last [expr {($strip + 1) * $total / $count - 1}]
      set ordered {}
      set groups [clock_groups [lrange $flops $first $last] 0]
      foreach group $groups {
        lappend ordered {*}[snake_order $group $column_width]
      }
      puts "scan: chain $chain takes [llength $groups] clock groups"

      # Keep a synchronizer's first stage off the end of a chain.
      set turns [llength $ordered]
      while {$turns > 0 && [matches_any [[lindex $ordered end] getName] $last_exclude]} {
        set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
        incr turns -1
      }
      dict set chains $chain $ordered
      incr strip
    }
  }

  # wire each chain from its input port through the flops to its output port
  for {set chain 0} {$chain < [llength $inputs]} {incr chain} {
    set input [lindex $inputs $chain]
    set output [lindex $outputs $chain]
    set flops [dict get $chains $chain]
    set net [port_net $input]
    foreach inst $flops {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        [$inst findITerm QN] connect $net
      }
    }

    # Take the output off its tie cell, which the RTL holds it at until the chains exist.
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
    puts "scan: chain $input to $output on [lindex $clocks $chain] with [llength $flops] flops"
  }
}
