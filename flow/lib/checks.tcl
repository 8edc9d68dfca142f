# Flow checks

# Stop on an unconstrained endpoint or any other setup fault of the constraints
proc check_constraints {} {
  set report [file join $::build_dir check_setup.rpt]
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set file [open $report]
  set text [string trim [read $file]]
  close $file
  if {$text ne ""} {
    puts $text
    error "check_setup found faults in the constraints, see $report"
  }
  puts "Constraints: check_setup clean"
}

# Stop on a supply pin that is not on its net
proc check_supplies {{stage placed}} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first [lrange $open 0 4]"
  }
  set options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$options
  }
  puts "Supplies: every supply pin connected, grid checked"
}

# Stop on a macro outside the core, off the grid, unfixed or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} { lappend faults "[$inst getName] is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] <= [$inst getName]} continue
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "Macros: [llength $macros] placed legally"
}

# Report setup and hold at both corners
proc report_timing_summary {name} {
  set report [file join $::build_dir $name.timing.rpt]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout input_pin} -digits 1 > $report
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "Timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name [sta::time_sta_ui $wns] \
    [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}

# Read constraints with every query that matches nothing turned into an error
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::lenient_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::lenient_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query ""
    rename ::lenient_$query ::$query
  }
  if {$failed} {
    error "constraints $file: $message"
  }
}

# Stop on any placement violation
proc check_legal_placement {} {
  set report [file join $::build_dir check_placement.rpt]
  if {[catch {check_placement -verbose -report_file_name $report} message]} {
    error "placement is not legal: $message"
  }
  puts "Placement: legal"
}

# Report the share of SLVT cells against its limit
proc report_vt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr total
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  }
  set share [expr {$total ? double($slvt) / $total : 0}]
  puts [format "Cells: %d, of which SLVT %d (%.1f%%, limit %.0f%%)" $total $slvt [expr {100 * $share}] [expr {100 * $::slvt_max_share}]]
  if {$share > $::slvt_max_share} {
    error "SLVT share over its limit"
  }
}

# Report the clock tree's skew and insertion delay at each corner
proc report_clock_tree {name} {
  set report [file join $::build_dir $name.clock.rpt]
  report_clock_skew -digits 1 > $report
  report_clock_latency -digits 1 >> $report
  puts "Clock tree: see $report"
}

# Count the detailed router's remaining violations
proc report_route_faults {report} {
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $file
  }
  puts "Routing: $count violations left, see $report"
}
