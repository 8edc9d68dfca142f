# Floorplan helpers

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances of one master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Standard-cell and block areas in um2, taps and fill left out
proc cell_areas {} {
  set cells 0.0
  set blocks 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set blocks [expr {$blocks + $area}]
    } elseif {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $blocks]
}

# Side of the instance that holds its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set sums {left 0 right 0 bottom 0 top 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list \
      left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
      bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
    set nearest [lindex [lsort -stride 2 -index 1 -real $distances] 0]
    dict incr sums $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sums] 0]
}

# Thin the cells beside a macro's pin edge, past the cut rows, to leave room for hold buffers
proc add_hold_room {inst halo room density} {
  set box [$inst getBBox]
  set x1 [microns [$box xMin]]
  set y1 [microns [$box yMin]]
  set x2 [microns [$box xMax]]
  set y2 [microns [$box yMax]]
  set side [pin_side $inst]
  switch $side {
    left   { set strip [list [expr {$x1 - $halo - $room}] $y1 [expr {$x1 - $halo}] $y2] }
    right  { set strip [list [expr {$x2 + $halo}] $y1 [expr {$x2 + $halo + $room}] $y2] }
    bottom { set strip [list $x1 [expr {$y1 - $halo - $room}] $x2 [expr {$y1 - $halo}]] }
    top    { set strip [list $x1 [expr {$y2 + $halo}] $x2 [expr {$y2 + $halo + $room}]] }
  }
  create_blockage -region $strip -max_density $density
  return $side
}

# Place a macro at a location in microns, fixed
proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Nets that a clock net's buffer tree drives, the root included
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach sink [[lindex $nets $index] getITerms] {
      set cell [$sink getInst]
      if {![$sink isInputSignal] || ![string match BUF* [[$cell getMaster] getName]]} continue

      # Skip the tree builder's dummy loads, whose outputs drive nothing
      set net [[$cell findITerm Y] getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Connect each pin, given with the clock net it was taken from, to the nearest net of that net's tree that drives flops
proc hang_on_nearest_leaf {pins_and_nets} {
  foreach {iterm root} $pins_and_nets {
    lassign [$iterm getAvgXY] found x y
    set best $root
    set best_distance inf
    foreach net [tree_nets $root] {
      set flops [lsearch -all [lmap term [$net getITerms] {[$term getMTerm] getName}] CLK]
      if {![llength $flops]} continue
      lassign [[lindex [$net getITerms] [lindex $flops 0]] getAvgXY] found fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
  }
}

# Fence the movable cells into the rows for global placement, since cells that the initial placement drops inside a
# large block never leave it and the placer diverges; the fence is the rows merged into boxes
proc fence_into_rows {} {
  set block [ord::get_db_block]
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
  }
  set region [odb::dbRegion_create $block in_rows]
  $region setRegionType EXCLUSIVE
  dict for {span heights} $spans {
    lassign $span x1 x2
    set heights [lsort -integer -index 0 $heights]
    lassign [lindex $heights 0] y1 y2
    foreach height [lrange $heights 1 end] {
      lassign $height low high
      if {$low > $y2} {
        odb::dbBox_create $region $x1 $y1 $x2 $y2
        set y1 $low
      }
      set y2 [expr {max($y2, $high)}]
    }
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  set group [odb::dbGroup_create $region in_rows]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} { $group addInst $inst }
  }
  return $region
}

# Drop the fence once the cells are spread
proc release_fence {region} {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Clock each macro from a buffer of its own beside its clock pins, fed from the nearest net of its tree whose clock
# arrives by the given latency, so that the macro is clocked ahead of the flops that write it
proc clock_macros_early {pins_and_nets target_ps buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set by_inst {}
  foreach {iterm root} $pins_and_nets {
    dict lappend by_inst [$iterm getInst] $iterm $root
  }

  # Time the built tree, and keep the buffered nets whose clock arrives early enough
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set taps {}
  set roots [lsort -unique [lmap {iterm root} $pins_and_nets {set root}]]
  foreach root $roots {
    foreach net [lrange [tree_nets $root] 1 end] {
      set driver [$net getFirstOutput]
      set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
      if {$arrival > $target_ps} continue
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} { lappend taps [list {*}[lrange [$term getAvgXY] 1 2] $net] }
      }
    }
  }
  if {![llength $taps]} {
    error "no clock net arrives within $target_ps ps"
  }

  # Drive each macro's clock pins from a new buffer at the pins, its input on the nearest early net
  set count 0
  dict for {inst terms} $by_inst {
    lassign [[lindex $terms 0] getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach tap $taps {
      lassign $tap tx ty net
      set distance [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set name clkbuf_macro_$count
    set buffer [odb::dbInst_create $block $master $name]
    set clock_net [odb::dbNet_create $block clknet_macro_$count]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $clock_net
    foreach {iterm root} $terms {
      $iterm connect $clock_net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "Clock tree: $count macros clocked from nets that arrive by $target_ps ps"
}
