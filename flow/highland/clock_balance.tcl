# Highland clock balance on the routed layout

source flow/highland/trunk.tcl
set block [ord::get_db_block]

# Pad every tap to the latest one once its pads are taken off, since the clock stage's wire estimate put the taps up
# to 65 ps apart once routed, and global-route parasitics missed the routed arrivals by 1 to 51 ps
proc balance_taps {} {
  set tap_entries {}
  set tap_floor 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clk_tree_*_tap $name]} continue
    set pin [$inst findITerm A]
    set measure [list mean_late_arrival [clock_sinks [[$inst findITerm Y] getNet]]]
    set arrival [uplevel #0 $measure]
    set tap_floor [expr {max($tap_floor, $arrival - [pad_chain_delay $pin ${name}_pad])}]
    lappend tap_entries [list $pin $measure {} ${name}_pad {*}[lmap value [$inst getLocation] {microns $value}]]
  }
  set tap_entries [lmap entry $tap_entries {lreplace $entry 2 2 $tap_floor}]
  set changes [repad_clock_arrivals $tap_entries $::pad_buffer 23.0]
  set tap_means [lmap entry $tap_entries {uplevel #0 [lindex $entry 1]}]
  puts [format "Clock balance: %d pad changes put %d taps at %.1f to %.1f ps (target %.1f ps)" $changes \
    [llength $tap_entries] [tcl::mathfunc::min {*}$tap_means] [tcl::mathfunc::max {*}$tap_means] $tap_floor]
}
balance_taps

# Place new pads at the buffer that now drives the pin
proc driver_place {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  return [lmap value [[$driver getInst] getLocation] {microns $value}]
}

# Keep each SRAM ahead of the registers by its lead, before the register tree's delay is set below, since the SRAM
# pins that move up the tree load its nets
set sram_target [expr {[mean_clock_arrival clk slow] - $sram_clock_lead_ps}]
set sram_entries {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clk_sram_* $name] || [string match *_pad_* $name]} continue
  set sink [lindex [net_loads [[$inst findITerm Y] getNet]] 0]
  lappend sram_entries [list [$inst findITerm A] [list late_arrival $sink] $sram_target ${name}_pad \
    {*}[lmap value [$inst getLocation] {microns $value}]]
}
repad_clock_arrivals $sram_entries $pad_buffer 23.0

# Hang an SRAM that is still late, with no pad left to take off, one buffer higher up the distribution tree where
# that buffer stands within reach, since the higher net then carries a new branch to the SRAM that the timing here
# does not see (revision B's feeds climbed four levels onto nets that ran to the east column)
foreach entry $sram_entries {
  lassign $entry pin measure
  while {[uplevel #0 $measure] > $sram_target + 12.0 && ![llength [clock_pads [lindex $entry 3]]]} {
    set driver [[[$pin getNet] getFirstOutput] getInst]
    if {![string match clk_tree_* [$driver getName]]} break
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [$driver getLocation] driver_x driver_y
    if {[microns [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]] > $sram_rehang_reach} break
    $pin disconnect
    $pin connect [[$driver findITerm A] getNet]
    puts "Clock balance: [[$pin getInst] getName] moved up to the input of [$driver getName]"
  }
}
set sram_arrivals [lmap entry $sram_entries {uplevel #0 [lindex $entry 1]}]
puts [format "Clock balance: %d SRAMs clocked at %.1f to %.1f ps (target %.1f ps)" [llength $sram_entries] \
  [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] $sram_target]

# Pad the ring clock's free branch and its gated branches to the latest of them without pads
proc gate_clock_pins {net} {
  set pins {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [net_loads [lindex $nets $index]] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {[string match ICG* $master]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}
set ring_pins [concat [list [[$block findInst ring_clk_free] findITerm A]] \
  [gate_clock_pins [[$block findBTerm ring_clk] getNet]]]
set ring_entries {}
set ring_floor 0.0
foreach pin $ring_pins {
  set inst [$pin getInst]
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set measure [list mean_late_arrival [clock_sinks [[$inst findITerm $output] getNet]]]
  set prefix ring_pad_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set ring_floor [expr {max($ring_floor, [uplevel #0 $measure] - [pad_chain_delay $pin $prefix])}]
  lappend ring_entries [list $pin $measure {} $prefix {*}[lmap value [$inst getLocation] {microns $value}]]
}
set ring_entries [lmap entry $ring_entries {lreplace $entry 2 2 $ring_floor}]
repad_clock_arrivals $ring_entries $pad_buffer 23.0
puts [format "Clock balance: ring clock branches at %s ps (target %.1f ps)" \
  [join [lmap entry $ring_entries {format %.1f [uplevel #0 [lindex $entry 1]]}] ", "] $ring_floor]

# Pad the taps again under the SRAMs' new loads
balance_taps

# Mean late clock arrival at the top's own registers, the measure that the partition pins are timed in. The
# midway mean that port budgets use sat 42 ps below it, which left the partitions' registers that much early.
proc late_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Delay or advance the register tree so that the slowest partition line, without its pads, leaves room to reach its
# partition early enough
set latency_file [open $partition_dir/clock_latency.txt]
set partition_latencies [read $latency_file]
close $latency_file
set partition_latency [dict get $partition_latencies slow]
set partition_pins [lmap inst [instances_of decoder] {$inst findITerm clk}]
set line_floor [tcl::mathfunc::max {*}[lmap iterm $partition_pins {
  expr {[late_arrival $iterm] - [pad_chain_delay $iterm clk_pad_[[$iterm getInst] getName]]}
}]]
set register_target [expr {$line_floor + $partition_latency + $line_room_ps}]
set head_pin [[$block findInst clk_register_head] findITerm A]
set entry [list $head_pin late_register_mean $register_target clk_register_delay {*}[driver_place $head_pin]]
repad_clock_arrivals [list $entry] $pad_buffer 25.0
set register_arrival [late_register_mean]
puts [format "Clock balance: registers at %.1f ps (target %.1f ps, slowest line %.1f ps, partition latency %.1f ps)" \
  $register_arrival $register_target $line_floor $partition_latency]

# Pad or unpad each line so that its partition's registers are clocked with the top's at SS and FF alike, once the
# clock ECO has set the top's registers (the ECO stage calls this). The measure is the offset that the clock tree check
# reads, the pin's late latency plus the partition's mean late latency less the top's registers', averaged over the
# two corners: balanced at SS alone, with a step of 35 ps, a line that kept its pad 16.3 ps late came out 33.3 ps late
# at FF (run clean-3, u_decoder3).
set partition_late [dict create slow [dict get $partition_latencies slow_late] fast [dict get $partition_latencies fast_late]]

proc partition_offsets {iterm} {
  global partition_late
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin_latencies [corner_late_latencies $pin clk]
  set top_means [register_late_means clk]
  return [dict map {corner late} $partition_late {
    expr {[dict get $pin_latencies $corner] + $late - [dict get $top_means $corner]}
  }]
}

proc partition_offset {iterm} {
  set offsets [partition_offsets $iterm]
  return [expr {([dict get $offsets slow] + [dict get $offsets fast]) / 2}]
}

proc balance_partition_lines {} {
  global partition_pins pad_buffer
  set line_entries [lmap iterm $partition_pins {
    list $iterm [list partition_offset $iterm] 0.0 clk_pad_[[$iterm getInst] getName] {*}[driver_place $iterm]
  }]
  repad_clock_arrivals $line_entries $pad_buffer 28.0
  foreach iterm $partition_pins {
    set offsets [partition_offsets $iterm]
    puts [format "Clock balance: %s clock pin at %.1f ps, registers %+.1f ps (SS) and %+.1f ps (FF) from the top's" \
      [[$iterm getInst] getName] [late_arrival $iterm] [dict get $offsets slow] [dict get $offsets fast]]
  }
}
