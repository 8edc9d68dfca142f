# Route clean-up stage: the last ECO stage's second round leaves its database as
# 7_2_eco; where its detailed route left a few violations, their nets are routed again here, in a session of its
# own, with an obstruction on each violation's layer so that the router takes another way. The router reads
# obstructions only when a session first routes: an obstruction made after the round's own detailed route did not
# move the wire (scratch runs on run highland_a-last-eco-3's database). Nets with a pin over the slew limit on the
# round's extracted wires are routed again in the same session, inside their pins' box. With no violation and no such pin
# left, the database and its views are taken over unchanged.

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

set source 7_2_eco
set output 7_eco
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
if {[llength $faults] == 0 && [dict size $slew_nets] == 0} {
  puts "Route clean-up: no violation and no pin over the slew limit left by $source; taken over"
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
puts "Route clean-up: [dict size $slew_nets] nets with pins over the slew limit routed again: [dict keys $slew_nets]"
foreach name [dict keys $slew_nets] {
  dict set nets $name 1
}

# New guides for those nets: their pins are connected again inside an incremental global route
global_route -start_incremental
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
detailed_route_eco $build_dir/${output}_drc.rpt {-droute_end_iter 16 -drc_report_iter_step 8}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
report_route_faults $build_dir/${output}_drc.rpt
write_routed $output
extract_routed $output
report_timing_summary route_clean
write_clock_latency
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set text [sta::redirect_string_end]
puts "Slew: [regexp -all -line {\(VIOLATED\)} $text] pins over their limit, after the route clean-up"
