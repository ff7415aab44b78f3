# Flat timing of jsu_top and its partitions

set out $::env(OUT_DIR)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
file mkdir $out

# Run a session for each corner and mode, as many at once as there are threads, and fail if any fails.
if {![info exists ::env(FLAT_CORNER)]} {
  set limit 3600
  if {[info exists ::env(FLAT_TIMEOUT)]} {
    set limit $::env(FLAT_TIMEOUT)
  }
  set slots 1
  if {[info exists ::env(THREADS)]} {
    set slots $::env(THREADS)
  }
  set waiting {}
  foreach corner {SS FF} {
    foreach mode {func shift} {
      lappend waiting [list $corner $mode]
      file delete -force $out/${corner}_$mode.result
    }
  }
  set sessions $waiting
  set running 0
  set failed 0

  proc start {} {
    global waiting running limit out
    set waiting [lassign $waiting next]
    lassign $next corner mode
    set command [list env FLAT_CORNER=$corner FLAT_MODE=$mode THREADS=1 timeout $limit \
      [info nameofexecutable] -no_init -exit [info script]]
    set pipe [open "|$command 2>@1"]
    set log [open $out/${corner}_$mode.log w]
    fconfigure $pipe -blocking 0
    fileevent $pipe readable [list finish $pipe $log $corner $mode]
    incr running
    puts "flat: ${corner}_$mode started"
  }

  # Copy a session's output to its log, and when it ends, show its own lines and start the next.
  proc finish {pipe log corner mode} {
    global running failed waiting out
    set text [read $pipe]
    puts -nonewline $log $text
    if {![eof $pipe]} return
    close $log
    fconfigure $pipe -blocking 1
    if {[catch {close $pipe}] || ![file exists $out/${corner}_$mode.result]} {
      incr failed
    }
    set handle [open $out/${corner}_$mode.log]
    foreach line [split [read $handle] \n] {
      if {[string match "flat:*" $line]} {
        puts $line
      }
    }
    close $handle
    incr running -1
    if {[llength $waiting]} {
      start
    }
  }

  while {$running < $slots && [llength $waiting]} {
    start
  }
  while {$running} {
    vwait running
  }

  set lines [list [format "%-6s %-6s %9s %10s %9s %10s %8s %8s %13s" corner mode setup_wns setup_tns hold_wns hold_tns \
    failing failing unconstrained] [format "%-6s %-6s %9s %10s %9s %10s %8s %8s %13s" {} {} ps ps ps ps setup hold endpoints]]
  foreach session $sessions {
    lassign $session corner mode
    if {[file exists $out/${corner}_$mode.result]} {
      set handle [open $out/${corner}_$mode.result]
      lappend lines [string trimright [read $handle]]
      close $handle
    } else {
      lappend lines [format "%-6s %-6s session failed, see %s" $corner $mode $out/${corner}_$mode.log]
    }
  }
  set handle [open $out/summary.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  puts "flat: $failed of [llength $sessions] sessions failed, summary in $out/summary.txt"
  exit [expr {$failed ? 1 : 0}]
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set session ${corner}_$mode
set prefix $out/$session

proc stop {text} {
  puts "flat: $::session: $text"
  exit 1
}

# inputs
set top_netlist $::env(TOP_NETLIST)
set partition_netlist $::env(PARTITION_NETLIST)
set partition_spef $::env(PARTITION_SPEF)
set top_spef ""
if {[info exists ::env(TOP_SPEF)]} {
  set top_spef $::env(TOP_SPEF)
}
if {$top_spef eq "" && !$estimate} {
  stop "no SPEF of the top; set FLAT_ESTIMATE=1 to time the top without wires, as an estimate"
}
set sdc constraints/jsu_top.$mode.sdc
foreach file [concat [list $top_netlist $partition_netlist $partition_spef $sdc] $top_spef] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}
source flow/libraries.tcl
source flow/jsu_top/settings.tcl

# Liberty of the corner, the SRAMs' typical views included
suppress_msg 1212
file mkdir $prefix.liberty
foreach lib [corner_libs $corner] {
  # Read the clock gates from a copy without the condition on their falling-only arc. With scan_en holding
  # a gate open in shift mode, the condition disables the default arc too, so no rising edge would pass.
  if {[string match *_SEQ_* [file tail $lib]]} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set lib $prefix.liberty/[file tail $lib]
      set handle [open $lib w]
      puts -nonewline $handle $text
      close $handle
    }
  }
  read_liberty $lib
}

# Check that only the partition's netlist defines the partition.
foreach {file wanted} [list $partition_netlist 1 $top_netlist 0] {
  set handle [open $file]
  set count [regexp -all -line "^\\s*module\\s+$partition_cell\\M" [read $handle]]
  close $handle
  if {$count != $wanted} {
    stop "$file defines $partition_cell $count times, $wanted wanted"
  }
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design jsu_top

# Check that every cell has a view, but the fillers and taps, which have no timing.
set masters [dict create]
foreach cell [get_cells -hierarchical *] {
  dict set masters [get_property $cell ref_name] 1
}
foreach master [dict keys $masters] {
  if {$master ne $partition_cell && ![regexp {^(FILLER|TAPCELL|DECAP)} $master]
      && [get_lib_cells -quiet */$master] eq ""} {
    stop "no Liberty for $master"
  }
}

set partitions [concat $north_row $south_row]
set placed [get_cells -quiet -filter "ref_name == $partition_cell" *]
if {[llength $placed] != [llength $partitions]} {
  stop "[llength $placed] instances of $partition_cell, [llength $partitions] wanted"
}
foreach instance $partitions {
  if {[get_property -quiet [get_cells -quiet $instance] ref_name] ne $partition_cell} {
    stop "$instance is no instance of $partition_cell"
  }
}
puts "flat: $session: [llength $partitions] copies of $partition_cell in jsu_top"

# Read the top's SPEF before the partitions', because the last file read for a boundary net replaces
# the top's part of it, while a partition's port net adds its own part.
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}
puts "flat: $session: parasitics read"

# Check that every driver with a load is annotated. An estimate needs only the partitions' own nets, as the
# top's nets and those across the partitions' edges lack the top's part.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    return [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0}]
  }
  if {$pin eq ""} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set handle [open $prefix.annotation.txt w]
puts $handle $annotation
close $handle
set missing 0
set partial 0
set dangling 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part ne "" ? "partial" : "missing"}]
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> driver]} {
    continue
  }
  set inside [expr {[lindex [split $driver /] 0] in $partitions}]
  if {$estimate && ($section eq "partial" || !$inside)} {
    continue
  }
  if {$section eq "partial"} {
    incr partial
  } elseif {[has_loads $driver]} {
    incr missing
    if {$missing <= 5} {
      puts "flat: $session: no parasitics for $driver"
    }
  } else {
    incr dangling
  }
}
puts "flat: $session: $missing drivers with loads and no parasitics, $partial partly annotated, $dangling without loads left out"
if {$missing || $partial} {
  stop "the SPEF does not annotate the design, see $prefix.annotation.txt"
}

# Give every input an ideal edge in an estimate, because the top's clock ports there may drive every register without a tree.
if {$estimate} {
  set ::env(SDC_NO_DRIVERS) 1
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
puts "flat: $session: constraints read, clocks propagated"

# derates as sign-off sets them, and twice as much on the SRAMs, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [get_lib_cells [lmap name $macro_names { string cat */ $name }]]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

if {[info exists ::env(THREADS)]} {
  sta::set_thread_count $::env(THREADS)
}

# worst paths, and the worst that cross a partition's edge
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $prefix.setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $prefix.hold.txt
set edge_pins [get_pins -of_objects [get_cells $partitions]]
report_checks -path_delay max -through $edge_pins -group_path_count 20 -digits 1 > $prefix.edge_setup.txt
report_checks -path_delay min -through $edge_pins -group_path_count 20 -digits 1 > $prefix.edge_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.txt

with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set handle [open $prefix.unconstrained.txt w]
puts $handle $unconstrained
close $handle
set loose 0
if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained -> loose] && ![regexp {^\s*$} $unconstrained]} {
  error "flat: $session: the unconstrained endpoints cannot be read"
}

# Leave out input ports that drive nothing. The timer lists them, but they are no endpoints.
foreach line [split $unconstrained \n] {
  if {[regexp {^\s+(\S+)$} $line -> name] && [get_ports -quiet $name] ne ""
      && [get_property [get_ports $name] direction] eq "input" && ![has_loads $name]} {
    incr loose -1
  }
}

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]

# Name the partition port that each failing path crosses, so that it can be traced to the partition's budget.
proc partition_of {pin} {
  set head [lindex [split [get_full_name $pin] /] 0]
  expr {$head in $::partitions ? $head : ""}
}
foreach {side label} {max setup min hold} {
  set crossings [dict create]
  set shown 0
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set pins [[$end path] pins]
    set endpoint [get_full_name [lindex $pins 0]]
    set slack [sta::time_sta_ui [$end slack]]
    set ports {}
    foreach later [lrange $pins 0 end-1] earlier [lrange $pins 1 end] {
      set from [partition_of $earlier]
      set to [partition_of $later]
      if {$from eq $to} continue
      foreach {instance pin direction} [list $from $earlier out $to $later in] {
        if {$instance eq ""} continue
        set port [get_full_name [get_nets -of_objects $pin]]
        if {[get_pins -quiet $port] ne ""} {
          lappend ports "$port ($direction)"
          dict incr crossings [regsub {\[\d+\]$} [lindex [split $port /] 1] {}]
        }
      }
    }
    if {[llength $ports] && [incr shown] <= 20} {
      puts [format "flat: %s: %s %.1f ps at %s crosses %s" $session $label $slack $endpoint [join $ports ", "]]
    }
  }
  dict for {port count} $crossings {
    puts "flat: $session: $count failing $label paths cross $partition_cell port $port"
  }
}

# Partition port groups at every instance, against the budget set. The set gives the outside a share of the
# period on each group of ports, counted from the mean clock arrival at the partition's registers, and nothing on
# hold. The margin is what the flat layout leaves of that budget: launch at the late and capture at the early mean
# on setup, the other way round on hold, with the uncertainties that the constraints set.
set handle [open constraints/jsu_sector.budget.sdc]
set text [read $handle]
close $handle
if {![regexp -line {^set outside_share \[dict create ([^\]]*)\]$} $text -> pairs]} {
  stop "constraints/jsu_sector.budget.sdc sets no outside_share"
}
set shares [dict create {*}$pairs]
set period [get_property [get_clocks clk] period]
set setup_uncertainty 30.0
set hold_uncertainty 8.0
proc port_group {name direction} {
  set base [regsub {\[\d+\]$} $name {}]
  switch -glob -- $base {
    tower_* { return tower }
    cfg_* { return cfg }
    cluster_ready { return cluster_ready }
    cluster_* { return cluster }
    rst_n { return reset }
    scan_* { return "scan_$direction" }
  }
  return ""
}
proc pin_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $side]
  if {$path eq "" || $path eq "NULL"} {
    return ""
  }
  set value [$path arrival]
  if {abs($value) > 1e-3} {
    return ""
  }
  sta::time_sta_ui $value
}
proc pin_slack {pin side} {
  set value [get_property $pin slack_$side]
  if {$value eq "" || abs($value) > 1e6} {
    return ""
  }
  return $value
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set instance [lindex [split [get_full_name $pin] /] 0]
  if {$instance in $partitions} {
    dict lappend clock_pins $instance $pin
  }
}
set rows {}
foreach instance $partitions {
  set late {}
  set early {}
  foreach pin [dict get $clock_pins $instance] {
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path ne "" && $path ne "NULL"} {
        lappend [expr {$side eq "max" ? "late" : "early"}] [sta::time_sta_ui [$path arrival]]
      }
    }
  }
  if {![llength $late] || ![llength $early]} {
    stop "no clock arrival at the registers of $instance"
  }
  set late [mean $late]
  set early [mean $early]

  # Collect, for each group, the worst slack and margin of its ports' pins inside the instance.
  set groups [dict create]
  foreach port [get_pins -of_objects [get_cells $instance]] {
    set name [string range [get_full_name $port] [string length "$instance/"] end]
    set direction [get_property $port direction]
    set group [port_group $name [expr {$direction eq "input" ? "in" : "out"}]]
    if {$group eq ""} continue
    set inside {}
    set iterator [$port connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_leaf] && [string first "$instance/" [get_full_name $other]] == 0
          && (($direction eq "input" && [$other is_load]) || ($direction eq "output" && [$other is_driver]))} {
        lappend inside $other
      }
    }
    $iterator finish
    if {![llength $inside]} {
      stop "$instance/$name reaches no cell inside the instance"
    }
    set budget [expr {[dict get $shares [regsub {_(in|out)$} $group {}]] * $period}]
    foreach pin $inside {
      set figures [dict create]
      set setup [pin_slack $pin max]
      set hold [pin_slack $pin min]
      set latest [pin_arrival $pin max]
      set earliest [pin_arrival $pin min]
      dict set figures setup $setup
      dict set figures hold $hold
      if {$direction eq "input"} {
        if {$latest ne ""} {
          dict set figures setup_margin [expr {$late + $budget - $latest}]
        }
        if {$earliest ne ""} {
          dict set figures hold_margin [expr {$earliest - $early}]
        }
      } else {
        # The required times at the driver follow from its worst arrival and slack.
        if {$latest ne "" && $setup ne ""} {
          dict set figures setup_margin [expr {$latest + $setup - ($period + $early - $budget - $setup_uncertainty)}]
        }
        if {$earliest ne "" && $hold ne ""} {
          dict set figures hold_margin [expr {$late + $hold_uncertainty - ($earliest - $hold)}]
        }
      }
      dict for {figure value} $figures {
        if {$value eq ""} continue
        if {![dict exists $groups $group $figure] || $value < [dict get $groups $group $figure]} {
          dict set groups $group $figure $value
        }
      }
    }
    dict set groups $group ports [expr {[dict exists $groups $group ports] ? [dict get $groups $group ports] + 1 : 1}]
  }
  dict for {group figures} $groups {
    set line [list $instance $group [dict get $figures ports] [format %.1f $late] [format %.1f $early]]
    foreach figure {setup setup_margin hold hold_margin} {
      lappend line [expr {[dict exists $figures $figure] ? [format %+.1f [dict get $figures $figure]] : "-"}]
    }
    lappend rows $line
  }
}
set handle [open $prefix.budget.txt w]
puts $handle [format "# %s: budgets outside the partition of a %.1f ps period: %s" $session $period \
  [join [lmap {group share} $shares { format "%s %.1f ps" $group [expr {$share * $period}] }] ", "]]
puts $handle [format "%-11s %-13s %5s %9s %9s %9s %12s %9s %12s" instance group ports late_clk early_clk setup \
  setup_margin hold hold_margin]
set over 0
foreach row [lsort -index 1 [lsort -index 0 $rows]] {
  puts $handle [format "%-11s %-13s %5s %9s %9s %9s %12s %9s %12s" {*}$row]
  foreach margin [list [lindex $row 6] [lindex $row 8]] {
    if {$margin ne "-" && $margin < 0} {
      incr over
    }
  }
}
close $handle
puts "flat: $session: [llength $rows] port groups at [llength $partitions] instances, $over margins below the budget, in $prefix.budget.txt"

# Time the crossings between clk and axi_clk at the clocks' own uncertainty, without the pin skew that the
# constraints add. A lag of axi_clk at its pin comes off the hold of clk to axi_clk and the setup of axi_clk to clk,
# a lead off the other two, so the worst of each pair is what the block tolerates.
if {$mode eq "func"} {
  set pairs {clk axi_clk axi_clk clk}
  foreach {from to} $pairs {
    set_clock_uncertainty -setup 30 -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 8 -from [get_clocks $from] -to [get_clocks $to]
  }
  set handle [open $prefix.crossings.txt w]
  set crossing [dict create]
  foreach {from to} $pairs {
    foreach {side label} {max setup min hold} {
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        stop "no $label path from $from to $to"
      }
      set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
      dict set crossing $from $label $slack
      puts $handle [format "%-8s %-8s %-6s %+8.1f ps at %s" $from $to $label $slack \
        [get_full_name [lindex [[[lindex $ends 0] path] pins] 0]]]
    }
  }

  # paths behind the figures
  report_checks -from [get_clocks clk] -to [get_clocks axi_clk] -path_delay min_max -digits 1 > $prefix.crossing_paths.txt
  report_checks -from [get_clocks axi_clk] -to [get_clocks clk] -path_delay min_max -digits 1 >> $prefix.crossing_paths.txt
  set lag [expr {min([dict get $crossing clk hold], [dict get $crossing axi_clk setup])}]
  set lead [expr {min([dict get $crossing clk setup], [dict get $crossing axi_clk hold])}]
  puts $handle [format "axi_clk may lag clk by %.1f ps and lead it by %.1f ps at the pins" $lag $lead]
  close $handle
  puts [format "flat: %s: axi_clk may lag clk by %.1f ps and lead it by %.1f ps at the pins, in %s" $session \
    $lag $lead $prefix.crossings.txt]
}

set handle [open $prefix.result w]
puts $handle [format "%-6s %-6s %+9.1f %10.1f %+9.1f %10.1f %8d %8d %13d%s" $corner $mode $setup_wns $setup_tns \
  $hold_wns $hold_tns $setup_failing $hold_failing $loose [expr {$estimate ? "  estimate: no top SPEF, ideal inputs" : ""}]]
close $handle
puts [format "flat: %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps, %d and %d failing endpoints, %d unconstrained" \
  $session $setup_wns $setup_tns $hold_wns $hold_tns $setup_failing $hold_failing $loose]
exit [expr {$setup_wns < 0 || $hold_wns < 0}]
