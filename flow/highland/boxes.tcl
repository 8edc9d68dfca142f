# Highland placement boxes

# Rows beside the partitions and macros, merged into boxes
proc free_boxes {} {
  set fence [fence_into_rows]
  set boxes [lmap box [$fence getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  release_fence $fence
  return $boxes
}

# Room for cells in each box, in dbu2, with the thinned strips counted at their density
proc box_room {boxes fill} {
  set room {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set free [expr {double($x2 - $x1) * ($y2 - $y1)}]
    foreach blockage [[ord::get_db_block] getBlockages] {
      set area [$blockage getBBox]
      set dx [expr {min($x2, [$area xMax]) - max($x1, [$area xMin])}]
      set dy [expr {min($y2, [$area yMax]) - max($y1, [$area yMin])}]
      if {$dx > 0 && $dy > 0} {
        set free [expr {$free - double($dx) * $dy * (1 - [$blockage getMaxDensity] / 100.0)}]
      }
    }
    lappend room [expr {$fill * $free}]
  }
  return $room
}

# Cells that the placer may move
proc movable_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} { lappend cells $inst }
  }
  return $cells
}

# Move the given cells into the nearest of the given boxes that still has room, nearest cells first and each with
# its padding, or into the nearest box when none has room, and list the cells of each box
proc move_into_boxes {cells boxes indexes room_name} {
  upvar $room_name room
  set padding [dbu [expr {2 * $::site_width}]]
  set scatter [dbu 4.0]
  expr {srand(1)}
  set candidates {}
  foreach inst $cells {
    set bbox [$inst getBBox]
    set choices {}
    foreach index $indexes {
      lassign [lindex $boxes $index] x1 y1 x2 y2
      set nx [expr {min(max([$bbox xMin], $x1), $x2 - [$bbox getDX])}]
      set ny [expr {min(max([$bbox yMin], $y1), $y2 - [$bbox getDY])}]
      lappend choices [list [expr {abs($nx - [$bbox xMin]) + abs($ny - [$bbox yMin])}] $index $nx $ny]
    }
    set choices [lsort -integer -index 0 $choices]
    lappend candidates [list [lindex $choices 0 0] $inst $choices]
  }
  set members {}
  set moved 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate nearest inst choices
    set bbox [$inst getBBox]
    set area [expr {double([$bbox getDX] + $padding) * [$bbox getDY]}]
    set chosen [lindex $choices 0]
    foreach choice $choices {
      if {[lindex $room [lindex $choice 1]] >= $area} {
        set chosen $choice
        break
      }
    }
    lassign $chosen distance index nx ny
    lset room $index [expr {[lindex $room $index] - $area}]

    # Scatter the moved cells a little, since cells stacked on one point get equal forces in the placer
    if {$distance > 0} {
      lassign [lindex $boxes $index] x1 y1 x2 y2
      set nx [expr {min(max($nx + round((rand() - 0.5) * $scatter), $x1), $x2 - [$bbox getDX])}]
      set ny [expr {min(max($ny + round((rand() - 0.5) * $scatter), $y1), $y2 - [$bbox getDY])}]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $nx - [$bbox xMin]}] [expr {$y + $ny - [$bbox yMin]}]
      incr moved
    }
    $inst setPlacementStatus PLACED
    dict lappend members $index $inst
  }
  return [list $moved $members]
}

# Cells whose box overlaps a hardened block or macro
proc over_blocks {insts} {
  set blocks [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}
  }]
  set over {}
  foreach inst $insts {
    set box [$inst getBBox]
    foreach block $blocks {
      if {[$box xMin] < [$block xMax] && [$box xMax] > [$block xMin] && [$box yMin] < [$block yMax] &&
          [$box yMax] > [$block yMin]} {
        lappend over $inst
        break
      }
    }
  }
  return $over
}

# Move those of the given cells that stand over a block into the nearest rows with room, and return their count
proc move_off_blocks {insts fill} {
  set boxes [free_boxes]
  set room [box_room $boxes $fill]
  lassign [move_into_boxes [over_blocks $insts] $boxes [lsearch -all $boxes *] room] moved
  return $moved
}
