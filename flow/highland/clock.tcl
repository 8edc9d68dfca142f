# Highland clock tree

source flow/highland/trunk.tcl
set block [ord::get_db_block]

# Take the SRAM and partition clock pins off the clock net; they are clocked from buffers of their own at the end
set sram_clock_pins {}
set partition_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    if {$master in $macros} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    } elseif {$master in $hardened_blocks} {
      lappend partition_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# Put a trunk buffer at the clock pin, and the head of the register tree beside it
set clock_port [$block findBTerm clk]
set port_x [microns [[$clock_port getBBox] xCenter]]
set trunk_y [expr {[microns [[$clock_port getBBox] yMax]] + 2.0}]
set port_net [$clock_port getNet]
set trunk_net [clock_buffer $port_net [net_loads $port_net] $trunk_buffer clk_trunk $port_x $trunk_y]
set head_net [clock_buffer $trunk_net [net_loads $trunk_net] $trunk_buffer clk_register_head $port_x $trunk_y]

# Group the registers into taps on a square grid, each tap at its registers' centre; a clock gate gets a tap of its
# own, so that the padding can clock it ahead of the free registers by its own delay
set groups {}
foreach iterm [net_loads $head_net] {
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  set key [list [expr {int($x / $tap_pitch)}] [expr {int($y / $tap_pitch)}]]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set key [[$iterm getInst] getName]
  }
  dict lappend groups $key [list $x $y $iterm]
}
set taps {}
dict for {key members} $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  lappend taps [list $x $y [lmap member $members {lindex $member 2}]]
}

# Drive the taps through a binary tree of buffers placed by the taps' spread, since the tree builder's own H-tree
# runs over the partitions, where it can place no buffer, and spread the top's registers over 180 ps
set tap_buffers [clock_distribution $head_net $port_x $trunk_y $taps $trunk_buffer clk_tree $repeater_step]
puts "Clock tree: [llength $tap_buffers] taps on a grid of $tap_pitch um"

# Build each tap's local tree, the gated branches and the ring clock's tree from LVT buffers, wires estimated on M5
set tree_nets [lmap name $tap_buffers {[[[$block findInst $name] findITerm Y] getNet] getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# Give the ring clock's free registers a buffer of their own beside its clock gate, so that the free branch and the
# gated one can be padded to each other after the tree is built (the gated branch came out 205 ps later)
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_gates {}
set ring_free {}
foreach iterm [net_loads $ring_net] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend ring_gates $iterm
  } else {
    lappend ring_free $iterm
  }
}
set ring_xs [lmap iterm $ring_free {microns [lindex [$iterm getAvgXY] 1]}]
set ring_ys [lmap iterm $ring_free {microns [lindex [$iterm getAvgXY] 2]}]
set ring_free_net [clock_buffer $ring_net $ring_free $trunk_buffer ring_clk_free \
  [expr {[tcl::mathop::+ {*}$ring_xs] / [llength $ring_xs]}] [expr {[tcl::mathop::+ {*}$ring_ys] / [llength $ring_ys]}]]
lappend tree_nets [$ring_free_net getName]
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "Clock tree: registers' mean arrival %.1f ps at SS from the taps" [mean_clock_arrival clk slow]]

# Pad every tap to the latest one
set tap_entries {}
set latest_tap 0.0
foreach name $tap_buffers {
  set inst [$block findInst $name]
  set sinks [clock_sinks [[$inst findITerm Y] getNet]]
  set measure [list mean_late_arrival $sinks]
  set latest_tap [expr {max($latest_tap, [mean_late_arrival $sinks])}]
  lappend tap_entries [list [$inst findITerm A] $measure {} ${name}_pad {*}[lmap value [$inst getLocation] {microns $value}]]
}
set tap_entries [lmap entry $tap_entries {lreplace $entry 2 2 $latest_tap}]
foreach entry $tap_entries {
  lassign [lrange $entry 4 5] x y
  puts [format "Clock tree: tap %s at %.0f %.0f um, %d sinks, %.1f ps before padding" [lindex $entry 3] $x $y \
    [llength [lindex $entry 1 1]] [uplevel #0 [lindex $entry 1]]]
}
set padded [pad_clock_arrivals $tap_entries $pad_buffer]
set tap_means [lmap entry $tap_entries {uplevel #0 [lindex $entry 1]}]
puts [format "Clock tree: %d pad buffers put the taps at %.1f to %.1f ps (target %.1f ps)" \
  [tcl::mathop::+ {*}[dict values $padded]] [tcl::mathfunc::min {*}$tap_means] [tcl::mathfunc::max {*}$tap_means] \
  $latest_tap]

# Pad the ring clock's free branch and its gated branches to the latest of them
estimate_parasitics -placement
set ring_entries {}
foreach iterm [concat [list [[$block findInst ring_clk_free] findITerm A]] $ring_gates] {
  set inst [$iterm getInst]
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set measure [list mean_late_arrival [clock_sinks [[$inst findITerm $output] getNet]]]
  lappend ring_entries [list $iterm $measure [uplevel #0 $measure] ring_pad_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _] \
    {*}[lmap value [$inst getLocation] {microns $value}]]
}
set ring_target [tcl::mathfunc::max {*}[lmap entry $ring_entries {lindex $entry 2}]]
set ring_entries [lmap entry $ring_entries {lreplace $entry 2 2 $ring_target}]
pad_clock_arrivals $ring_entries $pad_buffer
puts [format "Clock tree: ring clock branches at %s ps (target %.1f ps)" \
  [join [lmap entry $ring_entries {format %.1f [uplevel #0 [lindex $entry 1]]}] ", "] $ring_target]

# Feed each partition from the trunk through a line of buffers along the south strip
set line_ends {}
foreach iterm $partition_clock_pins {
  set name [[$iterm getInst] getName]
  set buffers [clock_line $trunk_net $iterm $trunk_buffer clk_line_$name $port_x $trunk_y $line_step]
  dict set line_ends $name [lmap value [[$block findInst [lindex $buffers end]] getLocation] {microns $value}]
}
estimate_parasitics -placement

# Delay the register tree until the slowest line leaves room to reach its partition early enough
# Read the partition's mean clock arrival, which its ECO stage records with the sign-off SDC helper's measure
set latency_file [open $partition_dir/clock_latency.txt]
set partition_latency [dict get [read $latency_file] slow]
close $latency_file
set latest_line [tcl::mathfunc::max {*}[lmap iterm $partition_clock_pins {late_arrival $iterm}]]
set register_target [expr {$latest_line + $partition_latency + $line_room_ps}]
set head_pin [[$block findInst clk_register_head] findITerm A]
set entry [list $head_pin {mean_clock_arrival clk slow} $register_target clk_register_delay $port_x $trunk_y]
pad_clock_arrivals [list $entry] $pad_buffer
set register_arrival [mean_clock_arrival clk slow]
puts [format "Clock tree: registers at %.1f ps (target %.1f ps, slowest line %.1f ps, partition latency %.1f ps)" \
  $register_arrival $register_target $latest_line $partition_latency]

# Pad each line so that its partition's registers are clocked with the top's
set line_entries {}
foreach iterm $partition_clock_pins {
  set name [[$iterm getInst] getName]
  set target [expr {$register_arrival - $partition_latency}]
  lappend line_entries [list $iterm [list late_arrival $iterm] $target clk_pad_$name {*}[dict get $line_ends $name]]
}
pad_clock_arrivals $line_entries $pad_buffer
foreach iterm $partition_clock_pins {
  puts [format "Clock tree: %s clock pin at %.1f ps (target %.1f ps)" [[$iterm getInst] getName] \
    [late_arrival $iterm] [expr {$register_arrival - $partition_latency}]]
}

# Clock each SRAM ahead of the registers from a buffer at its pins, fed from the nearest net of the distribution
# tree that arrives early enough, since its inputs need about 50 ps of hold
set sram_target [expr {$register_arrival - $sram_clock_lead_ps}]
set distribution {}
foreach inst [$block getInsts] {
  if {![string match clk_tree_* [$inst getName]] || [string match *_tap_pad* [$inst getName]]} continue
  if {[late_arrival [$inst findITerm Y]] > $sram_target - $sram_tap_room_ps} continue
  lappend distribution [concat [lmap value [$inst getLocation] {microns $value}] [[$inst findITerm Y] getNet]]
}
set sram_entries {}
set by_inst {}
foreach iterm $sram_clock_pins {
  dict lappend by_inst [$iterm getInst] $iterm
}
dict for {inst iterms} $by_inst {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  set nearest [lindex [lsort -real -index 0 [lmap node $distribution {
    list [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}] [lindex $node 2]
  }]] 0 1]
  set name clk_sram_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set net [clock_buffer $nearest {} $sram_buffer $name $x $y]
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend sram_entries [list [$block findInst $name] $iterms]
}
set entries [lmap item $sram_entries {
  lassign $item buffer iterms
  list [$buffer findITerm A] [list late_arrival [lindex $iterms 0]] $sram_target [$buffer getName]_pad \
    {*}[lmap value [$buffer getLocation] {microns $value}]
}]
pad_clock_arrivals $entries $pad_buffer
set sram_arrivals [lmap item $sram_entries {late_arrival [lindex $item 1 0]}]
puts [format "Clock tree: %d SRAMs clocked at %.1f to %.1f ps (target %.1f ps)" [llength $sram_entries] \
  [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] $sram_target]
