# Clock trunk helpers

# Late arrival in ps of the rising clock edge at a pin of the database
proc late_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# Loads of a net on instance pins
proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Create one buffer at x y (um) between a net and the given loads, and return its output net
proc clock_buffer {net loads master_name name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# Flop clock pins below a clock net, through buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [net_loads [lindex $nets $index]] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        set output [[[$iterm getInst] findITerm GCLK] getNet]
      } else {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend sinks $iterm }
        continue
      }
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
  return $sinks
}

# Mean late arrival in ps of a list of pins
proc mean_late_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [late_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Drive a list of taps, each {x y loads}, from a net driven at x0 y0 through a binary tree of buffers: each half of
# the taps, split along the longer side of their spread, hangs on a buffer at its tap nearest the driver, so that
# every path runs away from the clock pin without turning back and each buffer stands where cells can be placed;
# edges longer than step um get repeaters, and each tap gets a buffer of its own at its place; return the tap
# buffers' names
proc clock_distribution {net x0 y0 taps master_name name step} {
  if {[llength $taps] == 1} {
    lassign [lindex $taps 0] x y loads
    set net [clock_repeaters $net $x0 $y0 $x $y $master_name ${name}_tap $step]
    clock_buffer $net $loads $master_name ${name}_tap $x $y
    return [list ${name}_tap]
  }
  set xs [lmap tap $taps {lindex $tap 0}]
  set ys [lmap tap $taps {lindex $tap 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set taps [lsort -real -index $axis $taps]
  set half [expr {[llength $taps] / 2}]
  set tap_buffers {}
  foreach side {0 1} part [list [lrange $taps 0 $half-1] [lrange $taps $half end]] {
    lassign [nearest_tap $part $x0 $y0] x y
    set output [clock_repeaters $net $x0 $y0 $x $y $master_name ${name}_$side $step]
    set output [clock_buffer $output {} $master_name ${name}_$side $x $y]
    lappend tap_buffers {*}[clock_distribution $output $x $y $part $master_name ${name}_$side $step]
  }
  return $tap_buffers
}

# Tap of a list nearest a point
proc nearest_tap {taps x y} {
  set distances [lmap tap $taps {expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}}]
  return [lindex $taps [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]]
}

# Repeat a net from x0 y0 towards x y, first along x and then along y, at most step um apart; return the last net
proc clock_repeaters {net x0 y0 x y master_name name step} {
  set length [expr {abs($x - $x0) + abs($y - $y0)}]
  set count [expr {int(ceil($length / $step)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= abs($x - $x0)} {
      set rx [expr {$x0 + ($x > $x0 ? $along : -$along)}]
      set ry $y0
    } else {
      set rx $x
      set ry [expr {$y0 + ($y > $y0 ? 1 : -1) * ($along - abs($x - $x0))}]
    }
    set net [clock_buffer $net {} $master_name ${name}_repeater_$index $rx $ry]
  }
  return $net
}

# Drive a pin from a net through buffers no more than step um apart along the row at y from x0 to the pin's x, and
# return the buffer names
proc clock_line {net iterm master_name name x0 y step} {
  lassign [$iterm getAvgXY] found x1
  set x1 [microns $x1]
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $step)))}]
  $iterm disconnect
  set buffers {}
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
    set net [clock_buffer $net {} $master_name ${name}_$index $x $y]
    lappend buffers ${name}_$index
  }
  $iterm connect $net
  return $buffers
}

# Pad pins to their target arrivals: each entry {pin measure target name x y} gets buffers at x y between the pin and
# its net until its measure (a script that returns ps) is within half a buffer's delay of the target. The first
# round adds one buffer to each pin that is more than pad_first_gap_ps early, to learn its delay, and every round
# times the whole design once.
proc pad_clock_arrivals {entries master_name} {
  set added [dict create]
  set steps [dict create]
  foreach entry $entries {
    dict set added [lindex $entry 3] 0
  }
  estimate_parasitics -placement
  for {set round 0} {$round < 8} {incr round} {
    set before [dict create]
    foreach entry $entries {
      lassign $entry iterm measure target name x y
      set arrival [uplevel #0 $measure]
      if {[dict exists $steps $name]} {
        set count [expr {int(floor(($target - $arrival) / [dict get $steps $name] + 0.5))}]
      } else {
        set count [expr {$arrival < $target - $::pad_first_gap_ps ? 1 : 0}]
      }
      if {$count <= 0} continue
      dict set before $name [list $arrival $count]
      for {set index 0} {$index < $count} {incr index} {
        clock_buffer [$iterm getNet] [list $iterm] $master_name ${name}_[dict get $added $name] $x $y
        dict incr added $name
      }
    }
    if {![dict size $before]} break
    estimate_parasitics -placement
    dict for {name item} $before {
      lassign $item arrival count
      set entry [lsearch -inline -index 3 $entries $name]
      set gained [expr {([uplevel #0 [lindex $entry 1]] - $arrival) / $count}]
      if {$gained <= 0} {
        error "buffers before $name did not delay its clock"
      }
      dict set steps $name $gained
    }
  }
  return $added
}

# Pad buffers already inserted before a pin under a name prefix, latest first
proc clock_pads {prefix} {
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}_(\[0-9\]+)\$" [$inst getName] -> index]} {
      lappend pads [list $index $inst]
    }
  }
  return [lmap pad [lsort -integer -decreasing -index 0 $pads] {lindex $pad 1}]
}

# Take one buffer out of a clock path, its loads going back onto its input net
proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [net_loads $output]
  odb::dbInst_destroy $inst
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbNet_destroy $output
}

# Move pins to their target arrivals on the routed layout's parasitics: each entry {pin measure target prefix x y}
# gains buffers at x y, or loses the ones that an earlier padding put before the pin under the same prefix, until its
# measure is within half a buffer's delay of the target. A pin's step is learnt from its first change. New nets are
# timed without wires, which the pads' short nets allow.
set ::clock_pad_next [dict create]
proc repad_clock_arrivals {entries master_name default_step} {
  set steps [dict create]
  set changes 0
  for {set round 0} {$round < 6} {incr round} {
    set before [dict create]
    foreach entry $entries {
      lassign $entry iterm measure target prefix x y
      set arrival [uplevel #0 $measure]
      set step [expr {[dict exists $steps $prefix] ? [dict get $steps $prefix] : $default_step}]
      set count [expr {int(floor(($target - $arrival) / $step + 0.5))}]
      set pads [clock_pads $prefix]
      if {$count < 0} { set count [expr {-min(-$count, [llength $pads])}] }
      if {$count == 0} continue
      dict set before $prefix [list $arrival $count]
      if {$count > 0} {
        # Number new pads past every pad that the prefix ever had, since a name taken again would pass as an
        # unchanged cell and be locked where it was put
        if {![dict exists $::clock_pad_next $prefix]} {
          dict set ::clock_pad_next $prefix [expr {[llength $pads] ? [regsub {.*_} [[lindex $pads 0] getName] {}] + 1 : 0}]
        }
        for {set index 0} {$index < $count} {incr index} {
          set next [dict get $::clock_pad_next $prefix]
          clock_buffer [$iterm getNet] [list $iterm] $master_name ${prefix}_$next $x $y
          dict set ::clock_pad_next $prefix [expr {$next + 1}]
        }
      } else {
        if {![dict exists $::clock_pad_next $prefix]} {
          dict set ::clock_pad_next $prefix [expr {[regsub {.*_} [[lindex $pads 0] getName] {}] + 1}]
        }
        foreach pad [lrange $pads 0 [expr {-$count - 1}]] {
          remove_clock_buffer $pad
        }
      }
      incr changes [expr {abs($count)}]
    }
    if {![dict size $before]} break
    dict for {prefix item} $before {
      lassign $item arrival count
      set entry [lsearch -inline -index 3 $entries $prefix]
      set gained [expr {([uplevel #0 [lindex $entry 1]] - $arrival) / $count}]
      if {$gained > 0} { dict set steps $prefix $gained }
    }
  }
  return $changes
}

# Delay of the pad buffers before a pin, from the first pad's input to the pin
proc pad_chain_delay {iterm prefix} {
  set pads [clock_pads $prefix]
  if {![llength $pads]} { return 0.0 }
  return [expr {[late_arrival $iterm] - [late_arrival [[lindex $pads end] findITerm A]]}]
}
