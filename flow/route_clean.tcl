# Route clean-up stage: the last ECO stage's second round leaves its database as
# 7_2_eco; where its detailed route left a few violations, their nets are routed again here, in a session of its
# own, with an obstruction on each violation's layer so that the router takes another way. The router reads
# obstructions only when a session first routes: an obstruction made after the round's own detailed route did not
# move the wire (scratch runs on run highland_a-last-eco-3's database). With no violation left, the database and its
# views are taken over unchanged.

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
if {[llength $faults] == 0 || [llength $faults] > 8} {
  if {[llength $faults]} {
    puts "Route clean-up: [llength $faults] violations, too many to route again around their places; taken over"
  } else {
    puts "Route clean-up: no violation left by $source; taken over"
  }
  foreach suffix {odb def v spef _drc.rpt} {
    set separator [expr {$suffix eq "_drc.rpt" ? "" : "."}]
    file copy -force $build_dir/${source}${separator}${suffix} $build_dir/${output}${separator}${suffix}
  }
  return
}

load_design $build_dir/$source.odb 1
set_flow_routing
set_global_routing_layer_adjustment $min_layer-$max_layer 0.0
read_spef $build_dir/$source.spef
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
