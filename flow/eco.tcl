# Routed-database ECO stage. It writes 7_eco, the sign-off database, at a partition; at a top it writes 6_eco, which
# the last ECO stage takes on

source flow/lib/load.tcl
# The level's clock balance below is sourced at this scope, so the name is one that it does not use
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "7_eco"}]
load_design $build_dir/6_final.odb 1
set_flow_routing
read_spef $build_dir/6_final.spef
report_timing_summary eco_before

source flow/eco_procs.tcl

# A level with hardened blocks has rows only beside them; its boxes of rows take the repair cells off the blocks
if {[file exists flow/$block_name/boxes.tcl]} {
  source flow/$block_name/boxes.tcl
}

# Terminals of each clock net
proc clock_net_terminals {} {
  set terminals {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set names [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set terminals [$net getName] [lsort $names]
  }
  return $terminals
}

# Note each cell's master and place, and each clock net's terminals, before any edit
set before [cell_snapshot]
set clock_before [clock_net_terminals]

# Balance a level's own clock structure on the extracted layout
if {[file exists flow/$block_name/clock_balance.tcl]} {
  source flow/$block_name/clock_balance.tcl
}

# Clock ECO
set block [ord::get_db_block]
set delay_buffer BUFx12f_ASAP7_75t_L
set stage_ps 17.0
set early_ps 20.0
set launch_margin_ps 25.0
set stage_limit 3
# A group so early that it alone sets the register skew gets stages against the latest register instead, with a
# smaller launch margin: in decoder_b two registers on one leaf arrived 65 ps before the latest, one of them
# launching with 35.8 ps of setup slack, and the mean rule above gave them none
set skew_goal_ps 50.0
set skew_margin_ps 5.0

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The tree builder hangs dummy loads on clock nets, buffers whose outputs drive nothing
proc is_dummy_load {inst} {
  if {![is_buffer $inst]} { return 0 }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return 1 }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { return 0 }
  }
  return 1
}

proc drives_registers_only {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [is_dummy_load [$term getInst]]} continue
    if {[[$term getMTerm] getName] ne "CLK"} { return 0 }
  }
  return 1
}

# A clock net whose loads are registers, dummy loads and leaf buffers, the point where a delay moves a whole group
proc is_leaf_parent {net} {
  set leaves 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] eq "CLK"} continue
    set inst [$term getInst]
    if {![is_buffer $inst]} { return 0 }
    if {[is_dummy_load $inst]} continue
    if {![drives_registers_only [[$inst findITerm Y] getNet]]} { return 0 }
    incr leaves
  }
  return [expr {$leaves > 0}]
}

# Measure each register's late clock arrival at SS and the worst setup slack of the paths it launches
set groups {}
set group_pins {}
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals $arrival
  set slack inf
  foreach q_pin [get_pins -quiet [$inst getName]/Q*] {
    set value [get_property $q_pin slack_max]
    if {$value ne "" && $value ne "INF"} { set slack [expr {min($slack, $value)}] }
  }

  # Group the register with its leaf net's siblings where their parent net feeds leaves alone. A register on a net
  # that also feeds other clock buffers is delayed at its own pin, since a stage at that net's driver delays every
  # branch below it too (in decoder_b one early register so moved eleven leaves 51 ps late).
  set net [[$inst findITerm CLK] getNet]
  set group [$net getName]
  if {[drives_registers_only $net]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set parent [[[$driver getInst] findITerm A] getNet]
      if {$parent ne "NULL" && [is_leaf_parent $parent]} { set group [$parent getName] }
    }
  } elseif {![is_leaf_parent $net]} {
    set group "pins:$group"
    lassign [$inst getLocation] x y
    dict lappend group_pins $group [list [get_pins [$inst getName]/CLK] $x $y]
  }
  dict lappend groups $group [list $arrival $slack]
}
set register_count [llength $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / $register_count}]
puts [format "Clock ECO: %d registers in %d groups, mean arrival %.1f ps at SS" $register_count [dict size $groups] $mean]

# Choose the delay stages of each early group, held back where its launches lack setup slack
set latest [tcl::mathfunc::max {*}$arrivals]
set stages {}
dict for {name entries} $groups {
  set sum 0.0
  set slack inf
  set earliest inf
  foreach entry $entries {
    lassign $entry arrival launch
    set sum [expr {$sum + $arrival}]
    set slack [expr {min($slack, $launch)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  set group_mean [expr {$sum / [llength $entries]}]
  set count 0
  if {$mean - $group_mean >= $early_ps} {
    set wanted [expr {round(($mean - $group_mean) / $stage_ps)}]
    set allowed [expr {$slack == inf ? $stage_limit : int(floor(($slack - $launch_margin_ps) / $stage_ps))}]
    set count [expr {max(0, min($wanted, $allowed, $stage_limit))}]
  }
  set rule mean
  if {$latest - $earliest > $skew_goal_ps} {
    set wanted [expr {int(ceil(($latest - $earliest - $skew_goal_ps) / $stage_ps))}]
    set allowed [expr {$slack == inf ? $stage_limit : int(floor(($slack - $skew_margin_ps) / $stage_ps))}]
    set skew_count [expr {max(0, min($wanted, $allowed, $stage_limit))}]
    if {$skew_count > $count} {
      set count $skew_count
      set rule [format "skew, earliest %.1f ps before the latest" [expr {$latest - $earliest}]]
    }
  }
  if {!$count} continue
  dict set stages $name $count
  puts [format "  %s: %d registers at %.1f ps, launch slack %.1f ps, %d stages (%s rule)" $name [llength $entries] \
    $group_mean $slack $count $rule]
}

# Insert the stages at each group's driver, which leaves the group's own wire as it is, or ahead of a group of pins
# at their centre
set inserted 0
dict for {name count} $stages {
  if {[dict exists $group_pins $name]} {
    set located [dict get $group_pins $name]
    set loads [lmap item $located {lindex $item 0}]
    lassign [centre $located] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_buffer -net [string range $name 5 end] -load_pins $loads \
        -buffer_name clock_delay -net_name clock_delay_net -location [list [microns $x] [microns $y]]
      set buffer [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
      set loads [get_pins [$buffer getName]/A]
      incr inserted
    }
    continue
  }
  set net [$block findNet $name]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_buffer -net $name -buffer_name clock_delay -net_name clock_delay_net \
      -location [list [microns $x] [microns $y]]
    incr inserted
  }
}
puts "Clock ECO: $inserted buffers on [dict size $stages] groups"

# A level with hardened blocks balances their clock lines against its registers as the clock ECO left them
if {[llength [info procs balance_partition_lines]]} {
  balance_partition_lines
}

# Repair slew, setup and hold with the fillers out of the way
remove_fillers
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 5 -max_passes 5 -sequence "sizeup,swap,vt_swap,buffer"
repair_timing -hold -hold_margin 10

# Legalize with the untouched cells locked, so that only new and resized cells move
legalize_changed $before

# Count the changed cells and their nets
set changed [changed_cells $before]
set dirty [signal_nets $changed]
puts "ECO: [llength $changed] cells changed, [dict size $dirty] nets touched"

# Route every signal net again from fresh guides. An incremental route of the touched nets stopped on a pin of an
# untouched net without an access point (DRT-1231), and with that net taken up too it left 1,556 violations.
# Where the level balanced its clock above, clock nets whose terminals are unchanged keep their wires, since the
# balance was timed on them and a complete reroute moved the top's taps of revision B 120 ps apart.
set clock_after [expr {[file exists flow/$block_name/clock_balance.tcl] ? [clock_net_terminals] : {}}]
set kept 0
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $clock_before $name] && [dict exists $clock_after $name] &&
      [dict get $clock_before $name] eq [dict get $clock_after $name] && ![dict exists $dirty $name]} {
    incr kept
    continue
  }
  lappend signal_nets $name
}
destroy_wires $signal_nets
puts "ECO: [llength $signal_nets] nets to route again, $kept unchanged clock nets keep their wires"

# Let a last overflow through to the detailed router (highland_b had one, 23 wires on 22 tracks in the strip), on
# the layers' reserve of the global-route stage
if {[info exists route_layer_adjustments]} {
  dict for {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}
set iterations [expr {[info exists congestion_iterations] ? $congestion_iterations : 30}]
global_route -congestion_iterations $iterations -congestion_report_file $build_dir/${eco_output}_congestion.rpt \
  -allow_congestion

# Repair slew and hold again on the new global routes, since the detailed routes follow them far more closely than
# the old wires that the first repair was timed on (one register's net reached 338 ps after the reroute). The slew
# margin is 20% because extraction read a scan enable net 20% slower at FF than the routed estimate that passed it.
estimate_parasitics -global_routing
set rerouted [cell_snapshot]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 5
legalize_changed $rerouted

# Leave the last overflows to the detailed router, which routes the whole design again below; on the top the
# hold buffers beside one partition's pins left 27 of them (GRT-0232)
global_route -end_incremental -allow_congestion
puts "ECO: [llength [changed_cells $rerouted]] cells changed on the new global routes"
# A level with hardened blocks stops after 32 rounds, since the top's detailed route reached its last 3 violations
# by round 33 and then stood through 10 rounds of up to 10 minutes each on one thread (run highland_a-route-5);
# what is left is reported and stays a sign-off miss
set rounds {-droute_end_iter 64}
if {[info exists hardened_blocks] && [llength $hardened_blocks]} {
  set rounds {-droute_end_iter 32 -drc_report_iter_step 8}
}
detailed_route -output_drc $build_dir/${eco_output}_drc.rpt {*}$rounds -verbose 1
report_route_faults $build_dir/${eco_output}_drc.rpt

# Fill, write the database and its hand-off files, then extract and time the repaired layout
write_routed $eco_output
extract_routed $eco_output
report_timing_summary eco
report_design_area
report_vt_share

write_clock_latency
