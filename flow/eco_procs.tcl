# Procedures shared by the ECO stages on a routed database

# Snapshot each cell's master and place
proc cell_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Cells that are new, resized or moved since a snapshot
proc changed_cells {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $now} { lappend changed $inst }
  }
  return $changed
}

# Signal nets of a set of cells, as a dict of names
proc signal_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] 1 }
    }
  }
  return $nets
}

# Legalize with the cells that are unchanged since a snapshot locked, so that only new and resized cells move; a
# command given runs between the legalizer and the check of its result
proc legalize_changed {snapshot {after_legalizer {}}} {
  set locked {}
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $snapshot $name] || [lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} {
      lappend free $inst
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }

  # Move the new cells that repair put over a block into the nearest rows, since the legalizer looks only 100 rows
  # away and one repeater over a partition of the top stopped it (DPL-0036)
  if {[llength [info procs move_off_blocks]]} {
    puts "Placement: [move_off_blocks $free $::repair_fill] new cells moved off the blocks"
  }

  # Search 100 um by 60 um for a site, since a repeater in a full channel between two partitions of the top found
  # none within the default 500 sites and 100 rows (DPL-0036)
  detailed_placement -max_displacement {100 60}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  uplevel #0 $after_legalizer
  check_legal_placement
}

# Take the wires off a set of nets
proc destroy_wires {nets} {
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# Signal nets that a detailed router's violation report names
proc report_nets {report} {
  set nets {}
  if {![file exists $report]} { return $nets }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    # Split on spaces, not read as a Tcl list, which would drop the backslashes of escaped names
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} { dict set nets $name 1 }
    }
  }
  close $file
  return [dict keys $nets]
}

# Fill the rows, connect the supplies and write the database with its hand-off files, before extraction, which
# drops the router's patches
proc write_routed {name} {
  global flavours gate_flavour build_dir
  set fillers {}
  foreach flavour [concat $flavours $gate_flavour] {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${master}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
  check_legal_placement
  global_connect
  check_supplies
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  write_verilog $build_dir/$name.v
}

# Extract the routed layout and time it on its own parasitics
proc extract_routed {name} {
  global build_dir platform_dir
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
}

# Late latency in ps of a clock's rising edge at a pin at each corner, from the clock's source, as the clock tree check
# counts it: {corner ps}
proc corner_late_latencies {pin clock_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner name] || $name ne $clock_name} continue
    set time [sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} { dict set found $corner $time }
  }
  $paths finish
  if {![dict size $found]} { error "[get_full_name $pin] has no propagated arrival of $clock_name" }
  return $found
}

# Mean late latency of a clock at the level's own registers at each corner, hardened blocks and SRAMs left out
proc register_late_means {clock_name} {
  set sums {}
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    dict for {corner time} [corner_late_latencies $pin $clock_name] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
    incr count
  }
  return [dict map {corner total} $sums {expr {$total / $count}}]
}

# Record the registers' mean clock arrival at each corner, which the parent's tree balances against, and as
# slow_late and fast_late their mean late latency from the clock port's loads, which leaves out the port's driving
# cell as the parent's clock tree check does
proc write_clock_latency {} {
  global build_dir
  set means [register_late_means clk]
  set loads [lmap iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] : [continue]}
  }]
  set latency_file [open $build_dir/clock_latency.txt w]
  foreach corner {slow fast} {
    puts $latency_file "$corner [mean_clock_arrival clk $corner]"
  }
  foreach corner {slow fast} {
    set port_delay [expr {[tcl::mathop::+ {*}[lmap pin $loads {dict get [corner_late_latencies $pin clk] $corner}]] / [llength $loads]}]
    puts $latency_file "${corner}_late [expr {[dict get $means $corner] - $port_delay}]"
  }
  close $latency_file
}

# Detailed route, and again while the router stops on a pin without an access point (DRT-1231): an ECO's
# detailed route on a routed top stopped so on the scan input of a register beside a new cell, on a net that the ECO
# had not touched (run highland_b-last-eco-1). That net's wires and those of the pin's cell are taken up and routed
# again; a stop for any other reason, or a fourth, fails the stage.
proc detailed_route_eco {report rounds} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    # The error's text names the pin only in the log, so the router's output is read as it is written
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report {*}$rounds -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error "detailed route stopped: $message"
    }
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "detailed route stopped on $pin_name, whose cell is not in the design" }
    set nets [dict keys [signal_nets [list $inst]]]
    puts "ECO: detailed route stopped on $pin_name without an access point; [llength $nets] nets of\
      [$inst getName] routed again"

    # Connect the cell's pins again inside an incremental global route, so that their nets get new guides
    global_route -start_incremental
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      $term disconnect
      $term connect $net
    }
    destroy_wires $nets
    global_route -end_incremental -allow_congestion
  }
}

# Buffer trees that repair built as chains: a net driven by a cell other than a buffer whose buffers reach at least
# min_leaves loads through at least min_depth buffers in series. Returns a list of {driver pin, buffers, leaf pins}.
proc buffer_chains {min_depth min_leaves} {
  set chains {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set depth 0
    set buffers {}
    set leaves {}
    set level [list $net]
    set plain 1
    while {[llength $level]} {
      set next {}
      foreach level_net $level {
        if {[llength [$level_net getBTerms]] || [$level_net isDoNotTouch]} { set plain 0 }
        foreach term [$level_net getITerms] {
          if {![$term isInputSignal]} continue
          set inst [$term getInst]
          if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} { set plain 0; continue }
            lappend buffers $inst
            lappend next $out
          } else {
            lappend leaves $term
          }
        }
      }
      if {[llength $next]} { incr depth }
      set level $next
    }
    if {$plain && $depth >= $min_depth && [llength $leaves] >= $min_leaves} {
      lappend chains [list $driver $buffers $leaves $depth]
    }
  }
  return $chains
}

# Split located items {item x y} into groups of at most size, halving along the longer side each time
proc bisect {items size} {
  if {[llength $items] <= $size} { return [list $items] }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

proc centre {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Put each group of neighbouring loads of a net behind a buffer at the group's centre; returns the buffers' inputs,
# located
proc tree_stage {net located size cell name} {
  set inputs {}
  set index 0
  foreach group [bisect $located $size] {
    lassign [centre $group] x y
    insert_buffer -buffer_cell $cell -net $net -load_pins [lmap item $group {lindex $item 0}] \
      -location [list [microns $x] [microns $y]] -buffer_name ${name}_$index -net_name ${name}_${index}_net
    set buffer [[[[sta::sta_to_db_pin [lindex $group 0 0]] getNet] getFirstOutput] getInst]
    lappend inputs [list [get_pins [$buffer getName]/A] $x $y]
    incr index
  }
  return $inputs
}

# Rebuild a chain as a tree: the buffers come out, the loads go behind one buffer for each group of at most
# group_size neighbours, the group buffers behind branch buffers of at most branch_size each, and those behind one
# root buffer beside the driver. Returns the number of buffers inserted.
proc rebuild_chain {chain group_size branch_size name} {
  lassign $chain driver buffers leaves
  set block [ord::get_db_block]
  set driver_inst [$driver getInst]
  set driver_term [[$driver getMTerm] getName]
  set leaf_names [lmap term $leaves {list [[$term getInst] getName] [[$term getMTerm] getName]}]

  # Hang the loads on the driver's net and delete the buffers and their nets in the database, since the resizer's
  # remove_buffers stops an incremental global route on the merged net (GRT-0703)
  set net [$driver getNet]
  foreach term $leaves {
    $term disconnect
    $term connect $net
  }
  set outputs [lmap inst $buffers {[$inst findITerm Y] getNet}]
  foreach inst $buffers {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} { $term disconnect }
    }
    odb::dbInst_destroy $inst
  }
  foreach out $outputs {
    if {![llength [$out getITerms]] && ![llength [$out getBTerms]]} { odb::dbNet_destroy $out }
  }
  set net [[$driver_inst findITerm $driver_term] getNet]
  set located {}
  foreach leaf $leaf_names {
    lassign $leaf inst_name term_name
    set term [[$block findInst $inst_name] findITerm $term_name]
    if {[$term getNet] ne $net} { error "chain $name: $inst_name/$term_name left the driver's net" }
    lassign [$term getAvgXY] found x y
    lappend located [list [get_pins $inst_name/$term_name] $x $y]
  }
  set level [tree_stage [$net getName] $located $group_size BUFx6f_ASAP7_75t_L ${name}_tree_0]
  set inserted [llength $level]
  for {set stage 1} {[llength $level] > $branch_size} {incr stage} {
    set level [tree_stage [$net getName] $level $branch_size BUFx12f_ASAP7_75t_L ${name}_tree_$stage]
    incr inserted [llength $level]
  }
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] -load_pins [lmap item $level {lindex $item 0}] \
    -location [list [microns $x] [microns $y]] -buffer_name ${name}_tree_root -net_name ${name}_tree_root_net
  return [incr inserted]
}

# Places, in um, where a detailed router's violation report has a signal wire against a supply net
proc supply_markers {report} {
  set markers {}
  if {![file exists $report]} { return $markers }
  set file [open $report]
  set supply 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set sources [split [string trim $sources]]
      set supply [expr {"net:VDD" in $sources || "net:VSS" in $sources}]
    } elseif {$supply && [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list $x0 $y0 $x1 $y1]
      set supply 0
    }
  }
  close $file
  return $markers
}

# Hold the cells off each such place with a placement blockage that reaches margin um round it; returns the
# blockages and the names of the placed cells that stand on them, which the legalizer must then move
proc block_markers {markers margin} {
  set block [ord::get_db_block]
  set blockages {}
  set cells {}
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1
    lassign [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
      [expr {$y1 + $margin}]] {expr {round($value * [$block getDbUnitsPerMicron])}}] bx0 by0 bx1 by1
    lappend blockages [odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1]
    foreach inst [$block getInsts] {
      # Only logic cells: the rows' end caps and taps stand where the floorplan put them
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
      set box [$inst getBBox]
      if {[$box xMin] < $bx1 && [$box xMax] > $bx0 && [$box yMin] < $by1 && [$box yMax] > $by0} {
        lappend cells [$inst getName]
      }
    }
  }
  return [list $blockages [lsort -unique $cells]]
}
