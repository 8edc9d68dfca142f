# Route clean-up stage: the last ECO stage's second round leaves its database as
# 7_2_eco; where its detailed route left a few violations, their nets are routed again here, in a session of its
# own, with an obstruction on each violation's layer so that the router takes another way. The router reads
# obstructions only when a session first routes: an obstruction made after the round's own detailed route did not
# move the wire (scratch runs on run highland_a-last-eco-3's database). Nets with a pin over the slew limit on the
# round's extracted wires are routed again in the same session, inside their pins' box, and so are clock nets that
# go far round their pins (see clock_detours). A load on a setup path that a
# hold buffer drives moves to the buffer's input where its hold allows (see detach_candidates). With no violation, no
# such pin and no such load left, the database and its views are taken over unchanged.

source flow/lib/load.tcl
source flow/eco_procs.tcl

# Violations of a detailed route's report: a list of {nets instances layer x0 y0 x1 y1} in microns, the supply left
# out of the nets
proc route_faults {report} {
  set faults {}
  if {![file exists $report]} {
    error "Route clean-up: no report $report"
  }
  set file [open $report]
  set nets {}
  set insts {}
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      set nets {}
      set insts {}
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      set insts {}
      # Split on spaces, not read as a Tcl list, which would drop the backslashes of escaped names
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          lappend nets $name
        } elseif {[regexp {^inst:(.+)$} $source -> name]} {
          lappend insts $name
        }
      }
    } elseif {[regexp {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $line -> \
      x0 y0 x1 y1 layer]} {
      lappend faults [list $nets $insts $layer $x0 $y0 $x1 $y1]
    } elseif {$line ne "" && ![string match "comment*" $line]} {
      close $file
      error "Route clean-up: unparsed line in $report: $line"
    }
  }
  close $file
  return $faults
}

# The place to keep a router off for one violation, in database units: beside a macro, a strip along the macro's
# nearest edge, from the edge out past the violation and the whole edge long, since the router otherwise steps a via
# down onto the track next to the edge a little further along; elsewhere the violation's own box
proc fault_keepout {block insts x0 y0 x1 y1 margin} {
  foreach name $insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL" || ![string match BLOCK* [[$inst getMaster] getType]]} continue
    set box [$inst getBBox]
    set distances [list \
      [expr {abs($x0 - [$box xMax])}] [list [$box xMax] [$box yMin] [expr {max($x1, [$box xMax]) + $margin}] [$box yMax]] \
      [expr {abs($x1 - [$box xMin])}] [list [expr {min($x0, [$box xMin]) - $margin}] [$box yMin] [$box xMin] [$box yMax]] \
      [expr {abs($y0 - [$box yMax])}] [list [$box xMin] [$box yMax] [$box xMax] [expr {max($y1, [$box yMax]) + $margin}]] \
      [expr {abs($y1 - [$box yMin])}] [list [$box xMin] [expr {min($y0, [$box yMin]) - $margin}] [$box xMax] [$box yMin]]]
    set best {}
    foreach {distance strip} $distances {
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $strip]
      }
    }
    return [lindex $best 1]
  }
  return [list $x0 $y0 $x1 $y1]
}


# A hold buffer that repair puts on a net for the hold of one load also delays the net's other loads. In revision A
# the input llr_valid reached llr_ready_reg through hold4838 (34 ps at SS), which repair had put there for the hold
# of its other load, and after both rounds of the last ECO stage the path read -1.3 ps with the port budgets as
# sign-off counts them (run clean-5): repair read each round's pin swaps on it as +16 to +21 ps and the routed
# wires gave back 2. Moving such a load to the buffer's input takes the whole buffer off the setup path.
# Candidates: {load pin name, hold buffer name} for each endpoint within the margin at setup whose worst path passes
# from a hold buffer's output to a load, where the buffer drives other loads too, so that it stays for their hold.
# The margin is the last ECO stage's setup margin, since this session counts the port budgets from its own reference
# register, up to 12.5 ps from sign-off's (run clean-5).
proc detach_candidates {margin} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin] {
    # The path's pins, in either order: the load is the neighbour of the buffer's output on its net
    set pins [[$path_end path] pins]
    for {set index 0} {$index < [llength $pins]} {incr index} {
      set pin [lindex $pins $index]
      set inst [$pin instance]
      if {$inst eq "NULL" || ![string match hold* [get_full_name $inst]] || ![$pin is_driver]} continue
      set net [get_nets -of_objects $pin]
      set load ""
      foreach neighbour [list [lindex $pins [expr {$index - 1}]] [lindex $pins [expr {$index + 1}]]] {
        if {$neighbour ne "" && [$neighbour is_load] && [get_nets -of_objects $neighbour] eq $net} {
          set load $neighbour
        }
      }
      if {$load eq ""} {
        error "Route clean-up: the path through [get_full_name $pin] names no load of its net beside it"
      }
      if {[llength [[sta::sta_to_db_net $net] getITerms]] < 3} continue
      dict set candidates [get_full_name $load] [get_full_name $inst]
    }
  }
  return $candidates
}

# Move each candidate load to its hold buffer's input, time it on placement estimates of the changed nets, and move
# back each load whose worst hold through it falls under the margin; returns the moved loads as {pin buffer}
proc detach_hold_buffers {candidates hold_margin source} {
  global build_dir
  set block [ord::get_db_block]
  set moved {}
  dict for {load_name buffer_name} $candidates {
    set buffer [$block findInst $buffer_name]
    set slash [string last / $load_name]
    set load_inst [$block findInst [string range $load_name 0 [expr {$slash - 1}]]]
    if {$buffer eq "NULL" || $load_inst eq "NULL"} {
      error "Route clean-up: no cell of $load_name or $buffer_name in the database"
    }
    set term [$load_inst findITerm [string range $load_name [expr {$slash + 1}] end]]
    set input_net ""
    set output_net ""
    foreach buffer_term [$buffer getITerms] {
      if {[$buffer_term getNet] eq "NULL" || [[$buffer_term getNet] getSigType] in {POWER GROUND}} continue
      if {[$buffer_term isInputSignal]} { set input_net [$buffer_term getNet] }
      if {[$buffer_term isOutputSignal]} { set output_net [$buffer_term getNet] }
    }
    if {$term eq "NULL" || $input_net eq "" || $output_net eq "" || [$term getNet] ne $output_net} {
      error "Route clean-up: $load_name is not a load of $buffer_name's output"
    }
    $term disconnect
    $term connect $input_net
    dict set moved $load_name [list $buffer_name [$input_net getName] [$output_net getName]]
  }
  estimate_parasitics -placement
  read_spef $build_dir/$source.spef
  set kept {}
  dict for {load_name record} $moved {
    lassign $record buffer_name input_name output_name
    set hold [sta::time_sta_ui [[lindex [find_timing_paths -through [get_pins $load_name] -path_delay min] 0] slack]]
    set setup [sta::time_sta_ui [[lindex [find_timing_paths -through [get_pins $load_name] -path_delay max] 0] slack]]
    # The buffer's other loads see a lighter net, and so an earlier arrival
    set kept_hold [sta::time_sta_ui [[lindex [find_timing_paths -through [get_pins $buffer_name/Y] -path_delay min] 0] \
      slack]]
    set hold [expr {min($hold, $kept_hold)}]
    if {$hold < $hold_margin} {
      set term [[$block findInst [string range $load_name 0 [expr {[string last / $load_name] - 1}]]] findITerm \
        [string range $load_name [expr {[string last / $load_name] + 1}] end]]
      $term disconnect
      $term connect [$block findNet $output_name]
      puts [format "Route clean-up: %s stays on %s, since its hold would read %.1f ps" $load_name $buffer_name $hold]
      continue
    }
    puts [format "Route clean-up: %s moved off %s to its input; setup %.1f ps and hold %.1f ps through it on estimates" \
      $load_name $buffer_name $setup $hold]
    dict set kept $load_name $record
  }
  return $kept
}


# Clock nets whose detailed route goes far round their pins: longer than four times their pins' half perimeter and
# 10 um more, as {name {length half-perimeter}}. In revision B the last ECO stage's round 1 resized two registers and
# routed their leaf clock net again, and the incremental global route took it 161.9 um for a 13.2 um box; detailed,
# 135.7 um, and sign-off read 137.8 ps of clock slew at TT against its 60 ps (run clean-5). The next longest clock
# nets stood at 2.5 times their half perimeter in B and 2.0 in A.
proc clock_detours {report} {
  set block [ord::get_db_block]
  set names {}
  foreach net [$block getNets] {
    # The report finds a net by its name without the escapes, and leaves out a name given with them
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { lappend names [string map {\\ {}} [$net getName]] }
  }
  if {![llength $names]} {
    error "Route clean-up: no routed clock net"
  }
  report_wire_length -net $names -detailed_route -file $report
  set channel [open $report]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set detours {}
  set read 0
  foreach line $lines {
    if {[string trim $line] eq "tool net total_wl #pins"} continue
    if {![regexp {^drt: (\S+) ([0-9.]+) \d+$} [string trim $line] -> name length]} {
      error "Route clean-up: unparsed line in $report: $line"
    }
    incr read
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      set box [$term getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set half [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
      [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    if {$length > 4 * $half + 10} {
      dict set detours [$net getName] [list $length $half]
    }
  }
  if {$read != [llength $names]} {
    error "Route clean-up: $report gives $read of [llength $names] clock nets"
  }
  return $detours
}


# Check, write, extract and time the routed database
proc finish_clean {output} {
  global build_dir
  report_route_faults $build_dir/${output}_drc.rpt
  write_routed $output
  extract_routed $output
  report_timing_summary route_clean
  write_clock_latency
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  puts "Slew: [regexp -all -line {\(VIOLATED\)} $text] pins over their limit, after the route clean-up"
}

# Detailed route with the obstructions in place, then take them off and finish. The database stands written as it
# was before the route, with the obstructions' places beside it. When the router stops on a pin without an access
# point (DRT-1231), the stage goes on in a session of its own from that database with the pin's cell's nets taken
# up, as the last ECO stage does: in revision A the same route started again in the same session, after such a
# stop on a scan enable pin, had not ended after 40 minutes (scratch run of run clean-5). A third stop fails the stage.
proc route_clean_detailed {output obstructions pin_names} {
  global build_dir
  write_db $build_dir/${output}_unrouted.odb
  set channel [open $build_dir/${output}_obstructions.txt w]
  foreach obstruction $obstructions {
    set box [$obstruction getBBox]
    puts $channel [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  close $channel
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build_dir/${output}_drc.rpt -droute_end_iter 16 \
    -drc_report_iter_step 8 -verbose 1} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    if {[llength $pin_names] >= 2 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      error "Route clean-up: detailed route stopped: $message"
    }
    lappend pin_names $pin_name
    puts "Route clean-up: detailed route stopped on $pin_name without an access point; it goes on in a session of\
      its own"
    set log $build_dir/logs/route_clean_restart[llength $pin_names]
    set ::env(ROUTE_CLEAN_NO_ACCESS) $pin_names
    set status [catch {exec openroad -no_init -exit -threads $::env(THREADS) -log $log.log flow/lib/stage.tcl \
      > $log.out 2>@1} result]
    unset ::env(ROUTE_CLEAN_NO_ACCESS)
    set channel [open $log.out]
    foreach line [split [read $channel] \n] {
      if {[regexp {^(Timing|Slew|Route clean-up|Cells|Design area)} $line]} { puts $line }
    }
    close $channel
    if {$status} { error "Route clean-up: the session that routes again failed, see $log.out" }
    exit
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  file delete $build_dir/${output}_unrouted.odb $build_dir/${output}_obstructions.txt
  finish_clean $output
}

set source 7_2_eco
set output 7_eco

# A session that routes again after a stop on a pin without an access point starts from the database as it stood
# before the route, takes up the nets of the pins' cells inside an incremental global route, and finds the
# obstructions by their places
if {[info exists ::env(ROUTE_CLEAN_NO_ACCESS)]} {
  load_design $build_dir/${output}_unrouted.odb 1
  set_flow_routing
  set_global_routing_layer_adjustment $min_layer-$max_layer 0.0
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach pin_name $::env(ROUTE_CLEAN_NO_ACCESS) {
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "Route clean-up: the route stopped on $pin_name, whose cell is not in the design" }
    set nets [dict keys [signal_nets [list $inst]]]
    puts "Route clean-up: $pin_name had no access point; [llength $nets] nets of [$inst getName] routed again"
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      $term disconnect
      $term connect $net
    }
    destroy_wires $nets
  }
  global_route -end_incremental -allow_congestion
  set obstructions {}
  set channel [open $build_dir/${output}_obstructions.txt]
  set places [split [string trim [read $channel]] \n]
  close $channel
  foreach place $places {
    lassign $place layer x0 y0 x1 y1
    set found ""
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] == $x0 && [$box yMin] == $y0 &&
          [$box xMax] == $x1 && [$box yMax] == $y1} {
        set found $obstruction
      }
    }
    if {$found eq ""} { error "Route clean-up: no obstruction on $layer at $x0 $y0 $x1 $y1 in the database" }
    lappend obstructions $found
  }
  route_clean_detailed $output $obstructions $::env(ROUTE_CLEAN_NO_ACCESS)
  exit
}
set faults [route_faults $build_dir/${source}_drc.rpt]

# Take the database over unchanged
proc take_over {source output} {
  global build_dir
  foreach suffix {odb def v spef _drc.rpt} {
    set separator [expr {$suffix eq "_drc.rpt" ? "" : "."}]
    file copy -force $build_dir/${source}${separator}${suffix} $build_dir/${output}${separator}${suffix}
  }
}
if {[llength $faults] > 8} {
  puts "Route clean-up: [llength $faults] violations, too many to route again around their places; taken over"
  take_over $source $output
  return
}

load_design $build_dir/$source.odb 1
set_flow_routing
set_global_routing_layer_adjustment $min_layer-$max_layer 0.0
read_spef $build_dir/$source.spef

# Nets with a pin over the slew limit on the extracted wires. In run clean-2, highland_b's second round left five
# pins over it on two nets whose detailed routes went far round: 51.4 fF of wire between two buffers 44 um apart
# (485 ps at the load) and 32.9 fF on a net whose pins lie within 8 um (340 ps).
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set text [sta::redirect_string_end]
set slew_nets {}
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} continue
  set pin [get_pins $name]
  if {$pin eq ""} {
    error "Route clean-up: the slew report names $name, which is not a pin"
  }
  dict set slew_nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] 1
}
dict for {name figures} [clock_detours $build_dir/${source}_clock_lengths.txt] {
  lassign $figures length half
  puts [format "Route clean-up: clock net %s routed %.1f um for a half perimeter of %.1f um" $name $length $half]
  dict set slew_nets $name 1
}
set detach [detach_candidates 15]
puts "Route clean-up: [dict size $detach] loads on setup paths within 15 ps driven by hold buffers: [dict keys $detach]"
if {[llength $faults] == 0 && [dict size $slew_nets] == 0 && [dict size $detach] == 0} {
  puts "Route clean-up: no violation, no pin over the slew limit and no load to move off a hold buffer left by\
    $source; taken over"
  take_over $source $output
  return
}
report_timing_summary route_clean_before
remove_fillers

# In run highland_a-last-eco-3, 32 rounds of the last ECO stage's detailed route left one M2 wire end too close to
# an SRAM's obstruction, where the net came down the track next to the SRAM's edge in the west column; routed again
# with fresh guides, its via only stepped 1.9 um along that track. A place on a logic cell is not covered on M1 and
# M2, since its pins must stay reachable; its nets are still routed again.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set obstructions {}
set nets {}
foreach fault $faults {
  lassign $fault fault_nets insts layer_name x0 y0 x1 y1
  foreach name $fault_nets {
    dict set nets $name 1
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}] bx0 by0 bx1 by1
  set on_cell 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    if {[$box xMin] <= $bx1 && [$box xMax] >= $bx0 && [$box yMin] <= $by1 && [$box yMax] >= $by0} {
      set on_cell 1
      break
    }
  }
  if {$on_cell && [$layer getRoutingLevel] <= 2} continue
  lassign [fault_keepout $block $insts $bx0 $by0 $bx1 $by1 [expr {round(0.036 * $units)}]] kx0 ky0 kx1 ky1
  lappend obstructions [odb::dbObstruction_create $block $layer $kx0 $ky0 $kx1 $ky1]
  puts [format "Route clean-up: obstruction on %s at (%.3f, %.3f) - (%.3f, %.3f)" $layer_name \
    [expr {$kx0 / double($units)}] [expr {$ky0 / double($units)}] [expr {$kx1 / double($units)}] \
    [expr {$ky1 / double($units)}]]
}
puts "Route clean-up: [llength $faults] violations left by $source; [dict size $nets] nets routed again around\
  [llength $obstructions] obstructions"

# The nets over the slew limit are routed again too, without obstructions
puts "Route clean-up: [dict size $slew_nets] nets with pins over the slew limit or clock nets gone round routed again:\
  [dict keys $slew_nets]"
foreach name [dict keys $slew_nets] {
  dict set nets $name 1
}

# New guides for those nets: their pins are connected again inside an incremental global route, and the loads move
# off their hold buffers inside it too, so that both nets of each get new guides
global_route -start_incremental
dict for {load_name record} [detach_hold_buffers $detach 5 $source] {
  lassign $record buffer_name input_name output_name
  dict set nets $input_name 1
  dict set nets $output_name 1
}
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "Route clean-up: no net $name in the database"
  }
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $net
  }
}
destroy_wires [dict keys $nets]
global_route -end_incremental -allow_congestion

# A net over the slew limit is guided inside its pins' box, on every layer up to the level's top routing layer, in
# place of the global router's guides. The global router counts the channels at the partitions' feet and edges as
# full and sends such a net round the partitions: fresh guides took highland_b's two nets of run clean-2 the same way
# again (highland_b's 44 um net up M7 over u_decoder3 and back, 380 um; the 8 um net up 100 um over u_decoder1),
# while the detailed route had free tracks in the east channel (105 of 180 M5 tracks crossing y = 50 um in use).
# The detailed router keeps the box as a strong preference and moves other nets off the tracks it takes.
proc direct_guides {net} {
  global max_layer
  set tech [ord::get_db_tech]
  set top [[$tech findLayer $max_layer] getRoutingLevel]
  set gcell [lindex [[[ord::get_db_block] getGCellGrid] getGridX] 1]
  set box {}
  foreach term [$net getITerms] {
    set bbox [$term getBBox]
    set pin [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$box eq ""} {
      set box $pin
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $pin 0])}] [expr {min([lindex $box 1], [lindex $pin 1])}] \
        [expr {max([lindex $box 2], [lindex $pin 2])}] [expr {max([lindex $box 3], [lindex $pin 3])}]]
    }
  }
  if {$box eq "" || [llength [$net getBTerms]]} {
    error "Route clean-up: net [$net getName] has no cell pin or has a port, and gets no direct guides"
  }
  lassign $box x0 y0 x1 y1
  set x0 [expr {($x0 / $gcell - 1) * $gcell}]
  set y0 [expr {($y0 / $gcell - 1) * $gcell}]
  set x1 [expr {($x1 / $gcell + 2) * $gcell}]
  set y1 [expr {($y1 / $gcell + 2) * $gcell}]
  set die [[ord::get_db_block] getDieArea]
  set x0 [expr {max($x0, [$die xMin])}]
  set y0 [expr {max($y0, [$die yMin])}]
  set x1 [expr {min($x1, [$die xMax])}]
  set y1 [expr {min($y1, [$die yMax])}]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top} continue
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  puts [format "Route clean-up: %s guided inside (%.2f, %.2f) - (%.2f, %.2f)" [$net getName] [expr {$x0 / 1000.0}] \
    [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
}
foreach name [dict keys $slew_nets] {
  direct_guides [$block findNet $name]
}
route_clean_detailed $output $obstructions {}
